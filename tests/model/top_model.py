"""Bit-accurate model of the top's configuration decoder, histograms and LMS arithmetic."""

LANES = 4
SUBCONVERTERS = 50
COEFFICIENTS = 156
BINS = 256

INDEX_GAIN = 50
INDEX_SKEW = 100
INDEX_TAP = 150
INDEX_MAIN = 151
INDEX_DFE = 154
INDEX_LEVEL = 155
INDEX_DONE = 255

ID_VALUE = 0x52580001
TRUNCATE_CYCLES = 64
RECORD_INTERVAL = 33
HIST_INTERVAL = 3

OP_WRITE = 1
OP_READ = 2
OP_COEF_WRITE = 3
OP_COEF_READ = 4
OP_SAVE = 5
OP_RESTORE = 6
OP_HIST = 7

STATUS_OK = 0
STATUS_MALFORMED = 1
STATUS_TRUNCATED = 2

REG_ID = 0x000
REG_CONTROL = 0x001
REG_MU = 0x002
REG_ADAPT_MASK = 0x003
REG_MARKER_LO = 0x004
REG_MARKER_HI = 0x005
REG_MASK_LO = 0x006
REG_MASK_HI = 0x007
REG_MARKER_PERIOD = 0x008
REG_RECENTER = 0x009
REG_STATUS = 0x00A
REG_SLIPS = 0x010

# read-write registers: writable bits and reset value
WRITABLE = {
    REG_CONTROL: (0x7, 0),
    REG_MU: (0xFFFFF, 0x88888),
    REG_ADAPT_MASK: (0x1F, 0x1F),
    REG_MARKER_LO: (0xFFFFFFFF, 0),
    REG_MARKER_HI: (0x3FFFF, 0),
    REG_MASK_LO: (0xFFFFFFFF, 0),
    REG_MASK_HI: (0x3FFFF, 0),
    REG_MARKER_PERIOD: (0xFFFFF, 3200),
}
REGISTER_MAP = set(range(REG_ID, REG_STATUS + 1)) | set(range(REG_SLIPS, REG_SLIPS + LANES))

CONTROL_ADAPT = 1
CONTROL_HIST = 2
CONTROL_ALIGN = 4

# adaptation classes, as the fields of MU and the bits of ADAPT_MASK
CLASS_OFFSET = 0
CLASS_GAIN = 1
CLASS_SKEW = 2
CLASS_TAP = 3
CLASS_DFE = 4


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return 1 if value >= 0 else -1


def header(op, lane, tag, address, reserved=0, status=None):
    """Packet header, or with status given, the response header."""
    middle = reserved if status is None else status
    return ((op & 0xF) << 28) | ((lane & 3) << 26) | ((middle & 3) << 24) | ((tag & 0xFF) << 16) | (address & 0xFFFF)


def reset_value(index):
    if index == INDEX_MAIN:
        return 64
    if index == INDEX_LEVEL:
        return 32
    return 0


def coefficient_class(index):
    if index < INDEX_GAIN:
        return CLASS_OFFSET
    if index < INDEX_SKEW:
        return CLASS_GAIN
    if index < INDEX_TAP:
        return CLASS_SKEW
    if index < INDEX_DFE:
        return CLASS_TAP
    return CLASS_DFE


def parse_record(word):
    """Fields of a 62-bit error record, as signed or level values."""
    return {
        'n': (word >> 56) & 0x3F,
        'e': signed(word >> 44, 12),
        'dq': (word >> 42) & 3,
        'dq1': (word >> 40) & 3,
        'yp1': signed(word >> 30, 10),
        'y0': signed(word >> 20, 10),
        'ym1': signed(word >> 10, 10),
        'ym2': signed(word, 10),
    }


def record_updates(record, adapt_mask, taps):
    """Sign-sign updates of one record in the order the engine makes them:
    (index, direction +1 or -1, class). The main tap, the level and skew 0
    never appear."""
    e = sign(record['e'])
    n = record['n']
    y_around = {1: record['yp1'], 0: record['y0'], -1: record['ym1'], -2: record['ym2']}
    updates = []
    if adapt_mask >> CLASS_OFFSET & 1:
        updates.append((n, e, CLASS_OFFSET))
    if adapt_mask >> CLASS_GAIN & 1:
        updates.append((INDEX_GAIN + n, -e * sign(record['y0']), CLASS_GAIN))
    if adapt_mask >> CLASS_SKEW & 1 and n != 0:
        updates.append((INDEX_SKEW + n, e * sign(record['yp1'] - record['ym1']), CLASS_SKEW))
    if adapt_mask >> CLASS_TAP & 1:
        updates.append((INDEX_TAP, -e * sign(record['yp1']), CLASS_TAP))
        for j in range(2, taps):
            updates.append((INDEX_TAP + j, -e * sign(y_around[1 - j]), CLASS_TAP))
    if adapt_mask >> CLASS_DFE & 1:
        updates.append((INDEX_DFE, e * sign(2 * record['dq1'] - 3), CLASS_DFE))
    return updates


def step_exponent(mu, klass):
    return (mu >> (4 * klass)) & 0xF


def accumulate(accumulator, direction, exponent):
    """One step of 2^(24 - exponent) on a 32-bit accumulator, saturating at
    the 32-bit limits. Returns the new word and whether bits 31:24 changed."""
    value = signed(accumulator, 32) + direction * (1 << (24 - exponent))
    value = max(-(1 << 31), min((1 << 31) - 1, value))
    new = value & 0xFFFFFFFF
    return new, (new >> 24) != (accumulator >> 24)


