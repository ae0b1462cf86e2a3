#!/usr/bin/env python3
"""Reconstruction unit golden: levels, reconstructions, cbp and bounds.

Writes the vector files that the unit testbench reads. The rules are those of
the encoder's quantization and the H.264 decoder's reconstruction (8.5.10,
8.5.11, 8.5.12 with flat scaling lists), in exact integer arithmetic.
"""

import argparse
import os
import random
import sys

ZIGZAG = (0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15)
MF = ((13107, 5243, 8066), (11916, 4660, 7490), (10082, 4194, 6554),
      (9362, 3647, 5825), (8192, 3355, 5243), (7282, 2893, 4559))
NORM = ((10, 16, 13), (11, 18, 14), (13, 20, 16), (14, 23, 18), (16, 25, 20), (18, 29, 23))
CHROMA_QP = tuple(list(range(30)) + [29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36,
                                     36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39])
LEVEL_LIMIT = 2063
CF = ((1, 1, 1, 1), (2, 1, -1, -2), (1, -1, -1, 1), (1, -2, 2, -1))
H4 = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))
H2 = ((1, 1), (1, -1))

KIND_I4, KIND_I16_FWD, KIND_I16_REC, KIND_CH_FWD, KIND_CH_REC = range(5)

# Words of one MB record in mb.hex, one job record in jobs.hex, one memory image in mem.hex
MB_WORDS = 12
JOB_WORDS = 15
MEM_WORDS = 320 + 256


def cls(i, j):
    if i % 2 == 0 and j % 2 == 0:
        return 0
    if i % 2 == 1 and j % 2 == 1:
        return 1
    return 2


def matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(len(b))) for j in range(len(b[0]))] for i in range(len(a))]


def transpose(a):
    return [list(r) for r in zip(*a)]


def block_pos(blk):
    """Block row and column of luma blkIdx in the MB's 4x4 grid."""
    return ((blk >> 1) & 1) | ((blk >> 2) & 2), (blk & 1) | ((blk >> 1) & 2)


def sat(v):
    return max(-LEVEL_LIMIT, min(LEVEL_LIMIT, v))


def quant(value, mf, qbits, dc):
    rounding = (1 << qbits) // 3
    if dc:
        mag = (abs(value) * mf + 2 * rounding) >> (qbits + 1)
    else:
        mag = (abs(value) * mf + rounding) >> qbits
    return sat(mag if value >= 0 else -mag)


def forward(resid):
    x = [resid[4 * i:4 * i + 4] for i in range(4)]
    return matmul(matmul(CF, x), transpose(CF))


def quant_block(w, qp):
    q6, r = qp // 6, qp % 6
    return [[quant(w[i][j], MF[r][cls(i, j)], 15 + q6, False) for j in range(4)] for i in range(4)]


def scale_block(c, qp, dc_value=None):
    """8.5.12.1 with flat lists: d = (c * 16 v) << (qp/6) >> 4, rounding as the standard."""
    q6, r = qp // 6, qp % 6
    d = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            scale = 16 * NORM[r][cls(i, j)]
            if qp >= 24:
                d[i][j] = (c[i][j] * scale) << (q6 - 4)
            else:
                d[i][j] = (c[i][j] * scale + (1 << (3 - q6))) >> (4 - q6)
    if dc_value is not None:
        d[0][0] = dc_value
    return d


def inverse(d):
    """8.5.12.2 and the final (h + 32) >> 6."""
    f = [[0] * 4 for _ in range(4)]
    for i in range(4):
        e0 = d[i][0] + d[i][2]
        e1 = d[i][0] - d[i][2]
        e2 = (d[i][1] >> 1) - d[i][3]
        e3 = d[i][1] + (d[i][3] >> 1)
        f[i] = [e0 + e3, e1 + e2, e1 - e2, e0 - e3]
    h = [[0] * 4 for _ in range(4)]
    for j in range(4):
        g0 = f[0][j] + f[2][j]
        g1 = f[0][j] - f[2][j]
        g2 = (f[1][j] >> 1) - f[3][j]
        g3 = f[1][j] + (f[3][j] >> 1)
        h[0][j], h[1][j], h[2][j], h[3][j] = g0 + g3, g1 + g2, g1 - g2, g0 - g3
    return [[(h[i][j] + 32) >> 6 for j in range(4)] for i in range(4)]


