import cmath
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cowbell_model as model
from cowbell_model import (KIND_CARRIER, KIND_END, KIND_READY, KIND_RESET, KIND_STROBE, KIND_WORD, TYPE_ESTIMATE,
                           TYPE_MASK, TYPE_NOISE, TYPE_ROWS, TYPE_SE_TABLE, TYPE_SELECT, Unpredictable)

results = {'passed': 0, 'failed': 0}


def same(got, want):
    return got == want


def record(tally, name, got, want, verbose):
    if same(got, want):
        tally['passed'] += 1
    else:
        tally['failed'] += 1
        if verbose:
            print('FAIL %s: got %r, want %r' % (name, got, want))


def check(name, got, want=True):
    record(results, name, got, want, True)


def raises(action):
    try:
        action()
    except Unpredictable:
        return True
    return False


# independent arithmetic

def float_dft(values, scale):
    size = len(values)
    out = []
    for k in range(size):
        total = sum(complex(*values[n]) * cmath.exp(-2j * cmath.pi * k * n / size) for n in range(size))
        out.append(total / scale)
    return out


def staged_dft8(samples):
    # the three stages written out as index tables, to catch slips in the loop form
    def halve(a, b, sign):
        return tuple(max(-32768, min(32767, (a[i] + sign * b[i] + 1) >> 1)) for i in (0, 1))

    def rotate(k, value):
        i, q = value
        if k == 1:
            return ((((i + q) * 23170) + 16384) >> 15, (((q - i) * 23170) + 16384) >> 15)
        if k == 2:
            return (q, -i)
        if k == 3:
            return ((((q - i) * 23170) + 16384) >> 15, ((-(i + q) * 23170) + 16384) >> 15)
        return value

    stages = [
        [(0, 4, 0), (1, 5, 1), (2, 6, 2), (3, 7, 3)],
        [(0, 2, 0), (1, 3, 2), (4, 6, 0), (5, 7, 2)],
        [(0, 1, 0), (2, 3, 0), (4, 5, 0), (6, 7, 0)],
    ]
    x = list(samples)
    for stage in stages:
        for top, bottom, k in stage:
            x[top], x[bottom] = halve(x[top], x[bottom], 1), rotate(k, halve(x[top], x[bottom], -1))
    order = [0, 4, 2, 6, 1, 5, 3, 7]
    return [x[order.index(k)] for k in range(8)]


def string_log_power(power):
    if power == 0:
        return 1
    bits = bin(power)[2:]
    exponent = len(bits) - 1
    fraction = int(bits[1:6].ljust(5, '0'), 2)
    return max(1, 32 * exponent + fraction)


