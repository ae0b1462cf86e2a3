# Reference model against an independent decoder

import functools
import pathlib
import sys

import av
import av.logging
import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model import content  # noqa: E402
from model.bits import BitWriter, split_nal_units, unescape  # noqa: E402
from model.cavlc import block_bound, write_residual_block  # noqa: E402
from model.cases import CASES, run_case  # noqa: E402
from model.decide import I4, I16, PCM, SKIP  # noqa: E402
from model.encoder import Config, Picture, encode  # noqa: E402
from model.gen_cases import CASES_DIR, case_files  # noqa: E402
from model.ports import bitstream_words, writeback_beats  # noqa: E402
from model.tables import (BLOCK_XY, COEFF_TOKEN, LEVEL_LIMIT, PCM_BIT_LIMIT, RUN_BEFORE, TOTAL_ZEROS,  # noqa: E402
                          TOTAL_ZEROS_CHROMA_DC, ZIGZAG)


# Decoder

def decode(units_by_frame, show_corrupt=False):
    """Decode frame by frame with FFmpeg's H.264 decoder.

    units_by_frame maps a frame index to the bytes of its NAL units. Returns
    ({frame index: (planes, corrupt flag)}, decoder messages at error level).
    """
    context = av.CodecContext.create("h264", "r")
    context.thread_count = 1
    if show_corrupt:
        context.options = {"flags": "+output_corrupt"}
    decoded = []
    level = av.logging.get_level()
    av.logging.set_level(av.logging.VERBOSE)
    with av.logging.Capture() as log:
        for index, data in units_by_frame.items():
            packet = av.Packet(data)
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


def frame_units(run, first=0):
    return {index: b"".join(frame.nal_units) for index, frame in enumerate(run.frames) if index >= first}


def differing_samples(planes, picture):
    return sum(int((got != want[:got.shape[0]]).sum()) for got, want in zip(planes, picture.planes()))


def assert_decodes_equal(run):
    decoded, errors = decode(frame_units(run))
    assert not errors, f"decoder errors: {errors[:5]}"
    assert sorted(decoded) == list(range(len(run.frames))), f"decoded frames {sorted(decoded)}"
    for index, (planes, corrupt) in decoded.items():
        assert not corrupt, f"frame {index} flagged corrupt"
        for name, got, want in zip(("Y", "Cb", "Cr"), planes, run.frames[index].recon.planes()):
            mismatch = np.argwhere(got != want[:got.shape[0]])
            assert len(mismatch) == 0, f"frame {index} {name}: {len(mismatch)} samples differ, first {mismatch[0]}"
    print(f"  {len(decoded)} frames decode equal to the model")


# Slice header reader, for checks that do not trust the model's own bookkeeping

class BitReader:
    def __init__(self, data):
        self.bits = "".join(format(byte, "08b") for byte in data)
        self.position = 0

    def u(self, width):
        value = int(self.bits[self.position:self.position + width], 2) if width else 0
        self.position += width
        return value

    def ue(self):
        zeros = 0
        while self.bits[self.position] == "0":
            zeros += 1
            self.position += 1
        return self.u(zeros + 1) - 1

    def se(self):
        code = self.ue()
        return (code + 1) // 2 if code % 2 else -(code // 2)


def slice_headers(frame):
    headers = []
    for unit in split_nal_units(b"".join(frame.nal_units)):
        nal_type = unit[4] & 0x1F
        if nal_type not in (1, 5):
            continue
        reader = BitReader(unescape(unit[5:]))
        header = dict(nal_type=nal_type, first_mb=reader.ue(), slice_type=reader.ue(), pps=reader.ue(),
                      frame_num=reader.u(8), mmco=[])
        if nal_type == 5:
            header["idr_pic_id"] = reader.ue()
            reader.u(2)
        else:
            reader.u(2)
            if reader.u(1):
                while True:
                    operation = reader.ue()
                    if operation == 0:
                        break
                    header["mmco"].append(operation)
        header["slice_qp"] = 26 + reader.se()
        headers.append(header)
    return headers


def nal_types(frame):
    return [unit[4] & 0x1F for unit in split_nal_units(b"".join(frame.nal_units))]


# Shared runs

@functools.lru_cache(maxsize=None)
def case_run(name):
    print(f"  encoding case {name}")
    return run_case(name)


