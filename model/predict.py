# Intra prediction (H.264 8.3.1.2, 8.3.3, 8.3.4)

import numpy as np


def _clip(value):
    return 0 if value < 0 else 255 if value > 255 else value


# Intra 4x4

def i4_candidates(have_above, have_left, have_above_left):
    modes = [2]
    if have_above:
        modes += [0, 3, 7]
    if have_left:
        modes += [1, 8]
    if have_above and have_left and have_above_left:
        modes += [4, 5, 6]
    return sorted(modes)


def predict4x4(mode, top, left, corner, have_above, have_left):
    """top: p[0..7,-1] (above-right already substituted), left: p[-1,0..3], corner: p[-1,-1]."""
    t = top
    q = left

    def above(x):
        return corner if x < 0 else t[x]

    def side(y):
        return corner if y < 0 else q[y]

    pred = [[0] * 4 for _ in range(4)]
    for y in range(4):
        for x in range(4):
            if mode == 0:
                value = t[x]
            elif mode == 1:
                value = q[y]
            elif mode == 2:
                if have_above and have_left:
                    value = (sum(t[:4]) + sum(q) + 4) >> 3
                elif have_left:
                    value = (sum(q) + 2) >> 2
                elif have_above:
                    value = (sum(t[:4]) + 2) >> 2
                else:
                    value = 128
            elif mode == 3:
                if x == 3 and y == 3:
                    value = (t[6] + 3 * t[7] + 2) >> 2
                else:
                    value = (t[x + y] + 2 * t[x + y + 1] + t[x + y + 2] + 2) >> 2
            elif mode == 4:
                if x > y:
                    value = (above(x - y - 2) + 2 * above(x - y - 1) + above(x - y) + 2) >> 2
                elif x < y:
                    value = (side(y - x - 2) + 2 * side(y - x - 1) + side(y - x) + 2) >> 2
                else:
                    value = (above(0) + 2 * corner + side(0) + 2) >> 2
            elif mode == 5:
                z = 2 * x - y
                if z >= 0 and z % 2 == 0:
                    value = (above(x - (y >> 1) - 1) + above(x - (y >> 1)) + 1) >> 1
                elif z >= 0:
                    value = (above(x - (y >> 1) - 2) + 2 * above(x - (y >> 1) - 1) + above(x - (y >> 1)) + 2) >> 2
                elif z == -1:
                    value = (side(0) + 2 * corner + above(0) + 2) >> 2
                else:
                    value = (side(y - 1) + 2 * side(y - 2) + side(y - 3) + 2) >> 2
            elif mode == 6:
                z = 2 * y - x
                if z >= 0 and z % 2 == 0:
                    value = (side(y - (x >> 1) - 1) + side(y - (x >> 1)) + 1) >> 1
                elif z >= 0:
                    value = (side(y - (x >> 1) - 2) + 2 * side(y - (x >> 1) - 1) + side(y - (x >> 1)) + 2) >> 2
                elif z == -1:
                    value = (side(0) + 2 * corner + above(0) + 2) >> 2
                else:
                    value = (above(x - 1) + 2 * above(x - 2) + above(x - 3) + 2) >> 2
            elif mode == 7:
                k = x + (y >> 1)
                if y % 2 == 0:
                    value = (t[k] + t[k + 1] + 1) >> 1
                else:
                    value = (t[k] + 2 * t[k + 1] + t[k + 2] + 2) >> 2
            else:
                z = x + 2 * y
                k = y + (x >> 1)
                if z > 5:
                    value = q[3]
                elif z == 5:
                    value = (q[2] + 3 * q[3] + 2) >> 2
                elif z % 2 == 0:
                    value = (q[k] + q[k + 1] + 1) >> 1
                else:
                    value = (q[k] + 2 * q[k + 1] + q[k + 2] + 2) >> 2
            pred[y][x] = value
    return np.array(pred, dtype=np.int64)


# Intra 16x16

def i16_candidates(have_above, have_left, have_above_left):
    modes = [2]
    if have_above:
        modes.append(0)
    if have_left:
        modes.append(1)
    if have_above and have_left and have_above_left:
        modes.append(3)
    return sorted(modes)


def predict16x16(mode, top, left, corner, have_above, have_left):
    top = np.asarray(top, dtype=np.int64)
    left = np.asarray(left, dtype=np.int64)
    if mode == 0:
        return np.tile(top, (16, 1))
    if mode == 1:
        return np.tile(left.reshape(16, 1), (1, 16))
    if mode == 2:
        if have_above and have_left:
            value = (int(top.sum()) + int(left.sum()) + 16) >> 5
        elif have_left:
            value = (int(left.sum()) + 8) >> 4
        elif have_above:
            value = (int(top.sum()) + 8) >> 4
        else:
            value = 128
        return np.full((16, 16), value, dtype=np.int64)
    return _plane(top, left, corner, 16)


def _plane(top, left, corner, size):
    half = size // 2

    def above(x):
        return corner if x < 0 else int(top[x])

    def side(y):
        return corner if y < 0 else int(left[y])

    h = sum((k + 1) * (above(half + k) - above(half - 2 - k)) for k in range(half))
    v = sum((k + 1) * (side(half + k) - side(half - 2 - k)) for k in range(half))
    a = 16 * (int(left[size - 1]) + int(top[size - 1]))
    if size == 16:
        b = (5 * h + 32) >> 6
        c = (5 * v + 32) >> 6
    else:
        b = (34 * h + 32) >> 6
        c = (34 * v + 32) >> 6
    pred = np.zeros((size, size), dtype=np.int64)
    for y in range(size):
        for x in range(size):
            pred[y, x] = _clip((a + b * (x - (half - 1)) + c * (y - (half - 1)) + 16) >> 5)
    return pred


# Chroma 8x8 (one component)

def chroma_candidates(have_above, have_left, have_above_left):
    modes = [0]
    if have_left:
        modes.append(1)
    if have_above:
        modes.append(2)
    if have_above and have_left and have_above_left:
        modes.append(3)
    return modes


def predict_chroma(mode, top, left, corner, have_above, have_left):
    top = np.asarray(top, dtype=np.int64)
    left = np.asarray(left, dtype=np.int64)
    if mode == 1:
        return np.tile(left.reshape(8, 1), (1, 8))
    if mode == 2:
        return np.tile(top, (8, 1))
    if mode == 3:
        return _plane(top, left, corner, 8)
    pred = np.zeros((8, 8), dtype=np.int64)
    for by in range(2):
        for bx in range(2):
            t = int(top[4 * bx:4 * bx + 4].sum()) if have_above else 0
            s = int(left[4 * by:4 * by + 4].sum()) if have_left else 0
            if bx == by:
                if have_above and have_left:
                    value = (t + s + 4) >> 3
                elif have_left:
                    value = (s + 2) >> 2
                elif have_above:
                    value = (t + 2) >> 2
                else:
                    value = 128
            elif by == 0:
                if have_above:
                    value = (t + 2) >> 2
                elif have_left:
                    value = (s + 2) >> 2
                else:
                    value = 128
            else:
                if have_left:
                    value = (s + 2) >> 2
                elif have_above:
                    value = (t + 2) >> 2
                else:
                    value = 128
            pred[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = value
    return pred
