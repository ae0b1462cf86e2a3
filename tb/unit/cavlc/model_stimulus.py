#!/usr/bin/env python3
# Stimulus for the CAVLC unit bench from a reference model case

import argparse
import json
import sys
from pathlib import Path

from cavlc_golden import BLOCK_AT, I4, I16, PCM, SKIP, ZIGZAG, Encoder, slice_header_bits
from gen_stimulus import MAGIC, mb_words

KINDS = {"SKIP": SKIP, "I4": I4, "I16": I16, "PCM": PCM}


def nal_units(data):
    """Payloads of the Annex B NAL units, emulation prevention removed."""
    starts = []
    i = 0
    while True:
        i = data.find(b"\x00\x00\x00\x01", i)
        if i < 0:
            break
        starts.append(i + 4)
        i += 4
    units = []
    for k, start in enumerate(starts):
        end = starts[k + 1] - 4 if k + 1 < len(starts) else len(data)
        raw = data[start:end]
        out = bytearray()
        zeros = 0
        for b in raw:
            if zeros >= 2 and b == 3:
                zeros = 0
                continue
            out.append(b)
            zeros = zeros + 1 if b == 0 else 0
        units.append(bytes(out))
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="a case of the reference model")
    parser.add_argument("--dir", required=True, help="folder of the case's trace and stream")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sys.path.insert(0, str(Path(__file__).resolve().parents[3]))
    from model.cases import case
    config, _ = case(args.case)
    args.width = config.width
    args.slice_rows = max(1, config.slice_rows)
    trace = Path(args.dir) / f"{args.case}.jsonl"
    lines = [json.loads(line) for line in open(trace)]
    mbs = [line for line in lines if line["type"] == "mb"]
    slices = [u for u in nal_units((Path(args.dir) / f"{args.case}.264").read_bytes()) if u and u[0] & 0x1F in (1, 5)]
    print(f"model_stimulus: {len(mbs)} MBs and {len(slices)} slices from {trace}")

    # Cut each slice's data into the bits of its MBs
    encoder = Encoder(args.width, args.slice_rows)
    words = [MAGIC, args.width, args.slice_rows, len(mbs)]
    slice_index = -1
    position = 0
    bits = ""
    differences = 0
    mb_address = 0
    for n, mb in enumerate(mbs):
        tag = mb["tag"]
        if tag["first_mb"]:
            mb_address = 0
        if tag["mb_x"] == 0 and tag["mb_y"] % args.slice_rows == 0:
            if slice_index >= 0 and bits[position:].rstrip("0") != "1":
                raise SystemExit(f"model_stimulus: slice {slice_index} does not end in trailing bits")
            slice_index += 1
            bits = "".join(format(b, "08b") for b in slices[slice_index])
            position = slice_header_bits(mb_address, tag["idr"], tag["mmco5"], mb["row_qp"])
        mb_address += 1
        count = mb["bits"]["emitted"]
        code = bits[position:position + count]
        position += count

        kind = KINDS[mb["kind"]]
        desc = dict(tag)
        desc.update(kind=kind, qp=mb["row_qp"], i16_mode=0, chroma_mode=0, cbp_luma=0, cbp_chroma=0,
                    i4_prev_flag=[True] * 16, i4_rem=[0] * 16)
        luma = [[0] * 16 for _ in range(16)]
        chroma = [[0] * 16 for _ in range(8)]
        pcm = [0] * 384
        if kind in (I4, I16):
            desc["chroma_mode"] = mb["chroma"]["mode"]
            desc["cbp_chroma"] = mb["cbp"]["chroma"]
            chroma = mb["levels"]["chroma"]
        if kind == I4:
            desc["i4_prev_flag"] = [bool(f) for f in mb["i4"]["prev_flag"]]
            desc["i4_rem"] = mb["i4"]["rem"]
            desc["cbp_luma"] = mb["cbp"]["luma"]
            luma = mb["levels"]["i4"]
        elif kind == I16:
            desc["i16_mode"] = mb["i16"]["mode"]
            desc["cbp_luma"] = 15 if mb["cbp"]["luma"] else 0
            luma = mb["levels"]["i16"]
            scan = [luma[BLOCK_AT[(r % 4, r // 4)]][0] for r in ZIGZAG]
            if scan != mb["levels"]["i16_dc_scan"]:
                raise SystemExit(f"model_stimulus: MB {n}: the DC scan differs from i16_dc_scan")
        elif kind == PCM:
            pcm = [int(code[i:i + 8], 2) for i in range(len(code) - 3072, len(code), 8)]

        # Compare the golden with the model
        golden, last_in_slice = encoder.code_mb(desc, luma, chroma, pcm)
        if golden != code:
            differences += 1
            first = next((i for i, (a, b) in enumerate(zip(golden, code)) if a != b), min(len(golden), len(code)))
            print(f"model_stimulus: MB {n} ({tag['mb_x']},{tag['mb_y']}) {mb['kind']}: golden {len(golden)} bits,"
                  f" model {len(code)}, first difference at {first}")
        words.extend(mb_words(desc, luma, chroma, pcm, code, last_in_slice))
    if bits[position:].rstrip("0") != "1":
        raise SystemExit(f"model_stimulus: slice {slice_index} does not end in trailing bits")
    if slice_index + 1 != len(slices):
        raise SystemExit(f"model_stimulus: {slice_index + 1} slices cut, the stream has {len(slices)}")
    with open(args.output, "w") as out:
        for w in words:
            out.write(f"{w:08x}\n")
    print(f"model_stimulus: golden and model differ in {differences} MBs; {len(words)} words to {args.output}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
