# Macroblock analysis and mode decision

from dataclasses import dataclass, field

import numpy as np

from . import predict
from .cavlc import block_bound
from .tables import (BLOCK_AT, BLOCK_XY, BOUND_SATURATION, LAMBDA, PCM_BIT_LIMIT)
from .transform import (code_ac_blocks, code_block_4x4, chroma_qp, reconstruct, satd4, to_scan)

SKIP, I4, I16, PCM = 0, 1, 2, 3
KIND_NAMES = ("SKIP", "I4", "I16", "PCM")


@dataclass
class Availability:
    left: bool
    above: bool
    above_right: bool
    above_left: bool


@dataclass
class Decision:
    kind: int
    qp: int
    luma_choice: int = None
    sad: int = None
    # Intra 4x4
    i4_modes: list = field(default_factory=list)
    i4_pred_modes: list = field(default_factory=list)
    i4_costs: list = field(default_factory=list)
    i4_levels: list = field(default_factory=list)
    i4_recon: np.ndarray = None
    cost_i4: int = None
    cbp_i4: int = 0
    # Intra 16x16
    i16_mode: int = None
    i16_costs: dict = field(default_factory=dict)
    i16_dc_levels: list = field(default_factory=list)
    i16_dc_matrix: np.ndarray = None
    i16_ac_levels: list = field(default_factory=list)
    i16_recon: np.ndarray = None
    cbp_i16_ac: bool = False
    # Chroma
    chroma_mode: int = None
    chroma_costs: dict = field(default_factory=dict)
    chroma_dc_levels: list = field(default_factory=list)
    chroma_ac_levels: list = field(default_factory=list)
    chroma_recon: list = None
    cbp_chroma: int = 0
    # PCM bound
    bound_i4: int = 0
    bound_i16: int = 0
    bound_chroma: int = 0
    bound: int = 0
    # Largest DC level magnitudes before saturation
    i16_dc_peak: int = 0
    chroma_dc_peak: int = 0

    @property
    def cbp_luma(self):
        if self.kind == I4:
            return self.cbp_i4
        if self.kind == I16:
            return 15 if self.cbp_i16_ac else 0
        return 0

    def luma_scan_levels(self, block):
        return self.i4_levels[block] if self.kind == I4 else self.i16_ac_levels[block]


def sad(source, reference):
    return sum(int(np.abs(s.astype(np.int64) - r.astype(np.int64)).sum()) for s, r in zip(source, reference))


def _edges(plane, x0, y0, size, avail):
    top = plane[y0 - 1, x0:x0 + size].astype(np.int64) if avail.above else np.zeros(size, np.int64)
    left = plane[y0:y0 + size, x0 - 1].astype(np.int64) if avail.left else np.zeros(size, np.int64)
    corner = int(plane[y0 - 1, x0 - 1]) if avail.above_left else 0
    return top, left, corner


def _blocks16(array):
    """Split a 16x16 array into its sixteen 4x4 blocks in blkIdx order."""
    return np.stack([array[4 * y:4 * y + 4, 4 * x:4 * x + 4] for x, y in BLOCK_XY])


