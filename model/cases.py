# Named encoder cases (configuration and source frames)

import numpy as np

from . import content
from .encoder import Config, encode

WORKLOAD_QP = 20


def _workload():
    width, height = 120, 2
    config = Config(width=width, height=height, qp_init=WORKLOAD_QP, qp_min=WORKLOAD_QP, qp_max=51,
                    skip_threshold=1200, slice_rows=2, slice_budget=20000, frame_count=2)
    _, special = content.find_all_nonzero_mb(WORKLOAD_QP)
    frames = []
    for f in range(2):
        picture = content.blank(width, height)
        content.gradient(picture, 320, 0, 320, 32)
        content.text(picture, 640, 0, 640, 32, seed=7)
        content.fill(picture, 1280, 0, 32, 32, (200, 110, 140))
        content.window(picture, 1360 + 40 * f, 2, 256, 28, seed=11)
        if f == 1:
            # Type one glyph into the document
            content.fill(picture, 960 + 4, 16 + 3, 4, 8, (20, 128, 128))
        content.place_mb(picture, 10, 0, special)
        content.noise(picture, 1824, 16, 32, 16, seed=5, amplitude=6)
        frames.append(picture)
    return config, frames


def _small():
    width, height = 4, 4
    config = Config(width=width, height=height, qp_init=24, qp_min=10, qp_max=40, skip_threshold=900,
                    slice_rows=2, slice_budget=300, frame_count=3)
    frames = []
    for f in range(3):
        picture = content.blank(width, height, (100, 140, 120))
        content.text(picture, 0, 0, 32, 32, seed=3)
        content.gradient(picture, 32, 0, 32, 32)
        content.noise(picture, 0, 32, 32, 32, seed=4, amplitude=20)
        content.fill(picture, 36 + 6 * f, 36, 12, 12, (230, 60, 200))
        content.noise(picture, 48, 48, 16, 16, seed=6 + f, amplitude=90)
        frames.append(picture)
    return config, frames


def _refresh():
    width, height = 4, 4
    config = Config(width=width, height=height, qp_init=28, qp_min=20, qp_max=40, skip_threshold=1500,
                    slice_rows=2, frame_count=10)
    frames = []
    for f in range(10):
        picture = content.blank(width, height, (150, 128, 128))
        content.stripes(picture, 0, 0, 64, 32)
        content.text(picture, 0, 32, 64, 16, seed=9)
        content.gradient(picture, 0, 48, 64, 16)
        content.fill(picture, 4 * f, 50, 10, 10, (30, 200, 60))
        frames.append(picture)
    return config, frames


def _pcm():
    width, height = 4, 4
    config = Config(width=width, height=height, qp_init=10, qp_min=10, qp_max=51, skip_threshold=0,
                    slice_rows=4, frame_count=2)
    frames = []
    for f in range(2):
        picture = content.blank(width, height)
        content.noise(picture, 0, 0, 32, 32, seed=20 + f, amplitude=40)
        content.noise(picture, 32, 0, 32, 32, seed=30 + f, amplitude=120)
        content.text(picture, 0, 32, 32, 32, seed=21)
        frames.append(picture)
    return config, frames


def _pcmrun():
    width, height = 8, 4
    config = Config(width=width, height=height, qp_init=10, qp_min=10, qp_max=51, skip_threshold=0,
                    slice_rows=4, frame_count=2)
    frames = []
    for f in range(2):
        picture = content.blank(width, height)
        content.text(picture, 0, 0, 128, 64, seed=60 + f)
        content.gradient(picture, 80, 0, 48, 48)

        # Give rows 0 to 2 a run of five I_PCM MBs ahead of three coded ones
        for mb_y in range(3):
            content.noise(picture, 0, 16 * mb_y, 80, 16, seed=70 + mb_y + 10 * f, amplitude=120)
        frames.append(picture)
    return config, frames


def _qp0():
    width, height = 4, 4
    config = Config(width=width, height=height, qp_init=0, qp_min=0, qp_max=0, skip_threshold=0,
                    slice_rows=1, frame_count=2)
    frames = []
    for f in range(2):
        picture = content.blank(width, height, (0, 16, 16))
        for mb_y in range(height):
            for mb_x in range(width):
                if (mb_x + mb_y + f) % 2:
                    content.fill(picture, 16 * mb_x, 16 * mb_y, 16, 16, (255, 240, 240))
        content.fill(picture, 0, 56, 64, 8, (255, 16, 240))
        frames.append(picture)
    return config, frames