def test_arithmetic():
    check('tw(1) of (32767, 32767)', model.twiddle(1, (32767, 32767)), (46339, 0))
    check('tw(2) of (-32768, 0)', model.twiddle(2, (-32768, 0)), (0, 32768))
    check('tw(3) of (0, 32767)', model.twiddle(3, (0, 32767)), (23169, -23169))
    check('butterfly rounds half up', model.butterfly((1, -1), (0, 0)), ((1, 0), (1, 0)))
    check('butterfly saturates', model.butterfly((32767, -32768), (-32768, 32767)), ((0, 0), (32767, -32767)))

    # every sum that two 16-bit butterfly outputs can make, rounded half up
    mismatches = 0
    for total in range(-65536, 65535):
        i, q = total // 2, total - total // 2
        half_up = (2 * total * 23170 + 32768) // 65536
        if model.twiddle(1, (i, q))[0] != half_up or model.twiddle(3, (-i, -q))[1] != half_up:
            mismatches += 1
    check('45-degree twiddles round half up', mismatches, 0)

    alternating = [(32767, 0) if h % 2 == 0 else (-32768, 0) for h in range(8)]
    spectrum = model.dft8(alternating)
    check('alternating row gives bin 4 saturated', spectrum[4], (32767, 0))
    check('alternating row leaves the other bins empty', [spectrum[k] for k in range(8) if k != 4], [(0, 0)] * 7)

    # a 17-bit twiddle output meets a full-scale partner in stage 2
    wide = [(0, 0), (32767, 32767), (0, 0), (-32768, -32768), (0, 0), (-32767, -32767), (0, 0), (-32768, 32767)]
    check('17-bit twiddle row', model.dft8(wide), staged_dft8(wide))

    rng = random.Random(11)
    worst = 0
    for _ in range(1500):
        row = [(rng.randint(-12000, 12000), rng.randint(-12000, 12000)) for _ in range(8)]
        for got, want in zip(model.dft8(row), float_dft(row, 8)):
            worst = max(worst, abs(got[0] - want.real), abs(got[1] - want.imag))
    check('dft8 within 2 LSB of the float DFT / 8', worst <= 2, True)

    worst = 0
    for _ in range(40):
        samples = [(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(64)]
        beams = model.project(samples)
        for kv in range(8):
            for kh in range(8):
                want = sum(complex(*samples[8 * v + h]) * cmath.exp(-2j * cmath.pi * (kv * v + kh * h) / 8)
                           for v in range(8) for h in range(8)) / 64
                got = beams[8 * kv + kh]
                worst = max(worst, abs(got[0] - want.real), abs(got[1] - want.imag))
    check('2-D transform within 3 LSB of the float DFT / 64', worst <= 3, True)

    mismatches = 0
    levels = (-32768, -32767, -1, 0, 1, 32766, 32767)
    for _ in range(20000):
        row = [(rng.choice(levels), rng.choice(levels)) for _ in range(8)]
        if model.dft8(row) != staged_dft8(row):
            mismatches += 1
    check('dft8 agrees with the staged form at full scale', mismatches, 0)

    tone = [(1000, 0)] * 64
    check('constant input lands in beam 0', model.project(tone)[0], (1000, 0))
    single = [(0, 0)] * 64
    single[0] = (-32768, -32768)
    check('single sample spreads evenly', set(model.project(single)), {(-512, -512)})


def test_log_power():
    corners = {0: 1, 1: 1, 2: 32, 3: 48, 31: 4 * 32 + 30, 32: 160, 63: 191, 1 << 31: 992, (1 << 32) - 1: 1023}
    for power, want in corners.items():
        check('log power of P = %d' % power, string_log_power(power), want)
    check('log power of (0, 0)', model.log_power(0, 0), 1)
    check('log power of (1, 0)', model.log_power(1, 0), 1)
    check('log power of (1, 1)', model.log_power(1, 1), 32)
    check('log power of (32767, 0)', model.log_power(32767, 0), 959)
    check('log power of (-32768, -32768)', model.log_power(-32768, -32768), 992)

    rng = random.Random(12)
    mismatches = 0
    for _ in range(20000):
        i = rng.randint(-32768, 32767) >> rng.randrange(16)
        q = rng.randint(-32768, 32767) >> rng.randrange(16)
        if model.log_power(i, q) != string_log_power(i * i + q * q):
            mismatches += 1
    check('log power against the bit-string form', mismatches, 0)


def test_top8():
    check('all equal ranks by index', model.top8([5] * 64), [(beam, 5) for beam in range(8)])
    powers = [1] * 64
    for beam in (63, 40, 9, 17):
        powers[beam] = 700
    powers[2] = 701
    profile = model.top8(powers)
    check('tie order by index', [beam for beam, _ in profile[:5]], [2, 9, 17, 40, 63])
    check('ties below the top fill by index', [beam for beam, _ in profile[5:]], [0, 1, 3])

    rng = random.Random(13)
    mismatches = 0
    for _ in range(500):
        powers = [rng.randint(1, 12) for _ in range(64)]
        ranks = {beam: sum(1 for other in range(64) if powers[other] > powers[beam]
                           or (powers[other] == powers[beam] and other < beam)) for beam in range(64)}
        want = sorted((beam for beam in range(64) if ranks[beam] < 8), key=lambda beam: ranks[beam])
        if [beam for beam, _ in model.top8(powers)] != want:
            mismatches += 1
    check('top-8 against pairwise ranks', mismatches, 0)

    tied = [(0, 0)] * 64
    for v in range(8):
        for h in range(8):
            tied[8 * v + h] = (4000 if (v + h) % 2 == 0 else 0, 0)
    check('tie between beams 0 and 36 goes to beam 0', model.profile_of(tied)[0][0], 0)


def test_scoring():
    table = list(range(64))
    check('snr index for d <= 0', model.snr_index(300, 300), 0)
    check('snr index for d = 7', model.snr_index(307, 300), 0)
    check('snr index for d = 8', model.snr_index(308, 300), 1)
    check('snr index caps at 63', model.snr_index(1023, 0), 63)
    check('score keeps the upper 16 bits', model.score(316, 300, table, 65535), (2, 1))
    check('SE 1 at full reciprocal scores 0', model.score(10, 0, [1] * 64, 65535), (1, 0))
    check('full SE at full reciprocal', model.score(900, 0, [65535] * 64, 65535), (65535, 65534))
    check('SE 4096 at reciprocal 4096', model.score(900, 0, [4096] * 64, 4096), (4096, 256))


def test_rate():
    check('A = 262144 saturates', model.rate_update(0, 262144), (262144, 65535))
    check('A = 262145 gives 65535', model.rate_update(0, 262145), (262145, 65535))
    check('A = 2^20', model.rate_update(0, 1 << 20), (1 << 20, 16384))
    check('decay by 1/64', model.rate_update(64 * 1000, 0)[0], 63000)
    check('decay floors', model.rate_update(127, 0)[0], 126)

    average = 0
    for _ in range(2000):
        average, recip = model.rate_update(average, 16 * 65535)
    check('full-scale service stays within 26 bits', average < 1 << 26, True)
    check('full-scale service scores 255 at full SE', (65535 * recip) >> 16, 255)

    average = 0
    scores = []
    for _ in range(30):
        average, recip = model.rate_update(average, 16 * 4096)
        scores.append((4096 * recip) >> 16)
    check('SE 4096 in 16 subbands never scores 0', min(scores) > 0, True)


def test_match():
    rows = [0] * 64
    rows[10] = 1 << 20
    check('equal scores go to the lowest user', model.match([(7, 5, 1), (3, 5, 2), (9, 5, 3)], rows),
          [(3, 2), (7, 1), (9, 3)])
    check('conflict row of the winner masks', model.match([(1, 9, 10), (2, 5, 20)], rows), [(1, 10)])
    check('a row read the other way does not', model.match([(1, 9, 20), (2, 5, 10)], rows), [(1, 20), (2, 10)])
    check('same beam masks', model.match([(1, 9, 4), (2, 8, 4), (3, 1, 5)], rows), [(1, 4), (3, 5)])
    check('zero score stays eligible', model.match([(1, 0, 4), (2, 3, 5)], rows), [(2, 5), (1, 4)])
    many = [(user, 100 - user, user) for user in range(20)]
    check('16 layers at most', [user for user, _ in model.match(many, rows)], list(range(16)))
    check('empty subband', model.match([], rows), [])
    check('grant word', model.grant_word(15, 15, 79, 63), 0x7FCFFC00)
    check('status word', model.status_word(1, 65, 256 + 3, 2, 511), 0xC10302FF)


# parser

def header(carrier, kind, user=0, subband=0, row_count=0, first_row=0, bank=0):
    return ((1 << 63) | (carrier << 61) | (kind << 58) | (user << 51) | (subband << 47) | (row_count << 6)
            | first_row | bank)


def feed(parser, start, words, carrier=2, mode='run', select_pending=False):
    actions = []
    for offset, word in enumerate(words):
        if word is not None:
            actions += parser.take(start + offset, word, carrier, mode, select_pending)
    return actions


def names(actions):
    return [action[0] for action in actions]


def test_parser():
    parser = model.PacketParser(64)
    words = [header(2, TYPE_NOISE), 0x7FFF_FFFF_FFFF_FC00 | 300]
    check('noise floor packet', names(feed(parser, 0, words)), ['noise', 'complete'])
    check('noise value ignores high bits', feed(model.PacketParser(64), 0, words)[0], ('noise', 300))

    parser = model.PacketParser(64)
    check('foreign packet only repeated', feed(parser, 0, [header(1, TYPE_NOISE), 5]), [])
    check('headless words dropped uncounted', feed(parser, 10, [5, 6, 7]), [])
    check('reserved type', names(feed(parser, 20, [header(2, 6), header(2, 7)])), ['malformed', 'malformed'])
    check('estimate user 64', names(feed(parser, 30, [header(2, TYPE_ESTIMATE, user=64)] + [1] * 64)),
          ['malformed'])
    check('estimate user 63 is taken at size 64', names(feed(parser, 200, [header(2, TYPE_ESTIMATE, user=63)]
                                                               + [0] * 64))[-2:], ['estimate', 'complete'])
    check('estimate user 50 is malformed at size 48',
          names(feed(model.PacketParser(48), 0, [header(2, TYPE_ESTIMATE, user=50)])), ['malformed'])
    check('rows overflowing', names(feed(parser, 300, [header(2, TYPE_ROWS, row_count=8, first_row=60)])),
          ['malformed'])
    check('rows count 0', names(feed(parser, 310, [header(2, TYPE_ROWS, row_count=0)])), ['malformed'])
    check('rows up to row 63', names(feed(parser, 320, [header(2, TYPE_ROWS, row_count=1, first_row=63), 1, 2])),
          ['row', 'complete'])
    check('rows while a select is pending',
          names(feed(parser, 330, [header(2, TYPE_ROWS, row_count=1), 1, 2], select_pending=True)), ['dropped'])

    parser = model.PacketParser(64)
    se = [header(2, TYPE_SE_TABLE)] + [0x0002_0001] * 5
    actions = feed(parser, 0, se) + parser.expire(7)
    check('SE table cut by a gap keeps its words', names(actions), ['se'] * 5 + ['malformed'])
    check('the cut is placed at the gap', actions[-1][1], 6)

    parser = model.PacketParser(64)
    actions = feed(parser, 0, [header(2, TYPE_MASK), 0xFF, header(2, TYPE_SELECT, bank=1)])
    check('mask cut by a header', names(actions), ['mask', 'malformed', 'select', 'complete'])

    parser = model.PacketParser(64)
    rows = [header(2, TYPE_ROWS, row_count=3, first_row=4), 1, 2, 3, 4, 5]
    actions = feed(parser, 0, rows) + parser.expire(10)
    check('cut rows keep complete rows', [action[1:] for action in actions if action[0] == 'row'],
          [(4, 1 | (2 << 32)), (5, 3 | (4 << 32))])

    parser = model.PacketParser(64)
    actions = feed(parser, 0, [header(2, TYPE_ESTIMATE, user=3)] + [1] * 30 + [header(0, TYPE_NOISE)])
    check('estimate cut by a foreign header writes nothing', names(actions), ['malformed'])

    parser = model.PacketParser(64)
    check('init drops and counts', names(feed(parser, 0, [header(2, TYPE_NOISE), 7], mode='count')), ['dropped'])
    check('reset drops silently', feed(parser, 0, [header(2, TYPE_NOISE), 7], mode='silent'), [])

    samples = [(rnd, -rnd) for rnd in range(-32, 32)]
    words = [header(2, TYPE_ESTIMATE, user=5, subband=9)]
    words += [(0x5A5A << 40) | ((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in samples]
    actions = feed(model.PacketParser(64), 0, words)
    check('estimate samples decode', actions[0][1:4], (5, 9, samples))


# model runs

CARRIER = 2


def base_events():
    return [(0, KIND_CARRIER, 0, CARRIER), (0, KIND_READY, 100, 0), (0, KIND_RESET, 4, 0)]


def packet(start, words):
    return [(start + offset, KIND_WORD, 0, word) for offset, word in enumerate(words)]


def tone(beam, amplitude):
    kv, kh = divmod(beam, 8)
    samples = []
    for v in range(8):
        for h in range(8):
            angle = 2 * cmath.pi * (kv * v + kh * h) / 8
            samples.append((round(amplitude * cmath.cos(angle).real), round(amplitude * cmath.sin(angle).real)))
    return samples


def estimate(start, user, subband, samples):
    words = [header(CARRIER, TYPE_ESTIMATE, user=user, subband=subband)]
    words += [((q & 0xFFFF) << 16) | (i & 0xFFFF) for i, q in samples]
    return packet(start, words)


def se_packet(start, table):
    words = [header(CARRIER, TYPE_SE_TABLE)] + [table[2 * w] | (table[2 * w + 1] << 16) for w in range(32)]
    return packet(start, words)


def mask_packet(start, users):
    bits = sum(1 << user for user in users)
    return packet(start, [header(CARRIER, TYPE_MASK), bits & ((1 << 40) - 1), bits >> 40])


def configured(users, start=304):
    events = base_events()
    events += se_packet(start, [1000 + index for index in range(64)])
    events += packet(start + 40, [header(CARRIER, TYPE_NOISE), 100])
    events += mask_packet(start + 50, users)
    return events


def test_model():
    events = configured([1, 2])
    events += estimate(400, 1, 0, tone(5, 300))
    events += estimate(470, 2, 0, tone(6, 400))
    events += [(900, KIND_STROBE, 0, 0), (910, KIND_STROBE, 0, 0), (5000, KIND_STROBE, 0, 0),
               (9200, KIND_END, 0, 0)]
    result = model.predict(events)
    slot = result.slots[0]
    check('two users granted, stronger first', slot.grants[0], [(2, 6), (1, 5)])
    check('strobe flags', [result.strobes[cycle] for cycle in (900, 910, 5000)], [True, False, True])
    check('overrun counted in the slot', result.expect()[2], model.status_word(0, 0, 1, 0, 0))
    check('second slot number', result.slots[1].status >> 24 & 63, 1)

    # at 64 users the second mask word reaches users 40 to 63; at 48 the same stream loses user 63
    events = configured([41, 63])
    events += estimate(400, 63, 0, tone(9, 8000))
    events += estimate(470, 41, 0, tone(6, 400))
    events += [(900, KIND_STROBE, 0, 0), (5100, KIND_END, 0, 0)]
    check('users 41 and 63 granted at 64 users', model.predict(events, 64).slots[0].grants[0], [(63, 9), (41, 6)])
    result = model.predict(events, 48)
    check('user 63 ignored at 48 users', result.slots[0].grants[0], [(41, 6)])
    check('estimate of user 63 malformed at 48 users', result.slots[0].status, model.status_word(0, 0, 0, 0, 1))

    # reset windows
    events = base_events()
    events += [(4, KIND_STROBE, 0, 0), (100, KIND_STROBE, 0, 0), (259, KIND_STROBE, 0, 0)]
    events += packet(4, [header(CARRIER, TYPE_NOISE)]) + packet(50, [header(CARRIER, TYPE_NOISE)])
    events += packet(60, [header(0, TYPE_NOISE)])
    events += [(400, KIND_STROBE, 0, 0), (4600, KIND_END, 0, 0)]
    result = model.predict(events)
    check('cycle 0 uncounted, cycles 1 to 255 counted', result.expect(), [model.status_word(0, 0, 2, 1, 0)])

    # a strobe in cycles 256 to 299 is outside the predictable outcomes
    events = base_events() + [(262, KIND_STROBE, 0, 0), (5000, KIND_END, 0, 0)]
    check('strobe at cycle 258 after reset raises', raises(lambda: model.predict(events)), True)

    # strobe spacing between 200 and 4096 raises in strict mode and counts otherwise
    events = base_events() + [(400, KIND_STROBE, 0, 0), (1400, KIND_STROBE, 0, 0), (5600, KIND_END, 0, 0)]
    check('strobe 1,000 cycles on raises', raises(lambda: model.predict(events)), True)
    result = model.predict(events, strict=False)
    check('non-strict model drops it', result.strobes[1400], False)

    # configuration 3 cycles before a strobe
    events = base_events() + packet(600, [header(CARRIER, TYPE_NOISE), 9])
    events += [(604, KIND_STROBE, 0, 0), (4800, KIND_END, 0, 0)]
    check('late configuration raises', raises(lambda: model.predict(events)), True)

    # an SE table partly received at the strobe: the copy waits for the next accepted strobe
    events = configured([1])
    events += estimate(400, 1, 0, tone(5, 8000))
    events += se_packet(4890, [0] * 64)
    events += [(800, KIND_STROBE, 0, 0), (4900, KIND_STROBE, 0, 0), (9000, KIND_STROBE, 0, 0),
               (13200, KIND_END, 0, 0)]
    check('partly received SE table raises in strict mode', raises(lambda: model.predict(events)), True)
    result = model.predict(events, strict=False)
    check('shadow copy waits while the SE table is partly received',
          [len(slot.words) for slot in result.slots], [1, 1, 0])

    # a new profile for an active user inside the slot window
    events = configured([1])
    events += estimate(400, 1, 0, tone(5, 8000))
    events += [(1000, KIND_STROBE, 0, 0)]
    events += estimate(1500, 1, 0, tone(7, 8000))
    events += [(5200, KIND_END, 0, 0)]
    check('changed profile in the window raises', raises(lambda: model.predict(events)), True)
    events = [event for event in events if not (1500 <= event[0] < 1565)] + estimate(1500, 1, 0, tone(5, 8000))
    check('repeated profile in the window is fine', raises(lambda: model.predict(events)), False)
    events = [event for event in events if not (1500 <= event[0] < 1565)] + estimate(1500, 3, 0, tone(7, 8000))
    check('new profile of an inactive user is fine', raises(lambda: model.predict(events)), False)

    # a malformed packet in the window
    events = configured([1]) + [(1000, KIND_STROBE, 0, 0)] + packet(1200, [header(CARRIER, 6)])
    events += [(5200, KIND_END, 0, 0)]
    check('malformed packet in the window raises', raises(lambda: model.predict(events)), True)

    # bank select waits for a strobe, and rows are dropped while it is pending
    rows = [header(CARRIER, TYPE_ROWS, row_count=1, first_row=5), 1 << 6, 0]
    events = configured([1, 2])
    events += estimate(400, 1, 0, tone(5, 9000))
    events += estimate(470, 2, 0, tone(6, 8000))
    events += packet(600, rows) + packet(610, [header(CARRIER, TYPE_SELECT, bank=1)])
    events += packet(620, [header(CARRIER, TYPE_ROWS, row_count=1, first_row=5), (1 << 32) - 1, 0])
    events += [(1000, KIND_STROBE, 0, 0), (5100, KIND_STROBE, 0, 0), (9300, KIND_END, 0, 0)]
    result = model.predict(events)
    check('row written to the inactive bank applies after the select', result.slots[0].grants[0], [(1, 5)])
    check('rows dropped while the select is pending', result.slots[0].status, model.status_word(1, 0, 0, 1, 0))

    # grant_ready held low stretches the windows
    events = configured([1]) + estimate(400, 1, 0, tone(5, 8000))
    events += [(1000, KIND_STROBE, 0, 0), (1001, KIND_READY, 0, 0), (3000, KIND_READY, 100, 0)]
    events += [(5200, KIND_STROBE, 0, 0), (9400, KIND_END, 0, 0)]
    check('strobe too soon after grant_ready returns raises', raises(lambda: model.predict(events)), True)
    events = [event for event in events if event[1] not in (KIND_STROBE, KIND_END) or event[0] == 1000]
    events += [(7100, KIND_STROBE, 0, 0), (11300, KIND_END, 0, 0)]
    check('strobe 4,096 after grant_ready returns is fine', raises(lambda: model.predict(events)), False)


def test_wrong_expectation_caught():
    check('deliberately wrong log power', same(model.log_power(0, 0), 2), False)
    check('deliberately wrong twiddle', same(model.twiddle(1, (32767, 32767)), (46340, 0)), False)

    # the same recording path as every check, on a tally of its own so the run stays green
    probe = {'passed': 0, 'failed': 0}
    record(probe, 'probe', model.rate_update(0, 262144)[1], 65534, False)
    record(probe, 'probe', model.rate_update(0, 262144)[1], 65535, False)
    check('a wrong expectation fails its check', probe, {'passed': 1, 'failed': 1})


def main():
    if sys.version_info < (3, 11):
        print('model self-test needs Python 3.11 or later')
        print('0 passed, 1 failed')
        return 1
    for test in (test_arithmetic, test_log_power, test_top8, test_scoring, test_rate, test_match, test_parser,
                 test_model, test_wrong_expectation_caught):
        try:
            test()
        except Exception as error:
            results['failed'] += 1
            print('FAIL %s raised %s: %s' % (test.__name__, type(error).__name__, error))
    print('%d passed, %d failed' % (results['passed'], results['failed']))
    return 1 if results['failed'] else 0


if __name__ == '__main__':
    sys.exit(main())
