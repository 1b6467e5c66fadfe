#!/usr/bin/env python3
"""Generates the lane datapath vectors in tests/cases/lane/ from the lane model."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import lane_model  # noqa: E402

SAMPLES = lane_model.SAMPLES
RESET_CYCLES = 16
FIRST_CHECKED_EDGE = RESET_CYCLES + 1
INDEX_GAIN_EARLY = 52
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'rtl', 'rxdsp_pkg.sv')


def package_taps():
    with open(PACKAGE) as f:
        return int(re.search(r'FFE_TAPS\s*=\s*(\d+)', f.read()).group(1))


def clamp(value, low, high):
    return max(low, min(high, value))


def reload_words(rng, taps, extreme):
    """Coefficient words in reload order, ending with the gain trims."""
    def draw(limit):
        return rng.randint(-128, 127) if extreme else rng.randint(-limit, limit)

    words = []
    for n in range(50):
        words.append((n, draw(24)))
    for n in range(50):
        words.append((100 + n, draw(40)))
    main = [rng.randint(-10, 0), rng.randint(56, 72), rng.randint(-14, 0), rng.randint(-4, 4)]
    for j in range(taps):
        words.append((150 + j, draw(128) if extreme else main[j]))
    words.append((154, draw(127) if extreme else rng.randint(2, 12)))
    words.append((155, rng.randint(0, 255) if extreme else rng.randint(24, 34)))
    words.append((255, 0))
    for n in range(50):
        words.append((50 + n, rng.randint(-128, 127)))
    return [((index << 8) | (value & 0xFF)) for index, value in words]


def build_rows(rng, taps):
    rows = []
    symbols = [rng.randint(0, 3) for _ in range(4)]
    true_offset = [rng.uniform(-3, 3) for _ in range(50)]
    true_gain = [rng.uniform(0.9, 1.1) for _ in range(50)]
    odd = rng.randint(0, 1)
    pending = []
    full_range = [False]

    def word():
        nonlocal odd
        samples = []
        for i in range(SAMPLES):
            symbols.append(rng.randint(0, 3))
            if full_range[0]:
                samples.append(rng.randint(-32, 31))
                continue
            a = [2 * d - 3 for d in symbols[-4:]]
            n = i + SAMPLES * odd
            analog = 7 * a[-2] + 1.5 * a[-3] - 0.8 * a[-1] + rng.gauss(0, 1.2) + true_offset[n]
            samples.append(clamp(round(analog * true_gain[n]), -32, 31))
        current = odd
        odd ^= 1
        return current, samples

    def cycle(rst=0, coef_rst=0, rate=0.85, update=None):
        current, samples = word()
        if update is None and pending and not rst and not coef_rst and rng.random() < rate:
            update = pending.pop(0)
        rows.append({'rst': rst, 'coef_rst': coef_rst, 'odd': current,
                     'samples': samples, 'update': update})

    # power-up reset of lane and buffer at its minimum length, then a reload
    for _ in range(RESET_CYCLES):
        cycle(rst=1, coef_rst=1)
    for _ in range(4):
        cycle(coef_rst=1)
    pending.append((INDEX_GAIN_EARLY << 8) | 0x11)
    pending.extend(reload_words(rng, taps, extreme=False))
    pending.extend([(153 << 8) | 0x7F, (200 << 8) | 0x55])
    for _ in range(320):
        cycle()

    # single updates in traffic, each at a random cycle
    for index, value in [(100 + 3, 90), (151, 60), (154, 20), (155, 28), (0, -40), (125, -70), (124, 100), (149, -100), (100, 77)]:
        for _ in range(rng.randint(3, 30)):
            cycle()
        pending.append((index << 8) | (value & 0xFF))
    for _ in range(150):
        cycle()

    # core reset alone: the lane waits and keeps its coefficients
    for _ in range(16):
        cycle(coef_rst=1)
    pending.append((60 << 8) | 0x22)
    pending.append((255 << 8))
    pending.extend(((50 + n) << 8) | rng.randint(0, 255) for n in range(10))
    for _ in range(120):
        cycle()

    # lane reset in mid traffic with the ADC restarting in the other phase,
    # an update in the first cycle after it, then a reload with extreme
    # values on full-range samples
    for _ in range(8):
        cycle(rst=1, coef_rst=1)
    odd ^= 1
    for _ in range(RESET_CYCLES - 8):
        cycle(rst=1, coef_rst=1)
    pending.append((7 << 8) | 0x80)
    cycle(rate=1.0)
    pending.extend(reload_words(rng, taps, extreme=True))
    full_range[0] = True
    for _ in range(420):
        cycle()

    # A lane reset that starts in the cycle of an update (the buffer's output
    # register can still hold one then) or in the cycle after it, when the
    # thresholds follow a new DFE tap or level. Each reset is at its minimum
    # length and is followed by an update in its first cycle after, then by
    # back-to-back updates of the DFE tap and level.
    full_range[0] = False
    for index, start in [(154, 0), (154, 1), (155, 0), (155, 1), (3, 0), (126, 1), (150, 0), (151, 1)]:
        for _ in range(rng.randint(6, 12)):
            cycle(rate=0.0)
        value = rng.randint(0, 255)
        if start:
            cycle(update=(index << 8) | value)
        for k in range(RESET_CYCLES):
            cycle(rst=1, coef_rst=1, update=(index << 8) | value if k == 0 and not start else None)
        cycle(update=(155 << 8) | rng.randint(24, 34))
        for _ in range(rng.randint(2, 5)):
            cycle(rate=0.0)
        cycle(update=(154 << 8) | rng.randint(2, 12))
        cycle(update=(155 << 8) | rng.randint(24, 34))
        for _ in range(12):
            cycle(rate=0.0)
    return rows



def pack_stimulus(row):
    word = 1
    for bit in (row['rst'], row['coef_rst'], row['odd'], row['update'] is not None):
        word = (word << 1) | int(bit)
    word = (word << 16) | (row['update'] or 0)
    for i in reversed(range(SAMPLES)):
        word = (word << 6) | (row['samples'][i] & 0x3F)
    return '%043x' % word


def pack_expected(edge, out):
    checked = edge >= FIRST_CHECKED_EDGE
    mask = 0
    fields = []
    for name, bits in (('dec_word', 50), ('record', 62), ('pe', 8)):
        known = checked and out[name] is not None
        mask = (mask << 1) | int(known)
        fields.append((out[name] if known else 0, bits))
    mask = (mask << 1) | int(checked)
    word = mask
    word = (word << 8) | fields[2][0]
    word = (word << 50) | fields[0][0]
    word = (word << 62) | fields[1][0]
    word = (word << 1) | out['waiting']
    word = (word << 1) | out['trim_valid']
    word = (word << 6) | out['trim_index']
    word = (word << 8) | (out['trim_value'] & 0xFF)
    return '%035x' % word


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'cases', 'lane'))
    parser.add_argument('--seed', type=int, default=7)
    parser.add_argument('--taps', type=int, default=package_taps(), help='FFE taps (default: the package)')
    parser.add_argument('--corrupt', type=int, metavar='EDGE',
                        help='flip one decision bit expected after EDGE, to see the testbench fail')
    args = parser.parse_args()

    rng = random.Random(args.seed)
    rows = build_rows(rng, args.taps)
    outputs, phase = lane_model.run(rows, args.taps)

    expected = [pack_expected(edge, outputs[edge]) for edge in range(1, len(rows) + 1)]
    if args.corrupt is not None:
        line = expected[args.corrupt - 1]
        expected[args.corrupt - 1] = '%035x' % (int(line, 16) ^ (1 << 78))

    visible = []
    for t, value in enumerate(phase):
        edge = t + lane_model.LATENCY
        row = rows[edge - 1] if edge <= len(rows) else None
        shown = edge < len(rows) and edge >= FIRST_CHECKED_EDGE and outputs[edge]['pe'] is not None \
            and not row['rst'] and not row['coef_rst'] and not outputs[edge - 1]['waiting']
        visible.append('%03x' % ((int(shown) << 8) | value))

    # inputs per cycle, outputs after each rising edge, phase error per word
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'stimulus.hex'), 'w') as f:
        f.write('\n'.join(pack_stimulus(row) for row in rows) + '\n')
    with open(os.path.join(args.out, 'expected.hex'), 'w') as f:
        f.write('\n'.join(expected) + '\n')
    with open(os.path.join(args.out, 'phase.hex'), 'w') as f:
        f.write('\n'.join(visible) + '\n')
    print('%d cycles with %d taps written to %s' % (len(rows), args.taps, os.path.normpath(args.out)))


if __name__ == '__main__':
    main()
