# Bit writer and NAL unit framing

class BitWriter:
    def __init__(self):
        self.chunks = []
        self.length = 0

    def put(self, value, width):
        if width == 0:
            return
        if value < 0 or value >= (1 << width):
            raise ValueError(f"value {value} does not fit in {width} bits")
        self.chunks.append(format(value, f"0{width}b"))
        self.length += width

    def put_string(self, code):
        self.chunks.append(code)
        self.length += len(code)

    def flag(self, value):
        self.put(1 if value else 0, 1)

    def ue(self, value):
        code = value + 1
        width = code.bit_length()
        self.put(0, width - 1)
        self.put(code, width)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def byte_aligned(self):
        return self.length % 8 == 0

    def trailing_bits(self):
        self.put(1, 1)
        while not self.byte_aligned():
            self.put(0, 1)

    def to_bytes(self):
        if not self.byte_aligned():
            raise ValueError("bit string is not byte aligned")
        text = "".join(self.chunks)
        return bytes(int(text[i:i + 8], 2) for i in range(0, len(text), 8))


def ue_length(value):
    return 2 * (value + 1).bit_length() - 1


def se_length(value):
    return ue_length(2 * value - 1 if value > 0 else -2 * value)


def escape(payload):
    """Emulation prevention over an RBSP (H.264 7.4.1)."""
    out = bytearray()
    zeros = 0
    for byte in payload:
        if zeros == 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def nal_unit(header, rbsp):
    return b"\x00\x00\x00\x01" + bytes([header]) + escape(rbsp)


def unescape(data):
    out = bytearray()
    zeros = 0
    for byte in data:
        if zeros == 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def split_nal_units(stream):
    """Split an Annex B stream at its four-byte start codes."""
    units = []
    start = stream.find(b"\x00\x00\x00\x01")
    while start >= 0:
        following = stream.find(b"\x00\x00\x00\x01", start + 4)
        end = len(stream) if following < 0 else following
        units.append(stream[start:end])
        start = following
    return units
