# Transforms, quantization and reconstruction

import numpy as np

from .tables import (BLOCK_AT, BLOCK_XY, CHROMA_QP, LEVEL_LIMIT, LEVEL_SCALE_4X4, MF, MF_4X4, ZIGZAG)

CF = np.array([[1, 1, 1, 1], [2, 1, -1, -2], [1, -1, -1, 1], [1, -2, 2, -1]], dtype=np.int64)
HADAMARD = np.array([[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]], dtype=np.int64)
HADAMARD2 = np.array([[1, 1], [1, -1]], dtype=np.int64)


def satd4(residual):
    # Works on one block (4, 4) or a stack (n, 4, 4)
    transformed = HADAMARD @ residual @ HADAMARD.T
    return np.abs(transformed).sum(axis=(-2, -1)) >> 1


def forward4x4(residual):
    return CF @ np.asarray(residual, dtype=np.int64) @ CF.T


def _saturate(levels):
    return np.clip(levels, -LEVEL_LIMIT, LEVEL_LIMIT)


def quant4x4_unsaturated(coefficients, qp):
    qbits = 15 + qp // 6
    offset = (1 << qbits) // 3
    magnitude = (np.abs(coefficients) * MF_4X4[qp % 6] + offset) >> qbits
    return np.sign(coefficients) * magnitude


def quant_dc_unsaturated(coefficients, qp):
    qbits = 15 + qp // 6
    offset = (1 << qbits) // 3
    magnitude = (np.abs(coefficients) * MF[qp % 6][0] + 2 * offset) >> (qbits + 1)
    return np.sign(coefficients) * magnitude


def quant4x4(coefficients, qp):
    return _saturate(quant4x4_unsaturated(coefficients, qp))


def quant_dc(coefficients, qp):
    return _saturate(quant_dc_unsaturated(coefficients, qp))


def luma_dc_forward(dc_coefficients):
    # Arithmetic shift of the Hadamard output, as numpy's >> on int64
    return (HADAMARD @ dc_coefficients @ HADAMARD.T) >> 1


def chroma_dc_forward(dc_coefficients):
    return HADAMARD2 @ dc_coefficients @ HADAMARD2


def chroma_qp(qp):
    return CHROMA_QP[qp]


# Decoder side (H.264 8.5.9 to 8.5.12)

def dequant4x4(levels, qp):
    scale = LEVEL_SCALE_4X4[qp % 6]
    if qp >= 24:
        return (levels * scale) << (qp // 6 - 4)
    return (levels * scale + (1 << (3 - qp // 6))) >> (4 - qp // 6)


def luma_dc_dequant(dc_levels, qp):
    f = HADAMARD @ dc_levels @ HADAMARD.T
    scale = LEVEL_SCALE_4X4[qp % 6][0, 0]
    if qp >= 36:
        return (f * scale) << (qp // 6 - 6)
    return (f * scale + (1 << (5 - qp // 6))) >> (6 - qp // 6)


def chroma_dc_dequant(dc_levels, qpc):
    f = HADAMARD2 @ dc_levels @ HADAMARD2
    scale = LEVEL_SCALE_4X4[qpc % 6][0, 0]
    return ((f * scale) << (qpc // 6)) >> 5


def inverse4x4(d):
    d = np.asarray(d, dtype=np.int64)
    e0 = d[:, 0] + d[:, 2]
    e1 = d[:, 0] - d[:, 2]
    e2 = (d[:, 1] >> 1) - d[:, 3]
    e3 = d[:, 1] + (d[:, 3] >> 1)
    f = np.stack([e0 + e3, e1 + e2, e1 - e2, e0 - e3], axis=1)
    g0 = f[0] + f[2]
    g1 = f[0] - f[2]
    g2 = (f[1] >> 1) - f[3]
    g3 = f[1] + (f[3] >> 1)
    h = np.stack([g0 + g3, g1 + g2, g1 - g2, g0 - g3], axis=0)
    return (h + 32) >> 6


def reconstruct(prediction, residual):
    return np.clip(prediction + residual, 0, 255)


def to_scan(block):
    flat = np.asarray(block).reshape(16)
    return [int(flat[r]) for r in ZIGZAG]


def from_scan(levels):
    flat = np.zeros(16, dtype=np.int64)
    for k, r in enumerate(ZIGZAG):
        flat[r] = levels[k]
    return flat.reshape(4, 4)


# Coding paths of one residual block

def code_block_4x4(residual, qp):
    """Intra 4x4: all 16 levels, returns levels (4x4) and the residual after reconstruction."""
    levels = quant4x4(forward4x4(residual), qp)
    return levels, inverse4x4(dequant4x4(levels, qp))


def code_ac_blocks(residuals, qp, dc_path):
    """Blocks with a separate DC (Intra 16x16 or one chroma component).

    residuals is a list of 4x4 blocks (luma in blkIdx order, chroma in
    raster order of the 2x2) and qp the luma QP or the chroma QPc.
    Returns (ac levels per block with position 0 cleared, DC level matrix,
    reconstructed residual per block, largest DC level magnitude before saturation).
    """
    coefficients = [forward4x4(r) for r in residuals]
    ac_levels = []
    for c in coefficients:
        levels = quant4x4(c, qp)
        levels[0, 0] = 0
        ac_levels.append(levels)
    if dc_path == "luma":
        dc_matrix = np.array([[coefficients[BLOCK_AT[(j, i)]][0, 0] for j in range(4)] for i in range(4)],
                             dtype=np.int64)
        unsaturated = quant_dc_unsaturated(luma_dc_forward(dc_matrix), qp)
        dc_levels = _saturate(unsaturated)
        dc_values = luma_dc_dequant(dc_levels, qp)
        dc_of_block = [dc_values[BLOCK_XY[b][1], BLOCK_XY[b][0]] for b in range(16)]
    else:
        dc_matrix = np.array([[coefficients[2 * i + j][0, 0] for j in range(2)] for i in range(2)],
                             dtype=np.int64)
        unsaturated = quant_dc_unsaturated(chroma_dc_forward(dc_matrix), qp)
        dc_levels = _saturate(unsaturated)
        dc_values = chroma_dc_dequant(dc_levels, qp)
        dc_of_block = [dc_values[k // 2, k % 2] for k in range(4)]
    recon_residuals = []
    for levels, dc in zip(ac_levels, dc_of_block):
        d = dequant4x4(levels, qp)
        d[0, 0] = dc
        recon_residuals.append(inverse4x4(d))
    return ac_levels, dc_levels, recon_residuals, int(np.abs(unsaturated).max())

