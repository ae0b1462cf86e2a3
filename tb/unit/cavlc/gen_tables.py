#!/usr/bin/env python3
# Every entry of the CAVLC code tables, for the table bench

import argparse
import sys

from cavlc_golden import level_code_bits
from cavlc_tables import COEFF_TOKEN, COEFF_TOKEN_CHROMA_DC, RUN_BEFORE, TOTAL_ZEROS, TOTAL_ZEROS_CHROMA_DC


def line(table, inputs, code, extra=0):
    expected = len(code) << 24 | int(code or "0", 2) | extra << 29
    return f"{table:01x}{inputs:07x}{expected:08x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flip", type=int, default=-1, help="invert a bit of this entry, to see the bench fail")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    out = []

    # coeff_token: class, TotalCoeff, TrailingOnes
    for nc_class in range(5):
        table = COEFF_TOKEN_CHROMA_DC if nc_class == 4 else COEFF_TOKEN[nc_class]
        for (tc, t1), code in table.items():
            out.append(line(0, nc_class << 7 | tc << 2 | t1, code))

    # total_zeros: chroma DC, TotalCoeff, total_zeros
    for tc in range(1, 16):
        for tz, code in enumerate(TOTAL_ZEROS[tc]):
            out.append(line(1, tc << 4 | tz, code))
    for tc in range(1, 4):
        for tz, code in enumerate(TOTAL_ZEROS_CHROMA_DC[tc]):
            out.append(line(1, 1 << 8 | tc << 4 | tz, code))

    # run_before: zerosLeft 1..14, run_before
    for zeros_left in range(1, 15):
        for run, code in enumerate(RUN_BEFORE[min(zeros_left, 7)]):
            if run <= zeros_left:
                out.append(line(2, zeros_left << 4 | run, code))

    # Levels: magnitude, sign, first-level adjustment, suffixLength
    for suffix_length in range(7):
        for adjust in range(2):
            for magnitude in range(1 + adjust, 2064):
                for negative in range(2):
                    code = 2 * magnitude - 2 + negative - 2 * adjust
                    bits = level_code_bits(code, suffix_length)
                    grown = max(suffix_length, 1)
                    if magnitude > (3 << (grown - 1)) and grown < 6:
                        grown += 1
                    out.append(line(3, magnitude << 5 | negative << 4 | adjust << 3 | suffix_length,
                                    bits, grown))

    if 0 <= args.flip < len(out):
        value = int(out[args.flip], 16) ^ 1
        out[args.flip] = f"{value:016x}"
        print(f"gen_tables: entry {args.flip} inverted")
    with open(args.output, "w") as f:
        f.write("\n".join(out) + "\n")
    print(f"gen_tables: {len(out)} entries to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
