# Frame, slice and macroblock layer of the encoder

from dataclasses import dataclass, field

import numpy as np

from .bits import BitWriter, nal_unit
from .cavlc import write_residual_block
from .decide import (I4, I16, PCM, SKIP, Availability, Decision, decide_intra, reconstruction, sad)
from .tables import BLOCK_AT, BLOCK_XY, CODE_OF_CBP_INTRA, LAMBDA

NAL_SPS, NAL_PPS, NAL_SEI, NAL_IDR, NAL_P = 0x67, 0x68, 0x06, 0x65, 0x61


@dataclass
class Config:
    width: int
    height: int
    qp_init: int = 26
    qp_min: int = 10
    qp_max: int = 51
    skip_threshold: int = 0
    slice_rows: int = 1
    slice_budget: int = 0
    frame_count: int = 0
    crop_bottom: int = 0

    @property
    def qp_register(self):
        return self.qp_init | (self.qp_min << 8) | (self.qp_max << 16)

    @property
    def rows_per_slice(self):
        return max(1, self.slice_rows)

    def registers(self):
        return [self.width, self.height, self.qp_register, self.skip_threshold,
                self.slice_rows, self.slice_budget, self.frame_count, self.crop_bottom]

    def refusal(self):
        """Why a start with these registers is refused, or None."""
        if not 1 <= self.width <= 120:
            return "WIDTH outside 1..120"
        if not 1 <= self.height <= 68:
            return "HEIGHT outside 1..68"
        if self.width * self.height < 16:
            return "frame below 16 MBs"
        if self.qp_max > 51:
            return "qp_max above 51"
        if self.qp_min > self.qp_max:
            return "qp_min above qp_max"
        if not self.qp_min <= self.qp_init <= self.qp_max:
            return "qp_init outside qp_min..qp_max"
        return None


@dataclass
class Picture:
    y: np.ndarray
    cb: np.ndarray
    cr: np.ndarray

    def planes(self):
        return [self.y, self.cb, self.cr]

    def mb(self, mb_x, mb_y):
        return [self.y[16 * mb_y:16 * mb_y + 16, 16 * mb_x:16 * mb_x + 16],
                self.cb[8 * mb_y:8 * mb_y + 8, 8 * mb_x:8 * mb_x + 8],
                self.cr[8 * mb_y:8 * mb_y + 8, 8 * mb_x:8 * mb_x + 8]]

    def copy(self):
        return Picture(self.y.copy(), self.cb.copy(), self.cr.copy())

    @staticmethod
    def blank(width, height):
        return Picture(np.zeros((16 * height, 16 * width), np.uint8),
                       np.zeros((8 * height, 8 * width), np.uint8),
                       np.zeros((8 * height, 8 * width), np.uint8))


@dataclass
class FrameInfo:
    index: int
    idr: bool
    refresh_col: int
    frame_num: int
    mmco5: bool
    refresh_start: bool
    last_frame: bool


@dataclass
class MbRecord:
    tag: dict
    kind: int
    row_qp: int
    decision: Decision = None
    sad: int = None
    skip_run_bits: int = 0
    layer_bits: int = 0
    trailing_run_bits: int = 0
    qp_delta: int = None

    @property
    def emitted_bits(self):
        return self.skip_run_bits + self.layer_bits + self.trailing_run_bits


@dataclass
class FrameResult:
    info: FrameInfo
    source: Picture
    reference: Picture
    recon: Picture
    nal_units: list = field(default_factory=list)
    mbs: list = field(default_factory=list)
    slice_bits: list = field(default_factory=list)


class _MbState:
    """What later MBs of the frame need from a coded MB."""

    def __init__(self, kind, modes=None):
        self.kind = kind
        self.modes = modes if modes is not None else [2] * 16
        fill = 16 if kind == PCM else 0
        self.luma_counts = [fill] * 16
        self.chroma_counts = [[fill] * 4, [fill] * 4]


def frame_infos(config, frame_total):
    """Frame descriptors of a run of frame_total frames after a start."""
    width = config.width
    frame_num = 0
    previous = None
    for f in range(frame_total):
        idr = f == 0
        if not idr:
            frame_num = 1 if previous.idr or previous.mmco5 else previous.frame_num + 1
        info = FrameInfo(index=f, idr=idr, refresh_col=0 if idr else f % width, frame_num=frame_num,
                         mmco5=not idr and f % width == width - 1,
                         refresh_start=not idr and f % width == 0,
                         last_frame=f == frame_total - 1)
        yield info
        previous = info