def noise_picture(width, height, seed, amplitude):
    rng = np.random.default_rng(seed)

    def plane(rows, columns):
        return np.clip(128 + rng.integers(-amplitude, amplitude + 1, (rows, columns)), 0, 255).astype(np.uint8)

    return Picture(plane(16 * height, 16 * width), plane(8 * height, 8 * width), plane(8 * height, 8 * width))


def designed_block(rng, qp, count=None):
    """Residual whose first count scan positions carry levels, ending in ones."""
    if count is None:
        count = int(rng.integers(1, 17)) if rng.random() < 0.7 else 16
    magnitudes = rng.choice([1.0, 1.0, 2.0, 3.0, 5.0], count)
    ones = min(count, int(rng.integers(0, 4)))
    if ones < count:
        magnitudes[count - ones - 1] = 2.0
    magnitudes[count - ones:] = 1.0
    coefficients = np.zeros(16)
    for position, magnitude in enumerate(magnitudes):
        coefficients[ZIGZAG[position]] = magnitude * (1 if rng.random() < 0.5 else -1)
    coefficients = coefficients.reshape(4, 4) * content._steps(qp)
    return content._residual(coefficients)


@functools.lru_cache(maxsize=None)
def coverage_run():
    """Blocks of mixed noise and of designed levels at several QPs, to reach every CAVLC code."""
    width, height = 8, 8
    rng = np.random.default_rng(99)
    runs = []
    for qp in (0, 6, 12, 18, 24, 30, 36, 44):
        sources = []
        for f in range(4):
            picture = content.blank(width, height)
            for plane, size in ((picture.y, 16), (picture.cb, 8), (picture.cr, 8)):
                for y in range(0, size * height, 4):
                    for x in range(0, size * width, 4):
                        if f % 2 and rng.random() < 0.7:
                            block = designed_block(rng, qp)
                        else:
                            amplitude = int(rng.choice([0, 0, 0, 1, 2, 3, 5, 8, 12, 20, 40, 80]))
                            block = rng.integers(-amplitude, amplitude + 1, (4, 4))
                        plane[y:y + 4, x:x + 4] = np.clip(128 + block, 0, 255)
            sources.append(picture)

        # Add a dense block among sparse ones in isolated MBs
        picture = content.blank(width, height)
        for mb_y in range(0, height, 2):
            for mb_x in range(0, width, 2):
                for b, (bx, by) in enumerate(BLOCK_XY[:4]):
                    x, y = 16 * mb_x + 4 * bx, 16 * mb_y + 4 * by
                    block = designed_block(rng, qp, 16 if b == 3 else 3)
                    picture.y[y:y + 4, x:x + 4] = np.clip(128 + block, 0, 255)
        sources.append(picture)
        config = Config(width=width, height=height, qp_init=qp, qp_min=0, qp_max=51, slice_rows=3,
                        frame_count=len(sources))
        runs.append(encode(config, sources))
    return runs


# Tests

@pytest.mark.parametrize("name", sorted(CASES))
def test_case_decodes_equal(name):
    run = case_run(name)
    assert_decodes_equal(run)


@pytest.mark.parametrize("name", sorted(CASES))
def test_mb_bits_within_limit(name):
    run = case_run(name)
    worst = 0
    for record in run.records():
        assert record.layer_bits <= PCM_BIT_LIMIT, f"MB {record.tag} has {record.layer_bits} bits"
        if record.kind in (I4, I16):
            assert record.layer_bits <= record.decision.bound, \
                f"MB {record.tag}: {record.layer_bits} bits above its bound {record.decision.bound}"
        worst = max(worst, record.layer_bits)
    for frame in run.frames:
        mbs_per_slice = run.config.rows_per_slice * run.config.width
        for bits in frame.slice_bits:
            assert bits <= PCM_BIT_LIMIT * mbs_per_slice
    print(f"  largest macroblock layer {worst} bits")