def _minframe():
    width, height = 8, 2
    config = Config(width=width, height=height, qp_init=30, qp_min=20, qp_max=40, skip_threshold=800,
                    slice_rows=1, frame_count=2)
    frames = []
    for f in range(2):
        picture = content.blank(width, height)
        content.text(picture, 0, 0, 64, 32, seed=13)
        content.gradient(picture, 64, 0, 64, 32)
        content.fill(picture, 70 + 8 * f, 8, 16, 16, (40, 90, 220))
        frames.append(picture)
    return config, frames


def _rowqp():
    width, height = 8, 6
    config = Config(width=width, height=height, qp_init=22, qp_min=18, qp_max=40, skip_threshold=4000,
                    slice_rows=6, slice_budget=3000, frame_count=2)
    picture = content.blank(width, height)
    content.text(picture, 0, 0, 128, 96, seed=17)
    content.noise(picture, 0, 0, 128, 96, seed=18, amplitude=8)

    # Repeat the frame, so that mostly skipped rows bring the QP down again
    return config, [picture, picture.copy()]


def _onerow():
    width, height = 20, 1
    config = Config(width=width, height=height, slice_rows=1, frame_count=1)
    picture = content.blank(width, height)

    # Fill the left half with noise that goes I_PCM and the right half with weaker noise
    content.noise(picture, 0, 0, 160, 16, seed=90, amplitude=120)
    content.noise(picture, 160, 0, 160, 16, seed=91, amplitude=20)
    return config, [picture]


def _ratestart():
    width, height = 4, 12
    config = Config(width=width, height=height, qp_init=30, qp_min=20, qp_max=40, slice_rows=12,
                    slice_budget=4000, frame_count=1)
    picture = content.blank(width, height)
    content.noise(picture, 0, 0, 64, 192, seed=92, amplitude=8)

    # Put strong noise in the right half of rows 3 to 11, which raises the QP again
    # Leaving out a row's last two MBs from its count then changes the QP of later rows.
    for mb_y in range(3, height):
        content.noise(picture, 32, 16 * mb_y, 32, 16, seed=100 + mb_y, amplitude=60)
    return config, [picture]


# Residual whose coefficients (3, 1) and (1, 3) are both -1073, so that at QP 8 the quantizer's
# numerator |W| * 4194 + 21845 lies 23 above a multiple of 2^16 and a product short by a few
# units loses one level
ROUNDING_RESIDUAL = np.array([[-42, 30, -34, 41],
                              [34, 42, -45, -30],
                              [-32, -41, 43, 33],
                              [47, -31, 34, -42]])


def _crop():
    width, height = 9, 3
    config = Config(width=width, height=height, qp_init=8, qp_min=8, qp_max=30, skip_threshold=300,
                    slice_rows=0, slice_budget=1200, frame_count=2, crop_bottom=5)
    frames = []
    for f in range(2):
        picture = content.blank(width, height, (120, 128, 128))
        content.gradient(picture, 0, 0, 144, 48)
        content.text(picture, 32, 16, 16, 16, seed=23, ink=100, paper=160)
        content.noise(picture, 48, 0, 96, 32, seed=50 + f, amplitude=1)

        # Put noise in every other column, so that I_PCM MBs sit left of coded ones
        for mb_x in range(1, width, 2):
            content.noise(picture, 16 * mb_x, 0, 16, 48, seed=40 + mb_x + 10 * f, amplitude=120)
        content.fill(picture, 36 + 8 * f, 18, 10, 12, (200, 60, 180))

        # Block 0 of MB 0 predicts 128 in every mode, so its residual is exactly the one above
        content.fill(picture, 0, 0, 16, 16, (128, 128, 128))
        picture.y[0:4, 0:4] = 128 + ROUNDING_RESIDUAL
        frames.append(picture)
    return config, frames


# Directed cases at the longest MB intervals of stage 2 and 3, at qp_min with the QP pinned

