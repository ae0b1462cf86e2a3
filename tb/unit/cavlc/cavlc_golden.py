# CAVLC MB-layer golden for the unit bench

import random

from cavlc_tables import (BLOCK_AT, CODE_OF_CBP_INTRA, COEFF_TOKEN, COEFF_TOKEN_CHROMA_DC,
                          RUN_BEFORE, TOTAL_ZEROS, TOTAL_ZEROS_CHROMA_DC, ZIGZAG, block_xy)

SKIP, I4, I16, PCM = 0, 1, 2, 3
LEVEL_LIMIT = 2063


def ue(value):
    code = value + 1
    return "0" * (code.bit_length() - 1) + format(code, "b")


def se(value):
    return ue(2 * value - 1 if value > 0 else -2 * value)


def bits(value, width):
    return format(value, f"0{width}b") if width else ""


def level_code_bits(code, suffix_length):
    if suffix_length == 0:
        if code < 14:
            return "0" * code + "1"
        if code < 30:
            return "0" * 14 + "1" + bits(code - 14, 4)
        suffix = code - 30
    elif code < (15 << suffix_length):
        return "0" * (code >> suffix_length) + "1" + bits(code & ((1 << suffix_length) - 1), suffix_length)
    else:
        suffix = code - (15 << suffix_length)
    if suffix >= 4096:
        raise ValueError(f"level code {code} needs level_prefix above 15")
    return "0" * 15 + "1" + bits(suffix, 12)


def residual_block(levels, nc, max_coeff):
    """Code one block (levels in scan order, max_coeff long); return (bits, TotalCoeff)."""
    assert len(levels) == max_coeff
    nonzero = [i for i, v in enumerate(levels) if v]
    total = len(nonzero)
    trailing = 0
    for i in reversed(nonzero):
        if abs(levels[i]) != 1 or trailing == 3:
            break
        trailing += 1
    if nc is None:
        out = COEFF_TOKEN_CHROMA_DC[(total, trailing)]
    else:
        out = COEFF_TOKEN[0 if nc < 2 else 1 if nc < 4 else 2 if nc < 8 else 3][(total, trailing)]
    if total == 0:
        return out, 0
    reverse = [levels[i] for i in reversed(nonzero)]
    for v in reverse[:trailing]:
        out += "1" if v < 0 else "0"
    suffix_length = 1 if total > 10 and trailing < 3 else 0
    for k, v in enumerate(reverse[trailing:]):
        code = 2 * v - 2 if v > 0 else -2 * v - 1
        if k == 0 and trailing < 3:
            code -= 2
        out += level_code_bits(code, suffix_length)
        if suffix_length == 0:
            suffix_length = 1
        if abs(v) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1
    total_zeros = nonzero[-1] + 1 - total
    if total < max_coeff:
        out += (TOTAL_ZEROS_CHROMA_DC if max_coeff == 4 else TOTAL_ZEROS)[total][total_zeros]
    zeros_left = total_zeros
    positions = list(reversed(nonzero))
    for k in range(total - 1):
        if zeros_left == 0:
            break
        run = positions[k] - positions[k + 1] - 1
        out += RUN_BEFORE[min(zeros_left, 7)][run]
        zeros_left -= run
    return out, total


def slice_header_bits(first_mb, idr, mmco5, slice_qp):
    """Bits of the NAL header byte and slice header ahead of the slice data."""
    n = 8 + len(ue(first_mb)) + len(ue(7 if idr else 5)) + 1 + 8
    n += len(ue(1)) + 2 if idr else 2 + 1 + (len(ue(5)) + len(ue(0)) if mmco5 else 0)
    n += len(se(slice_qp - 26)) + len(ue(1))
    return n


