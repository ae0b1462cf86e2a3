#!/usr/bin/env python3
# Chunk streams of a reference-model case for the rate unit bench

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, ROOT)

from gen_rate_case import pack_tag  # noqa: E402
from model.cases import run_case  # noqa: E402

SKIP = 0


def unescape(nal):
    out = bytearray()
    zeros = 0
    for x in nal:
        if zeros >= 2 and x == 3:
            zeros = 0
            continue
        out.append(x)
        zeros = zeros + 1 if x == 0 else 0
    return bytes(out)


def slice_data_bits(nal, data_bits):
    """The MB-layer bits of a slice NAL unit: the last data_bits bits before the trailing bits."""
    rbsp = unescape(nal[5:])
    text = "".join(format(x, "08b") for x in rbsp)
    text = text[:text.rindex("1")]
    return text[len(text) - data_bits:]


def chunks_of(rng, bits):
    out = []
    while bits:
        length = min(len(bits), rng.randint(1, 32))
        out.append(bits[:length])
        bits = bits[length:]
    return out


def build(args):
    rng = random.Random(args.seed)
    run = run_case(args.case)
    cfg = run.config
    chunks = []
    row_tags = []
    row_qps = []
    row_index = -1
    for frame in run.frames:
        slices = [nal for nal in frame.nal_units if nal[4] in (0x65, 0x61)]
        if len(slices) != len(frame.slice_bits):
            raise SystemExit("slice count and slice_bits differ")
        records = list(frame.mbs)
        rows = cfg.rows_per_slice
        position = 0
        for index, (nal, data_bits) in enumerate(zip(slices, frame.slice_bits)):
            first_row = index * rows
            last_row = min(first_row + rows, cfg.height)
            bits = slice_data_bits(nal, data_bits)
            count = (last_row - first_row) * cfg.width
            slice_records = records[position:position + count]
            position += count
            offset = 0
            for k, record in enumerate(slice_records):
                tag = dict(record.tag)
                if tag["mb_x"] == 0:
                    row_index += 1
                    row_tags.append(tag)
                    row_qps.append(record.row_qp)
                length = record.skip_run_bits + record.layer_bits
                mb_bits = bits[offset:offset + length]
                offset += length
                pieces = chunks_of(rng, mb_bits)
                last_mb = k == len(slice_records) - 1
                trailing = bits[offset:offset + record.trailing_run_bits] if last_mb else ""
                offset += len(trailing)
                if trailing and rng.random() < 0.5:
                    pieces += [None] + chunks_of(rng, trailing)
                elif trailing:
                    pieces += chunks_of(rng, trailing)
                if not pieces or pieces[0] is None:
                    pieces.insert(0, "")
                mb_end_at = pieces.index(None) - 1 if None in pieces else len(pieces) - 1
                pieces_clean = [p for p in pieces if p is not None]
                for i, piece in enumerate(pieces_clean):
                    chunks.append(dict(row=row_index, tag=tag, value=int(piece, 2) if piece else 0,
                                       length=len(piece), mb_end=int(i == mb_end_at or i == len(pieces_clean) - 1),
                                       slice_end=int(last_mb and i == len(pieces_clean) - 1)))
            if offset != len(bits):
                raise SystemExit(f"slice {index}: {offset} bits placed of {len(bits)}")
    with open(os.path.join(ROOT, "tests", "cases", args.case, "bs.mem")) as f:
        words = []
        for line in f:
            line = line.strip()
            if line and not line.startswith("//"):
                value = int(line, 16)
                words.append((value & 0xFFFFFFFF, (value >> 32) & 0xF, (value >> 36) & 1))
    if args.corrupt:
        value, keep, last = words[len(words) // 3]
        words[len(words) // 3] = (value ^ 0x80, keep, last)
    settings = dict(width=cfg.width, height=cfg.height, slice_rows=cfg.rows_per_slice, qp_init=cfg.qp_init,
                    qp_min=cfg.qp_min, qp_max=cfg.qp_max, slice_budget=cfg.slice_budget, crop=cfg.crop_bottom)
    return settings, chunks, row_tags, row_qps, words, len(run.frames)


def main():
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("--case", required=True)
    p.add_argument("--out", required=True)
    p.add_argument("--seed", type=int, default=1)
    p.add_argument("--lookahead", type=int, default=0)
    p.add_argument("--stall", type=int, default=30)
    p.add_argument("--gap", type=int, default=20)
    p.add_argument("--corrupt", action="store_true", help="flip one bit of the expected words")
    args = p.parse_args()
    from gen_rate_case import write
    result = build(args)
    write(args, *result)
    settings, chunks, rows, qps, words, frames = result
    print(f"model case {args.case}: {len(chunks)} chunks, {len(qps)} rows, QP {min(qps)}..{max(qps)}, "
          f"{len(words)} words, {frames} frames")


if __name__ == "__main__":
    main()