class Encoder:
    def __init__(self, config, frame_total, idr_pic_id=1):
        if config.refusal():
            raise ValueError(f"configuration refused: {config.refusal()}")
        self.config = config
        self.idr_pic_id = idr_pic_id
        self.infos = list(frame_infos(config, frame_total))
        self.qp_carry = config.qp_init
        self.reference = None
        self.frames_done = 0
        self.usage = set()

    # Parameter sets

    def sps(self):
        c = self.config
        w = BitWriter()
        w.put(66, 8)
        w.put(0b11000000, 8)
        w.put(40, 8)
        w.ue(0)
        w.ue(4)
        w.ue(2)
        w.ue(1)
        w.flag(0)
        w.ue(c.width - 1)
        w.ue(c.height - 1)
        w.flag(1)
        w.flag(1)
        w.flag(c.crop_bottom != 0)
        if c.crop_bottom:
            w.ue(0)
            w.ue(0)
            w.ue(0)
            w.ue(c.crop_bottom)
        w.flag(0)
        w.trailing_bits()
        return nal_unit(NAL_SPS, w.to_bytes())

    def pps(self):
        w = BitWriter()
        w.ue(0)
        w.ue(0)
        w.flag(0)
        w.flag(0)
        w.ue(0)
        w.ue(0)
        w.ue(0)
        w.flag(0)
        w.put(0, 2)
        w.se(0)
        w.se(0)
        w.se(0)
        w.flag(1)
        w.flag(0)
        w.flag(0)
        w.trailing_bits()
        return nal_unit(NAL_PPS, w.to_bytes())

    def sei(self):
        payload = BitWriter()
        payload.ue(self.config.width - 1)
        payload.flag(1)
        payload.flag(0)
        payload.put(0, 2)
        if not payload.byte_aligned():
            payload.trailing_bits()
        body = payload.to_bytes()
        w = BitWriter()
        w.put(6, 8)
        w.put(len(body), 8)
        for byte in body:
            w.put(byte, 8)
        w.trailing_bits()
        return nal_unit(NAL_SEI, w.to_bytes())

    def slice_header(self, w, info, first_mb, slice_qp):
        w.ue(first_mb)
        w.ue(7 if info.idr else 5)
        w.ue(0)
        w.put(info.frame_num, 8)
        if info.idr:
            w.ue(self.idr_pic_id)
        else:
            w.flag(0)
            w.flag(0)
        if info.idr:
            w.flag(0)
            w.flag(0)
        else:
            w.flag(info.mmco5)
            if info.mmco5:
                w.ue(5)
                w.ue(0)
        w.se(slice_qp - 26)
        w.ue(1)

    # Frame

    def encode_frame(self, source):
        c = self.config
        info = self.infos[self.frames_done]
        self.frames_done += 1
        if not info.idr and self.reference is None:
            raise ValueError("P frame without a reference")
        reference = None if info.idr else self.reference
        recon = Picture.blank(c.width, c.height)
        result = FrameResult(info=info, source=source, reference=reference, recon=recon)
        if info.idr or info.refresh_start:
            result.nal_units += [self.sps(), self.pps()]
        if info.refresh_start:
            result.nal_units.append(self.sei())

        self.state = [[None] * c.width for _ in range(c.height)]
        rows = c.rows_per_slice
        for first_row in range(0, c.height, rows):
            last_row = min(first_row + rows, c.height)
            self._encode_slice(result, first_row, last_row)
        self.reference = recon
        return result

    def _row_qp(self, j, previous_qp, bits_through_row):
        c = self.config
        if j < 2:
            return previous_qp
        actual = bits_through_row[j - 2] * c.rows_per_slice
        target = 8 * c.slice_budget * (j - 1)
        qp = previous_qp
        if 8 * actual > 9 * target:
            qp += 1
        elif 8 * actual < 7 * target:
            qp -= 1
        return min(max(qp, c.qp_min), c.qp_max)

    def _encode_slice(self, result, first_row, last_row):
        c = self.config
        info = result.info
        p_slice = not info.idr
        slice_qp = self.qp_carry
        w = BitWriter()
        self.slice_header(w, info, first_row * c.width, slice_qp)
        header_bits = w.length

        qp_prev = slice_qp
        row_qp = slice_qp
        bits_through_row = []
        skip_run = 0
        last_record = None
        for j, mb_y in enumerate(range(first_row, last_row)):
            row_qp = self._row_qp(j, row_qp, bits_through_row)
            for mb_x in range(c.width):
                record = self._decide_mb(result, mb_x, mb_y, first_row, row_qp)
                result.mbs.append(record)
                last_record = record
                if record.kind == SKIP:
                    skip_run += 1
                    continue
                if p_slice:
                    start = w.length
                    w.ue(skip_run)
                    record.skip_run_bits = w.length - start
                    skip_run = 0
                start = w.length
                qp_prev = self._write_mb(w, result, record, first_row, p_slice, qp_prev)
                record.layer_bits = w.length - start
            bits_through_row.append(w.length - header_bits)
        if p_slice and skip_run:
            start = w.length
            w.ue(skip_run)
            last_record.trailing_run_bits = w.length - start
        result.slice_bits.append(w.length - header_bits)
        w.trailing_bits()
        result.nal_units.append(nal_unit(NAL_IDR if info.idr else NAL_P, w.to_bytes()))
        self.qp_carry = row_qp

    # Stage 2: skip and intra decisions

    def _availability(self, mb_x, mb_y, first_row):
        c = self.config
        left = mb_x > 0
        above = mb_y > first_row
        return Availability(left=left, above=above, above_right=above and mb_x < c.width - 1,
                            above_left=above and left)

    def _decide_mb(self, result, mb_x, mb_y, first_row, row_qp):
        c = self.config
        info = result.info
        tag = dict(mb_x=mb_x, mb_y=mb_y, frame_index=info.index & 0xFFFF, frame_num=info.frame_num,
                   idr=info.idr, refresh_mb=not info.idr and mb_x == info.refresh_col,
                   refresh_start=info.refresh_start, mmco5=info.mmco5,
                   first_mb=mb_x == 0 and mb_y == 0,
                   last_mb=mb_x == c.width - 1 and mb_y == c.height - 1,
                   last_frame=info.last_frame, skip=False)
        src_mb = result.source.mb(mb_x, mb_y)
        out_mb = result.recon.mb(mb_x, mb_y)
        record = MbRecord(tag=tag, kind=None, row_qp=row_qp)

        if not info.idr:
            ref_mb = result.reference.mb(mb_x, mb_y)
            record.sad = sad(src_mb, ref_mb)
            if record.sad < c.skip_threshold and not tag["refresh_mb"]:
                tag["skip"] = True
                record.kind = SKIP
                for out, ref in zip(out_mb, ref_mb):
                    out[:] = ref
                self.state[mb_y][mb_x] = _MbState(SKIP)
                return record

        avail = self._availability(mb_x, mb_y, first_row)

        def neighbour_mode(bx, by):
            if bx < 0:
                if not avail.left:
                    return None
                left = self.state[mb_y][mb_x - 1]
                return left.modes[BLOCK_AT[(3, by)]]
            if not avail.above:
                return None
            above = self.state[mb_y - 1][mb_x]
            return above.modes[BLOCK_AT[(bx, 3)]]

        d = decide_intra(src_mb, result.recon.planes(), 16 * mb_x, 16 * mb_y, avail, row_qp,
                         neighbour_mode, tag["refresh_mb"])
        record.decision = d
        record.kind = d.kind
        for out, value in zip(out_mb, reconstruction(d, src_mb)):
            out[:] = value
        self.state[mb_y][mb_x] = _MbState(d.kind, d.i4_modes if d.kind == I4 else None)
        return record

    # Stage 3: macroblock layer

    def _nc(self, mb_x, mb_y, first_row, component, bx, by, counts):
        """nC of a block at block column bx, row by (H.264 9.2.1)."""
        size = 4 if component == 0 else 2

        def count_of(state, x, y):
            if component == 0:
                return state.luma_counts[BLOCK_AT[(x, y)]]
            return state.chroma_counts[component - 1][2 * y + x]

        def own(x, y):
            return counts[BLOCK_AT[(x, y)]] if component == 0 else counts[2 * y + x]

        n_a = n_b = None
        if bx > 0:
            n_a = own(bx - 1, by)
        elif mb_x > 0:
            n_a = count_of(self.state[mb_y][mb_x - 1], size - 1, by)
        if by > 0:
            n_b = own(bx, by - 1)
        elif mb_y > first_row:
            n_b = count_of(self.state[mb_y - 1][mb_x], bx, size - 1)
        if n_a is not None and n_b is not None:
            return (n_a + n_b + 1) >> 1
        if n_a is not None:
            return n_a
        if n_b is not None:
            return n_b
        return 0

    def _write_mb(self, w, result, record, first_row, p_slice, qp_prev):
        mb_x, mb_y = record.tag["mb_x"], record.tag["mb_y"]
        d = record.decision
        state = self.state[mb_y][mb_x]
        offset = 5 if p_slice else 0

        if d.kind == PCM:
            w.ue(25 + offset)
            while not w.byte_aligned():
                w.put(0, 1)
            for plane in result.source.mb(mb_x, mb_y):
                for value in plane.reshape(-1):
                    w.put(int(value), 8)
            return qp_prev

        cbp_luma, cbp_chroma = d.cbp_luma, d.cbp_chroma
        if d.kind == I4:
            w.ue(0 + offset)
            for b in range(16):
                if d.i4_modes[b] == d.i4_pred_modes[b]:
                    w.flag(1)
                else:
                    w.flag(0)
                    mode = d.i4_modes[b]
                    w.put(mode if mode < d.i4_pred_modes[b] else mode - 1, 3)
            w.ue(d.chroma_mode)
            w.ue(CODE_OF_CBP_INTRA[cbp_luma + 16 * cbp_chroma])
        else:
            w.ue(1 + d.i16_mode + 4 * cbp_chroma + 12 * (1 if cbp_luma else 0) + offset)
            w.ue(d.chroma_mode)

        if d.kind == I16 or cbp_luma or cbp_chroma:
            delta = (d.qp - qp_prev + 26) % 52 - 26
            w.se(delta)
            record.qp_delta = delta
            qp_prev = d.qp

        # Luma residual
        counts = state.luma_counts
        if d.kind == I16:
            nc = self._nc(mb_x, mb_y, first_row, 0, 0, 0, counts)
            write_residual_block(w, d.i16_dc_levels, nc, 16, self.usage)
        for b, (bx, by) in enumerate(BLOCK_XY):
            if not cbp_luma & (1 << (b // 4)):
                counts[b] = 0
                continue
            nc = self._nc(mb_x, mb_y, first_row, 0, bx, by, counts)
            if d.kind == I4:
                counts[b] = write_residual_block(w, d.i4_levels[b], nc, 16, self.usage)
            else:
                counts[b] = write_residual_block(w, d.i16_ac_levels[b], nc, 15, self.usage)

        # Chroma residual
        if cbp_chroma:
            for component in range(2):
                write_residual_block(w, d.chroma_dc_levels[component], -1, 4, self.usage)
        for component in range(2):
            counts = state.chroma_counts[component]
            for k in range(4):
                if cbp_chroma != 2:
                    counts[k] = 0
                    continue
                nc = self._nc(mb_x, mb_y, first_row, component + 1, k % 2, k // 2, counts)
                counts[k] = write_residual_block(w, d.chroma_ac_levels[component][k], nc, 15, self.usage)
        return qp_prev



@dataclass
class Run:
    config: Config
    frames: list
    usage: set

    def stream(self):
        return b"".join(unit for frame in self.frames for unit in frame.nal_units)

    def records(self):
        return [record for frame in self.frames for record in frame.mbs]


def encode(config, sources, idr_pic_id=1):
    """Encode a list of source Pictures after one start.

    idr_pic_id is the value of the IDR frame: 1 for the first IDR picture after
    rst_n and then alternately 2 and 1.
    """
    encoder = Encoder(config, len(sources), idr_pic_id)
    frames = [encoder.encode_frame(source) for source in sources]
    return Run(config=config, frames=frames, usage=encoder.usage)
