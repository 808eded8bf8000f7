import argparse
import filecmp
import os
import random
import sys
import tempfile
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cowbell_model as model
from cowbell_model import (BOUNDARY, KIND_CARRIER, KIND_END, KIND_GARBAGE, KIND_READY, KIND_RESET, KIND_STROBE,
                           KIND_WORD, SUBBANDS, TYPE_ESTIMATE, TYPE_MASK, TYPE_NOISE, TYPE_ROWS, TYPE_SE_TABLE,
                           TYPE_SELECT)

CASE_NAMES = ('workload', 'stream', 'projection', 'matcher', 'backpressure', 'config', 'errors', 'reset_mid',
              'reset_random', 'rate', 'profile_contention')
CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'tests', 'cases')
DERIVATIVE_FOLDERS = ('u64',)

SPACING = model.ACCEPT_SPACING
WINDOW_BEFORE = model.ESTIMATE_LEAD
WINDOW_AFTER = model.SLOT_WINDOW
TAIL = 4100
MIN_RESET = 4
MASK40 = (1 << 40) - 1


class GeneratorError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GeneratorError(message)


# packet words

def header(carrier, kind, user=0, subband=0, row_count=0, first_row=0, bank=0, filler=0):
    word = (1 << 63) | (carrier << 61) | (kind << 58)
    if kind == TYPE_ESTIMATE:
        word |= (user << 51) | (subband << 47) | (filler & ((1 << 47) - 1))
    elif kind == TYPE_ROWS:
        word |= (filler & (((1 << 58) - 1) ^ ((1 << 13) - 1))) | (row_count << 6) | first_row
    elif kind == TYPE_SELECT:
        word |= (filler & (((1 << 58) - 1) ^ 1)) | bank
    else:
        word |= filler & ((1 << 58) - 1)
    return word


def payload(value, width, filler=0):
    return (filler & ((1 << 63) - 1) & ~((1 << width) - 1)) | value


def encode_sample(pair):
    i, q = pair
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def estimate_words(carrier, user, subband, samples, rng=None):
    filler = rng.getrandbits(64) if rng else 0
    words = [header(carrier, TYPE_ESTIMATE, user, subband, filler=filler)]
    for pair in samples:
        words.append(payload(encode_sample(pair), 32, rng.getrandbits(64) if rng else 0))
    return words


def se_words(carrier, table, rng=None):
    words = [header(carrier, TYPE_SE_TABLE, filler=rng.getrandbits(64) if rng else 0)]
    for w in range(32):
        words.append(payload(table[2 * w] | (table[2 * w + 1] << 16), 32, rng.getrandbits(64) if rng else 0))
    return words


def noise_words(carrier, value, rng=None):
    return [header(carrier, TYPE_NOISE, filler=rng.getrandbits(64) if rng else 0),
            payload(value, 10, rng.getrandbits(64) if rng else 0)]


def mask_words(carrier, users, rng=None):
    bits = 0
    for user in users:
        bits |= 1 << user
    return [header(carrier, TYPE_MASK, filler=rng.getrandbits(64) if rng else 0),
            payload(bits & MASK40, 40, rng.getrandbits(64) if rng else 0),
            payload((bits >> 40) & MASK40, 40, rng.getrandbits(64) if rng else 0)]


def rows_words(carrier, first_row, rows, rng=None):
    words = [header(carrier, TYPE_ROWS, row_count=len(rows), first_row=first_row,
                    filler=rng.getrandbits(64) if rng else 0)]
    for row in rows:
        words.append(payload(row & 0xFFFFFFFF, 32, rng.getrandbits(64) if rng else 0))
        words.append(payload(row >> 32, 32, rng.getrandbits(64) if rng else 0))
    return words


def select_words(carrier, bank, rng=None):
    return [header(carrier, TYPE_SELECT, bank=bank, filler=rng.getrandbits(64) if rng else 0)]


def all_users_mask(num_users):
    return range(num_users)


# channel estimates

UNIT = [(32768, 0), (23170, 23170), (0, 32768), (-23170, 23170), (-32768, 0), (-23170, -23170), (0, -32768),
        (23170, -23170)]


# components are (beam, amplitude, phase in eighths of a turn), in integers so that runs agree everywhere
def tone_samples(components, noise=0, rng=None):
    samples = []
    for v in range(8):
        for h in range(8):
            i_sum = 0
            q_sum = 0
            for beam, amplitude, phase in components:
                kv, kh = divmod(beam, 8)
                c, s = UNIT[(kv * v + kh * h + phase) % 8]
                i_sum += amplitude * c
                q_sum += amplitude * s
            i = (i_sum + 16384) >> 15
            q = (q_sum + 16384) >> 15
            if noise:
                i += rng.randint(-noise, noise)
                q += rng.randint(-noise, noise)
            samples.append((model.sat16(i), model.sat16(q)))
    return samples


def leading(samples):
    return model.profile_of(samples)[0]


