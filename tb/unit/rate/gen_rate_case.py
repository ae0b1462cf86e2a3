#!/usr/bin/env python3
# Random chunk streams and their expected words for the rate unit bench

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rate_golden as golden

CORRUPTIONS = ("none", "data", "keep", "last", "qp", "count")


def frame_params(frames, width):
    out = []
    frame_num = 0
    previous_mmco5 = False
    for f in range(frames):
        if f == 0:
            out.append(dict(index=0, idr=1, frame_num=0, refresh_start=0, mmco5=0))
            continue
        frame_num = 1 if (f == 1 or previous_mmco5) else (frame_num + 1) % 256
        mmco5 = int(f % width == width - 1)
        out.append(dict(index=f, idr=0, frame_num=frame_num, refresh_start=int(f % width == 0), mmco5=mmco5))
        previous_mmco5 = bool(mmco5)
    return out


def pack_tag(t):
    value = t["mb_x"]
    value = (value << 8) | t["mb_y"]
    value = (value << 16) | t["frame_index"]
    value = (value << 8) | t["frame_num"]
    for name in ("idr", "refresh_mb", "refresh_start", "mmco5", "first_mb", "last_mb", "last_frame", "skip"):
        value = (value << 1) | t[name]
    return value


def mb_chunks(rng, args, skip):
    if skip:
        return [(0, 0)]
    if rng.random() < args.big:
        total = rng.randint(2000, 3200)
    else:
        total = rng.randint(1, args.max_bits)
    chunks = []
    zero_run = False
    while total > 0:
        length = min(total, rng.randint(1, 32))
        if rng.random() < 0.15:
            zero_run = not zero_run
        if zero_run or rng.random() < args.zeros:
            value = rng.choice([0, 0, 0, 1, 2, 3]) & ((1 << length) - 1)
        else:
            value = rng.getrandbits(length)
        chunks.append((value, length))
        total -= length
    if rng.random() < 0.2:
        chunks.append((0, 0))
    return chunks


