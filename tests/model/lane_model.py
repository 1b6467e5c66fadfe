"""Bit-accurate model of one lane's datapath and coefficient registers."""

SAMPLES = 25
SUBCONVERTERS = 50
LATENCY = 12

INDEX_GAIN = 50
INDEX_SKEW = 100
INDEX_TAP = 150
INDEX_DFE = 154
INDEX_LEVEL = 155
INDEX_DONE = 255

# Stage whose register takes a word's values, counted from its launch edge.
# Each coefficient is read at the edge before its stage, so the model stays
# exact while updates arrive in traffic.
STAGE_OFFSET = 2
STAGE_SKEW = 3
STAGE_SKEW_LAST = 4
STAGE_TAPS = 5
STAGE_SLICE = 6
STAGE_PREFIX = 8
STAGE_SELECT = 9
STAGE_RECORD = 11


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def symbol_value(decision):
    return 2 * decision - 3


class Coefficients:
    def __init__(self, taps):
        self.taps = taps
        self.offset = [0] * SUBCONVERTERS
        self.skew = [0] * SUBCONVERTERS
        self.tap = [0] * taps
        self.tap[1] = 64
        self.dfe_tap = 0
        self.level = 32

    def copy(self):
        other = Coefficients(self.taps)
        other.offset = list(self.offset)
        other.skew = list(self.skew)
        other.tap = list(self.tap)
        other.dfe_tap = self.dfe_tap
        other.level = self.level
        return other

    def write(self, index, value):
        if index < INDEX_GAIN:
            self.offset[index] = signed8(value)
        elif INDEX_SKEW <= index < INDEX_SKEW + SUBCONVERTERS:
            self.skew[index - INDEX_SKEW] = signed8(value)
        elif INDEX_TAP <= index < INDEX_TAP + self.taps:
            self.tap[index - INDEX_TAP] = signed8(value)
        elif index == INDEX_DFE:
            self.dfe_tap = signed8(value)
        elif index == INDEX_LEVEL:
            self.level = value & 0xFF

    def thresholds(self):
        return [[self.dfe_tap * symbol_value(p) + (2 * l - 2) * self.level
                 for l in range(3)] for p in range(4)]


def bound_register(threshold, fault=None, p=0, l=0):
    """Slicer compare as the lane keeps it: a 10-bit bound above the
    threshold and a flag where no sample reaches it. A fault (p, l, bit,
    value) holds one bit of one bound, as a test must see it."""
    above = threshold + 1
    unreachable = above > 511
    bound = sat(above, 10) & 0x3FF
    if fault is not None and fault[:2] == (p, l):
        bound = (bound | (1 << fault[2])) if fault[3] else (bound & ~(1 << fault[2]))
    return unreachable, wrap(bound, 10)