def histogram_bin(error):
    return sat(error, 8) + 128


def reload_order(taps):
    """Indices of a reload in the order the top sends them."""
    return (list(range(INDEX_GAIN)) + list(range(INDEX_SKEW, INDEX_TAP))
            + list(range(INDEX_TAP, INDEX_TAP + taps)) + [INDEX_DFE, INDEX_LEVEL, INDEX_DONE]
            + list(range(INDEX_GAIN, INDEX_SKEW)))


class Top:
    """State after the RAM initialization that follows a core reset."""

    def __init__(self, taps=2):
        self.taps = taps
        self.registers = {address: reset for address, (mask, reset) in WRITABLE.items()}
        self.slips = [0] * LANES
        self.status = 0
        self.accumulators = [[(reset_value(i) << 24) & 0xFFFFFFFF for i in range(COEFFICIENTS)]
                             for _ in range(LANES)]
        self.saved = [[0] * COEFFICIENTS for _ in range(LANES)]
        self.counts = [[0] * BINS for _ in range(LANES)]
        self.hist_records = [0] * LANES
        self.sent = []
        self.recenter = []

    # Registers
    def register_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == REG_STATUS:
            return self.status & 0xFF1F
        if REG_SLIPS <= address < REG_SLIPS + LANES:
            return self.slips[address - REG_SLIPS]
        return 0

    def register_write(self, address, value):
        if address in WRITABLE:
            self.registers[address] = value & WRITABLE[address][0]
        elif address == REG_RECENTER:
            self.recenter.append(value & 0xF)

    def slip(self, lane):
        self.slips[lane] = min(self.slips[lane] + 1, 0xFFFF)

    # Packets
    def malformed(self, op, reserved, address):
        if reserved != 0:
            return True
        if op in (OP_WRITE, OP_READ):
            return address not in REGISTER_MAP
        if op in (OP_COEF_WRITE, OP_COEF_READ):
            return address >= COEFFICIENTS
        if op in (OP_SAVE, OP_RESTORE):
            return address != 0
        if op == OP_HIST:
            return address >> 9 != 0
        return True

    @staticmethod
    def has_data(op):
        return op in (OP_WRITE, OP_COEF_WRITE)

    def packet(self, word, data=None, gap=0):
        """Runs one packet and returns its response words. data is the word
        after the header for ops 1 and 3, and gap the cycles from the header's
        transfer to its own (1 when back to back). A data word more than 64
        cycles late, or none, leaves the packet truncated."""
        op = word >> 28
        lane = (word >> 26) & 3
        reserved = (word >> 24) & 3
        tag = (word >> 16) & 0xFF
        address = word & 0xFFFF

        if self.has_data(op) and (data is None or gap > TRUNCATE_CYCLES):
            return [header(op, lane, tag, address, status=STATUS_TRUNCATED)]
        if self.malformed(op, reserved, address):
            return [header(op, lane, tag, address, status=STATUS_MALFORMED)]

        response = [header(op, lane, tag, address, status=STATUS_OK)]
        if op == OP_WRITE:
            self.register_write(address, data)
        elif op == OP_READ:
            response.append(self.register_read(address))
        elif op == OP_COEF_WRITE:
            self.coefficient_write(lane, address, data & 0xFF)
        elif op == OP_COEF_READ:
            response.append(self.accumulators[lane][address])
        elif op == OP_SAVE:
            self.saved[lane] = [value >> 24 for value in self.accumulators[lane]]
        elif op == OP_RESTORE:
            for index in range(COEFFICIENTS):
                self.coefficient_write(lane, index, self.saved[lane][index])
        elif op == OP_HIST:
            response.append(self.hist_read(lane, address & 0xFF, address >> 8 & 1))
        return response

    # Coefficients
    def coefficient_write(self, lane, index, value):
        self.accumulators[lane][index] = (value & 0xFF) << 24
        self.sent.append((lane, index, value & 0xFF))

    def coefficient(self, lane, index):
        return signed(self.accumulators[lane][index] >> 24, 8)

    def lms_record(self, lane, record, accepted=None):
        """Applies one taken error record of a lane while adaptation is
        enabled. accepted(index) says whether the lane's coefficient buffer
        takes a changed value; an update that it refuses is not made."""
        if not self.registers[REG_CONTROL] & CONTROL_ADAPT:
            return []
        made = []
        mu = self.registers[REG_MU]
        for index, direction, klass in record_updates(record, self.registers[REG_ADAPT_MASK], self.taps):
            old = self.accumulators[lane][index]
            new, changed = accumulate(old, direction, step_exponent(mu, klass))
            if changed:
                if accepted is not None and not accepted(index):
                    continue
                self.sent.append((lane, index, new >> 24))
            self.accumulators[lane][index] = new
            made.append((index, new, changed))
        return made

    def reload(self, lane):
        """Words that a reload of the lane sends, index 255 with value 0."""
        return [(index, 0 if index == INDEX_DONE else self.accumulators[lane][index] >> 24)
                for index in reload_order(self.taps)]

    # Histograms
    def hist_record(self, lane, error):
        """One error record of the lane while histogram enable is set. The
        third of every three since the core reset is counted."""
        self.hist_records[lane] += 1
        if self.hist_records[lane] % HIST_INTERVAL == 0:
            bin_index = histogram_bin(error)
            self.counts[lane][bin_index] = min(self.counts[lane][bin_index] + 1, 0xFFFFFFFF)

    def hist_read(self, lane, bin_index, clear):
        count = self.counts[lane][bin_index]
        if clear:
            self.counts[lane][bin_index] = 0
        return count
