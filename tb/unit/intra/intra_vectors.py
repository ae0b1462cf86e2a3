#!/usr/bin/env python3
"""Intra unit vectors from the reference model's cases.

Runs a named case of the model and writes, for every MB in coding order, the
slot contents that the input unit would hold (source beats and reference
edge words), the model's decisions and costs, the residuals of every job that
stage 2 sends to the reconstruction unit, and the reconstructed blocks and
results that the bench's stand-in for that unit returns.
"""

import argparse
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2]))

from model import cases, content, decide  # noqa: E402
from model.encoder import Config  # noqa: E402
from model.tables import BLOCK_XY, LAMBDA  # noqa: E402

# Strides of the per-MB records, in values
INFO_WORDS = 20
I4_WORDS = 16 * 12
JOB_WORDS = 16 + 16 + 8
SRC_BEATS = 56

KINDS = {decide.SKIP: 0, decide.I4: 1, decide.I16: 2, decide.PCM: 3}

residual_log = []


def record(name):
    original = getattr(decide, name)

    def recorder(*args):
        residual_log.append((name, args))
        return original(*args)

    setattr(decide, name, recorder)


record("code_block_4x4")
record("code_ac_blocks")


def tag_word(tag):
    fields = [(tag["mb_x"], 8), (tag["mb_y"], 8), (tag["frame_index"], 16), (tag["frame_num"], 8),
              (tag["idr"], 1), (tag["refresh_mb"], 1), (tag["refresh_start"], 1), (tag["mmco5"], 1),
              (tag["first_mb"], 1), (tag["last_mb"], 1), (tag["last_frame"], 1), (tag["skip"], 1)]
    value = 0
    for field, width in fields:
        value = (value << width) | (int(field) & ((1 << width) - 1))
    return value


def beat(pixels):
    value = 0
    for i, p in enumerate(pixels):
        value |= int(p) << (8 * i)
    return value


def slot_beats(source, reference, mb_x, mb_y):
    y, cb, cr = source.mb(mb_x, mb_y)
    beats = []
    for r in range(16):
        beats.append(beat(y[r, 0:8]))
        beats.append(beat(y[r, 8:16]))
    for plane in (cb, cr):
        for r in range(8):
            beats.append(beat(plane[r, :]))
    if reference is not None:
        ry, rcb, rcr = reference.mb(mb_x, mb_y)
        beats += [beat(ry[0:8, 15]), beat(ry[8:16, 15]), beat(rcb[:, 7]), beat(rcr[:, 7]),
                  beat(ry[15, 0:8]), beat(ry[15, 8:16]), beat(rcb[7, :]), beat(rcr[7, :])]
    else:
        beats += [0] * 8
    return beats


def blocks16(array):
    return [array[4 * y:4 * y + 4, 4 * x:4 * x + 4].reshape(16) for x, y in BLOCK_XY]


