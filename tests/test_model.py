# Reference model against an independent decoder

import pathlib
import sys

import av
import av.logging
import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.encoder import Config, Picture, encode


def decode(run, frames=None):
    """Decode a run frame by frame with FFmpeg's H.264 decoder; returns {frame index: (planes, corrupt)}."""
    context = av.CodecContext.create("h264", "r")
    context.thread_count = 1
    decoded = []
    level = av.logging.get_level()
    av.logging.set_level(av.logging.VERBOSE)
    with av.logging.Capture() as log:
        for index, frame in enumerate(run.frames):
            if frames is not None and index not in frames:
                continue
            packet = av.Packet(b"".join(frame.nal_units))
            packet.pts = index
            decoded += context.decode(packet)
        decoded += context.decode(None)
    av.logging.set_level(level)
    errors = [entry for entry in log if entry[0] <= av.logging.ERROR]
    out = {}
    for picture in decoded:
        planes = [np.frombuffer(plane, np.uint8).reshape(plane.height, plane.line_size)[:, :plane.width]
                  for plane in picture.planes]
        out[picture.pts] = (planes, picture.is_corrupt)
    return out, errors


def assert_decodes_equal(run, frames=None):
    decoded, errors = decode(run, frames)
    assert not errors, f"decoder errors: {errors[:5]}"
    expected = range(len(run.frames)) if frames is None else frames
    assert sorted(decoded) == sorted(expected), f"decoded frames {sorted(decoded)}"
    for index, (planes, _) in decoded.items():
        for name, got, want in zip(("Y", "Cb", "Cr"), planes, run.frames[index].recon.planes()):
            height = got.shape[0]
            mismatch = np.argwhere(got != want[:height])
            assert len(mismatch) == 0, f"frame {index} {name}: {len(mismatch)} samples differ, first {mismatch[0]}"
    return decoded


def noise_picture(width, height, seed, amplitude):
    rng = np.random.default_rng(seed)

    def plane(rows, columns):
        return np.clip(128 + rng.integers(-amplitude, amplitude + 1, (rows, columns)), 0, 255).astype(np.uint8)

    return Picture(plane(16 * height, 16 * width), plane(8 * height, 8 * width), plane(8 * height, 8 * width))


@pytest.mark.parametrize("qp", [10, 26, 40])
def test_small_noise_decodes_equal(qp):
    print(f"encoding 4x4 MBs of noise at QP {qp}")
    config = Config(width=4, height=4, qp_init=qp, qp_min=0, qp_max=51, slice_rows=2)
    run = encode(config, [noise_picture(4, 4, seed, 12) for seed in range(3)])
    assert_decodes_equal(run)
