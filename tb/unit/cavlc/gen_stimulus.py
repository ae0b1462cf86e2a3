#!/usr/bin/env python3
# Stimulus and expected MB-layer bits for the CAVLC unit bench

import argparse
import sys

from cavlc_golden import Encoder, sequence

MAGIC = 0xCA7C0001


def word_pairs(levels):
    return [((levels[2 * i + 1] & 0xFFFF) << 16) | (levels[2 * i] & 0xFFFF) for i in range(8)]


def mb_words(desc, luma, chroma, pcm, code, last_in_slice):
    w = []
    w.append(desc["mb_x"] | desc["mb_y"] << 8 | desc["kind"] << 16 | desc["i16_mode"] << 18
             | desc["chroma_mode"] << 20 | desc["cbp_luma"] << 22 | desc["cbp_chroma"] << 26
             | desc["idr"] << 28 | desc["first_mb"] << 29 | desc["last_mb"] << 30 | desc["mmco5"] << 31)
    w.append(desc["qp"] | desc["frame_num"] << 8 | desc["frame_index"] << 16)
    flags = sum(int(f) << b for b, f in enumerate(desc["i4_prev_flag"]))
    w.append(flags | desc["refresh_mb"] << 16 | desc["refresh_start"] << 17 | desc["last_frame"] << 18)
    rem = sum(r << (3 * b) for b, r in enumerate(desc["i4_rem"]))
    w.append(rem & 0xFFFFFFFF)
    w.append(rem >> 32)
    for b in range(16):
        w.extend(word_pairs(luma[b]))
    for k in range(8):
        w.extend(word_pairs(chroma[k]))
    for i in range(96):
        w.append(sum(pcm[4 * i + j] << (8 * j) for j in range(4)))
    w.append(len(code))
    coded = desc["kind"] in (1, 2) and desc["cbp_luma"] == 15 and desc["cbp_chroma"] == 2
    every_level = coded and all(v != 0 for block in luma + chroma for v in block)
    w.append(int(last_in_slice) | int(every_level) << 1)
    padded = code + "0" * (-len(code) % 32)
    w.extend(int(padded[i:i + 32], 2) for i in range(0, len(padded), 32))
    return w


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--width", type=int, default=5)
    parser.add_argument("--height", type=int, default=4)
    parser.add_argument("--slice-rows", type=int, default=2)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--profile", choices=("mixed", "full", "i4"), default="mixed")
    parser.add_argument("--flip-bit", type=int, default=-1,
                        help="invert this bit of the expected stream, to see the bench fail")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    mbs = sequence(args.seed, args.width, args.height, args.slice_rows, args.frames, args.profile)
    encoder = Encoder(args.width, args.slice_rows)
    words = [MAGIC, args.width, args.slice_rows, len(mbs)]
    total_bits = 0
    for desc, luma, chroma, pcm in mbs:
        code, last_in_slice = encoder.code_mb(desc, luma, chroma, pcm)
        if 0 <= args.flip_bit - total_bits < len(code):
            k = args.flip_bit - total_bits
            code = code[:k] + ("1" if code[k] == "0" else "0") + code[k + 1:]
            print(f"gen_stimulus: expected bit {args.flip_bit} inverted (MB {desc['mb_x']},{desc['mb_y']})")
        total_bits += len(code)
        words.extend(mb_words(desc, luma, chroma, pcm, code, last_in_slice))
    with open(args.output, "w") as out:
        for w in words:
            out.write(f"{w:08x}\n")
    kinds = [0, 0, 0, 0]
    for desc, *_ in mbs:
        kinds[desc["kind"]] += 1
    print(f"gen_stimulus: {len(mbs)} MBs (skip {kinds[0]}, I4 {kinds[1]}, I16 {kinds[2]}, PCM {kinds[3]}),"
          f" {total_bits} bits, {len(words)} words to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