def recon(pred, r):
    return [max(0, min(255, pred[4 * i + j] + r[i][j])) for i in range(4) for j in range(4)]


def luma_dc_scale(c, qp):
    """8.5.10."""
    f = matmul(matmul(H4, c), H4)
    q6, r = qp // 6, qp % 6
    scale = 16 * NORM[r][0]
    out = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            if qp >= 36:
                out[i][j] = (f[i][j] * scale) << (q6 - 6)
            else:
                out[i][j] = (f[i][j] * scale + (1 << (5 - q6))) >> (6 - q6)
    return out


def chroma_dc_scale(c, qpc):
    """8.5.11.2 for 4:2:0."""
    f = matmul(matmul(H2, c), H2)
    q6, r = qpc // 6, qpc % 6
    scale = 16 * NORM[r][0]
    return [[((f[i][j] * scale) << q6) >> 5 for j in range(2)] for i in range(2)]


def bound(levels, max_coeff):
    nonzero = [abs(v) for v in levels if v != 0]
    n = len(nonzero)
    m = max(nonzero) if nonzero else 0
    kmax = 1 + (m > 3) + (m > 6) + (m > 12) + (m > 24) + (m > 48)
    total = 16
    if n < max_coeff:
        total += 17 + 3 * min(n, max_coeff - n)
    for v in nonzero:
        total += min(28, 2 * v + kmax + (3 if v >= 8 else 0))
    return total


