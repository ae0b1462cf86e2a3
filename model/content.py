# Synthetic test content

import numpy as np

from .decide import I4, I16, Availability, decide_intra
from .encoder import Picture
from .tables import BLOCK_XY, CHROMA_QP, MF_4X4
from .transform import CF

DESKTOP = (128, 128, 128)


def blank(width, height, colour=DESKTOP):
    return Picture(np.full((16 * height, 16 * width), colour[0], np.uint8),
                   np.full((8 * height, 8 * width), colour[1], np.uint8),
                   np.full((8 * height, 8 * width), colour[2], np.uint8))


def fill(picture, x, y, w, h, colour):
    """Fill a luma rectangle and its chroma; coordinates in luma pixels (even)."""
    picture.y[y:y + h, x:x + w] = colour[0]
    picture.cb[y // 2:(y + h) // 2, x // 2:(x + w) // 2] = colour[1]
    picture.cr[y // 2:(y + h) // 2, x // 2:(x + w) // 2] = colour[2]


def gradient(picture, x, y, w, h):
    ramp = np.add.outer(np.arange(h) * 3, np.arange(w) * 255 // max(1, w - 1))
    picture.y[y:y + h, x:x + w] = np.clip(ramp, 0, 255).astype(np.uint8)
    chroma = np.add.outer(np.arange(h // 2) * 4, np.arange(w // 2) * 128 // max(1, w // 2 - 1))
    picture.cb[y // 2:(y + h) // 2, x // 2:(x + w) // 2] = np.clip(64 + chroma, 0, 255).astype(np.uint8)
    picture.cr[y // 2:(y + h) // 2, x // 2:(x + w) // 2] = np.clip(192 - chroma, 0, 255).astype(np.uint8)


def stripes(picture, x, y, w, h, period=7, amplitude=50):
    """Stripes along the down-left diagonal, which Intra 4x4 modes 3 and 7 predict well."""
    phase = np.add.outer(np.arange(y, y + h), np.arange(x, x + w))
    values = 128 + np.rint(amplitude * np.sin(2 * np.pi * phase / period))
    picture.y[y:y + h, x:x + w] = np.clip(values, 0, 255).astype(np.uint8)


def text(picture, x, y, w, h, seed, ink=20, paper=235):
    """Glyph-like strokes on paper, in cells of 8x12 pixels."""
    rng = np.random.default_rng(seed)
    area = np.full((h, w), paper, np.int64)
    for cy in range(0, h - 11, 12):
        for cx in range(0, w - 7, 8):
            if rng.random() < 0.2:
                continue
            cell = area[cy + 2:cy + 11, cx + 1:cx + 7]
            for _ in range(rng.integers(1, 4)):
                if rng.random() < 0.5:
                    column = rng.integers(0, 6)
                    top = rng.integers(0, 5)
                    cell[top:top + rng.integers(4, 10), column] = ink
                else:
                    row = rng.integers(0, 9)
                    left = rng.integers(0, 3)
                    cell[row, left:left + rng.integers(3, 7)] = ink
    picture.y[y:y + h, x:x + w] = area.astype(np.uint8)
    picture.cb[y // 2:(y + h) // 2, x // 2:(x + w) // 2] = 128
    picture.cr[y // 2:(y + h) // 2, x // 2:(x + w) // 2] = 128


def window(picture, x, y, w, h, seed):
    """An application window: title bar, border and a grey text body."""
    fill(picture, x, y, w, h, (90, 160, 110))
    fill(picture, x + 2, y + 2, w - 4, 8, (60, 200, 100))
    body_h = (h - 14) // 2 * 2
    text(picture, x + 2, y + 12, w - 4, body_h, seed, ink=60, paper=200)


def noise(picture, x, y, w, h, seed, amplitude):
    rng = np.random.default_rng(seed)

    def add(plane, px, py, pw, ph):
        values = plane[py:py + ph, px:px + pw].astype(np.int64) + rng.integers(-amplitude, amplitude + 1, (ph, pw))
        plane[py:py + ph, px:px + pw] = np.clip(values, 0, 255).astype(np.uint8)

    add(picture.y, x, y, w, h)
    add(picture.cb, x // 2, y // 2, w // 2, h // 2)
    add(picture.cr, x // 2, y // 2, w // 2, h // 2)


# All-nonzero MB

def _steps(qp):
    """Quantizer step of each 4x4 coefficient position, in forward transform units."""
    return (1 << (15 + qp // 6)) / MF_4X4[qp % 6]


def _signs(rng, shape):
    return np.where(rng.random(shape) < 0.5, -1.0, 1.0)


def _residual(coefficients):
    inverse = np.linalg.inv(CF.astype(float))
    return np.rint(inverse @ coefficients @ inverse.T).astype(np.int64)


def design_all_nonzero_mb(qp, seed, scale=2.1, base=128):
    """Source of one MB whose Intra 16x16 and chroma levels are all near +-2 (a few 4), when it is
    predicted flat at value base: right of a flat MB in the first row of a slice."""
    rng = np.random.default_rng(seed)
    steps = _steps(qp)

    # Luma DC matrix chosen in the Hadamard domain, AC positions directly
    hadamard = np.array([[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]], dtype=float)
    dc_target = _signs(rng, (4, 4)) * scale * 2 * steps[0, 0]
    dc_matrix = hadamard.T @ (2 * dc_target) @ hadamard / 16
    luma = np.zeros((16, 16), np.int64)
    for bx, by in BLOCK_XY:
        coefficients = _signs(rng, (4, 4)) * scale * steps
        coefficients[0, 0] = dc_matrix[by, bx]
        luma[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = _residual(coefficients)

    # Chroma DC pattern (4, 1, 1, 1) keeps every 2x2 transform output and input nonzero
    chroma = []
    chroma_steps = _steps(CHROMA_QP[qp])
    for _ in range(2):
        pattern = np.array([4.0, 1.0, 1.0, 1.0]) * _signs(rng, 4)
        pattern[0] = abs(pattern[0]) * (1 if rng.random() < 0.5 else -1)
        if pattern[0] * pattern[1:].sum() < 0 and abs(pattern[1:].sum()) == 3:
            pattern[1] = -pattern[1]
        dc_target = pattern.reshape(2, 2) * 1.2 * 2 * chroma_steps[0, 0]
        h2 = np.array([[1.0, 1.0], [1.0, -1.0]])
        dc_values = h2 @ dc_target @ h2 / 4
        plane = np.zeros((8, 8), np.int64)
        for k in range(4):
            coefficients = _signs(rng, (4, 4)) * scale * chroma_steps
            coefficients[0, 0] = dc_values[k // 2, k % 2]
            plane[4 * (k // 2):4 * (k // 2) + 4, 4 * (k % 2):4 * (k % 2) + 4] = _residual(coefficients)
        chroma.append(plane)
    return [np.clip(base + p, 0, 255).astype(np.uint8) for p in [luma] + chroma]


def all_levels_nonzero(decision):
    """True when every level of the chosen sets of an intra MB is nonzero."""
    if decision.kind == I4:
        luma = [level for block in decision.i4_levels for level in block]
    elif decision.kind == I16:
        luma = list(decision.i16_dc_levels) + [level for block in decision.i16_ac_levels for level in block]
    else:
        return False
    chroma = [level for dc in decision.chroma_dc_levels for level in dc]
    chroma += [level for component in decision.chroma_ac_levels for block in component for level in block]
    return len(luma) + len(chroma) == 384 and all(luma) and all(chroma)


def find_all_nonzero_mb(qp, base=128, first_seed=0, tries=200):
    """First designed MB that codes with all 384 levels nonzero and without I_PCM, in the context
    of design_all_nonzero_mb; returns (seed, planes)."""
    context = blank(2, 1, (base, base, base))
    avail = Availability(left=True, above=False, above_right=False, above_left=False)
    for seed in range(first_seed, first_seed + tries):
        planes = design_all_nonzero_mb(qp, seed, base=base)
        decision = decide_intra(planes, [p.astype(np.int64) for p in context.planes()], 16, 0, avail, qp,
                                lambda bx, by: 2 if bx < 0 else None, False)
        if all_levels_nonzero(decision):
            return seed, planes
    raise RuntimeError(f"no all-nonzero MB found at QP {qp}")


def place_mb(picture, mb_x, mb_y, planes):
    picture.y[16 * mb_y:16 * mb_y + 16, 16 * mb_x:16 * mb_x + 16] = planes[0]
    picture.cb[8 * mb_y:8 * mb_y + 8, 8 * mb_x:8 * mb_x + 8] = planes[1]
    picture.cr[8 * mb_y:8 * mb_y + 8, 8 * mb_x:8 * mb_x + 8] = planes[2]


def fill_all_nonzero(config, frames, places, qp, mirror=False, tries=40):
    """Put a designed MB at each (frame, mb_x, mb_y) of places, in coding order, taking for each the
    first seed with which the model codes it with all 384 levels nonzero and without I_PCM in its
    real context; returns the seeds. A mirrored MB (256 minus the design) has the same level
    magnitudes and lies far from the design, so that it is not skipped over it."""
    from .decide import PCM
    from .encoder import encode

    seeds = []
    for frame, mb_x, mb_y in places:
        index = mb_y * config.width + mb_x
        for seed in range(tries):
            planes = design_all_nonzero_mb(qp, seed)
            if mirror:
                planes = [np.clip(256 - plane.astype(np.int64), 0, 255).astype(np.uint8) for plane in planes]
            place_mb(frames[frame], mb_x, mb_y, planes)
            run = encode(config, frames[:frame + 1])
            record = run.frames[frame].mbs[index]
            if record.kind != PCM and record.decision is not None and all_levels_nonzero(record.decision):
                seeds.append(seed)
                break
        else:
            raise RuntimeError(f"no all-nonzero MB at ({mb_x}, {mb_y}) of frame {frame}")
    return seeds
