# Expected bitstream words and row QPs for the rate unit bench

MMCO5_BITS = "1" + "00110" + "1"


class Bits:
    def __init__(self):
        self.text = []

    def u(self, value, width):
        if width:
            self.text.append(format(value, f"0{width}b"))

    def ue(self, value):
        code = value + 1
        self.u(0, code.bit_length() - 1)
        self.u(code, code.bit_length())

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def raw(self, text):
        self.text.append(text)

    def length(self):
        return sum(len(t) for t in self.text)

    def trailing(self):
        self.u(1, 1)
        self.u(0, -self.length() % 8)

    def to_bytes(self):
        text = "".join(self.text)
        assert len(text) % 8 == 0, "RBSP is not byte aligned"
        return bytes(int(text[i:i + 8], 2) for i in range(0, len(text), 8))


def ue_length(value):
    return 2 * (value + 1).bit_length() - 1


def sps(cfg):
    b = Bits()
    b.u(66, 8)
    b.u(1, 1)
    b.u(1, 1)
    b.u(0, 6)
    b.u(40, 8)
    b.ue(0)
    b.ue(4)
    b.ue(2)
    b.ue(1)
    b.u(0, 1)
    b.ue(cfg["width"] - 1)
    b.ue(cfg["height"] - 1)
    b.u(1, 1)
    b.u(1, 1)
    if cfg["crop"]:
        b.u(1, 1)
        b.ue(0)
        b.ue(0)
        b.ue(0)
        b.ue(cfg["crop"])
    else:
        b.u(0, 1)
    b.u(0, 1)
    b.trailing()
    return 0x67, b.to_bytes()


def pps():
    b = Bits()
    b.ue(0)
    b.ue(0)
    b.u(0, 1)
    b.u(0, 1)
    b.ue(0)
    b.ue(0)
    b.ue(0)
    b.u(0, 1)
    b.u(0, 2)
    b.se(0)
    b.se(0)
    b.se(0)
    b.u(1, 1)
    b.u(0, 1)
    b.u(0, 1)
    b.trailing()
    return 0x68, b.to_bytes()


def sei(cfg):
    payload = Bits()
    payload.ue(cfg["width"] - 1)
    payload.u(1, 1)
    payload.u(0, 1)
    payload.u(0, 2)
    if payload.length() % 8:
        payload.u(1, 1)
        payload.u(0, -payload.length() % 8)
    body = payload.to_bytes()
    b = Bits()
    b.u(6, 8)
    b.u(len(body), 8)
    for x in body:
        b.u(x, 8)
    b.trailing()
    return 0x06, b.to_bytes()


def slice_nal(cfg, frame, mb_y, qp, data_bits):
    b = Bits()
    b.ue(mb_y * cfg["width"])
    b.ue(7 if frame["idr"] else 5)
    b.ue(0)
    b.u(frame["frame_num"], 8)
    if frame["idr"]:
        b.ue(1)
        b.u(0, 1)
        b.u(0, 1)
    else:
        b.u(0, 1)
        b.u(0, 1)
        if frame["mmco5"]:
            b.raw(MMCO5_BITS)
        else:
            b.u(0, 1)
    b.se(qp - 26)
    b.ue(1)
    b.raw(data_bits)
    b.trailing()
    return 0x65 if frame["idr"] else 0x61, b.to_bytes()


def emulation_prevention(payload):
    out = bytearray()
    zeros = 0
    for x in payload:
        if zeros >= 2 and x <= 3:
            out.append(3)
            zeros = 0
        out.append(x)
        zeros = zeros + 1 if x == 0 else 0
    return bytes(out)


def nal_words(header, payload):
    # Start code word, then the header byte and the protected payload
    words = [(0x00000001, 0xF, 0)]
    body = bytes([header]) + emulation_prevention(payload)
    for i in range(0, len(body), 4):
        part = body[i:i + 4]
        value = int.from_bytes(part + bytes(4 - len(part)), "big")
        last = i + 4 >= len(body)
        keep = (0xF0 >> len(part)) & 0xF if last else 0xF
        words.append((value, keep, int(last)))
    return words


def row_qps(cfg, slices):
    """QP of every row; slices is a list of (rows, bits per row) in stream order."""
    qps = []
    previous = None
    for index, (first_slice, row_bits) in enumerate(slices):
        rows = len(row_bits)
        s = cfg["slice_rows"]
        budget = cfg["slice_budget"]
        row_qp = []
        for j in range(rows):
            if j == 0:
                q = cfg["qp_init"] if first_slice else previous
            elif j == 1:
                q = row_qp[0]
            else:
                spent = sum(row_bits[:j - 1])
                a = spent * s
                t = 8 * budget * (j - 1)
                q = row_qp[j - 1]
                if 8 * a > 9 * t:
                    q = min(q + 1, cfg["qp_max"])
                elif 8 * a < 7 * t:
                    q = max(q - 1, cfg["qp_min"])
            row_qp.append(q)
        previous = row_qp[-1]
        qps.append(row_qp)
    return qps