class Encoder:
    """Slice data of a sequence of MB descriptors, one bit string per MB."""

    def __init__(self, width, slice_rows):
        self.width = width
        self.slice_rows = max(1, slice_rows)
        self.above = {}
        self.left = None
        self.mb_addr = 0

    def code_mb(self, desc, luma, chroma, pcm):
        x, y = desc["mb_x"], desc["mb_y"]
        if desc["first_mb"]:
            self.mb_addr = 0
        row_in_slice = y % self.slice_rows
        first_in_slice = x == 0 and row_in_slice == 0
        last_in_slice = x == self.width - 1 and (row_in_slice == self.slice_rows - 1 or desc["last_mb"])
        if first_in_slice:
            self.skip_run = 0
            self.qp_prev = desc["qp"]
            self.slice_bits = slice_header_bits(self.mb_addr, desc["idr"], desc["mmco5"], desc["qp"])
        self.mb_addr += 1
        left = self.left if x > 0 else None
        above = self.above.get(x) if row_in_slice != 0 else None
        kind = desc["kind"]
        out = ""
        cur_luma = [0] * 16
        cur_chroma = [0] * 8
        if kind == SKIP:
            assert not desc["idr"]
            self.skip_run += 1
            if last_in_slice:
                out += ue(self.skip_run)
        else:
            if not desc["idr"]:
                out += ue(self.skip_run)
            self.skip_run = 0
            offset = 0 if desc["idr"] else 5
            cbpl, cbpc = desc["cbp_luma"], desc["cbp_chroma"]
            if kind == I4:
                out += ue(offset)
                for b in range(16):
                    flag = desc["i4_prev_flag"][b]
                    out += "1" if flag else "0" + bits(desc["i4_rem"][b], 3)
                out += ue(desc["chroma_mode"])
                out += ue(CODE_OF_CBP_INTRA[cbpl + 16 * cbpc])
            elif kind == I16:
                out += ue(offset + 1 + desc["i16_mode"] + 4 * cbpc + (12 if cbpl else 0))
                out += ue(desc["chroma_mode"])
            else:
                out += ue(offset + 25)
                position = self.slice_bits + len(out)
                out += "0" * (-position % 8)
                out += "".join(format(b, "08b") for b in pcm)
                cur_luma = [16] * 16
                cur_chroma = [16] * 8
            if kind == I16 or (kind == I4 and (cbpl or cbpc)):
                delta = (desc["qp"] - self.qp_prev + 26) % 52 - 26
                out += se(delta)
                self.qp_prev = desc["qp"]
            if kind != PCM:
                out += self._residual(desc, luma, chroma, left, above, cur_luma, cur_chroma)
        self.slice_bits += len(out)
        self.left = (cur_luma, cur_chroma)
        self.above[x] = (cur_luma, cur_chroma)
        return out, last_in_slice

    def _residual(self, desc, luma, chroma, left, above, cur_luma, cur_chroma):
        out = ""
        kind, cbpl, cbpc = desc["kind"], desc["cbp_luma"], desc["cbp_chroma"]

        def luma_nc(b):
            bx, by = block_xy(b)
            na = cur_luma[BLOCK_AT[(bx - 1, by)]] if bx else (left[0][BLOCK_AT[(3, by)]] if left else None)
            nb = cur_luma[BLOCK_AT[(bx, by - 1)]] if by else (above[0][BLOCK_AT[(bx, 3)]] if above else None)
            return combine(na, nb)

        def chroma_nc(c, k):
            bx, by = k & 1, k >> 1
            na = cur_chroma[4 * c + k - 1] if bx else (left[1][4 * c + k + 1] if left else None)
            nb = cur_chroma[4 * c + k - 2] if by else (above[1][4 * c + k + 2] if above else None)
            return combine(na, nb)

        if kind == I4:
            for b in range(16):
                if cbpl >> (b >> 2) & 1:
                    code, cur_luma[b] = residual_block(luma[b], luma_nc(b), 16)
                    out += code
        else:
            dc = [luma[BLOCK_AT[(r % 4, r // 4)]][0] for r in ZIGZAG]
            out += residual_block(dc, luma_nc(0), 16)[0]
            if cbpl:
                for b in range(16):
                    code, cur_luma[b] = residual_block(luma[b][1:], luma_nc(b), 15)
                    out += code
        if cbpc:
            for c in range(2):
                out += residual_block([chroma[4 * c + k][0] for k in range(4)], None, 4)[0]
        if cbpc == 2:
            for c in range(2):
                for k in range(4):
                    code, cur_chroma[4 * c + k] = residual_block(chroma[4 * c + k][1:], chroma_nc(c, k), 15)
                    out += code
        return out


def combine(na, nb):
    if na is not None and nb is not None:
        return (na + nb + 1) >> 1
    if na is not None:
        return na
    if nb is not None:
        return nb
    return 0


# Stimulus

def random_block(rng, style, count):
    levels = [0] * count
    if style == "zero":
        return levels
    if style == "full":
        positions = range(count)
    else:
        density = {"sparse": 0.15, "medium": 0.5, "dense": 0.85}[style]
        positions = [i for i in range(count) if rng.random() < density * (1.0 - 0.5 * i / count)]
    for i in positions:
        pick = rng.random()
        if pick < 0.45:
            magnitude = 1
        elif pick < 0.75:
            magnitude = rng.randint(2, 4)
        elif pick < 0.9:
            magnitude = rng.randint(5, 40)
        elif pick < 0.97:
            magnitude = rng.randint(41, 600)
        else:
            magnitude = rng.choice((LEVEL_LIMIT, LEVEL_LIMIT - 1, rng.randint(600, LEVEL_LIMIT)))
        levels[i] = magnitude if rng.random() < 0.5 else -magnitude
    return levels


def random_mb(rng, desc, profile):
    """Fill a descriptor's kind, modes and levels at random."""
    if profile == "full":
        kind = I4 if rng.random() < 0.6 else I16
    elif profile == "i4":
        kind = I4
    else:
        choices = [I4, I4, I4, I16, I16, PCM] + ([] if desc["idr"] else [SKIP, SKIP, SKIP])
        kind = rng.choice(choices)
    desc["kind"] = kind
    desc["i16_mode"] = rng.randrange(4)
    desc["chroma_mode"] = rng.randrange(4)
    desc["i4_prev_flag"] = [rng.random() < 0.5 for _ in range(16)]
    desc["i4_rem"] = [rng.randrange(8) for _ in range(16)]
    desc["qp"] = rng.randrange(52) if rng.random() < 0.3 else desc["qp"]
    style = "full" if profile == "full" else rng.choice(("zero", "sparse", "sparse", "medium", "dense", "full"))
    garbage = [[rng.randint(-LEVEL_LIMIT, LEVEL_LIMIT) for _ in range(16)] for _ in range(24)]
    luma = [random_block(rng, style, 16) for _ in range(16)]
    chroma = [random_block(rng, style, 16) for _ in range(8)]
    if kind == I4:
        desc["cbp_luma"] = 15 if profile == "full" else rng.randrange(16)
        for b in range(16):
            if not desc["cbp_luma"] >> (b >> 2) & 1:
                luma[b] = garbage[b]
    elif kind == I16:
        desc["cbp_luma"] = 15 if profile == "full" or rng.random() < 0.5 else 0
        if not desc["cbp_luma"]:
            for b in range(16):
                luma[b] = [luma[b][0]] + garbage[b][1:]
    else:
        desc["cbp_luma"] = rng.randrange(16)
    desc["cbp_chroma"] = 2 if profile == "full" else rng.randrange(3)
    if kind == I4 and profile != "full" and rng.random() < 0.1:
        desc["cbp_luma"] = 0
        desc["cbp_chroma"] = 0
        luma = garbage[:16]
    if kind in (I4, I16) and desc["cbp_chroma"] < 2:
        for k in range(8):
            dc = chroma[k][0] if desc["cbp_chroma"] == 1 else garbage[16 + k][0]
            chroma[k] = [dc] + garbage[16 + k][1:]
    pcm = [rng.randrange(256) for _ in range(384)]
    return luma, chroma, pcm


def sequence(seed, width, height, slice_rows, frames, profile):
    """Descriptors of a run of frames, in MB order."""
    rng = random.Random(seed)
    mbs = []
    frame_num = 0
    qp = rng.randrange(52)
    for f in range(frames):
        idr = f == 0
        mmco5 = (not idr) and (f % width == width - 1)
        if f == 1:
            frame_num = 1
        elif f > 1:
            frame_num = 1 if mbs[-1][0]["mmco5"] else (frame_num + 1) % 256
        for y in range(height):
            for x in range(width):
                desc = dict(mb_x=x, mb_y=y, idr=idr, mmco5=mmco5, frame_num=frame_num, frame_index=f,
                            first_mb=x == 0 and y == 0, last_mb=x == width - 1 and y == height - 1,
                            refresh_mb=False, refresh_start=False, last_frame=f == frames - 1, qp=qp)
                luma, chroma, pcm = random_mb(rng, desc, profile)
                qp = desc["qp"]
                mbs.append((desc, luma, chroma, pcm))
    return mbs