def build(args):
    rng = random.Random(args.seed)
    cfg = dict(width=args.width, height=args.height, slice_rows=args.slice_rows, qp_init=args.qp_init,
               qp_min=args.qp_min, qp_max=args.qp_max, slice_budget=args.budget, crop=args.crop)
    w, h, s = args.width, args.height, args.slice_rows
    frames = frame_params(args.frames, w)

    # Draw the chunks of every MB, slice by slice
    chunk_rows = []
    slice_list = []
    row_tags = []
    row_index = 0
    for fr in frames:
        for y0 in range(0, h, s):
            rows = list(range(y0, min(h, y0 + s)))
            bits_per_row = []
            slice_chunks = []
            for y in rows:
                row_bits = 0
                for x in range(w):
                    skip = int(not fr["idr"] and rng.random() < args.skip and x != fr["index"] % w)
                    tag = dict(mb_x=x, mb_y=y, frame_index=fr["index"] & 0xFFFF, frame_num=fr["frame_num"],
                               idr=fr["idr"], refresh_mb=int(not fr["idr"] and x == fr["index"] % w),
                               refresh_start=fr["refresh_start"], mmco5=fr["mmco5"],
                               first_mb=int(x == 0 and y == 0), last_mb=int(x == w - 1 and y == h - 1),
                               last_frame=int(fr is frames[-1]), skip=skip)
                    if x == 0:
                        row_tags.append(tag)
                    chunks = mb_chunks(rng, args, skip)
                    for i, (value, length) in enumerate(chunks):
                        slice_chunks.append(dict(row=row_index, tag=tag, value=value, length=length,
                                                 mb_end=int(i == len(chunks) - 1), slice_end=0))
                        row_bits += length
                    if x == w - 1 and y == rows[-1]:
                        # End the slice on the MB end or with a trailing skip run
                        if rng.random() < args.trail:
                            length = rng.randint(1, 11)
                            slice_chunks.append(dict(row=row_index, tag=tag, value=rng.getrandbits(length),
                                                     length=length, mb_end=rng.randint(0, 1), slice_end=1))
                            row_bits += length
                        else:
                            slice_chunks[-1]["slice_end"] = 1
                bits_per_row.append(row_bits)
                row_index += 1
            slice_list.append((fr["idr"] and y0 == 0, bits_per_row, fr, y0, slice_chunks))
            chunk_rows.extend(slice_chunks)

    # Row QPs and the expected NAL units
    qps = golden.row_qps(cfg, [(first, bits) for first, bits, _, _, _ in slice_list])
    words = []
    frame_ends = 0
    for (first, bits, fr, y0, slice_chunks), row_qp in zip(slice_list, qps):
        if y0 == 0 and fr["idr"]:
            words += golden.nal_words(*golden.sps(cfg))
            words += golden.nal_words(*golden.pps())
        if y0 == 0 and fr["refresh_start"]:
            words += golden.nal_words(*golden.sps(cfg))
            words += golden.nal_words(*golden.pps())
            words += golden.nal_words(*golden.sei(cfg))
        data = "".join(format(c["value"], f"0{c['length']}b") if c["length"] else "" for c in slice_chunks)
        words += golden.nal_words(*golden.slice_nal(cfg, fr, y0, row_qp[0], data))
    flat_qps = [q for row_qp in qps for q in row_qp]
    frame_ends = len(frames)

    # Break the golden on purpose to see the bench fail
    if args.corrupt == "data":
        value, keep, last = words[len(words) // 2]
        words[len(words) // 2] = (value ^ 0x00010000, keep, last)
    elif args.corrupt == "keep":
        index = max(i for i, word in enumerate(words) if word[2] and word[1] != 0xF)
        value, keep, last = words[index]
        words[index] = (value, 0xF, last)
    elif args.corrupt == "last":
        value, keep, last = words[1]
        words[1] = (value, keep, 1 - last)
    elif args.corrupt == "qp":
        index = next((i for i, q in enumerate(flat_qps) if i > 0), 0)
        flat_qps[index] ^= 1
    elif args.corrupt == "count":
        frame_ends += 1
    return cfg, chunk_rows, row_tags, flat_qps, words, frame_ends


def write(args, cfg, chunks, row_tags, qps, words, frame_ends):
    os.makedirs(args.out, exist_ok=True)
    meta = [len(chunks), len(qps), len(words), frame_ends, cfg["width"], cfg["height"], cfg["slice_rows"],
            cfg["qp_init"], cfg["qp_min"], cfg["qp_max"], cfg["slice_budget"], cfg["crop"],
            args.lookahead, args.stall, args.gap]
    with open(os.path.join(args.out, "meta.hex"), "w") as f:
        f.write("// counts and settings, generated by gen_rate_case.py\n")
        f.writelines(f"{m:08x}\n" for m in meta)
    with open(os.path.join(args.out, "chunks.hex"), "w") as f:
        f.write("// row, tag, slice_end, mb_end, len, bits, generated by gen_rate_case.py\n")
        for c in chunks:
            value = c["row"]
            value = (value << 48) | pack_tag(c["tag"])
            value = (value << 1) | c["slice_end"]
            value = (value << 1) | c["mb_end"]
            value = (value << 6) | c["length"]
            value = (value << 32) | c["value"]
            f.write(f"{value:026x}\n")
    with open(os.path.join(args.out, "rows.hex"), "w") as f:
        f.write("// tag, qp, generated by gen_rate_case.py\n")
        for tag, q in zip(row_tags, qps):
            f.write(f"{(pack_tag(tag) << 8) | q:014x}\n")
    with open(os.path.join(args.out, "words.hex"), "w") as f:
        f.write("// last, keep, data, generated by gen_rate_case.py\n")
        for value, keep, last in words:
            f.write(f"{(last << 36) | (keep << 32) | value:010x}\n")


def main():
    p = argparse.ArgumentParser(description=__doc__)
    p.add_argument("--out", required=True)
    p.add_argument("--seed", type=int, default=1)
    p.add_argument("--width", type=int, default=4)
    p.add_argument("--height", type=int, default=4)
    p.add_argument("--slice-rows", type=int, default=1)
    p.add_argument("--frames", type=int, default=2)
    p.add_argument("--qp-init", type=int, default=26)
    p.add_argument("--qp-min", type=int, default=10)
    p.add_argument("--qp-max", type=int, default=51)
    p.add_argument("--budget", type=int, default=0)
    p.add_argument("--crop", type=int, default=0)
    p.add_argument("--skip", type=float, default=0.3)
    p.add_argument("--zeros", type=float, default=0.2)
    p.add_argument("--big", type=float, default=0.0)
    p.add_argument("--max-bits", type=int, default=300)
    p.add_argument("--trail", type=float, default=0.5)
    p.add_argument("--lookahead", type=int, default=0)
    p.add_argument("--stall", type=int, default=30)
    p.add_argument("--gap", type=int, default=20)
    p.add_argument("--corrupt", choices=CORRUPTIONS, default="none")
    args = p.parse_args()
    result = build(args)
    write(args, *result)
    cfg, chunks, rows, qps, words, frames = result
    changes = sum(1 for a, b in zip(qps, qps[1:]) if a != b)
    print(f"case {args.out}: {len(chunks)} chunks, {len(qps)} rows, QP {min(qps)}..{max(qps)} "
          f"with {changes} changes, {len(words)} words, {frames} frames")


if __name__ == "__main__":
    main()