def _nonzero():
    width, height = 8, 2
    config = Config(width=width, height=height, qp_init=WORKLOAD_QP, qp_min=WORKLOAD_QP, qp_max=WORKLOAD_QP,
                    skip_threshold=2000, slice_rows=1, frame_count=3)
    frames = [content.blank(width, height), content.blank(width, height)]

    # Fill the IDR frame with MBs whose levels are all nonzero, each row a slice of its own
    places = [(0, mb_x, mb_y) for mb_y in range(height) for mb_x in range(width)]
    content.fill_all_nonzero(config, frames, places, WORKLOAD_QP)

    # Keep row 0 of the P frame where it skips, in a run of six after two all-nonzero MBs
    # Column 1 is the refresh column of frame 1, which is coded whatever it holds.
    frames[1] = frames[0].copy()
    changed = [(1, mb_x, 0) for mb_x in (0, 1)]

    # Put noise MBs, which go I_PCM, between all-nonzero MBs in row 1
    # Their right four columns stay flat, which keeps the next MB's prediction that of its design.
    for mb_x in (1, 3, 4, 6):
        content.fill(frames[1], 16 * mb_x, 16, 16, 16, content.DESKTOP)
        content.noise(frames[1], 16 * mb_x, 16, 12, 16, seed=60 + mb_x, amplitude=120)
    changed += [(1, mb_x, 1) for mb_x in (0, 2, 5, 7)]
    content.fill_all_nonzero(config, frames, changed, WORKLOAD_QP, mirror=True)
    return config, frames + [frames[1].copy()]


def _skiprow():
    width, height = 2, 8
    config = Config(width=width, height=height, qp_init=WORKLOAD_QP, qp_min=WORKLOAD_QP, qp_max=WORKLOAD_QP,
                    skip_threshold=1000, slice_rows=8, slice_budget=3000, frame_count=3)
    frames = [content.blank(width, height)]
    content.text(frames[0], 0, 16, 32, 112, seed=31, ink=90, paper=170)
    content.fill_all_nonzero(config, frames, [(0, 0, 0), (0, 1, 0)], WORKLOAD_QP)

    # Change column 0 in every other row of the P frame, so that each coded row
    # follows a row whose only coded MB is the refresh MB in column 1
    frames.append(frames[0].copy())
    for mb_y in range(0, height, 2):
        content.text(frames[1], 0, 16 * mb_y, 16, 16, seed=70 + mb_y, ink=110, paper=170)
    return config, frames + [frames[1].copy()]


def _narrow():
    width, height = 1, 16
    config = Config(width=width, height=height, qp_init=WORKLOAD_QP, qp_min=WORKLOAD_QP, qp_max=WORKLOAD_QP,
                    slice_rows=16, slice_budget=3000, frame_count=2)
    picture = content.blank(width, height)
    content.text(picture, 0, 0, 16, 256, seed=33, ink=90, paper=170)

    # Make rows 5, 9 and 10 noise, which goes I_PCM
    for mb_y in (5, 9, 10):
        content.noise(picture, 0, 16 * mb_y, 16, 16, seed=80 + mb_y, amplitude=120)
    frames = [picture]
    content.fill_all_nonzero(config, frames, [(0, 0, 0)], WORKLOAD_QP)
    return config, frames + [picture.copy()]


def _still(width, height):
    config = Config(width=width, height=height, qp_init=26, qp_min=10, qp_max=40, skip_threshold=65535,
                    slice_rows=2, frame_count=3)
    picture = content.blank(width, height)
    content.text(picture, 0, 0, 16 * width, 16 * height, seed=41)
    content.gradient(picture, 0, 8 * height, 16 * width, 8 * height)

    # Repeat the frame, so that the P frames code only their refresh column
    return config, [picture, picture.copy(), picture.copy()]


def _wbstall():
    return _still(4, 4)


def _wbstallrow():
    return _still(16, 1)


CASES = {
    "workload": _workload,
    "small": _small,
    "refresh": _refresh,
    "pcm": _pcm,
    "pcmrun": _pcmrun,
    "qp0": _qp0,
    "minframe": _minframe,
    "onerow": _onerow,
    "ratestart": _ratestart,
    "rowqp": _rowqp,
    "crop": _crop,
    "nonzero": _nonzero,
    "skiprow": _skiprow,
    "narrow": _narrow,
    "wbstall": _wbstall,
    "wbstallrow": _wbstallrow,
}


def case(name):
    """(Config, source Pictures) of a named case."""
    return CASES[name]()


def run_case(name, idr_pic_id=1):
    config, frames = case(name)
    return encode(config, frames, idr_pic_id)