def blocks8(array):
    return [array[4 * (k // 2):4 * (k // 2) + 4, 4 * (k % 2):4 * (k % 2) + 4].reshape(16) for k in range(4)]


def write(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as f:
        for v in values:
            f.write(f"{int(v) & mask:0{digits}x}\n")


def narrow(width):
    """Frames one or two MBs wide, where the line above is written just before it is read."""
    height = 16 // width
    config = Config(width=width, height=height, qp_init=24, qp_min=10, qp_max=40, skip_threshold=700,
                    slice_rows=3, frame_count=2)
    frames = []
    for f in range(2):
        picture = content.blank(width, height)
        content.text(picture, 0, 0, 16 * width, 16 * height, seed=40 + width)
        content.gradient(picture, 0, 32, 16 * width, 32)
        content.fill(picture, 2, 80 + 4 * f, 10, 12, (200, 60, 190))
        content.noise(picture, 0, 160 // width, 16, 16, seed=44 + f, amplitude=60)
        frames.append(picture)
    return config, frames


UNIT_CASES = {"narrow1": lambda: narrow(1), "narrow2": lambda: narrow(2)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--frames", type=int, default=0, help="keep only the first N frames")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    if args.case in UNIT_CASES:
        config, frames = UNIT_CASES[args.case]()
    else:
        config, frames = cases.case(args.case)
    if args.frames:
        frames = frames[:args.frames]
        config.frame_count = len(frames)
    from model.encoder import encode
    residual_log.clear()
    run = encode(config, frames)
    log = list(residual_log)

    tags, info, i4, res, rec, src = [], [], [], [], [], []
    for frame in run.frames:
        reference = None if frame.info.idr else frame.reference
        for record_ in frame.mbs:
            tag = record_.tag
            d = record_.decision
            tags.append(tag_word(tag))
            src += slot_beats(frame.source, reference, tag["mb_x"], tag["mb_y"])
            words = [0] * INFO_WORDS
            words[0] = KINDS[record_.kind]
            words[1] = record_.row_qp
            words[2] = LAMBDA[record_.row_qp]
            mb_i4 = [0] * I4_WORDS
            mb_res = [0] * (JOB_WORDS * 16)
            mb_rec = [0] * (JOB_WORDS * 16)
            if d is not None:
                words[3] = d.cost_i4
                words[4] = d.i16_mode
                words[5] = min(d.i16_costs.values())
                words[6] = d.chroma_mode
                words[7] = min(d.chroma_costs.values())
                words[8] = d.cbp_i4
                words[9] = int(d.cbp_i16_ac)
                words[10] = d.cbp_chroma
                words[11] = d.bound_i4
                words[12] = d.bound_i16
                words[13] = d.bound_chroma
                words[14] = KINDS[d.luma_choice]
                words[15] = d.bound
                for b in range(16):
                    m, p = d.i4_modes[b], d.i4_pred_modes[b]
                    base = 12 * b
                    mb_i4[base] = m
                    mb_i4[base + 1] = p
                    for k in range(9):
                        cost = d.i4_costs[b][k]
                        mb_i4[base + 2 + k] = 0xFFFFF if cost is None else cost
                    mb_i4[base + 11] = 0 if m == p else (m if m < p else m - 1)

                # Residuals in the order the model coded them: 16 I4 blocks, I16, Cb, Cr
                mb_log = log[:19]
                del log[:19]
                assert [name for name, _ in mb_log] == ["code_block_4x4"] * 16 + ["code_ac_blocks"] * 3
                jobs = [np.asarray(args_[0]).reshape(16) for _, args_ in mb_log[:16]]
                jobs += [np.asarray(blk).reshape(16) for blk in mb_log[16][1][0]]
                jobs += [np.asarray(blk).reshape(16) for blk in mb_log[17][1][0]]
                jobs += [np.asarray(blk).reshape(16) for blk in mb_log[18][1][0]]
                recon = blocks16(d.i4_recon) + blocks16(d.i16_recon)
                recon += blocks8(d.chroma_recon[0]) + blocks8(d.chroma_recon[1])
                for j in range(JOB_WORDS):
                    for k in range(16):
                        mb_res[16 * j + k] = int(jobs[j][k])
                        mb_rec[16 * j + k] = int(recon[j][k])
            info += words
            i4 += mb_i4
            res += mb_res
            rec += mb_rec
    assert not log

    count = len(tags)
    write(out / "cfg.mem", [config.width, config.height, config.rows_per_slice, count], 8)
    write(out / "tag.mem", tags, 12)
    write(out / "info.mem", info, 8)
    write(out / "i4.mem", i4, 8)
    write(out / "res.mem", res, 3)
    write(out / "rec.mem", rec, 2)
    write(out / "src.mem", src, 16)
    kinds = [info[INFO_WORDS * n] for n in range(count)]
    print(f"intra_vectors: case {args.case}, {count} MBs "
          f"({kinds.count(0)} skipped, {kinds.count(1)} I4, {kinds.count(2)} I16, {kinds.count(3)} I_PCM)")


if __name__ == "__main__":
    main()