def test_bound_covers_random_blocks():
    rng = np.random.default_rng(5)
    smallest = {}
    for _ in range(30000):
        max_coeff = int(rng.choice([16, 15, 4]))
        levels = [0] * max_coeff
        scale = int(rng.choice([1, 2, 4, 10, 30, 100, LEVEL_LIMIT]))
        for position in rng.choice(max_coeff, int(rng.integers(0, max_coeff + 1)), replace=False):
            magnitude = 1 if rng.random() < 0.3 else int(rng.integers(1, scale + 1))
            levels[position] = magnitude if rng.random() < 0.5 else -magnitude
        nc = -1 if max_coeff == 4 else int(rng.choice([0, 1, 2, 3, 4, 6, 8, 16]))
        writer = BitWriter()
        write_residual_block(writer, levels, nc, max_coeff)
        margin = block_bound(levels, max_coeff) - writer.length
        assert margin >= 0, f"{writer.length} bits above the bound for {levels} at nC {nc}"
        smallest[max_coeff] = min(smallest.get(max_coeff, margin), margin)
    print(f"  smallest margin by block size {dict(sorted(smallest.items()))}")


def test_coverage_streams_decode_equal():
    for run in coverage_run():
        print(f"  QP {run.config.qp_init}")
        assert_decodes_equal(run)


def test_every_cavlc_code_is_used():
    usage = set()
    for run in coverage_run():
        usage |= run.usage
    for name in sorted(CASES):
        usage |= case_run(name).usage
    expected = {("coeff_token", table, ones, total) for table in range(5) for ones, total in COEFF_TOKEN[table]}
    expected |= {("total_zeros", total, zeros) for total, codes in TOTAL_ZEROS.items() for zeros in range(len(codes))}
    expected |= {("total_zeros_chroma_dc", total, zeros)
                 for total, codes in TOTAL_ZEROS_CHROMA_DC.items() for zeros in range(len(codes))}
    expected |= {("run_before", zeros, run) for zeros, codes in RUN_BEFORE.items() for run in range(len(codes))}
    missing = sorted(expected - usage)
    print(f"  {len(expected) - len(missing)} of {len(expected)} table entries used by decoded streams")
    assert not missing, f"{len(missing)} codes never used, first {missing[:8]}"


def test_recovery_point_from_refresh_start():
    run = case_run("refresh")
    width = run.config.width
    start = width
    recovery = start + width - 1

    # Check the stream's own fields at the refresh start and the recovery point
    assert nal_types(run.frames[start])[:3] == [7, 8, 6]
    assert all(h["frame_num"] == 1 and not h["mmco"] for h in slice_headers(run.frames[start]))
    assert all(h["frame_num"] == width and h["mmco"] == [5] for h in slice_headers(run.frames[recovery]))

    # Drop everything before the refresh-start frame's SPS
    decoded, _ = decode(frame_units(run, first=start), show_corrupt=True)
    for index in range(start, recovery):
        assert index in decoded and decoded[index][1], f"frame {index} before the recovery point not flagged"
    dirty = sum(differing_samples(decoded[index][0], run.frames[index].recon) for index in range(start, recovery))
    assert dirty > 0, "frames before the recovery point were already clean, so the test proves nothing"
    for index in range(recovery, len(run.frames)):
        planes, corrupt = decoded[index]
        assert not corrupt, f"frame {index} still flagged corrupt"
        assert differing_samples(planes, run.frames[index].recon) == 0, f"frame {index} differs"
    print(f"  clean from frame {recovery} (frame_num {width}); {dirty} samples differed before it")

    # Splice a foreign IDR frame in front, so the reference is present but wrong
    foreign = encode(run.config, [content.blank(width, run.config.height, (20, 200, 40))])
    units = {0: b"".join(foreign.frames[0].nal_units)}
    units.update({index: data for index, data in frame_units(run, first=start).items()})
    decoded, _ = decode(units)
    wrong = sum(differing_samples(decoded[index][0], run.frames[index].recon) for index in range(start, recovery))
    assert wrong > 0
    for index in range(recovery, len(run.frames)):
        assert differing_samples(decoded[index][0], run.frames[index].recon) == 0, f"frame {index} differs"


