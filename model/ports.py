# Port streams of an encoder run

from .decide import SKIP


def mb_beats(planes):
    """48 beats of one MB (luma 16x16, Cb 8x8, Cr 8x8), little end = left pixel."""
    beats = []
    luma, cb, cr = planes
    for row in range(16):
        for half in range(2):
            beats.append(_pack(luma[row, 8 * half:8 * half + 8]))
    for plane in (cb, cr):
        for row in range(8):
            beats.append(_pack(plane[row, 0:8]))
    return beats


def _pack(pixels):
    value = 0
    for i, pixel in enumerate(pixels):
        value |= int(pixel) << (8 * i)
    return value


def _mb_order(config):
    for mb_y in range(config.height):
        for mb_x in range(config.width):
            yield mb_x, mb_y


def source_beats(run):
    return [beat for frame in run.frames for mb_x, mb_y in _mb_order(run.config)
            for beat in mb_beats(frame.source.mb(mb_x, mb_y))]


def reference_beats(run):
    """Beats the DMA sends on the reference stream: the frame store before each P frame."""
    return [beat for frame in run.frames if not frame.info.idr for mb_x, mb_y in _mb_order(run.config)
            for beat in mb_beats(frame.reference.mb(mb_x, mb_y))]


def writeback_beats(run):
    """(wb_last, wb_data) of every coded MB: header beat, then 48 reconstruction beats."""
    beats = []
    for frame in run.frames:
        for record in frame.mbs:
            if record.kind == SKIP:
                continue
            tag = record.tag
            beats.append((0, tag["mb_x"] | (tag["mb_y"] << 8) | ((frame.info.index & 0xFFFF) << 16)))
            data = mb_beats(frame.recon.mb(tag["mb_x"], tag["mb_y"]))
            beats += [(1 if k == 47 else 0, beat) for k, beat in enumerate(data)]
    return beats


def nal_words(unit):
    """(bs_last, bs_keep, bs_data) of one NAL unit, first byte in bs_data[31:24]."""
    words = []
    for start in range(0, len(unit), 4):
        chunk = unit[start:start + 4]
        keep = (0xF0 >> len(chunk)) & 0xF
        data = int.from_bytes(chunk + bytes(4 - len(chunk)), "big")
        words.append((1 if start + 4 >= len(unit) else 0, keep, data))
    return words


def bitstream_words(run):
    return [word for frame in run.frames for unit in frame.nal_units for word in nal_words(unit)]


def mb_kinds(run):
    return [record.kind for record in run.records()]


def status_counts(run):
    records = run.records()
    coded = sum(1 for record in records if record.kind != SKIP)
    return dict(frames_done=len(run.frames), coded_mbs=coded, skipped_mbs=len(records) - coded,
                bytes_out=len(run.stream()))