# a tone in beam with log power in [low, high], and weaker tones in extras (beam, share of 256, phase)
def tuned_estimate(beam, low, high, extras=(), noise=0, rng=None):
    state = rng.getstate() if rng else None

    def build(amplitude):
        if rng:
            rng.setstate(state)
        components = [(beam, amplitude, 0)]
        components += [(other, amplitude * share // 256, phase) for other, share, phase in extras]
        return tone_samples(components, noise, rng)

    lo_amp, hi_amp = 1, 32767 * 256 // (256 + sum(share for _, share, _ in extras)) - noise
    while lo_amp < hi_amp:
        middle = (lo_amp + hi_amp) // 2
        if leading(build(middle))[1] < low:
            lo_amp = middle + 1
        else:
            hi_amp = middle
    samples = build(lo_amp)
    top_beam, power = leading(samples)
    require(top_beam == beam and low <= power <= high,
            "no tone in beam %d reaches log power %d to %d (got beam %d, %d)" % (beam, low, high, top_beam, power))
    if rng:
        rng.setstate(state)
        build(lo_amp)
    return samples


def bucket(noise_floor, index):
    low = noise_floor + 8 * index
    return low + 2, low + 5


def log_level(power):
    if power <= 0:
        return 1
    e = power.bit_length() - 1
    f = (power >> (e - 5)) & 31 if e >= 5 else (power << (5 - e)) & 31
    return max(1, 32 * e + f)


# weak estimate at the bottom of SNR step snr at noise floor 0, where a power loss of 32 in its strongest beam
# moves the index. With ties, one of those beams lies within one log-power unit below the strongest instead, and
# a loss of one unit then moves the strongest beam.
def edge_estimate(beam, snr, rng, ties=()):
    amplitudes = [a for a in range(1, 256) if abs((model.log_power(a, 0) >> 3) - snr) <= 1]
    for _ in range(20000):
        amplitude = rng.randint(amplitudes[0], amplitudes[-1])
        components = [(beam, amplitude, rng.randrange(8))]
        if ties:
            components.append((rng.choice(ties), amplitude + rng.randint(-1, 1), rng.randrange(8)))
        samples = tone_samples(components, rng.randint(0, 2), rng)
        beams = model.project(samples)
        powers = [model.log_power(i, q) for i, q in beams]
        top, second = model.top8(powers)[:2]
        if top[0] != beam or top[1] >> 3 != snr:
            continue
        if not ties:
            i, q = beams[beam]
            if log_level(i * i + q * q - 32) >> 3 < snr:
                return samples
        elif second[0] == components[1][0] and (second[1] == top[1] or (second[1] == top[1] - 1
                                                                          and second[0] < beam)):
            return samples
    raise GeneratorError("no estimate on beam %d at the edge of SNR index %d" % (beam, snr))


# strictly increasing, so that scores at equal reciprocals order by log power
def spectral_table():
    table = []
    for index in range(64):
        table.append(600 + 24 * index * index // 8 + 110 * index)
    require(all(b > a for a, b in zip(table, table[1:])) and table[-1] <= 65535, "SE table out of shape")
    return table


def neighbour_rows():
    rows = [0] * 64
    for beam in range(64):
        kv, kh = divmod(beam, 8)
        for dv, dh in ((0, 1), (0, -1), (1, 0), (-1, 0)):
            if 0 <= kv + dv < 8 and 0 <= kh + dh < 8:
                rows[beam] |= 1 << (8 * (kv + dv) + kh + dh)
    return rows


# case builder

class Case:
    def __init__(self, name, carrier, seed, num_users):
        self.name = name
        self.carrier = carrier
        self.rng = random.Random(seed)
        self.num_users = num_users
        self.events = []
        self.word_cycles = set()
        self.strobe_cycles = []
        self.held = {}
        self.checks = []

    def add(self, cycle, kind, argument=0, data=0):
        require(cycle >= 0, "negative cycle")
        self.events.append((cycle, kind, argument, data))

    def start(self, reset_length=MIN_RESET):
        self.add(0, KIND_CARRIER, 0, self.carrier)
        self.add(0, KIND_READY, 100)
        self.add(0, KIND_RESET, reset_length)
        return reset_length + model.FIRST_TAKEN_CYCLE

    def send(self, cycle, words):
        for offset, word in enumerate(words):
            require(cycle + offset not in self.word_cycles, "two words in cycle %d" % (cycle + offset))
            self.word_cycles.add(cycle + offset)
            self.add(cycle + offset, KIND_WORD, 0, word)
        return cycle + len(words)

    def estimate(self, cycle, user, subband, samples, filler=True):
        self.held[(user, subband)] = samples
        return self.send(cycle, estimate_words(self.carrier, user, subband, samples, self.rng if filler else None))

    def repeat(self, cycle, key):
        return self.send(cycle, estimate_words(self.carrier, key[0], key[1], self.held[key], self.rng))

    def strobe(self, cycle):
        self.strobe_cycles.append(cycle)
        self.add(cycle, KIND_STROBE)

    def reset(self, cycle, length):
        self.add(cycle, KIND_RESET, length)

    def ready(self, cycle, percent):
        self.add(cycle, KIND_READY, percent)

    def garbage(self, cycle):
        self.add(cycle, KIND_GARBAGE)

    def end(self, cycle):
        self.add(cycle, KIND_END)
        self.end_cycle = cycle

    # another carrier's packet, now and then malformed or cut short
    def foreign(self, cycle):
        rng = self.rng
        carrier = rng.choice([c for c in range(4) if c != self.carrier])
        kind = rng.choice((TYPE_ESTIMATE, TYPE_ESTIMATE, TYPE_SE_TABLE, TYPE_NOISE, TYPE_MASK, TYPE_ROWS,
                           TYPE_SELECT, 6, 7))
        filler = rng.getrandbits(64)
        if kind == TYPE_ESTIMATE:
            samples = tone_samples([(rng.randrange(64), rng.randint(200, 20000), rng.randrange(8))], 40, rng)
            words = estimate_words(carrier, rng.randrange(128), rng.randrange(16), samples, rng)
        elif kind == TYPE_SE_TABLE:
            words = se_words(carrier, [rng.getrandbits(16) for _ in range(64)], rng)
        elif kind == TYPE_NOISE:
            words = noise_words(carrier, rng.getrandbits(10), rng)
        elif kind == TYPE_MASK:
            words = mask_words(carrier, rng.sample(range(80), 30), rng)
        elif kind == TYPE_ROWS:
            count = rng.randint(0, 8)
            words = rows_words(carrier, rng.randrange(64 - count + 1) if count else 3,
                               [rng.getrandbits(64) for _ in range(count)], rng)
        else:
            words = [header(carrier, kind, filler=filler)]
        if len(words) > 3 and rng.random() < 0.2:
            words = words[:rng.randint(1, len(words) - 1)]
        return self.send(cycle, words)

    # choose(cycle) sends one packet and returns the next free cycle
    def fill(self, start, stop, choose, gap_chance=0.2):
        cycle = start
        while True:
            if self.rng.random() < gap_chance:
                cycle += self.rng.randint(1, 12)
            if cycle + 70 > stop:
                return cycle
            cycle = choose(cycle)
            require(cycle <= stop, "filler packet runs past cycle %d" % stop)

    def foreign_or_repeat(self, keys):
        def choose(cycle):
            if keys and self.rng.random() < 0.5:
                return self.repeat(cycle, self.rng.choice(keys))
            return self.foreign(cycle)
        return choose

    def expect_check(self, check):
        self.checks.append(check)


# checks on the model's slots

def grants_per_subband(slot):
    return [len(grants) for grants in slot.grants]


def granted(slot, subband):
    return [user for user, _ in slot.grants[subband]]


def beam_of(slot, subband, user):
    for granted_user, beam in slot.grants[subband]:
        if granted_user == user:
            return beam
    return None


# model trace

class SlotState:
    def __init__(self, state, stale):
        n = state.num_users
        self.mask = list(state.mask)
        self.recip = list(state.recip)
        self.stale = stale
        self.noise_floor = state.noise_floor
        self.se_table = list(state.se_table)
        self.rows = list(state.banks[state.bank])
        self.profiles = [[state.profiles[user][subband][0] for subband in range(SUBBANDS)] for user in range(n)]
        self.slot = None


class TracedModel(model.Model):
    def __init__(self, num_users):
        super().__init__(num_users)
        self.states = []
        self.estimates = []
        self.stale = None

    def accept(self, cycle):
        self.stale = list(self.recip)
        super().accept(cycle)

    def schedule(self, cycle):
        state = SlotState(self, self.stale)
        super().schedule(cycle)
        state.slot = self.result.slots[-1]
        self.states.append(state)

    def write_profile(self, user, subband, samples, start, end):
        self.estimates.append((user, subband))
        super().write_profile(user, subband, samples, start, end)


# the scoring of model.Model.schedule, kept apart so that single inputs can be changed
def candidates(state, subband, mask=None, recip=None):
    mask = state.mask if mask is None else mask
    recip = state.recip if recip is None else recip
    found = []
    for user in range(len(state.mask)):
        beam, power = state.profiles[user][subband]
        se, value = model.score(power, state.noise_floor, state.se_table, recip[user])
        if mask[user] and power != 0 and se != 0:
            found.append((user, value, beam))
    return found


# model.match with every round kept: the winner and the best entry of each group of eight
def rounds(found, rows):
    eligible = {user: (value, beam) for user, value, beam in found}
    kept = []
    while eligible and len(kept) < model.LAYERS:
        groups = {}
        for user, (value, _) in eligible.items():
            best = groups.get(user // 8)
            if best is None or (value, -user) > (eligible[best][0], -best):
                groups[user // 8] = user
        winner = max(eligible, key=lambda user: (eligible[user][0], -user))
        kept.append((winner, {group: (user, eligible[user][0]) for group, user in groups.items()}))
        winner_beam = eligible[winner][1]
        row = rows[winner_beam]
        eligible = {user: entry for user, entry in eligible.items()
                    if user != winner and entry[1] != winner_beam and not (row >> entry[1]) & 1}
    return kept


def slot_words(state, mask=None, recip=None):
    words = []
    for subband in range(SUBBANDS):
        grants = model.match(candidates(state, subband, mask, recip), state.rows)
        words += [model.grant_word(subband, layer, user, beam) for layer, (user, beam) in enumerate(grants)]
    return words


# reach at 64 users, measured on the model's trace of each case. Items with a bound must reach it.

REACH_ITEMS = (
    ('active', 'All users active', 'slots in which every mask bit is set', None),
    ('granted', 'Every user granted', 'users granted at least once', 64),
    ('mask_set', 'Mask bits 40 to 63 set', 'bits whose user is granted while the bit is set', 24),
    ('mask_clear', 'Mask bits 40 to 63 clear', 'bits that change a slot\'s grants while clear, found by '
                                               'matching the slot again with the bit set', 24),
    ('rate_words', 'Rate words with four users live', 'words i whose users i, 16+i, 32+i and 48+i are all eligible '
                                                      'in one slot with reciprocals below 65535', 16),
    ('lane_three', 'Lane 3', 'users 48 to 63 scored as eligible', 16),
    ('profile_three', 'Profile 3', 'profiles of users 48 to 63, by user and subband, written by an estimate and '
                                   'then granted', None),
    ('group_won', 'Eighth argmax group', 'rounds won by users 56 to 63', None),
    ('group_lost', 'Eighth argmax group', 'rounds lost by an eligible user of 56 to 63', None),
    ('group_tie', 'Eighth argmax group', 'rounds lost by users 56 to 63 on a score equal to the winner\'s', None),
    ('winner_high', 'Winner above 47', 'grants to users 48 to 63', None),
    ('full_slot', 'Full slot', 'slots with 16 grants in every subband', None),
    ('update_high', 'Rate update of 64 users', 'slots whose grants change if users 48 to 63 keep the reciprocals '
                                               'of the slot before', None),
)


# keys of per-slot items carry the case name, so that the sets of all cases can be joined
def reach(name, traced):
    n = traced.num_users
    found = {item[0]: set() for item in REACH_ITEMS}
    written_high = {key for key in traced.estimates if key[0] >= 48}
    for number, state in enumerate(traced.states):
        slot = state.slot
        place = (name, number)
        require(slot_words(state) == slot.words, "%s: trace of slot %d disagrees with the model" % place)
        granted_pairs = {(user, subband) for subband in range(SUBBANDS) for user, _ in slot.grants[subband]}
        granted_users = {user for user, _ in granted_pairs}
        if all(state.mask):
            found['active'].add(place)
        found['granted'] |= granted_users
        found['winner_high'] |= {place + pair for pair in granted_pairs if pair[0] >= 48}
        found['profile_three'] |= {(name,) + pair for pair in granted_pairs if pair in written_high}
        if grants_per_subband(slot) == [model.LAYERS] * SUBBANDS:
            found['full_slot'].add(place)

        live = set()
        for subband in range(SUBBANDS):
            scored = candidates(state, subband)
            live |= {user for user, _, _ in scored}
            kept = rounds(scored, state.rows)
            require([winner for winner, _ in kept] == [user for user, _ in slot.grants[subband]],
                    "%s: rounds of slot %d disagree with the model" % place)
            for round_number, (winner, groups) in enumerate(kept):
                best = groups.get(7)
                key = place + (subband, round_number)
                if best is None:
                    continue
                if winner // 8 == 7:
                    found['group_won'].add(key)
                else:
                    found['group_lost'].add(key)
                    if best[1] == groups[winner // 8][1]:
                        found['group_tie'].add(key)
        found['lane_three'] |= {user for user in live if user >= 48}
        for word in range(16):
            users = [word + 16 * lane for lane in range(n // 16)]
            if n >= 64 and all(user in live and state.recip[user] < 65535 for user in users):
                found['rate_words'].add(word)

        for user in range(40, n):
            if state.mask[user] and user in granted_users:
                found['mask_set'].add(user)
            if not state.mask[user] and user not in found['mask_clear']:
                flipped = list(state.mask)
                flipped[user] = True
                for subband in range(SUBBANDS):
                    if model.match(candidates(state, subband, flipped), state.rows) != slot.grants[subband]:
                        found['mask_clear'].add(user)
                        break

        if state.stale is not None and n > 48:
            mixed = state.recip[:48] + state.stale[48:]
            if slot_words(state, recip=mixed) != slot.words:
                found['update_high'].add(place)
    return found


def reach_rows(summary, baseline):
    rows = []
    for key, item, measure, bound in REACH_ITEMS:
        total = set().union(*(stats['reach'][key] for stats in summary.values()))
        before = set().union(*(stats['reach'][key] for stats in baseline.values()))
        if bound is not None:
            require(len(total) == bound, "64-user cases reach %d of %d for %s" % (len(total), bound, measure))
        require(total, "64-user cases never reach %s" % measure)
        cases = ', '.join('%s %d' % (name, len(stats['reach'][key])) for name, stats in summary.items()
                          if stats['reach'][key])
        count = '%d of %d' % (len(total), bound) if bound is not None else '%d' % len(total)
        rows.append((item, measure, count, '%d' % len(before), cases))
    return rows


README_HEAD = """Testbench cases at 64 users
===========================

These cases serve the derivative ``cowbell_sch_u64``, which is ``cowbell_sch`` built at ``NUM_USERS = 64``.
Every file in this folder is generated by ``model/gen_cases.py`` from the reference model in
``model/cowbell_model.py`` at 64 users, and must not be edited by hand. The testbench reads them when it is built
with the define ``COWBELL_U64``. The cases keep the names, seeds and plans of the 48-user cases one folder up, and
where a plan leaves users 48 to 63 idle, its 64-user version adds stimulus for them.

Both sets are regenerated, and checked against the committed copies, with::

   python3 model/gen_cases.py
   python3 model/gen_cases.py --check

The check also fails when the 64-user cases stop reaching an item of the reach table below.

Cases
-----

====================== ======== ===== ===== ==================================================================
Case                   Cycles   Words Slots Added at 64 users
====================== ======== ===== ===== ==================================================================
"""

README_ADDED = {
    'workload': 'Users of the whole range, every mask bit set',
    'stream': '',
    'projection': '',
    'matcher': 'Two users of group seven in the subband 0 ties, close scores in groups six and seven in '
               'subband 14, SE steps against lane 3 in subband 15, user 59 inactive in the second slot. A third '
               'slot gives each subband one winner whose conflict row holds every beam of odd parity, and every '
               'user meets that row on a beam and on its complement',
    'backpressure': 'Users of the whole range, every mask bit set',
    'config': '',
    'errors': 'An estimate for user 64 is malformed',
    'reset_mid': '',
    'reset_random': 'Users of the whole range, then a minimum reset at every offset from 0 to 105 cycles after '
                    'the last word of an estimate, each followed by a slot that shows the profile still cleared',
    'rate': 'Four more slots: three with every user in four subbands at SE 40,000 to 54,000, and one with users '
            '40 to 63 masked off',
    'profile_contention': 'Users 52 and 61 among the users whose profiles change',
}

README_REACH = """
Reach
-----

The generator runs each case through the model with a trace of every slot: the mask, noise floor, SE table,
conflict rows, reciprocals and profiles that the slot was scored with. It scores and matches every slot again from
that trace, stops with an error where the result differs from the model's grants, and counts the items below. A
slot is also matched again with one input changed, where an item asks whether that input decides a grant. Counts are
distinct over all cases. The column at 48 users applies the same measure to the 48-user cases.

"""


def write_readme(folder, summary, baseline):
    lines = [README_HEAD.rstrip('\n')]
    for name, stats in summary.items():
        added = textwrap.wrap(README_ADDED[name] or '--', 66)
        lines.append('%-22s %-8s %-5s %-5s %s' % (name, '{:,}'.format(stats['cycles']), '{:,}'.format(stats['words']),
                                                  stats['slots'], added[0]))
        lines.extend(' ' * 44 + line for line in added[1:])
    lines.append('====================== ======== ===== ===== '
                 '==================================================================')
    lines.append(README_REACH.rstrip('\n'))
    lines.append('')
    lines.append('.. list-table::')
    lines.append('   :header-rows: 1')
    lines.append('')
    header_row = ('Item', 'Measure', 'At 64 users', 'At 48 users', 'Cases at 64 users')
    for row in (header_row,) + tuple(reach_rows(summary, baseline)):
        lines.append('   * - %s' % row[0])
        lines.extend('     - %s' % cell for cell in row[1:])
    with open(os.path.join(folder, 'README.rst'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# cases

def case_workload(num_users):
    case = Case('workload', 2, 101, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    table = spectral_table()
    noise_floor = 380
    conflicts = neighbour_rows()
    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, all_users_mask(num_users), rng))
    cycle = case.send(cycle, rows_words(carrier, 0, conflicts, rng))
    cycle = case.send(cycle, select_words(carrier, 1, rng))

    # 20 users a subband: 17 distinct even beams, two repeated beams and one odd beam next to one used beam
    even = [beam for beam in range(64) if (beam // 8 + beam % 8) % 2 == 0]
    plan = {}
    for subband in range(SUBBANDS):
        users = [(5 * subband + i) % num_users for i in range(20)]
        while True:
            chosen = rng.sample(even, 17)
            odd = [beam for beam in range(64) if beam not in even
                   and sum((conflicts[beam] >> other) & 1 for other in chosen) == 1]
            if odd:
                break
        beams = chosen + rng.sample(chosen, 2) + [rng.choice(odd)]
        rng.shuffle(beams)
        plan[subband] = {user: [beam, rng.randint(520, 860)] for user, beam in zip(users, beams)}

    def profile_samples(subband, user):
        beam, power = plan[subband][user]
        extras = [(rng.randrange(64), rng.randint(40, 120), rng.randrange(8)) for _ in range(3)]
        extras = [entry for entry in extras if entry[0] != beam]
        return tuned_estimate(beam, power, power + 40, extras, 12, rng)

    keys = [(user, subband) for subband in range(SUBBANDS) for user in plan[subband]]
    rng.shuffle(keys)
    for user, subband in keys:
        cycle = case.estimate(cycle, user, subband, profile_samples(subband, user))

    first = cycle + WINDOW_BEFORE + 40
    strobes = [first + SPACING * k for k in range(7)]

    def change(cycle, stop):
        subband = rng.randrange(SUBBANDS)
        users = list(plan[subband])
        if rng.random() < 0.5:
            first_user, second_user = rng.sample(users, 2)
            if cycle + 130 > stop:
                return case.foreign(cycle)
            plan[subband][first_user][0], plan[subband][second_user][0] = (plan[subband][second_user][0],
                                                                           plan[subband][first_user][0])
            cycle = case.estimate(cycle, first_user, subband, profile_samples(subband, first_user))
            return case.estimate(cycle, second_user, subband, profile_samples(subband, second_user))
        user = rng.choice(users)
        plan[subband][user][1] = rng.randint(520, 860)
        return case.estimate(cycle, user, subband, profile_samples(subband, user))

    def free_traffic(stop):
        def choose(cycle):
            if rng.random() < 0.7:
                return change(cycle, stop)
            return case.foreign(cycle)
        return choose

    for index, strobe in enumerate(strobes):
        case.strobe(strobe)
        window_start = strobe - WINDOW_BEFORE
        if index == 0:
            cycle = case.fill(cycle, window_start, case.foreign, 0.1)
        cycle = case.fill(max(cycle, window_start), strobe + WINDOW_AFTER + 1, case.foreign_or_repeat(keys), 0.1)
        cycle = max(cycle, strobe + WINDOW_AFTER + 1)
        if index + 1 < len(strobes):
            stop = strobes[index + 1] - WINDOW_BEFORE - 1
            cycle = case.fill(cycle, stop, free_traffic(stop), 0.1)
    case.end(strobes[-1] + TAIL)

    def check(result):
        require(len(result.slots) == 7, "workload needs seven slots")
        for slot in result.slots:
            require(grants_per_subband(slot) == [16] * SUBBANDS, "workload slot %d is not full" % slot.number)
    case.expect_check(check)
    return case


def case_stream(num_users):
    case = Case('stream', 1, 202, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    table = spectral_table()
    noise_floor = 400
    users = list(range(0, 16))
    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.foreign(cycle)
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle += 3
    cycle = case.send(cycle, mask_words(carrier, users, rng))

    beams = rng.sample(range(64), 16)
    own = []
    for index, user in enumerate(users):
        subband = index % 4
        power = rng.randint(560, 840)
        own.append((user, subband, tuned_estimate(beams[index], power, power + 30, (), 20, rng)))

    def headless(cycle, count):
        return case.send(cycle, [rng.getrandbits(63) for _ in range(count)])

    # own packets back to back, then mixed with foreign traffic, gaps and headless words
    for user, subband, samples in own[:4]:
        cycle = case.estimate(cycle, user, subband, samples)
    cycle = headless(cycle, 5)
    cycle += 7
    cycle = headless(cycle, 3)
    cycle += 1
    for user, subband, samples in own[4:]:
        choice = rng.randrange(5)
        if choice == 0:
            cycle = case.foreign(cycle)
        elif choice == 1:
            cycle = case.foreign(cycle)
            cycle = case.foreign(cycle)
            cycle += rng.randint(1, 20)
        elif choice == 2:
            cycle = headless(cycle, rng.randint(1, 70))
            cycle += 1
        elif choice == 3:
            cycle += rng.randint(1, 40)
        cycle = case.estimate(cycle, user, subband, samples)
        if rng.random() < 0.4:
            cycle = headless(cycle, rng.randint(1, 4))

    # foreign packets alone, cut short by gaps and by headers of other carriers
    for _ in range(12):
        cycle = case.foreign(cycle)
        if rng.random() < 0.5:
            cycle += rng.randint(1, 9)
    other = (carrier + 1) % 4
    cycle = case.send(cycle, estimate_words(other, 3, 2, own[0][2], rng)[:20])
    cycle = case.send(cycle, se_words(other, table, rng)[:7])
    cycle = case.send(cycle, [header(other, 6, filler=rng.getrandbits(64))] + [rng.getrandbits(63)] * 4)
    cycle += 2

    strobe = cycle + WINDOW_BEFORE + 20
    case.strobe(strobe)
    cycle = case.fill(cycle + 10, strobe + WINDOW_AFTER + 300, case.foreign, 0.3)
    case.end(max(strobe + TAIL, cycle + 10))

    def check(result):
        require(len(result.slots) == 1, "stream needs one slot")
        slot = result.slots[0]
        require(slot.status & 0xFFFFFF == 0, "stream status shows counts")
        for user, subband, samples in own:
            require(user in granted(slot, subband), "stream user %d not granted" % user)
    case.expect_check(check)
    return case


# rows repeated over the vertical ports
def projection_rows():
    alternating = [(32767, 0) if h % 2 == 0 else (-32768, 0) for h in range(8)]
    wide_twiddle = [(0, 0), (32767, 32767), (0, 0), (-32768, -32768), (0, 0), (-32767, -32767), (0, 0),
                    (-32768, 32767)]
    negative_twiddle = [(-32767, 32767), (-32767, -32767), (-32767, -32768), (-32768, 32767), (32767, 32767),
                        (32767, -32768), (-32768, 0), (32767, -32767)]
    return alternating, wide_twiddle, negative_twiddle


def case_projection(num_users):
    case = Case('projection', 3, 303, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    table = spectral_table()
    noise_floor = 500
    alternating, wide_twiddle, negative_twiddle = projection_rows()

    corners = {}
    corners[0] = [(0, 0)] * 64
    corners[1] = alternating * 8
    corners[2] = [(32767, -32768) if v % 2 == 0 else (-32768, 32767) for v in range(8) for _ in range(8)]
    corners[3] = [(32767, 32767) if (v + h) % 2 == 0 else (-32768, -32768) for v in range(8) for h in range(8)]
    corners[4] = wide_twiddle * 8
    corners[5] = negative_twiddle * 8
    corners[6] = tone_samples([(45, 20000, 3)])
    corners[7] = tone_samples([(8, 9000, 0), (1, 9000, 2)])
    corners[8] = tone_samples([(32, 7000, 1), (16, 7000, 5), (41, 3000, 0)])
    corners[9] = tone_samples([(63, 3000, 0), (54, 3000, 2), (18, 3000, 4), (9, 3000, 6)])
    corners[10] = [(-32768, -32768)] * 64
    single = [(0, 0)] * 64
    single[27] = (-32768, -32768)
    corners[11] = single
    corners[12] = [(-32768, 0) if (port * 5) % 3 == 0 else (0, -32768) for port in range(64)]
    noise_rng = random.Random(7)
    corners[13] = [(noise_rng.choice((-32768, 32767)), noise_rng.choice((-32768, 32767))) for _ in range(64)]

    # ties between beams whose arrival order differs from their index order
    for user, tied in ((7, (1, 8)), (8, (16, 32)), (9, (9, 18, 54, 63))):
        powers = [model.log_power(i, q) for i, q in model.project(corners[user])]
        require(len({powers[beam] for beam in tied}) == 1 and powers[tied[0]] == max(powers),
                "projection user %d has no tie at the top" % user)
        require(model.profile_of(corners[user])[0][0] == min(tied), "projection tie broken wrongly")

    # one corner user a subband, each with a reference user on another beam
    users = sorted(corners)
    references = {}
    for subband, user in enumerate(users):
        corner_beam, corner_power = model.profile_of(corners[user])[0]
        beam = (corner_beam + 19 + 3 * subband) % 64
        power = rng.choice((520, 640, 760, 880, 940))
        references[subband] = (16 + subband, tuned_estimate(beam, power, power + 6))

    active = users + [16 + subband for subband in range(len(users))]
    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, active, rng))
    for subband, user in enumerate(users):
        cycle = case.estimate(cycle, user, subband, corners[user])
    for subband, (user, samples) in references.items():
        cycle = case.estimate(cycle, user, subband, samples)
    cycle = case.estimate(cycle, 30, 15, corners[1])

    first = cycle + WINDOW_BEFORE + 30
    case.strobe(first)

    # weak estimates for users 32 to 47, who stay inactive until the third slot. In each ladder subband the SNR
    # index rises by one from user to user, so the grant order shows any index that moves.
    ladder_users = list(range(32, 48))
    ladder_rng = random.Random(3031)
    ladders = {}
    for subband, base in zip((0, 3, 6, 9, 12, 15), (20, 22, 24, 26, 21, 23)):
        beams = ladder_rng.sample(range(64), 16)

        # near ties take the four lowest beams, so that a tie at equal power still ranks them first
        low = sorted(beams)[:4]
        rest = [beam for beam in beams if beam not in low]
        beams = [low.pop(0) if position % 4 == 2 else rest.pop(0) for position in range(16)]
        ladders[subband] = []
        for position, (user, beam) in enumerate(zip(ladder_users, beams)):
            ties = [other for other in range(beam + 1, 64) if other not in beams] if position % 4 == 2 else ()
            ladders[subband].append((user, beam, edge_estimate(beam, base + position, ladder_rng, ties)))
    queue = [(user, subband, samples) for subband in ladders for user, _, samples in ladders[subband]]
    ladder_rng.shuffle(queue)

    def send_ladder(cycle, stop):
        while queue and cycle + 65 <= stop:
            user, subband, samples = queue.pop()
            cycle = case.estimate(cycle, user, subband, samples)
        return cycle

    cycle = send_ladder(first + 10, first + WINDOW_AFTER + 20)

    # second slot: new profiles for two corner users, a lower noise floor and one corner user alone
    cycle = max(cycle, first + WINDOW_AFTER + 20)
    cycle = case.estimate(cycle, 6, 6, tone_samples([(12, 15000, 0)]))
    cycle = case.estimate(cycle, 0, 0, corners[10])
    cycle = case.send(cycle, noise_words(carrier, 200, rng))
    cycle = case.send(cycle, mask_words(carrier, users, rng))
    second = first + SPACING
    cycle = send_ladder(cycle, second - 10)
    case.strobe(second)

    # third slot: the ladders alone at noise floor 0
    cycle = case.send(second + 10, noise_words(carrier, 0, rng))
    cycle = case.send(cycle, mask_words(carrier, ladder_users, rng))
    third = second + SPACING
    cycle = send_ladder(cycle, third - WINDOW_BEFORE - 10)
    require(not queue, "projection ladders do not fit before the third slot")
    case.strobe(third)
    case.end(third + TAIL)

    def check(result):
        first_slot, second_slot, third_slot = result.slots
        for subband in range(SUBBANDS):
            expected = [(user, beam) for user, beam, _ in reversed(ladders.get(subband, []))]
            require(third_slot.grants[subband] == expected, "ladder in subband %d %s" % (subband,
                                                                                     third_slot.grants[subband]))
        for subband, user in enumerate(users):
            beam = model.profile_of(corners[user])[0][0]
            require(beam_of(first_slot, subband, user) == beam, "corner user %d not granted" % user)
        require(beam_of(second_slot, 6, 6) == 12, "replaced profile not used")
        require(beam_of(second_slot, 0, 0) == 0, "replaced profile not used")
        require(grants_per_subband(second_slot)[:len(users)] == [1] * len(users), "corner users not alone")
        powers = [model.profile_of(corners[1])[0][1], model.profile_of(corners[10])[0][1]]
        require(powers == [959, 992], "corner powers %s" % powers)
    case.expect_check(check)
    return case


def case_matcher(num_users):
    case = Case('matcher', 0, 404, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    noise_floor = 400
    table = [0, 1] + [1000 * index for index in range(2, 64)]
    table[63] = 65535
    rows = [0] * 64
    rows[10] |= 1 << 20
    rows[30] |= 1 << 40
    rows[50] |= (1 << 51) | (1 << 52)
    rows[33] |= 1 << 34
    rows[34] |= 1 << 35
    rows[35] |= 1 << 33

    reports = []
    indices = set()

    def report(user, subband, beam, index):
        low, high = bucket(noise_floor, index)
        reports.append((user, subband, tuned_estimate(beam, low, high)))
        indices.add(index)

    # 0: equal scores, lowest user first
    for user, beam in ((12, 3), (7, 4), (3, 5), (25, 6)):
        report(user, 0, beam, 30)
    report(40, 0, 7, 31)
    # 1 and 2: one-way conflicts in both orders
    report(1, 1, 10, 40)
    report(2, 1, 20, 30)
    report(1, 2, 20, 40)
    report(2, 2, 10, 30)
    report(4, 1, 40, 45)
    report(5, 1, 30, 20)
    report(4, 2, 30, 45)
    report(5, 2, 40, 20)
    # 3: same beam
    report(6, 3, 12, 50)
    report(8, 3, 12, 51)
    report(9, 3, 12, 20)
    report(10, 3, 13, 10)
    # 4: more eligible users than layers
    beams = rng.sample([beam for beam in range(64) if beam not in (10, 20, 30, 40, 50, 51, 52, 33, 34, 35)], 20)
    for index, user in enumerate(range(11, 31)):
        report(user, 4, beams[index], 10 + 2 * index)
    # 5: ends early when the conflicts leave nobody
    report(31, 5, 50, 40)
    report(32, 5, 51, 35)
    report(33, 5, 52, 30)
    report(34, 5, 50, 25)
    report(35, 5, 33, 20)
    report(36, 5, 34, 19)
    report(37, 5, 35, 18)
    # 6: zero scores stay eligible, SE 0 is not
    report(41, 6, 1, 1)
    report(38, 6, 2, 1)
    report(39, 6, 3, 0)
    report(42, 6, 4, 5)
    report(43, 6, 5, 1)
    # 7: active users without a report, inactive users with one
    report(44, 7, 8, 33)
    report(45, 7, 9, 60)
    report(46, 7, 10, 60)
    # 8: nothing eligible but an inactive user
    report(47, 8, 11, 50)
    active = [user for user in range(45)]
    second_active = [user for user in active if user != 12] + [45]

    # further SE values go to table entries that no report above uses
    def level(se):
        if se not in table:
            table[min(index for index in range(2, 64) if index not in indices)] = se
        index = table.index(se)
        indices.add(index)
        return index

    free_beams = [beam for beam in range(64) if not rows[beam] and all(not (row >> beam) & 1 for row in rows)]
    group_rng = random.Random(4041)

    # 9 to 11: close scores in shuffled order, two groups of eight a subband. Each entry meets a later one of its
    # group whose order against it turns on bit 8 of its score.
    close_scores = [140, 210, 230, 300, 320, 340, 450, 480]

    def bit_decides(earlier, later):
        return ((earlier ^ 256) >= later) != (earlier >= later)

    def covered(scores, users):
        order = [scores[user] for user in sorted(users)]
        return all(any(bit_decides(order[q], later) for later in order[q + 1:]) for q in range(len(order) - 1))

    group_scores = {}
    for group in range(6):
        members = range(8 * group, 8 * group + 8)
        while True:
            scores = dict(zip(members, group_rng.sample(close_scores, 8)))
            if all(covered(scores, [user for user in members if user in users]) for users in (active, second_active)):
                break
        group_scores.update(scores)
    for subband in (9, 10, 11):
        members = range(16 * (subband - 9), 16 * (subband - 8))
        for user, beam in zip(members, group_rng.sample(free_beams, 16)):
            report(user, subband, beam, level(group_scores[user] + 1))

    # 12 and 13: a user one SE step above a lower user of another lane, at SE values of varied bit patterns
    steps = {12: [(36, 20, 65535), (39, 6, 21845), (37, 5, 16384), (38, 21, 8)],
             13: [(25, 3, 65535), (26, 4, 16384), (43, 27, 21845), (24, 2, 8)]}
    for subband, pairs in steps.items():
        beams = iter(group_rng.sample(free_beams, 2 * len(pairs)))
        for upper, lower, se in pairs:
            report(upper, subband, next(beams), level(se))
            report(lower, subband, next(beams), level(se - 1))

    # above 48 users: two of group seven join the ties of subband 0, groups six and seven take subband 14, and
    # subband 15 steps lane 3 against the others. User 59 sits out the second slot.
    close_subbands = {9: range(0, 16), 10: range(16, 32), 11: range(32, 48)}
    if num_users > 48:
        wide_rng = random.Random(4042)
        high_users = list(range(48, num_users))
        active += high_users
        second_active += [user for user in high_users if user != 59]
        for user, beam in ((60, 8), (57, 9)):
            report(user, 0, beam, 30)
        for group in range(6, num_users // 8):
            members = range(8 * group, 8 * group + 8)
            while True:
                scores = dict(zip(members, wide_rng.sample(close_scores, 8)))
                if all(covered(scores, [user for user in members if user in users])
                       for users in (active, second_active)):
                    break
            group_scores.update(scores)
        close_subbands[14] = range(48, num_users)
        for user, beam in zip(high_users, wide_rng.sample(free_beams, len(high_users))):
            report(user, 14, beam, level(group_scores[user] + 1))
        steps[15] = [(50, 13, 65535), (34, 62, 21845), (58, 29, 16384), (17, 55, 8)]
        beams = iter(wide_rng.sample(free_beams, 2 * len(steps[15])))
        for upper, lower, se in steps[15]:
            report(upper, 15, next(beams), level(se))
            report(lower, 15, next(beams), level(se - 1))

    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, active, rng))
    cycle = case.send(cycle, rows_words(carrier, 0, rows, rng))
    cycle = case.send(cycle, select_words(carrier, 1, rng))
    for user, subband, samples in reports:
        cycle = case.estimate(cycle, user, subband, samples)

    first = cycle + WINDOW_BEFORE + 20
    case.strobe(first)

    # second slot: user 45 active and user 12 inactive
    cycle = first + WINDOW_AFTER + 10
    cycle = case.send(cycle, mask_words(carrier, second_active, rng))
    second = first + SPACING
    case.strobe(second)
    if num_users > 48:
        sweep_check = conflict_sweep(case, second + WINDOW_AFTER + 20, second + 3 * SPACING)
    else:
        case.end(second + TAIL)

    def check(result):
        require(len(result.slots) == 2 + (num_users > 48), "matcher slots")
        if num_users > 48:
            sweep_check(result.slots[2])
        slot = result.slots[0]
        ties = [40, 3, 7, 12, 25] + ([57, 60] if num_users > 48 else [])
        require(granted(slot, 0) == ties, "score ties %s" % granted(slot, 0))
        require(granted(slot, 1) == [4, 1, 5], "one-way conflict %s" % granted(slot, 1))
        require(granted(slot, 2) == [4, 1, 2], "one-way conflict %s" % granted(slot, 2))
        require(granted(slot, 3) == [8, 10], "same beam %s" % granted(slot, 3))
        require(len(granted(slot, 4)) == 16 and 11 not in granted(slot, 4), "layer limit")
        require(granted(slot, 5) == [31, 35, 37], "early end %s" % granted(slot, 5))
        require(granted(slot, 6) == [42, 38, 41, 43], "zero scores %s" % granted(slot, 6))
        require(granted(slot, 7) == [44] and granted(slot, 8) == [], "inactive users granted")
        second_slot = result.slots[1]
        require(granted(second_slot, 7) == [45, 44] and 12 not in granted(second_slot, 0), "mask change")
        for number, users in enumerate((active, second_active)):
            slot = result.slots[number]
            for subband, group_users in close_subbands.items():
                members = [user for user in group_users if user in users]
                expected = sorted(members, key=lambda user: (-group_scores[user], user))
                require(granted(slot, subband) == expected, "close scores %s" % granted(slot, subband))
            for subband, pairs in steps.items():
                ranked = sorted(pairs, key=lambda pair: -pair[2])
                expected = [user for upper, lower, _ in ranked for user in (upper, lower)]
                require(granted(slot, subband) == expected, "SE steps %s" % granted(slot, subband))
    case.expect_check(check)
    return case


def parity(value):
    return bin(value).count('1') % 2


# One winner a subband, on beam 0, whose conflict row holds every beam of odd parity. Any single wrong bit in the
# beam by which a user's conflict bit is looked up then flips whether that user is granted. Each user meets the row
# twice, on a beam and on its complement, so that every bit is seen at both values.
def conflict_sweep(case, free, strobe):
    rng = random.Random(4043)
    carrier = case.carrier
    num_users = case.num_users
    noise_floor = 880
    winner_beam = 0
    row = sum(1 << beam for beam in range(64) if parity(beam))

    # old profiles fall to SNR index 3 or below, where the table is 0
    table = [0] * 64
    for index, se in zip(range(4, 10), (9000, 10000, 11000, 12000, 13000, 65535)):
        table[index] = se

    winners = [(5 * subband + 2) % num_users for subband in range(SUBBANDS)]
    exposures = []
    for user in range(num_users):
        beam = rng.randint(1, 62)
        exposures += [(user, beam), (user, 63 - beam)]

    # eight exposures a subband, no user or beam twice in one subband
    groups = None
    while groups is None:
        rng.shuffle(exposures)
        groups = [[] for _ in range(SUBBANDS)]
        for user, beam in exposures:
            fits = [group for subband, group in enumerate(groups) if len(group) < 8 and user != winners[subband]
                    and all(user != other and beam != taken for other, taken in group)]
            if not fits:
                groups = None
                break
            min(fits, key=len).append((user, beam))

    cycle = case.send(free, se_words(carrier, table, case.rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, case.rng))
    cycle = case.send(cycle, mask_words(carrier, range(num_users), case.rng))
    cycle = case.send(cycle, rows_words(carrier, winner_beam, [row], case.rng))
    cycle = case.send(cycle, select_words(carrier, 0, case.rng))
    for subband, group in enumerate(groups):
        cycle = case.estimate(cycle, winners[subband], subband, tuned_estimate(winner_beam, *bucket(noise_floor, 9)))
        for user, beam in group:
            cycle = case.estimate(cycle, user, subband, tuned_estimate(beam, *bucket(noise_floor, rng.randint(4, 8))))
    require(cycle < strobe - WINDOW_BEFORE, "conflict sweep runs into its window")
    case.strobe(strobe)
    case.end(strobe + TAIL)

    def check(slot):
        require(slot.bank == 0, "conflict sweep bank")
        for subband, group in enumerate(groups):
            expected = {winners[subband]} | {user for user, beam in group if not parity(beam)}
            grants = granted(slot, subband)
            require(grants[0] == winners[subband] and set(grants) == expected,
                    "conflict sweep in subband %d %s" % (subband, grants))
    return check


def case_backpressure(num_users):
    case = Case('backpressure', 2, 505, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    table = spectral_table()
    noise_floor = 380
    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, all_users_mask(num_users), rng))

    keys = []
    for subband in range(12):
        beams = rng.sample(range(64), 12)
        users = rng.sample(range(num_users), 12)
        for user, beam in zip(users, beams):
            power = rng.randint(500, 880)
            cycle = case.estimate(cycle, user, subband, tuned_estimate(beam, power, power + 40, (), 10, rng))
            keys.append((user, subband))

    # ready patterns after each strobe: (offset, percent), ending high
    patterns = [
        [(1, 0), (600, 30), (900, 0), (1250, 55), (1700, 100)],
        [(1, 70), (200, 0), (700, 40), (1100, 0), (1400, 30), (2000, 100)],
        [(1, 30), (300, 0), (500, 65), (800, 0), (1300, 50), (1900, 100)],
    ]
    strobe = cycle + WINDOW_BEFORE + 20
    for index, pattern in enumerate(patterns):
        case.strobe(strobe)
        for offset, percent in pattern:
            case.ready(strobe + offset, percent)
        high = strobe + pattern[-1][0]
        cycle = case.fill(max(cycle, strobe - WINDOW_BEFORE), high + WINDOW_AFTER + 1, case.foreign_or_repeat(keys))
        if index + 1 == len(patterns):
            case.end(high + TAIL)
            break
        following = high + SPACING + 10
        cycle = max(cycle, high + WINDOW_AFTER + 1)
        for _ in range(6):
            key = rng.choice(keys)
            power = rng.randint(500, 880)
            beam = model.profile_of(case.held[key])[0][0]
            cycle = case.estimate(cycle, key[0], key[1], tuned_estimate(beam, power, power + 40, (), 10, rng))
        cycle = case.fill(cycle, following - WINDOW_BEFORE - 1, case.foreign)
        strobe = following

    def check(result):
        require(len(result.slots) == 3, "backpressure needs three slots")
        for slot in result.slots:
            require(max(grants_per_subband(slot)) >= 10, "backpressure slot too small")
    case.expect_check(check)
    return case


def case_config(num_users):
    case = Case('config', 1, 606, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    table = spectral_table()
    reversed_table = list(reversed(table))
    noise_floor = 380

    # users 0 to 15 on beams that the later conflict rows pair up
    beams = [2 * index for index in range(16)]
    reports = []
    for subband in range(3):
        for user in range(16):
            power = 460 + 23 * ((user * 7 + subband * 5) % 16)
            reports.append((user, subband, tuned_estimate(beams[user], power, power + 5)))
    for user in range(16, 20):
        reports.append((user, 0, tuned_estimate(40 + user, 700, 720)))

    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, range(16), rng))
    for user, subband, samples in reports:
        cycle = case.estimate(cycle, user, subband, samples)

    bank_one = [0] * 64
    for index in range(0, 16, 2):
        bank_one[beams[index]] |= 1 << beams[index + 1]
        bank_one[beams[index + 1]] |= 1 << beams[index]
    bank_zero_rows = [1 << (beam + 4) if beam + 4 < 64 else 0 for beam in range(64)]

    # slot 0: bank 0 empty; rows for bank 1 and a new SE table arrive while it is scheduled
    strobes = [cycle + WINDOW_BEFORE + 20]
    for index in range(1, 4):
        strobes.append(strobes[0] + SPACING * index)
    case.strobe(strobes[0])
    cycle = case.send(strobes[0] + 20, rows_words(carrier, 0, bank_one, rng))
    cycle = case.send(strobes[0] + 200, se_words(carrier, reversed_table, rng))

    # before slot 1: select 0 replaced by select 1, rows dropped while it is pending, new noise floor and mask
    cycle = strobes[0] + WINDOW_AFTER + 60
    cycle = case.send(cycle, select_words(carrier, 0, rng))
    cycle = case.send(cycle + 5, select_words(carrier, 1, rng))
    cycle = case.send(cycle + 40, rows_words(carrier, 0, [(1 << 64) - 1] * 4, rng))
    cycle = case.send(cycle + 100, noise_words(carrier, 430, rng))
    cycle = case.send(cycle + 3, mask_words(carrier, list(range(14)) + [16, 17], rng))
    case.strobe(strobes[1])

    # slot 1 matches with bank 1 while ten rows go to bank 0; select 0 after its window
    cycle = case.send(strobes[1] + 60, rows_words(carrier, 0, bank_zero_rows[:10], rng))
    cycle = case.send(strobes[1] + WINDOW_AFTER + 30, select_words(carrier, 0, rng))
    case.strobe(strobes[2])

    # a select sent during slot 2 takes effect at slot 3; rows sent while it is pending are dropped
    cycle = case.send(strobes[2] + 100, select_words(carrier, 1, rng))
    cycle = case.send(strobes[2] + WINDOW_AFTER + 100, rows_words(carrier, 4, [(1 << 64) - 1] * 2, rng))
    cycle = case.send(cycle + 20, mask_words(carrier, range(20), rng))
    case.strobe(strobes[3])
    case.end(strobes[3] + TAIL)

    def check(result):
        banks = [slot.bank for slot in result.slots]
        require(banks == [0, 1, 0, 1], "config banks %s" % banks)
        dropped = [(slot.status >> 8) & 0xFF for slot in result.slots]
        require(dropped == [0, 1, 1, 2], "config dropped counts %s" % dropped)
        require(sum(grants_per_subband(result.slots[0])[:3]) == 48, "slot 0 should grant every user")
        require(sum(grants_per_subband(result.slots[1])[:3]) < 40, "bank 1 conflicts not seen")
    case.expect_check(check)
    return case


def case_errors(num_users):
    case = Case('errors', 3, 707, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    table = spectral_table()
    noise_floor = 380
    active = list(range(48))
    powers = {0: 500, 1: 580, 2: 700, 3: 600, 4: 620, 5: 640, 41: 680, 45: 660}
    reports = {}
    for index, user in enumerate(powers):
        beam = 6 * index + 1
        reports[user] = (beam, tuned_estimate(beam, powers[user], powers[user] + 5))
    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, active, rng))
    for user, (beam, samples) in reports.items():
        cycle = case.estimate(cycle, user, 0, samples)
        cycle = case.estimate(cycle, user, 1, samples)

    strobes = [cycle + WINDOW_BEFORE + 20]
    strobes += [strobes[0] + SPACING, strobes[0] + 2 * SPACING]
    case.strobe(strobes[0])

    def junk(count):
        return [rng.getrandbits(63) for _ in range(count)]

    # estimates, each followed within a few cycles by a full-scale estimate for the same user and subband that is
    # cut in its first four samples. The cut comes while the columns of the first one are still being read. SNR
    # indexes rise from user to user in subbands 2 and 3, so the grant order shows every profile.
    ladders = {2: [6, 9, 14, 20, 27, 33, 38, 44], 3: [7, 11, 17, 23, 30, 36, 42, 47]}
    odd_beams = [beam for beam in range(1, 64, 2) if beam not in (7, 13, 19, 25)]
    cut_rng = random.Random(7071)
    plans = {}
    for subband, base in ((2, 20), (3, 30)):
        beams = cut_rng.sample(odd_beams, len(ladders[subband]))
        plans[subband] = [(user, beam, tuned_estimate(beam, *bucket(noise_floor, base + position)))
                          for position, (user, beam) in enumerate(zip(ladders[subband], beams))]
    order = [(subband, entry) for pair in zip(plans[2], plans[3]) for subband, entry in zip((2, 3), pair)]
    cuts = len(order)
    cycle = strobes[0] + WINDOW_AFTER + 60
    for number, (subband, (user, _, samples)) in enumerate(order):
        cycle = case.estimate(cycle, user, subband, samples)
        full_scale = [(cut_rng.choice((-32768, 32767)), cut_rng.choice((-32768, 32767))) for _ in range(64)]
        words = estimate_words(carrier, user, subband, full_scale, rng)[:2 + number % 4]
        cycle = case.send(cycle + number % 5, words)

        # every third cut is made by the next header, the others by a gap
        if number % 3 != 2 or number + 1 == len(order):
            cycle += 3

    # each kind of malformed packet, well away from the strobes
    cycle += 60
    cycle = case.send(cycle, [header(carrier, 6, filler=rng.getrandbits(64))])
    cycle = case.send(cycle + 2, [header(carrier, 7, filler=rng.getrandbits(64))] + junk(5))
    cycle = case.send(cycle + 2, estimate_words(carrier, num_users, 0, reports[0][1], rng))
    cycle = case.send(cycle + 2, [header(carrier, TYPE_ESTIMATE, user=127, subband=3)])
    cycle = case.send(cycle + 2, rows_words(carrier, 60, [1] * 8, rng))
    cycle = case.send(cycle + 2, [header(carrier, TYPE_ROWS, row_count=0, first_row=5)] + junk(2))
    new_beam = 63
    cut_estimate = estimate_words(carrier, 2, 0, tuned_estimate(new_beam, 900, 930), rng)
    cycle = case.send(cycle + 2, cut_estimate[:31])
    cycle = case.send(cycle + 1, junk(3))
    cycle = case.send(cycle + 2, se_words(carrier, [0] * 64, rng)[:11])
    cycle = case.send(cycle + 3, mask_words(carrier, [user for user in active if user != 5 and user < 40], rng)[:2])
    beam = {user: entry[0] for user, entry in reports.items()}
    cut_rows = [1 << beam[3], 0, 1 << beam[0]]
    cycle = case.send(cycle + 3, rows_words(carrier, beam[2], cut_rows, rng)[:6])
    cycle = case.send(cycle + 2, rows_words(carrier, beam[41], [1 << beam[45]], rng)[:2])
    cycle = case.send(cycle + 2, rows_words(carrier, beam[4], [1 << beam[1]], rng))
    cut_three = estimate_words(carrier, 3, 1, tuned_estimate(new_beam, 900, 930), rng)[:40]
    cycle = case.send(cycle + 2, cut_three)
    cycle = case.estimate(cycle, 4, 1, tuned_estimate(2, 950, 980))
    cycle = case.send(cycle + 2, select_words(carrier, 1, rng))
    cycle = case.send(cycle + 5, rows_words(carrier, 0, [(1 << 64) - 1] * 3, rng))
    require(cycle < strobes[1] - model.ERROR_LEAD, "errors run into slot 1")

    # overruns in the 200 cycles after slot 1
    case.strobe(strobes[1])
    for offset in (30, 100, 199):
        case.strobe(strobes[1] + offset)

    # counts past 256
    cycle = strobes[1] + WINDOW_AFTER + 60
    for _ in range(260):
        cycle = case.send(cycle, [header(carrier, 6 + (cycle & 1), filler=rng.getrandbits(64))])
    cycle = case.send(cycle + 10, select_words(carrier, 0, rng))
    for _ in range(258):
        cycle = case.send(cycle, [header(carrier, TYPE_ROWS, row_count=1, first_row=cycle % 60)])
    require(cycle < strobes[2] - model.ERROR_LEAD, "counts run into slot 2")
    case.strobe(strobes[2])
    case.strobe(strobes[2] + 2)
    case.end(strobes[2] + TAIL)

    def check(result):
        counts = [(slot.status >> 16 & 0xFF, slot.status >> 8 & 0xFF, slot.status & 0xFF) for slot in result.slots]
        require(counts[0] == (0, 0, 0), "errors slot 0 counts %s" % (counts[0],))
        require(counts[1] == (3, 1, 12 + cuts), "errors slot 1 counts %s" % (counts[1],))
        require(counts[2] == (4, (1 + 258) % 256, (12 + cuts + 260) % 256), "errors slot 2 counts %s" % (counts[2],))
        require(granted(result.slots[0], 0) == [2, 41, 45, 5, 4, 3, 1, 0], "errors slot 0 %s"
                % granted(result.slots[0], 0))
        slot = result.slots[1]
        require(granted(slot, 0) == [2, 41, 45, 4], "errors slot 1 %s" % granted(slot, 0))
        require(beam_of(slot, 0, 2) == reports[2][0], "cut estimate wrote a profile")
        require(5 not in granted(slot, 0) and 45 in granted(slot, 0), "cut mask")
        require(beam_of(slot, 1, 4) == 2, "estimate after a cutting header lost")
        require(3 not in granted(slot, 1) and new_beam not in [beam for _, beam in slot.grants[1]],
                "estimate cut by a header wrote a profile")
        for later in result.slots[1:]:
            for subband, plan in plans.items():
                expected = [(user, beam) for user, beam, _ in reversed(plan)]
                require(later.grants[subband] == expected, "cut estimates in subband %d %s" % (subband,
                                                                                               later.grants[subband]))
    case.expect_check(check)
    return case


def case_reset_mid(num_users):
    case = Case('reset_mid', 0, 808, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    table = spectral_table()
    noise_floor = 380
    rows = neighbour_rows()
    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, range(16), rng))
    cycle = case.send(cycle, rows_words(carrier, 0, rows, rng))
    cycle = case.send(cycle, select_words(carrier, 1, rng))
    keys = []
    beams = {}
    for subband in range(4):
        for user in range(10):
            beam = 9 + user if user != 1 else 9
            if subband == 0 and user == 1:
                beam = 10
            beams[(user, subband)] = beam
            power = 600 + 25 * ((user + subband) % 8)
            cycle = case.estimate(cycle, user, subband, tuned_estimate(beam, power, power + 10))
            keys.append((user, subband))

    first = cycle + WINDOW_BEFORE + 20
    case.strobe(first)
    second = first + SPACING
    case.strobe(second)
    case.ready(second + 1, 0)

    # reset while slot 1 is stalled on a full FIFO and an estimate for an inactive user is on the stream
    reset = second + 400
    release = reset + MIN_RESET
    cycle = case.fill(second + 5, reset - 70, case.foreign_or_repeat(keys))
    in_flight = estimate_words(carrier, 30, 2, tuned_estimate(44, 800, 830), rng)
    case.send(release - len(in_flight), in_flight)
    case.reset(reset, MIN_RESET)

    # cycle 0: a header, a strobe and grant_ready high; cycles 1 to 255: headers and strobes counted
    case.ready(release, 100)
    case.strobe(release)
    case.send(release, [header(carrier, TYPE_SE_TABLE)])
    case.send(release + 1, noise_words(carrier, 5, rng))
    case.strobe(release + 2)
    case.send(release + 3, [rng.getrandbits(63) for _ in range(8)])
    case.send(release + 40, mask_words(carrier, range(64), rng))
    case.send(release + 60, estimate_words(carrier, 1, 0, tuned_estimate(33, 800, 830), rng))
    case.send(release + 140, estimate_words((carrier + 1) % 4, 1, 0, tuned_estimate(33, 800, 830), rng))
    case.strobe(release + 150)
    case.send(release + 210, select_words(carrier, 0, rng))
    case.send(release + 230, noise_words(carrier, 9, rng))
    case.send(release + 255, rows_words(carrier, 0, [3, 5], rng))
    case.strobe(release + 255)

    # from cycle 300: a slot on the cleared state, then one with new configuration
    third = release + 310
    case.strobe(third)
    cycle = third + WINDOW_AFTER + 20
    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, range(16), rng))
    cycle = case.send(cycle, select_words(carrier, 1, rng))
    cycle = case.estimate(cycle, 0, 0, tuned_estimate(9, 700, 720))
    cycle = case.estimate(cycle, 1, 0, tuned_estimate(10, 690, 700))
    fourth = third + SPACING
    case.strobe(fourth)
    case.end(fourth + TAIL)

    def check(result):
        before = [slot for slot in result.slots if slot.cycle < reset]
        after = [slot for slot in result.slots if slot.cycle > reset]
        require(len(before) == 2 and len(after) == 2, "reset_mid slots")
        require(1 not in granted(before[0], 0) and 0 in granted(before[0], 0), "conflict before reset")
        require(after[0].status == model.status_word(0, 0, 3, 6, 0), "status after reset %08x" % after[0].status)
        require(after[0].words == [], "cleared state granted")
        require(granted(after[1], 0) == [0, 1] and after[1].bank == 1, "tables not cleared")
        require(all(grants == [] for grants in after[1].grants[1:]), "profiles not cleared")
        require(not result.strobes[release] and not result.strobes[release + 2], "strobes taken in reset window")
    case.expect_check(check)
    return case


def case_reset_random(num_users):
    case = Case('reset_random', 2, 909, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    table = spectral_table()

    def scenario(cycle, users, subbands):
        cycle = case.send(cycle, se_words(carrier, table, rng))
        cycle = case.send(cycle, noise_words(carrier, 380, rng))
        cycle = case.send(cycle, mask_words(carrier, users, rng))
        beams = rng.sample(range(64), len(users))
        keys = []
        for subband in subbands:
            for user, beam in zip(users, beams):
                power = rng.randint(520, 850)
                cycle = case.estimate(cycle, user, subband, tuned_estimate(beam, power, power + 30, (), 8, rng))
                keys.append((user, subband))
            beams = beams[1:] + beams[:1]
        return cycle, keys

    # a slot, then random inputs from the middle of it
    cycle, keys = scenario(cycle, rng.sample(range(num_users), 8), range(3))
    first = cycle + WINDOW_BEFORE + 20
    case.strobe(first)
    case.garbage(first + 250)

    # minimum reset from that state, then a short run of two slots
    reset = first + 250 + 600
    case.reset(reset, MIN_RESET)
    case.ready(reset + 1, 100)
    cycle, keys = scenario(reset + MIN_RESET + model.FIRST_TAKEN_CYCLE, rng.sample(range(num_users), 10), range(4))
    second = cycle + WINDOW_BEFORE + 20
    case.strobe(second)
    third = second + SPACING
    case.strobe(third)
    case.ready(third + 1, 45)

    # a longer reset with words waiting and packets on the stream
    long_reset = third + 450
    cycle = case.fill(third + 3, long_reset + 30, case.foreign_or_repeat(keys))
    case.reset(long_reset, 37)
    case.ready(long_reset + 1, 100)
    cycle, keys = scenario(long_reset + 37 + model.FIRST_TAKEN_CYCLE, rng.sample(range(num_users), 12), range(5))
    fourth = cycle + WINDOW_BEFORE + 20
    case.strobe(fourth)
    sweep = []
    if num_users > 48:
        sweep = reset_sweep(case, fourth + WINDOW_AFTER + 100)
    else:
        case.end(fourth + TAIL)

    def check(result):
        require(result.expect().count(BOUNDARY) == 2 + len(sweep), "reset_random boundaries")
        require(len(result.slots) == 4 + len(sweep), "reset_random slots")
        numbers = [slot.number for slot in result.slots]
        require(numbers == [0, 0, 1, 0] + [0] * len(sweep), "slot numbers %s" % numbers)
        for slot in result.slots[4:]:
            require(slot.words == [] and slot.status & 0xFFFFFF == 0, "reset sweep slot %d" % slot.number)
    case.expect_check(check)
    return case


# A minimum reset at every offset from 0 to 105 cycles after the last word of an estimate, which covers the
# projection of that estimate. After each, an estimate of an inactive user restarts the projection, and a slot
# shows that the user of the cut projection still has no profile. Returns the offsets.
def reset_sweep(case, free):
    rng = random.Random(9091)
    carrier = case.carrier
    num_users = case.num_users
    table = spectral_table()
    offsets = list(range(106))

    cut = rng.randrange(num_users)
    cycle = case.estimate(free, cut, rng.randrange(SUBBANDS), tuned_estimate(rng.randrange(64), 700, 740))
    for index, offset in enumerate(offsets):
        reset = cycle - 1 + offset
        case.reset(reset, MIN_RESET)
        restart, following = rng.sample([user for user in range(num_users) if user != cut], 2)
        cycle = case.send(reset + MIN_RESET + model.FIRST_TAKEN_CYCLE, se_words(carrier, table, case.rng))
        active = [user for user in range(num_users) if user not in (restart, following)]
        cycle = case.send(cycle, mask_words(carrier, active, case.rng))
        cycle = case.estimate(cycle, restart, rng.randrange(SUBBANDS), tuned_estimate(rng.randrange(64), 600, 640))
        strobe = cycle + 20
        case.strobe(strobe)
        if index + 1 == len(offsets):
            case.end(strobe + TAIL)
            break

        # the next cut estimate ends so that its reset falls after the status word
        cut = following
        words = estimate_words(carrier, cut, rng.randrange(SUBBANDS), tuned_estimate(rng.randrange(64), 700, 740),
                               case.rng)
        cycle = case.send(strobe + 600 - offsets[index + 1] - len(words), words)
    return offsets


def case_rate(num_users):
    case = Case('rate', 3, 1001, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    noise_floor = 300
    table = [50 + 30 * index for index in range(64)]
    single, first_pair, second_pair = 9, 21, 45
    table[20] = 4096
    table[40] = 16000
    table[35] = 12000
    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, (single, first_pair, second_pair), rng))
    for subband in range(SUBBANDS):
        cycle = case.estimate(cycle, single, subband, tuned_estimate(17, *bucket(noise_floor, 20)))
    for subband in range(8):
        cycle = case.estimate(cycle, first_pair, subband, tuned_estimate(50, *bucket(noise_floor, 40)))
        cycle = case.estimate(cycle, second_pair, subband, tuned_estimate(50, *bucket(noise_floor, 35)))

    strobe = cycle + WINDOW_BEFORE + 20
    slots = 12
    for index in range(slots):
        case.strobe(strobe + SPACING * index)
    if num_users > 48:
        load_check = rate_load(case, strobe + 10, strobe + SPACING * slots, (single, first_pair, second_pair))
    else:
        case.end(strobe + SPACING * (slots - 1) + TAIL)

    def check(result):
        if num_users > 48:
            load_check(result.slots[slots:])
        require(len(result.slots) == slots + 4 * (num_users > 48), "rate slots")
        winners = []
        for slot in result.slots[:slots]:
            require(all(single in granted(slot, subband) for subband in range(SUBBANDS)), "single user lost")
            pair = [user for user in granted(slot, 0) if user != single]
            winners.append(pair[0])
        changes = sum(1 for a, b in zip(winners, winners[1:]) if a != b)
        require(changes >= 2, "pair ranking never changes: %s" % winners)
    case.expect_check(check)
    return case


# Every user in four subbands and every subband with 16 users on distinct beams, at SE values high enough that
# two full slots take each average past 262144. The third slot is then scored with a reciprocal below 65535 for
# every user, and the fourth with users 40 and up masked off.
def rate_load(case, free, first, earlier):
    rng = random.Random(1003)
    carrier = case.carrier
    num_users = case.num_users
    noise_floor = 600
    table = [0] * 10 + [34000 + 500 * index for index in range(10, 64)]

    layout = {}
    for subband in range(SUBBANDS):
        users = [user for user in range(num_users) if user % 4 == subband % 4]
        for user, beam in zip(users, rng.sample(range(64), len(users))):
            layout[(user, subband)] = tuned_estimate(beam, *bucket(noise_floor, rng.randint(12, 40)))

    # users inactive until now take their profiles during the first slots
    cycle = free
    for (user, subband), samples in sorted(layout.items()):
        if user not in earlier:
            cycle = case.estimate(cycle, user, subband, samples)
    require(cycle < first - 3 * SPACING, "rate load profiles run late")

    # the users active so far change theirs between two windows
    cycle = first - SPACING + WINDOW_AFTER + 20
    cycle = case.send(cycle, se_words(carrier, table, case.rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, case.rng))
    cycle = case.send(cycle, mask_words(carrier, range(num_users), case.rng))
    for (user, subband), samples in sorted(layout.items()):
        if user in earlier:
            cycle = case.estimate(cycle, user, subband, samples)
    require(cycle < first - WINDOW_BEFORE, "rate load changes run into the window")

    strobes = [first + SPACING * index for index in range(4)]
    for strobe in strobes:
        case.strobe(strobe)
    case.send(strobes[2] + WINDOW_AFTER + 20, mask_words(carrier, range(40), case.rng))
    case.end(strobes[-1] + TAIL)

    def check(slots):
        require(len(slots) == 4, "rate load slots")
        for slot in slots[:3]:
            require(grants_per_subband(slot) == [16] * SUBBANDS, "rate load slot %d is not full" % slot.number)
            for subband in range(SUBBANDS):
                require(sorted(granted(slot, subband)) == [user for user in range(num_users) if user % 4 == subband % 4],
                        "rate load users in subband %d" % subband)
        require(all(user < 40 for subband in range(SUBBANDS) for user in granted(slots[3], subband)),
                "masked users granted")
    return check


def case_profile_contention(num_users):
    case = Case('profile_contention', 1, 1102, num_users)
    rng = case.rng
    carrier = case.carrier
    cycle = case.start()

    table = spectral_table()
    noise_floor = 380
    shared_beam = 27
    crowd = [0, 1, 2]
    movers = list(range(4, 12)) + ([52, 61] if num_users > 48 else [])
    cycle = case.send(cycle, se_words(carrier, table, rng))
    cycle = case.send(cycle, noise_words(carrier, noise_floor, rng))
    cycle = case.send(cycle, mask_words(carrier, crowd + movers, rng))
    for subband in range(SUBBANDS):
        for user in crowd:
            power = 600 + 40 * user + 7 * subband
            cycle = case.estimate(cycle, user, subband, tuned_estimate(shared_beam, power, power + 10))
    old_beams = {}
    new_beams = {}
    for index, user in enumerate(movers):
        old_beams[user] = 30 + index
        new_beams[user] = 40 + index
        for subband in (0, 1):
            cycle = case.estimate(cycle, user, subband, tuned_estimate(old_beams[user], 700, 720))

    first = cycle + WINDOW_BEFORE + 20
    case.strobe(first)
    cycle = case.send(first + WINDOW_AFTER + 20, mask_words(carrier, crowd, rng))

    # the crowd alone on one beam; new profiles for the movers complete while it is scored
    second = first + SPACING
    case.strobe(second)
    cycle = second - 60
    for user in movers:
        for subband in (0, 1):
            cycle = case.estimate(cycle, user, subband, tuned_estimate(new_beams[user], 760, 780))
    cycle = case.send(second + WINDOW_AFTER + 20, mask_words(carrier, crowd + movers, rng))
    third = second + SPACING
    case.strobe(third)
    case.end(third + TAIL)

    def check(result):
        first_slot, contention, last = result.slots
        require(grants_per_subband(contention) == [1] * SUBBANDS, "contention slot grants %s"
                % grants_per_subband(contention))
        for user in movers:
            for subband in (0, 1):
                require(beam_of(first_slot, subband, user) == old_beams[user], "old profile")
                require(beam_of(last, subband, user) == new_beams[user], "new profile of user %d" % user)
    case.expect_check(check)
    return case


BUILDERS = {
    'workload': case_workload,
    'stream': case_stream,
    'projection': case_projection,
    'matcher': case_matcher,
    'backpressure': case_backpressure,
    'config': case_config,
    'errors': case_errors,
    'reset_mid': case_reset_mid,
    'reset_random': case_reset_random,
    'rate': case_rate,
    'profile_contention': case_profile_contention,
}


# output

ORDER = {KIND_CARRIER: 0, KIND_RESET: 1, KIND_GARBAGE: 2, KIND_READY: 3, KIND_STROBE: 4, KIND_WORD: 5, KIND_END: 6}


def check_layout(case):
    events = sorted(case.events, key=lambda event: (event[0], ORDER[event[1]]))
    require(events[0][1] == KIND_CARRIER and events[0][0] == 0, "%s: no carrier event at cycle 0" % case.name)
    resets = [event for event in events if event[1] == KIND_RESET]
    require(resets and resets[0][0] <= 2, "%s: no reset in the first cycles" % case.name)
    require(events[-1][1] == KIND_END, "%s: end event is not last" % case.name)
    require(sum(1 for event in events if event[1] == KIND_END) == 1, "%s: more than one end event" % case.name)
    require(events[-1][0] < 1 << 32, "%s: cycle count overflows 32 bits" % case.name)
    for cycle, kind, argument, data in events:
        require(0 <= argument < 1 << 24 and 0 <= data < 1 << 64, "%s: event field out of range" % case.name)
    return events


def build(name, num_users):
    case = BUILDERS[name](num_users)
    events = check_layout(case)
    traced = TracedModel(num_users)
    try:
        result = traced.run(events)
    except model.Unpredictable as error:
        raise GeneratorError("%s: %s" % (name, error))
    for check in case.checks:
        check(result)
    for cycle in case.strobe_cycles:
        require(cycle in result.strobes, "%s: strobe at %d not seen by the model" % (name, cycle))

    stim = []
    for cycle, kind, argument, data in events:
        if kind == KIND_STROBE:
            argument = 1 if result.strobes[cycle] else 0
        stim.append('%08x%02x%06x%016x' % (cycle, kind, argument, data))
    expect = []
    for item in result.expect():
        if item == BOUNDARY:
            expect.append('200000000')
        else:
            require(item is not None and 0 <= item < 1 << 32, "%s: word without a value" % name)
            expect.append('1%08x' % item)
    expect.append('000000000')
    words = sum(1 for item in result.expect() if item != BOUNDARY)
    stats = {'cycles': events[-1][0] + 1, 'words': words, 'slots': len(result.slots), 'reach': reach(name, traced)}
    return stim, expect, stats


def default_folder(num_users):
    if num_users == model.NUM_USERS:
        return CASES_DIR
    return os.path.join(CASES_DIR, 'u%d' % num_users)


def generate(folder, num_users, names=CASE_NAMES, quiet=False, baseline=None):
    summary = {}
    for name in names:
        stim, expect, stats = build(name, num_users)
        directory = os.path.join(folder, name)
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, 'stim.hex'), 'w') as handle:
            handle.write('\n'.join(stim) + '\n')
        with open(os.path.join(directory, 'expect.hex'), 'w') as handle:
            handle.write('\n'.join(expect) + '\n')
        summary[name] = stats
        if not quiet:
            print('%-20s %7d cycles %6d words %3d slots' % (name, stats['cycles'], stats['words'], stats['slots']))
    if not quiet:
        print('%-20s %7d cycles %6d words' % ('total', sum(s['cycles'] for s in summary.values()),
                                              sum(s['words'] for s in summary.values())))

    # the reach table compares with the 48-user set, so it needs every case of both
    if num_users > model.NUM_USERS and tuple(names) == CASE_NAMES:
        if baseline is None:
            baseline = {name: build(name, model.NUM_USERS)[2] for name in CASE_NAMES}
        write_readme(folder, summary, baseline)
    return summary


def check_committed(folder, num_users, baseline=None):
    differences = []
    with tempfile.TemporaryDirectory() as scratch:
        summary = generate(scratch, num_users, quiet=True, baseline=baseline)
        files = [os.path.join(name, file_name) for name in CASE_NAMES for file_name in ('stim.hex', 'expect.hex')]
        if num_users > model.NUM_USERS:
            files.append('README.rst')
        for relative in files:
            committed = os.path.join(folder, relative)
            if not os.path.exists(committed):
                differences.append('%s is missing' % relative)
            elif not filecmp.cmp(os.path.join(scratch, relative), committed, shallow=False):
                differences.append('%s differs' % relative)
    if os.path.isdir(folder):
        for entry in sorted(os.listdir(folder)):
            if not os.path.isdir(os.path.join(folder, entry)) or entry in CASE_NAMES:
                continue
            if num_users == model.NUM_USERS and entry in DERIVATIVE_FOLDERS:
                continue
            differences.append('%s is not a generated case' % entry)
    return differences, summary


def main():
    parser = argparse.ArgumentParser(description='write the testbench cases from the reference model')
    parser.add_argument('--users', type=int, choices=(48, 64, 80),
                        help='one size only (default: 48 into tests/cases and 64 into tests/cases/u64)')
    parser.add_argument('--out', help='case folder for the size given with --users')
    parser.add_argument('--check', action='store_true', help='fail if the committed cases differ from a fresh run')
    parser.add_argument('--case', action='append', choices=CASE_NAMES, help='write only this case')
    arguments = parser.parse_args()
    if arguments.out and not arguments.users:
        parser.error('--out needs --users')
    sizes = [arguments.users] if arguments.users else [model.NUM_USERS, 64]
    names = tuple(arguments.case) if arguments.case else CASE_NAMES
    status = 0
    baseline = None
    try:
        for num_users in sizes:
            folder = arguments.out or default_folder(num_users)
            if arguments.check:
                differences, summary = check_committed(folder, num_users, baseline)
                for line in differences:
                    print('%d users: %s' % (num_users, line))
                if differences:
                    print('%d-user cases are stale: run model/gen_cases.py' % num_users)
                    status = 1
                else:
                    print('%d-user cases match the generator' % num_users)
            else:
                if len(sizes) > 1:
                    print('%d users, %s' % (num_users, os.path.relpath(folder)))
                summary = generate(folder, num_users, names, baseline=baseline)
            if num_users == model.NUM_USERS and names == CASE_NAMES:
                baseline = summary
    except GeneratorError as error:
        print('generator error: %s' % error, file=sys.stderr)
        return 1
    return status


if __name__ == '__main__':
    sys.exit(main())
