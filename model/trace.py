# Per-MB trace of an encoder run

import json

from .decide import I4, I16, KIND_NAMES, SKIP
from .tables import BLOCK_XY, LAMBDA


def _rows(array):
    return [[int(v) for v in row] for row in array]


def _costs(costs, count):
    return [costs.get(m) for m in range(count)]


def mb_trace(record):
    """Everything stage 2 and stage 3 compute for one MB, as plain JSON types."""
    d = record.decision
    out = dict(type="mb", tag=dict(record.tag), kind=KIND_NAMES[record.kind], sad=record.sad,
               skip=record.kind == SKIP, row_qp=record.row_qp, **{"lambda": LAMBDA[record.row_qp]})
    if d is not None:
        i16_region = []
        for b, block in enumerate(d.i16_ac_levels):
            x, y = BLOCK_XY[b]
            i16_region.append([int(d.i16_dc_matrix[y, x])] + list(block))
        chroma_region = [[dc] + list(block)
                         for dcs, blocks in zip(d.chroma_dc_levels, d.chroma_ac_levels)
                         for dc, block in zip(dcs, blocks)]
        out.update(
            i4=dict(pred_mode=d.i4_pred_modes, costs=d.i4_costs, mode=d.i4_modes, cost=d.cost_i4,
                    prev_flag=[int(m == p) for m, p in zip(d.i4_modes, d.i4_pred_modes)],
                    rem=[0 if m == p else (m if m < p else m - 1) for m, p in zip(d.i4_modes, d.i4_pred_modes)]),
            i16=dict(costs=_costs(d.i16_costs, 4), mode=d.i16_mode),
            chroma=dict(costs=_costs(d.chroma_costs, 4), mode=d.chroma_mode),
            levels=dict(i4=[list(block) for block in d.i4_levels], i16=i16_region, chroma=chroma_region,
                        i16_dc_scan=list(d.i16_dc_levels)),
            recon=dict(i4=_rows(d.i4_recon), i16=_rows(d.i16_recon),
                       cb=_rows(d.chroma_recon[0]), cr=_rows(d.chroma_recon[1])),
            cbp=dict(i4=d.cbp_i4, i16_ac=int(d.cbp_i16_ac), chroma=d.cbp_chroma,
                     luma=d.cbp_luma if d.kind in (I4, I16) else None),
            luma_choice=KIND_NAMES[d.luma_choice],
            bound=dict(i4=d.bound_i4, i16=d.bound_i16, chroma=d.bound_chroma, total=d.bound),
            dc_peak=dict(i16=d.i16_dc_peak, chroma=d.chroma_dc_peak),
        )
    out.update(bits=dict(skip_run=record.skip_run_bits, mb_layer=record.layer_bits,
                         trailing_skip_run=record.trailing_run_bits, emitted=record.emitted_bits),
               mb_qp_delta=record.qp_delta)
    return out


def frame_trace(frame):
    info = frame.info
    return dict(type="frame", index=info.index, idr=info.idr, refresh_col=info.refresh_col,
                frame_num=info.frame_num, mmco5=info.mmco5, refresh_start=info.refresh_start,
                last_frame=info.last_frame, nal_bytes=[len(unit) for unit in frame.nal_units],
                slice_mb_bits=frame.slice_bits)


def write_trace(run, path):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        for frame in run.frames:
            stream.write(json.dumps(frame_trace(frame)) + "\n")
            for record in frame.mbs:
                stream.write(json.dumps(mb_trace(record)) + "\n")