def run(rows, taps=3, bound_fault=None, level_late=False):
    """Expected lane outputs after every edge.

    rows[e] holds the inputs driven during cycle e: rst, coef_rst, odd,
    samples (25 signed values), update (None or a 16-bit word). The rising
    edge e+1 samples them. The result lists, per edge e >= 1, the outputs
    after that edge; index 0 is None.

    bound_fault (p, l, bit, value) and level_late, which lets the thresholds
    follow a level update one edge late, give the outputs of a faulty lane,
    so that a generator can see that its vectors catch the fault.
    """
    cycles = len(rows)

    # coefficient registers, reload wait and trims, edge by edge
    coefficients = [Coefficients(taps)]
    waiting = [1]
    trim = [(0, 0, 0)]
    position_first = [SAMPLES - 1]
    for edge in range(1, cycles + 1):
        row = rows[edge - 1]
        state = coefficients[-1].copy()
        wait = waiting[-1]
        trim_valid, trim_index, trim_value = 0, trim[-1][1], trim[-1][2]
        update = row['update']
        if row['rst']:
            state = Coefficients(taps)
            wait = 1
            trim_index, trim_value = 0, 0
        else:
            if update is not None:
                index = update >> 8
                value = update & 0xFF
                state.write(index, value)
                if INDEX_GAIN <= index < INDEX_SKEW and not waiting[-1]:
                    trim_valid, trim_index, trim_value = 1, index - INDEX_GAIN, value
                if index == INDEX_DONE:
                    wait = 0
            if row['coef_rst']:
                wait = 1
        coefficients.append(state)
        waiting.append(wait)
        trim.append((trim_valid, trim_index, trim_value))
        if row['rst']:
            position_first.append(SAMPLES - 1)
        else:
            position_first.append((position_first[-1] + 1) % SAMPLES)

    def at(edge):
        return coefficients[min(max(edge, 0), cycles)]

    def level_written(edge):
        if not 1 <= edge <= cycles:
            return False
        row = rows[edge - 1]
        return not row['rst'] and row['update'] is not None and row['update'] >> 8 == INDEX_LEVEL

    def reset_at(edge):
        # rst as sampled by the given edge
        return rows[edge - 1]['rst'] if 1 <= edge <= cycles else 1

    # offset correction
    corrected_input = []
    for t in range(cycles):
        c = at(t + STAGE_OFFSET - 1)
        odd = rows[t]['odd']
        corrected_input.append([4 * rows[t]['samples'][i] - c.offset[i + SAMPLES * odd]
                                for i in range(SAMPLES)])

    def x_of(t, i):
        if t < 0 or t >= cycles:
            return 0
        return corrected_input[t][i]

    # skew correction; the last sample and the next word's first are formed
    # a stage later than the rest
    def skew_filter(t, i, c):
        if i == 0:
            before = x_of(t - 1, SAMPLES - 1)
        else:
            before = x_of(t, i - 1)
        after = x_of(t + 1, 0) if i == SAMPLES - 1 else x_of(t, i + 1)
        tau = c.skew[i + SAMPLES * rows[t]['odd']] if 0 <= t < cycles else 0
        return sat(x_of(t, i) - ((tau * (after - before)) >> 8), 10)

    y = []
    y_next = []
    for t in range(cycles):
        c = at(t + STAGE_SKEW - 1)
        late = at(t + STAGE_SKEW_LAST - 1)
        y.append([skew_filter(t, i, c) for i in range(SAMPLES - 1)] + [skew_filter(t, SAMPLES - 1, late)])
        y_next.append(skew_filter(t + 1, 0, late) if t + 1 < cycles else 0)

    def y_window(t, m):
        if m < 0:
            return y[t - 1][SAMPLES + m] if t >= 1 else 0
        if m == SAMPLES:
            return y_next[t]
        return y[t][m]

    # equalizer and speculative slicing
    z = []
    maps = []
    for t in range(cycles):
        c = at(t + STAGE_TAPS - 1)
        threshold_edge = t + STAGE_SLICE - 2
        if level_late and level_written(threshold_edge):
            threshold_edge -= 1
        thresholds = at(threshold_edge).thresholds()
        bounds = [[bound_register(thresholds[p][l], bound_fault, p, l) for l in range(3)] for p in range(4)]
        word_z = []
        word_maps = []
        for k in range(SAMPLES):
            total = sum(c.tap[j] * y_window(t, k + 1 - j) for j in range(taps))
            zk = sat(total >> 6, 10)
            word_z.append(zk)
            word_maps.append([sum(1 for l in range(3) if not bounds[p][l][0] and zk >= bounds[p][l][1])
                              for p in range(4)])
        z.append(word_z)
        maps.append(word_maps)

    # serial decision feedback, word by word
    last = {}
    decisions = []
    before = []
    for t in range(cycles):
        edge = t + STAGE_SELECT
        previous = last.get(edge - 1, 0)
        word_valid = all(not reset_at(u) for u in range(t + 1, t + STAGE_PREFIX))
        d = []
        p = previous
        for k in range(SAMPLES):
            p = maps[t][k][p]
            d.append(p)
        if not word_valid:
            d[SAMPLES - 1] = 0
        decisions.append(d)
        before.append(previous)
        last[edge] = 0 if reset_at(edge) else d[SAMPLES - 1]

    def decision_window(t, k):
        return before[t] if k < 0 else decisions[t][k]

    # error record; its sample after the word is the next word's own y[0]
    def y_record(t, m):
        if m == SAMPLES:
            return y[t + 1][0] if t + 1 < cycles else 0
        return y_window(t, m)

    records = []
    for t in range(cycles):
        q = position_first[min(t + 1, cycles)]
        c = at(t + STAGE_RECORD - 1)
        dq = decision_window(t, q)
        dq1 = decision_window(t, q - 1)
        error = wrap(z[t][q] - c.dfe_tap * symbol_value(dq1) - c.level * symbol_value(dq), 12)
        n = q + SAMPLES * rows[t]['odd']
        fields = [(n, 6), (error, 12), (dq, 2), (dq1, 2),
                  (y_record(t, q + 1), 10), (y_record(t, q), 10),
                  (y_record(t, q - 1), 10), (y_record(t, q - 2), 10)]
        word = 0
        for value, bits in fields:
            word = (word << bits) | (value & ((1 << bits) - 1))
        records.append(word)

    # Mueller-Muller phase error, straight from its definition
    phase = []
    for t in range(cycles):
        total = 0
        for k in range(SAMPLES):
            y_before = y_window(t, k - 1)
            a_before = symbol_value(decision_window(t, k - 1))
            total += y[t][k] * a_before - y_before * symbol_value(decisions[t][k])
        phase.append(sat(total >> 5, 8))

    # outputs edge by edge
    outputs = [None]
    for edge in range(1, cycles + 1):
        out = {'waiting': waiting[edge]}
        out['trim_valid'], out['trim_index'], out['trim_value'] = trim[edge]
        t = edge - STAGE_SELECT
        out['dec_word'] = None
        if t >= 0:
            word = 0
            for k in reversed(range(SAMPLES)):
                word = (word << 2) | decisions[t][k]
            out['dec_word'] = word
        t = edge - STAGE_RECORD
        out['record'] = records[t] if t >= 0 else None
        t = edge - LATENCY
        if reset_at(edge) or rows[edge - 1]['coef_rst'] or waiting[edge - 1]:
            out['pe'] = 0
        else:
            out['pe'] = (phase[t] & 0xFF) if t >= 0 else None
        outputs.append(out)
    return outputs, [p & 0xFF for p in phase]