def _blocks8(array):
    return np.stack([array[4 * (k // 2):4 * (k // 2) + 4, 4 * (k % 2):4 * (k % 2) + 4] for k in range(4)])


def _place16(blocks):
    out = np.zeros((16, 16), dtype=np.int64)
    for b, (x, y) in enumerate(BLOCK_XY):
        out[4 * y:4 * y + 4, 4 * x:4 * x + 4] = blocks[b]
    return out


def _place8(blocks):
    out = np.zeros((8, 8), dtype=np.int64)
    for k in range(4):
        out[4 * (k // 2):4 * (k // 2) + 4, 4 * (k % 2):4 * (k % 2) + 4] = blocks[k]
    return out


def _saturate_bound(value):
    return min(value, BOUND_SATURATION)


def analyse_i4(source, rec_y, x0, y0, avail, qp, neighbour_mode, refresh_mb):
    """neighbour_mode(bx, by) gives the mode of a block outside the MB, or None when unavailable."""
    lam = LAMBDA[qp]

    # Load the neighbour samples around the MB
    work = np.zeros((17, 21), dtype=np.int64)
    if avail.above:
        work[0, 1:17] = rec_y[y0 - 1, x0:x0 + 16]
    if avail.above_right:
        work[0, 17:21] = rec_y[y0 - 1, x0 + 16:x0 + 20]
    if avail.above_left:
        work[0, 0] = rec_y[y0 - 1, x0 - 1]
    if avail.left:
        work[1:17, 0] = rec_y[y0:y0 + 16, x0 - 1]

    modes = [0] * 16
    pred_modes, costs, levels_scan = [], [], []
    total = 0
    for b, (bx, by) in enumerate(BLOCK_XY):
        px, py = 4 * bx, 4 * by
        have_above = by > 0 or avail.above
        have_left = bx > 0 or avail.left
        if bx > 0 and by > 0:
            have_corner = True
        elif by == 0 and bx > 0:
            have_corner = avail.above
        elif bx == 0 and by > 0:
            have_corner = avail.left
        else:
            have_corner = avail.above_left
        if by == 0:
            have_right = avail.above if bx < 3 else avail.above_right
        else:
            have_right = bx < 3 and BLOCK_AT[(bx + 1, by - 1)] < b

        top = [int(v) for v in work[py, px + 1:px + 9]]
        if have_above and not have_right:
            top[4:8] = [top[3]] * 4
        left = [int(v) for v in work[py + 1:py + 5, px]]
        corner = int(work[py, px])

        # Predicted mode (H.264 8.3.1.1)
        mode_a = modes[BLOCK_AT[(bx - 1, by)]] if bx > 0 else neighbour_mode(-1, by)
        mode_b = modes[BLOCK_AT[(bx, by - 1)]] if by > 0 else neighbour_mode(bx, -1)
        pred_mode = 2 if mode_a is None or mode_b is None else min(mode_a, mode_b)

        # Score every candidate mode
        candidates = predict.i4_candidates(have_above, have_left, have_corner)
        if refresh_mb and b == 5:
            candidates = [m for m in candidates if m not in (3, 7)]
        src = source[py:py + 4, px:px + 4].astype(np.int64)
        preds = np.stack([predict.predict4x4(m, top, left, corner, have_above, have_left) for m in candidates])
        satds = satd4(src[None, :, :] - preds)
        block_costs = [None] * 9
        best = None
        for k, m in enumerate(candidates):
            cost = int(satds[k]) + lam * (1 if m == pred_mode else 4)
            block_costs[m] = cost
            if best is None or cost < block_costs[best]:
                best = m
        pred = preds[candidates.index(best)]

        # Code the chosen residual and keep the reconstruction
        levels, residual = code_block_4x4(src - pred, qp)
        work[py + 1:py + 5, px + 1:px + 5] = reconstruct(pred, residual)
        modes[b] = best
        pred_modes.append(pred_mode)
        costs.append(block_costs)
        levels_scan.append(to_scan(levels))
        total += block_costs[best]

    cbp = 0
    for b8 in range(4):
        if any(any(levels_scan[b]) for b in range(4 * b8, 4 * b8 + 4)):
            cbp |= 1 << b8
    return dict(modes=modes, pred_modes=pred_modes, costs=costs, levels=levels_scan,
                recon=work[1:17, 1:17].copy(), cost=total + 24 * lam, cbp=cbp)


def analyse_i16(source, rec_y, x0, y0, avail, qp):
    top, left, corner = _edges(rec_y, x0, y0, 16, avail)
    src = source.astype(np.int64)
    costs = {}
    best = None
    preds = {}
    for m in predict.i16_candidates(avail.above, avail.left, avail.above_left):
        preds[m] = predict.predict16x16(m, top, left, corner, avail.above, avail.left)
        costs[m] = int(satd4(_blocks16(src - preds[m])).sum())
        if best is None or costs[m] < costs[best]:
            best = m
    pred = preds[best]
    ac_levels, dc_levels, residuals, dc_peak = code_ac_blocks(list(_blocks16(src - pred)), qp, "luma")
    recon = reconstruct(pred, _place16(residuals))
    ac_scan = [to_scan(levels)[1:] for levels in ac_levels]
    return dict(mode=best, costs=costs, dc_matrix=dc_levels, dc_scan=to_scan(dc_levels),
                ac_scan=ac_scan, recon=recon, cbp_ac=any(any(s) for s in ac_scan), dc_peak=dc_peak)


def analyse_chroma(sources, rec_c, x0, y0, avail, qp):
    qpc = chroma_qp(qp)
    edges = [_edges(plane, x0, y0, 8, avail) for plane in rec_c]
    srcs = [s.astype(np.int64) for s in sources]
    costs = {}
    best = None
    preds = {}
    for m in predict.chroma_candidates(avail.above, avail.left, avail.above_left):
        preds[m] = [predict.predict_chroma(m, *edge, avail.above, avail.left) for edge in edges]
        costs[m] = sum(int(satd4(_blocks8(s - p)).sum()) for s, p in zip(srcs, preds[m]))
        if best is None or costs[m] < costs[best]:
            best = m
    dc_levels, ac_levels, recon, peaks = [], [], [], []
    for s, p in zip(srcs, preds[best]):
        ac, dc, residuals, peak = code_ac_blocks(list(_blocks8(s - p)), qpc, "chroma")
        peaks.append(peak)
        dc_levels.append([int(v) for v in dc.reshape(4)])
        ac_levels.append([to_scan(levels)[1:] for levels in ac])
        recon.append(reconstruct(p, _place8(residuals)))
    if any(any(blocks) for component in ac_levels for blocks in component):
        cbp = 2
    elif any(any(dc) for dc in dc_levels):
        cbp = 1
    else:
        cbp = 0
    return dict(mode=best, costs=costs, dc=dc_levels, ac=ac_levels, recon=recon, cbp=cbp, dc_peak=max(peaks))


def decide_intra(src_mb, rec, x0, y0, avail, qp, neighbour_mode, refresh_mb):
    """src_mb: (y 16x16, cb 8x8, cr 8x8); rec: frame planes being reconstructed."""
    i4 = analyse_i4(src_mb[0], rec[0], x0, y0, avail, qp, neighbour_mode, refresh_mb)
    i16 = analyse_i16(src_mb[0], rec[0], x0, y0, avail, qp)
    chroma = analyse_chroma(src_mb[1:], rec[1:], x0 // 2, y0 // 2, avail, qp)

    d = Decision(kind=I16 if min(i16["costs"].values()) < i4["cost"] else I4, qp=qp)
    d.luma_choice = d.kind
    d.i4_modes, d.i4_pred_modes, d.i4_costs = i4["modes"], i4["pred_modes"], i4["costs"]
    d.i4_levels, d.i4_recon, d.cost_i4, d.cbp_i4 = i4["levels"], i4["recon"], i4["cost"], i4["cbp"]
    d.i16_mode, d.i16_costs, d.i16_recon = i16["mode"], i16["costs"], i16["recon"]
    d.i16_dc_levels, d.i16_ac_levels, d.cbp_i16_ac = i16["dc_scan"], i16["ac_scan"], i16["cbp_ac"]
    d.i16_dc_matrix = i16["dc_matrix"]
    d.i16_dc_peak, d.chroma_dc_peak = i16["dc_peak"], chroma["dc_peak"]
    d.chroma_mode, d.chroma_costs, d.chroma_recon = chroma["mode"], chroma["costs"], chroma["recon"]
    d.chroma_dc_levels, d.chroma_ac_levels, d.cbp_chroma = chroma["dc"], chroma["ac"], chroma["cbp"]

    # Bound the MB's bits and fall back to I_PCM above the limit
    d.bound_i4 = _saturate_bound(sum(block_bound(levels, 16) for levels in d.i4_levels))
    d.bound_i16 = _saturate_bound(block_bound(d.i16_dc_levels, 16)
                                  + sum(block_bound(levels, 15) for levels in d.i16_ac_levels))
    d.bound_chroma = _saturate_bound(sum(block_bound(dc, 4) for dc in d.chroma_dc_levels)
                                     + sum(block_bound(levels, 15)
                                           for component in d.chroma_ac_levels for levels in component))
    d.bound = 128 + (d.bound_i4 if d.kind == I4 else d.bound_i16) + d.bound_chroma
    if d.bound > PCM_BIT_LIMIT:
        d.kind = PCM
    return d


def reconstruction(d, src_mb):
    if d.kind == PCM:
        return [np.asarray(p, dtype=np.int64) for p in src_mb]
    luma = d.i4_recon if d.kind == I4 else d.i16_recon
    return [luma] + list(d.chroma_recon)