def test_frame_num_across_refresh_periods():
    width, height = 4, 4
    config = Config(width=width, height=height, qp_init=30, qp_min=20, qp_max=40, skip_threshold=1500)
    sources = []
    for f in range(15):
        picture = content.blank(width, height, (150, 128, 128))
        content.text(picture, 0, 0, 64, 48, seed=1)
        content.fill(picture, 3 * f, 50, 10, 10, (30, 200, 60))
        sources.append(picture)
    run = encode(config, sources)
    frame_nums, mmco_frames = [], []
    for index, frame in enumerate(run.frames):
        headers = slice_headers(frame)
        assert len({h["frame_num"] for h in headers}) == 1
        frame_nums.append(headers[0]["frame_num"])
        if headers[0]["mmco"]:
            mmco_frames.append(index)
    print(f"  frame_num {frame_nums}, MMCO 5 in frames {mmco_frames}")
    assert frame_nums == [0, 1, 2, 3, 1, 2, 3, 4, 1, 2, 3, 4, 1, 2, 3]
    assert mmco_frames == [3, 7, 11]
    assert_decodes_equal(run)


def test_single_column_frame():
    config = Config(width=1, height=16, qp_init=28, skip_threshold=3000)
    sources = [noise_picture(1, 16, 0, 3) for _ in range(4)]
    run = encode(config, sources)
    frame_nums = [slice_headers(frame)[0]["frame_num"] for frame in run.frames]
    assert frame_nums == [0, 1, 1, 1]
    assert all(slice_headers(frame)[0]["mmco"] == [5] for frame in run.frames[1:])
    assert all(nal_types(frame)[:3] == [7, 8, 6] for frame in run.frames[1:])
    assert all(record.kind != SKIP for record in run.records())
    assert_decodes_equal(run)


def test_qp0_levels_saturate():
    run = case_run("qp0")
    def peak(record):
        luma = record.decision.i16_dc_peak if record.kind == I16 else 0
        return max(luma, record.decision.chroma_dc_peak)

    saturated = [r for r in run.records() if r.kind in (I4, I16) and peak(r) > LEVEL_LIMIT]
    assert saturated, "no coded level beyond the limit at QP 0"
    largest = max(peak(r) for r in saturated)
    print(f"  {len(saturated)} coded MBs saturate, largest level before saturation {largest}")
    assert_decodes_equal(run)


def test_noise_at_qp_min_gives_pcm():
    run = case_run("pcm")
    pcm = [r for r in run.records() if r.kind == PCM and r.row_qp == run.config.qp_min]
    assert pcm, "no I_PCM MB at qp_min"
    assert all(r.decision.bound > PCM_BIT_LIMIT for r in pcm)
    print(f"  {len(pcm)} I_PCM MBs at QP {run.config.qp_min}")
    assert_decodes_equal(run)


def test_all_nonzero_mb_is_cavlc_coded():
    run = case_run("workload")
    found = [r for r in run.frames[0].mbs if r.kind in (I4, I16) and content.all_levels_nonzero(r.decision)]
    assert found, "no MB with all 384 levels nonzero"
    record = found[0]
    assert record.row_qp == run.config.qp_min
    print(f"  MB {record.tag['mb_x']},{record.tag['mb_y']}: {record.layer_bits} bits, bound {record.decision.bound}")
    assert_decodes_equal(run)


def test_directed_cases_hold_their_mbs():
    run = case_run("nonzero")
    idr, p_frame = run.frames[0].mbs, run.frames[1].mbs
    assert all(content.all_levels_nonzero(r.decision) for r in idr)
    assert [r.kind for r in p_frame[:8]] == [I16, I16] + [SKIP] * 6
    assert [r.kind for r in p_frame[8:]] == [I16, PCM, I16, PCM, PCM, I16, PCM, I16]
    coded = [r for r in p_frame if r.kind == I16]
    assert all(content.all_levels_nonzero(r.decision) for r in coded)
    assert all(r.row_qp == run.config.qp_min for r in run.records())

    run = case_run("skiprow")
    kinds = [r.kind for r in run.frames[1].mbs]
    assert kinds[2::4] == [SKIP] * 4 and SKIP not in kinds[0::4]

    run = case_run("narrow")
    assert [r.tag["mb_y"] for r in run.frames[0].mbs if r.kind == PCM] == [5, 9, 10]
    print(f"  nonzero: {len(idr) + len(coded)} MBs with all 384 levels nonzero")


