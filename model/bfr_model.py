# ----------------------------------------------------------------------------
# bfr_model.py  Bit-exact integer reference model of the resolver
# ----------------------------------------------------------------------------
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gen_tables import quarter_table

QUARTER = quarter_table()

USERS     = 8
TONES     = 64
ROWS      = 8
COLUMNS   = 2
MAP_WORDS = 192
CODES     = 26
ID_CODE   = 0xBF01

# (b_psi, b_phi) of each codebook
CODEBOOK_BITS = ((2, 4), (4, 6), (5, 7), (7, 9))

# CORDIC angle steps in 1/65536 turn
ATAN_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# Legal (bandwidth, grouping) pairs, indexed by the committed bandwidth mode
MODE_FIELDS = ((0, 0), (2, 1))


# ----------------------------------------------------------------------------
# Number formats and tables
# ----------------------------------------------------------------------------
def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def rnd(x):
    magnitude = (abs(x) + 512) >> 10
    result = magnitude if x >= 0 else -magnitude
    assert fits(result, 12), f"rounded result {result} overflows 12 bits"
    return result


def sin_q(p):
    quadrant = (p >> 10) & 3
    offset = p & 1023
    if quadrant == 0:
        return QUARTER[offset]
    if quadrant == 1:
        return QUARTER[1024 - offset]
    if quadrant == 2:
        return -QUARTER[offset]
    return -QUARTER[1024 - offset]


def cos_q(p):
    return sin_q((p + 1024) & 4095)


def code_widths(codebook):
    psi_bits, phi_bits = CODEBOOK_BITS[codebook]
    return [phi_bits] * 7 + [psi_bits] * 7 + [phi_bits] * 6 + [psi_bits] * 6


def tone_bits(codebook):
    return sum(code_widths(codebook))


def angle_indices(codebook, codes):
    psi_bits, phi_bits = CODEBOOK_BITS[codebook]
    indices = []
    for position, code in enumerate(codes):
        is_psi = 7 <= position < 14 or position >= 20
        if is_psi:
            indices.append((2 * code + 1) << (7 - psi_bits))
        else:
            indices.append((2 * code + 1) << (9 - phi_bits))
    return indices


# ----------------------------------------------------------------------------
# Reconstruction
# ----------------------------------------------------------------------------
def givens(matrix, i, l, index):
    c = cos_q(4 * index)
    s = sin_q(4 * index)
    for k in range(COLUMNS):
        upper = matrix[i][k]
        lower = matrix[l][k]
        matrix[i][k] = tuple(rnd(c * a - s * b) for a, b in zip(upper, lower))
        matrix[l][k] = tuple(rnd(s * a + c * b) for a, b in zip(upper, lower))


def phase(matrix, r, index):
    c = cos_q(4 * index)
    s = sin_q(4 * index)
    for k in range(COLUMNS):
        re, im = matrix[r][k]
        matrix[r][k] = (rnd(c * re - s * im), rnd(s * re + c * im))


def reconstruct(indices):
    matrix = [[(0, 0), (0, 0)] for _ in range(ROWS)]
    matrix[0][0] = (1024, 0)
    matrix[1][1] = (1024, 0)

    # Column 2 group
    for l in range(7, 1, -1):
        givens(matrix, 1, l, indices[18 + l])
    for r in range(1, 7):
        phase(matrix, r, indices[13 + r])

    # Column 1 group
    for l in range(7, 0, -1):
        givens(matrix, 0, l, indices[6 + l])
    for r in range(0, 7):
        phase(matrix, r, indices[r])
    return matrix