def zigzag(levels):
    return [levels[ZIGZAG[k] // 4][ZIGZAG[k] % 4] for k in range(16)]


def words_of(scan):
    return [((scan[2 * w + 1] & 0xffff) << 16) | (scan[2 * w] & 0xffff) for w in range(8)]


def pix_words(pix):
    return [sum(pix[4 * r + i] << (8 * i) for i in range(4)) for r in range(4)]


def code_mb(mb):
    """Return the expected results of one MB (dict of lists)."""
    qp = mb['qp']
    qpc = CHROMA_QP[qp]
    coef = {}
    wb = [0] * 256
    rr = {}
    cbp_i4 = 0
    bound_i4 = 0
    # Intra 4x4
    for blk in range(16):
        pred, resid = mb['i4'][blk]
        c = quant_block(forward(resid), qp)
        scan = zigzag(c)
        coef[('i4', blk)] = words_of(scan)
        bound_i4 += bound(scan, 16)
        if any(scan):
            cbp_i4 |= 1 << (blk >> 2)
        pix = recon(pred, inverse(scale_block(c, qp)))
        rr[(KIND_I4, blk)] = pix
        brow, bcol = block_pos(blk)
        for r, word in enumerate(pix_words(pix)):
            wb[(4 * brow + r) * 4 + bcol] = word
    # Intra 16x16
    wd = [[0] * 4 for _ in range(4)]
    ac = {}
    for blk in range(16):
        pred, resid = mb['i16'][blk]
        w = forward(resid)
        brow, bcol = block_pos(blk)
        wd[brow][bcol] = w[0][0]
        c = quant_block(w, qp)
        c[0][0] = 0
        ac[blk] = c
    hd = matmul(matmul(H4, wd), transpose(H4))
    yd = [[hd[i][j] >> 1 for j in range(4)] for i in range(4)]
    q6, r = qp // 6, qp % 6
    dc_levels = [[quant(yd[i][j], MF[r][0], 15 + q6, True) for j in range(4)] for i in range(4)]
    dc_values = luma_dc_scale(dc_levels, qp)
    bound_i16 = bound([dc_levels[i][j] for i in range(4) for j in range(4)], 16)
    cbp_i16_ac = 0
    for blk in range(16):
        pred, resid = mb['i16'][blk]
        brow, bcol = block_pos(blk)
        c = ac[blk]
        scan = zigzag(c)
        bound_i16 += bound(scan[1:], 15)
        if any(scan[1:]):
            cbp_i16_ac = 1
        scan[0] = dc_levels[brow][bcol]
        coef[('i16', blk)] = words_of(scan)
        pix = recon(pred, inverse(scale_block(c, qp, dc_values[brow][bcol])))
        rr[(KIND_I16_REC, blk)] = pix
        for row, word in enumerate(pix_words(pix)):
            wb[64 + (4 * brow + row) * 4 + bcol] = word
    # Chroma, Cb blocks 0..3 and Cr blocks 4..7
    bound_chroma = 0
    chroma_dc_any = False
    chroma_ac_any = False
    q6c, rc = qpc // 6, qpc % 6
    for comp in range(2):
        wd2 = [[0] * 2 for _ in range(2)]
        acs = {}
        for k in range(4):
            pred, resid = mb['ch'][4 * comp + k]
            w = forward(resid)
            wd2[k // 2][k % 2] = w[0][0]
            c = quant_block(w, qpc)
            c[0][0] = 0
            acs[k] = c
        cd = matmul(matmul(H2, wd2), H2)
        levels2 = [[quant(cd[i][j], MF[rc][0], 15 + q6c, True) for j in range(2)] for i in range(2)]
        values2 = chroma_dc_scale(levels2, qpc)
        flat = [levels2[0][0], levels2[0][1], levels2[1][0], levels2[1][1]]
        bound_chroma += bound(flat, 4)
        chroma_dc_any |= any(flat)
        for k in range(4):
            blk = 4 * comp + k
            pred, resid = mb['ch'][blk]
            c = acs[k]
            scan = zigzag(c)
            bound_chroma += bound(scan[1:], 15)
            chroma_ac_any |= any(scan[1:])
            scan[0] = levels2[k // 2][k % 2]
            coef[('ch', blk)] = words_of(scan)
            pix = recon(pred, inverse(scale_block(c, qpc, values2[k // 2][k % 2])))
            rr[(KIND_CH_REC, blk)] = pix
            for row, word in enumerate(pix_words(pix)):
                wb[192 + 16 * comp + (4 * (k // 2) + row) * 2 + (k % 2)] = word
    for i, word in enumerate(mb['source']):
        wb[128 + i if i < 64 else 224 + (i - 64)] = word
    coef_image = []
    for blk in range(16):
        coef_image += coef[('i4', blk)]
    for blk in range(16):
        coef_image += coef[('i16', blk)]
    for blk in range(8):
        coef_image += coef[('ch', blk)]
    return {
        'rr': rr, 'coef': coef_image, 'wb': wb,
        'cbp_i4': cbp_i4, 'cbp_i16_ac': cbp_i16_ac,
        'cbp_chroma': 2 if chroma_ac_any else (1 if chroma_dc_any else 0),
        'bound_i4': min(8191, bound_i4), 'bound_i16': min(8191, bound_i16),
        'bound_chroma': min(8191, bound_chroma),
    }


# Content generators; each returns (pred, resid) with resid = src - pred
def block_from(src, pred):
    return list(pred), [s - p for s, p in zip(src, pred)]


def random_block(rng, style):
    if style == 'noise':
        src = [rng.randrange(256) for _ in range(16)]
        pred = [rng.randrange(256) for _ in range(16)]
    elif style == 'small':
        pred = [rng.randrange(256) for _ in range(16)]
        src = [max(0, min(255, p + rng.randint(-6, 6))) for p in pred]
    elif style == 'sparse':
        pred = [rng.randrange(256) for _ in range(16)]
        src = list(pred)
        for _ in range(rng.randint(0, 3)):
            k = rng.randrange(16)
            src[k] = rng.randrange(256)
    elif style == 'swing':
        pred = [rng.choice((0, 255)) for _ in range(16)]
        src = [255 - p for p in pred]
    elif style == 'flat':
        p = rng.randrange(256)
        s = rng.randrange(256)
        pred = [p] * 16
        src = [s] * 16
    else:
        raise ValueError(style)
    return block_from(src, pred)


def pattern_block(pattern, sign=1):
    """Full-swing block shaped like a basis function of the forward transform."""
    src = []
    pred = []
    for k in range(16):
        positive = (pattern[k] * sign) > 0
        src.append(255 if positive else 0)
        pred.append(0 if positive else 255)
    return pred, [s - p for s, p in zip(src, pred)]


def basis(u, v):
    return [CF[u][k // 4] * CF[v][k % 4] for k in range(16)]


def make_mb(rng, qp, style, index):
    mb = {'qp': qp, 'i4_region': rng.randrange(3), 'i16_region': 0, 'chroma_region': rng.randrange(2),
          'bank': rng.randrange(2)}
    mb['i16_region'] = (mb['i4_region'] + 1 + rng.randrange(2)) % 3
    sets = {'i4': 16, 'i16': 16, 'ch': 8}
    for name, count in sets.items():
        blocks = []
        for blk in range(count):
            if style == 'random':
                blocks.append(random_block(rng, rng.choice(('noise', 'small', 'sparse', 'swing', 'flat'))))
            elif style in ('noise', 'small', 'sparse', 'swing', 'flat'):
                blocks.append(random_block(rng, style))
            elif style == 'plus':
                blocks.append(block_from([255] * 16, [0] * 16))
            elif style == 'minus':
                blocks.append(block_from([0] * 16, [255] * 16))
            elif style == 'zero':
                p = [rng.randrange(256) for _ in range(16)]
                blocks.append(block_from(p, p))
            elif style == 'basis':
                u, v = rng.randrange(4), rng.randrange(4)
                blocks.append(pattern_block(basis(u, v), rng.choice((1, -1))))
            elif style == 'dc_alternate':
                # Flat full-swing blocks of random sign make the DC transforms large everywhere
                positive = rng.random() < 0.5
                blocks.append(block_from([255 if positive else 0] * 16, [0 if positive else 255] * 16))
            else:
                raise ValueError(style)
        mb[name] = blocks
    mb['source'] = [rng.getrandbits(32) for _ in range(96)]
    mb['order'] = job_order(rng, index)
    return mb


def job_order(rng, index):
    """Order of the non-Intra 4x4 jobs: each set's first passes before its second passes."""
    first = [(KIND_I16_FWD, b) for b in range(16)] + [(KIND_CH_FWD, b) for b in range(8)]
    second_luma = [(KIND_I16_REC, b) for b in range(16)]
    second_chroma = [(KIND_CH_REC, b) for b in range(8)]
    if index % 3 == 0:
        return first + second_luma + second_chroma
    # Interleave the sets at random, keeping each set's order of passes
    luma = [(KIND_I16_FWD, b) for b in rng.sample(range(16), 16)] + \
        [(KIND_I16_REC, b) for b in rng.sample(range(16), 16)]
    chroma = [(KIND_CH_FWD, b) for b in rng.sample(range(8), 8)] + \
        [(KIND_CH_REC, b) for b in rng.sample(range(8), 8)]
    out = []
    while luma or chroma:
        pick = luma if (chroma == [] or (luma and rng.random() < 0.66)) else chroma
        out.append(pick.pop(0))
    return out


def pack_resid(resid):
    value = 0
    for k, r in enumerate(resid):
        value |= (r & 0x1ff) << (9 * k)
    return [(value >> (32 * w)) & 0xffffffff for w in range(5)]


def pack_pix(pix):
    value = 0
    for k, p in enumerate(pix):
        value |= p << (8 * k)
    return [(value >> (32 * w)) & 0xffffffff for w in range(4)]


def write_vectors(mbs, folder, corrupt, expected=None):
    """Write the MBs; expected gives each MB's results, else this golden does."""
    os.makedirs(folder, exist_ok=True)
    mb_lines, job_lines, mem_lines = [], [], []
    for index, mb in enumerate(mbs):
        expect = expected[index] if expected else code_mb(mb)
        if corrupt and index == corrupt - 1:
            expect['coef'][5] ^= 1
        jobs = [(KIND_I4, b) for b in range(16)] + mb['order']
        mb_lines += [mb['qp'], mb['i4_region'], mb['i16_region'], mb['chroma_region'], mb['bank'],
                     expect['cbp_i4'], expect['cbp_i16_ac'], expect['cbp_chroma'],
                     expect['bound_i4'], expect['bound_i16'], expect['bound_chroma'], len(jobs)]
        for kind, blk in jobs:
            if kind == KIND_I4:
                pred, resid = mb['i4'][blk]
                pix = expect['rr'][(KIND_I4, blk)]
            elif kind in (KIND_I16_FWD, KIND_I16_REC):
                pred, resid = mb['i16'][blk]
                pix = expect['rr'][(KIND_I16_REC, blk)]
            else:
                pred, resid = mb['ch'][blk]
                pix = expect['rr'][(KIND_CH_REC, blk)]
            job_lines += [kind, blk] + pack_pix(pred) + pack_resid(resid) + pack_pix(pix)
        mem_lines += expect['coef'] + expect['wb']
    for name, lines in (('mb.hex', mb_lines), ('jobs.hex', job_lines), ('mem.hex', mem_lines)):
        with open(os.path.join(folder, name), 'w') as handle:
            handle.write(''.join('%08x\n' % v for v in lines))
    with open(os.path.join(folder, 'count.hex'), 'w') as handle:
        handle.write('%08x\n' % len(mbs))


def build_mbs(seed):
    rng = random.Random(seed)
    mbs = []
    # Every QP with mixed content
    for qp in range(52):
        mbs.append(make_mb(rng, qp, 'random', len(mbs)))
    # Full swing, saturating levels and directed shapes at the QP ends and in between
    for qp in (0, 1, 5, 6, 12, 17, 23, 24, 29, 30, 35, 36, 41, 47, 51):
        for style in ('plus', 'minus', 'swing', 'basis', 'dc_alternate'):
            mbs.append(make_mb(rng, qp, style, len(mbs)))
    for qp in (0, 26, 51):
        for style in ('zero', 'sparse', 'small', 'flat', 'noise'):
            mbs.append(make_mb(rng, qp, style, len(mbs)))
    for _ in range(20):
        mbs.append(make_mb(rng, rng.randrange(52), 'random', len(mbs)))
    return mbs


def self_check():
    """Spot checks of the rules against hand-worked values."""
    # Residual +255 everywhere at QP 0: W00 = 4080, level (4080*13107 + 10922) >> 15 = 1632
    w = forward([255] * 16)
    assert w[0][0] == 4080 and all(w[i][j] == 0 for i in range(4) for j in range(4) if (i, j) != (0, 0))
    assert quant(4080, 13107, 15, False) == 1632
    # Luma DC of 16 such blocks: YD00 = 16*4080/2, level saturates
    assert quant(32640, 13107, 15, True) == LEVEL_LIMIT
    # A lone level 1 at QP 28 reconstructs to a flat residual of (1*16*... ) per the decoder
    c = [[1, 0, 0, 0], [0] * 4, [0] * 4, [0] * 4]
    d = scale_block(c, 28)
    assert d[0][0] == (16 * NORM[4][0]) << 0
    assert bound([0] * 16, 16) == 33
    assert bound([1] + [0] * 15, 16) == 16 + 17 + 3 + 3
    assert bound([30] * 16, 16) == 16 + 16 * 28


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True, help='folder for the vector files')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', type=int, default=0,
                        help='flip one expected level bit in MB N (1-based), to see the bench fail')
    args = parser.parse_args()
    self_check()
    mbs = build_mbs(args.seed)
    write_vectors(mbs, args.out, args.corrupt)
    print('recon_golden: %d MBs written to %s' % (len(mbs), args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