def test_row_qp_moves_inside_slice():
    run = case_run("rowqp")
    rows = run.config.height
    row_qps = []
    for frame in run.frames:
        headers = slice_headers(frame)
        assert len(headers) == 1
        qps = [frame.mbs[row * run.config.width].row_qp for row in range(rows)]
        assert headers[0]["slice_qp"] == qps[0]
        row_qps.append(qps)
    print(f"  row QPs {row_qps}")
    steps = [b - a for qps in row_qps for a, b in zip(qps, qps[1:])]
    assert 1 in steps and -1 in steps
    assert row_qps[1][0] == row_qps[0][-1]
    assert_decodes_equal(run)


def test_crop_bottom():
    config = Config(width=4, height=4, qp_init=26, crop_bottom=4)
    run = encode(config, [noise_picture(4, 4, seed, 10) for seed in range(2)])
    decoded, errors = decode(frame_units(run))
    assert not errors
    for index, (planes, _) in decoded.items():
        assert planes[0].shape == (56, 64)
        assert differing_samples(planes, run.frames[index].recon) == 0


def test_small_frame_refused():
    for width, height in ((3, 5), (15, 1), (0, 20), (121, 1)):
        config = Config(width=width, height=height)
        assert config.refusal() is not None
        with pytest.raises(ValueError):
            encode(config, [])
    assert Config(width=16, height=1).refusal() is None
    assert Config(width=4, height=4, qp_init=5, qp_min=10).refusal() is not None


def test_port_streams():
    run = case_run("small")
    words = bitstream_words(run)
    stream = bytearray()
    for last, keep, data in words:
        count = bin(keep).count("1")
        assert keep in (0b1000, 0b1100, 0b1110, 0b1111)
        assert keep == 0b1111 or last
        stream += data.to_bytes(4, "big")[:count]
    assert bytes(stream) == run.stream()
    assert sum(last for last, _, _ in words) == len(split_nal_units(run.stream()))
    beats = writeback_beats(run)
    coded = [r for r in run.records() if r.kind != SKIP]
    assert len(beats) == 49 * len(coded)
    for k, record in enumerate(coded):
        header = beats[49 * k][1]
        assert header == record.tag["mb_x"] | (record.tag["mb_y"] << 8) | (record.tag["frame_index"] << 16)
        assert [last for last, _ in beats[49 * k:49 * k + 49]] == [0] * 48 + [1]


def test_committed_cases_are_current():
    for name in sorted(CASES):
        files = case_files(name)
        for file_name, text in files.items():
            path = CASES_DIR / name / file_name
            assert path.exists(), f"{path} missing"
            assert path.read_text() == text, f"{path} differs from model/gen_cases.py output"


def test_qp_above_51_refused():
    assert Config(width=4, height=4, qp_init=52, qp_min=52, qp_max=63).refusal() is not None
    assert Config(width=1, height=24, qp_init=40, qp_min=0, qp_max=63).refusal() is not None
    assert Config(width=4, height=4, qp_init=51, qp_min=51, qp_max=51).refusal() is None


def test_rate_start_cases_hold_their_rows():
    # Case onerow ends on a row whose bits would raise row 2 of case ratestart
    onerow = case_run("onerow")
    row_bits = onerow.frames[0].slice_bits[0]
    assert row_bits >= 6400
    assert any(record.kind == PCM for record in onerow.records())
    run = case_run("ratestart")
    config = run.config
    frame = run.frames[0]
    row0_bits = sum(record.emitted_bits for record in frame.mbs[:config.width])
    target = 8 * config.slice_budget
    assert 8 * row_bits * config.slice_rows > 9 * target
    assert 8 * row0_bits * config.slice_rows < 7 * target
    first = frame.mbs[2 * config.width]
    assert first.row_qp == config.qp_init - 1 and first.qp_delta == -1

    # The right half of the later rows raises the QP again
    row_qps = [frame.mbs[row * config.width].row_qp for row in range(config.height)]
    assert row_qps[-1] > min(row_qps)
    print(f"  onerow {row_bits} bits, ratestart row 0 {row0_bits} bits, row QPs {row_qps}")


def test_idr_pic_id_of_each_encode():
    first = case_run("small")
    second = run_case("small", idr_pic_id=2)
    assert [h["idr_pic_id"] for h in slice_headers(first.frames[0])] == [1, 1]
    assert [h["idr_pic_id"] for h in slice_headers(second.frames[0])] == [2, 2]
    assert all(a.nal_units == b.nal_units for a, b in zip(first.frames[1:], second.frames[1:]))
    assert_decodes_equal(second)