# ----------------------------------------------------------------------------
# Segment phase
# ----------------------------------------------------------------------------
def cordic_phase(x, y):
    # Every step needs the exact sign of y. A redundant form (High-Radix Redundant
    # CORDIC Algorithms, section 3) must resolve the sign before each decision to match.
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(ATAN_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        assert fits(x, 28) and fits(y, 28)
    z &= 0xFFFF
    return ((z + 8) >> 4) & 4095


def edge_phase(previous, current, c):
    # The sums are exact, so any carry-save reduction order gives the same bits
    # (Carry-Save and Multi-Operand Addition, reduction by columns).
    real = 0
    imaginary = 0
    for r in range(ROWS):
        w_re, w_im = previous[r][c]
        v_re, v_im = current[r][c]
        real += w_re * v_re + w_im * v_im
        imaginary += w_re * v_im - w_im * v_re
    assert abs(real) < 1 << 25 and abs(imaginary) < 1 << 25
    return cordic_phase(real, imaginary)


def rotate(matrix, phases):
    rotated = []
    for r in range(ROWS):
        row = []
        for c in range(COLUMNS):
            re, im = matrix[r][c]
            cs = cos_q(phases[c])
            sn = sin_q(phases[c])
            row.append((rnd(cs * re + sn * im), rnd(cs * im - sn * re)))
        rotated.append(row)
    return rotated


def tone_words(matrix):
    vector = 0
    for c in range(COLUMNS):
        for r in range(ROWS):
            element = c * ROWS + r
            re, im = matrix[r][c]
            vector |= (re & 0xFFF) << (24 * element)
            vector |= (im & 0xFFF) << (24 * element + 12)
    mask = (1 << 128) - 1
    return [(vector >> (128 * w)) & mask for w in range(3)]


# ----------------------------------------------------------------------------
# Report payload and resolution
# ----------------------------------------------------------------------------
def payload_beats(ru_start, ru_end, codebook):
    tones = ru_end - ru_start + 1
    return -(-tones * tone_bits(codebook) // 64)


def unpack_codes(codebook, ru_start, ru_end, payload):
    stream = 0
    for count, beat in enumerate(payload):
        stream |= beat << (64 * count)
    widths = code_widths(codebook)
    tones = []
    for _ in range(ru_start, ru_end + 1):
        codes = []
        for width in widths:
            codes.append(stream & ((1 << width) - 1))
            stream >>= width
        tones.append(codes)
    return tones


def resolve(codebook, ru_start, ru_end, segment_mask, payload):
    """Returns one (position, words, accumulator, wrapped) per tone, in band order."""
    results = []
    previous = None
    accumulator = [0, 0]
    codes = unpack_codes(codebook, ru_start, ru_end, payload)
    for position, tone_codes in zip(range(ru_start, ru_end + 1), codes):
        matrix = reconstruct(angle_indices(codebook, tone_codes))
        wrapped = False

        # Accumulator update
        if position == ru_start:
            accumulator = [0, 0]
        elif (segment_mask >> position) & 1:
            for c in range(COLUMNS):
                total = accumulator[c] + edge_phase(previous, matrix, c)
                wrapped |= total >= 4096
                accumulator[c] = total & 4095

        words = tone_words(rotate(matrix, accumulator))
        results.append((position, words, tuple(accumulator), wrapped))
        previous = matrix
    return results


# ----------------------------------------------------------------------------
# Transaction-level block
# ----------------------------------------------------------------------------
class Block:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.maps = [[0] * MAP_WORDS for _ in range(USERS)]
        self.reset()

    def reset(self):
        """Core reset. Map contents survive, but no map is valid."""
        self.staging = [[0, 0, 0] for _ in range(USERS)]
        self.committed = [[0, 0, 0] for _ in range(USERS)]
        self.err_status = 0
        self.done_status = 0
        self.irq_enable = 0
        self.map_valid = [0] * USERS
        self.map_start = [0] * USERS
        self.map_end = [0] * USERS
        self.map_seq = [0] * USERS
        self.packet = None
        self.last_results = None

    # Registers
    def apb_write(self, addr, data):
        data &= 0xFFFFFFFF
        user, offset = (addr >> 4) & 0xF, addr & 0xF
        if addr & 3:
            return 1
        if addr == 0x008:
            self.err_status &= ~data & 0xFF
        elif addr == 0x00C:
            self.done_status &= ~data & 0xFF
        elif addr == 0x010:
            self.irq_enable = data & 0xFFFF
        elif addr == 0x018:
            for u in range(USERS):
                if (data >> u) & 1:
                    self.committed[u] = list(self.staging[u])
        elif 0x100 <= addr < 0x180 and offset < 0xC:
            field = offset >> 2
            self.staging[user][field] = data & 0xF if field == 0 else data
        elif addr in (0x000, 0x014) or self.is_read_only(addr):
            pass
        else:
            return 1
        return 0

    @staticmethod
    def is_read_only(addr):
        offset = addr & 0xF
        return (0x10C <= addr < 0x180 and offset == 0xC) or (0x200 <= addr < 0x280 and offset < 0xC)

    def apb_read(self, addr):
        user, offset = (addr >> 4) & 0xF, addr & 0xF
        if addr & 3:
            return 0, 1
        if addr == 0x000:
            return (ID_CODE << 16) | self.lanes, 0
        if addr == 0x008:
            return self.err_status, 0
        if addr == 0x00C:
            return self.done_status, 0
        if addr == 0x010:
            return self.irq_enable, 0
        if addr == 0x014:
            return sum(valid << u for u, valid in enumerate(self.map_valid)), 0
        if addr == 0x018:
            return 0, 0
        if 0x100 <= addr < 0x180 and offset < 0xC:
            return self.staging[user][offset >> 2], 0
        if 0x100 <= addr < 0x180 and offset == 0xC:
            return self.map_info(user), 0
        if 0x200 <= addr < 0x280 and offset < 0xC:
            return self.committed[user][offset >> 2], 0
        return 0, 1

    def map_info(self, user):
        return (self.map_valid[user] << 24) | (self.map_seq[user] << 16) | (self.map_end[user] << 8) | self.map_start[user]

    def irq(self):
        enables = self.irq_enable
        return bool((self.err_status & enables & 0xFF) | (self.done_status & (enables >> 8)))

    # Report stream
    def check_header(self, user, header):
        """Returns the report's descriptor, or None for a bad header."""
        ru_start = header & 0x3F
        ru_end = (header >> 6) & 0x3F
        codebook = (header >> 12) & 3
        bandwidth = (header >> 14) & 3
        grouping = (header >> 16) & 1
        nr_index = (header >> 17) & 7
        nc_index = (header >> 20) & 7
        config, segment_low, segment_high = self.committed[user]
        enable, committed_codebook, mode = config & 1, (config >> 1) & 3, (config >> 3) & 1
        good = (header >> 23) == 0
        good &= nr_index == 7 and nc_index == 1
        good &= ru_start <= ru_end
        good &= (bandwidth, grouping) == MODE_FIELDS[mode]
        good &= codebook == committed_codebook
        good &= enable == 1
        if not good:
            return None
        return {
            "start": ru_start,
            "end": ru_end,
            "codebook": codebook,
            "mask": (segment_high << 32) | segment_low,
            "beats": 1 + payload_beats(ru_start, ru_end, codebook),
        }

    def beat(self, tid, tdata, tlast):
        """One accepted stream beat. The user comes from the header beat."""
        if self.packet is None:
            descriptor = self.check_header(tid, tdata)
            self.packet = {"user": tid, "descriptor": descriptor, "count": 1, "payload": []}
        else:
            self.packet["count"] += 1
            self.packet["payload"].append(tdata)
        packet = self.packet
        descriptor = packet["descriptor"]

        # Beat count against the header
        if descriptor is not None and tlast and packet["count"] != descriptor["beats"]:
            packet["descriptor"] = descriptor = None
        if descriptor is not None and not tlast and packet["count"] >= descriptor["beats"]:
            packet["descriptor"] = descriptor = None
        if not tlast:
            return

        self.packet = None
        if descriptor is None:
            self.err_status |= 1 << packet["user"]
        else:
            self.complete(packet["user"], descriptor, packet["payload"])

    def complete(self, user, descriptor, payload):
        self.map_valid[user] = 0
        results = resolve(descriptor["codebook"], descriptor["start"], descriptor["end"], descriptor["mask"], payload)
        for position, words, _, _ in results:
            self.maps[user][3 * position : 3 * position + 3] = words
        self.map_valid[user] = 1
        self.map_start[user] = descriptor["start"]
        self.map_end[user] = descriptor["end"]
        self.map_seq[user] = (self.map_seq[user] + 1) & 0xF
        self.done_status |= 1 << user
        self.last_results = results

    # Precoder port
    def map_word(self, user, addr):
        seq = self.map_seq[user]
        in_range = 3 * self.map_start[user] <= addr <= 3 * self.map_end[user] + 2 and addr < MAP_WORDS
        if self.map_valid[user] and in_range:
            return self.maps[user][addr], 0, seq
        return 0, 1, seq
