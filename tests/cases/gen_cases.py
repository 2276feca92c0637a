#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import vmac_model as model  # noqa: E402
from vmac_model import Beat, BANK_SIZE, CONTEXTS, SPILL_WORDS  # noqa: E402

# FP16 VALUES
MAX_NORMAL = 0x7BFF
EXTREMES = [
    0x7BFF, 0xFBFF,              # largest normal
    0x0001, 0x8001,              # smallest subnormal
    0x03FF, 0x83FF,              # largest subnormal
    0x0000, 0x8000,              # zeros
    0x7C00, 0xFC00,              # infinities
    0x7E00, 0x7C01, 0xFFFF,      # NaNs
    0x7800, 0xF9A5,              # exponent 30
    0x0400, 0x87FF,              # exponent 1
    0x3C00,                      # one
]


def fp16(sign, exponent, fraction):
    return sign << 15 | exponent << 10 | fraction


def encode(sign, significand, exponent):
    if significand >= 0x400:
        return fp16(sign, exponent, significand - 0x400)
    assert exponent == 1
    return fp16(sign, 0, significand)


def normal(rng, low=1, high=30):
    return fp16(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(10))


def mixed(rng):
    pick = rng.randrange(16)
    if pick == 0:
        return fp16(rng.getrandbits(1), 0, rng.getrandbits(10))
    if pick == 1:
        return rng.getrandbits(1) << 15
    return normal(rng)


def complex_word(real, imag):
    return imag << 16 | real


def lanes_word(words):
    return sum(word << 32 * lane for lane, word in enumerate(words))


def random_lanes(rng, value=normal):
    return lanes_word([complex_word(value(rng), value(rng)) for _ in range(4)])


def non_special(bits):
    return bits & 0x8000 | MAX_NORMAL if model.fp16_special(bits) else bits


# EXACT TARGETS

def operands(chunk, position):
    """FP16 pair whose product is chunk x 2^position (chunk of at most 11 bits)."""
    odd = abs(chunk)
    shift = position
    while odd % 2 == 0:
        odd //= 2
        shift += 1
    for up in range(11):
        left = odd << up
        if left > 0x7FF:
            break
        for power in range(11):
            right = 1 << power
            exponent_sum = shift - up - power + 2
            for left_exponent in (range(1, 31) if left >= 0x400 else (1,)):
                right_exponent = exponent_sum - left_exponent
                if right >= 0x400 and 1 <= right_exponent <= 30 or right_exponent == 1 and right < 0x400:
                    a = encode(int(chunk < 0), left, left_exponent)
                    b = encode(0, right, right_exponent)
                    assert model.product(a, b) == chunk << position
                    return a, b
    raise ValueError(f"no operands for {chunk} << {position}")


# An 11-bit chunk at place 68 or below is one product (exponents up to 30 + 30), so larger
# values are built from several top products.
TOP_PLACE = 68


def terms(value):
    sign = -1 if value < 0 else 1
    rest = abs(value)
    found = []
    while rest:
        position = min(max(0, rest.bit_length() - 11), TOP_PLACE)
        chunk = min(rest >> position, 0x7FF)
        found.append(operands(sign * chunk, position))
        rest -= chunk << position
    return found


def target_beats(rng, slot, real, imag, spread=0, even=False):
    """Beats for one slot whose four-lane sum is exactly real + j imag."""
    parts = []
    for total in (real, imag):
        if even:
            others = [total // 4] * 3
        else:
            others = [rng.randrange(-spread, spread + 1) if spread else 0 for _ in range(3)]
        parts.append([total - sum(others)] + others)
    lane_terms = []
    for lane in range(4):
        lane_terms.append([(0, pair) for pair in terms(parts[0][lane])] +
                          [(1, pair) for pair in terms(parts[1][lane])])
    beats = []
    for index in range(max(len(t) for t in lane_terms)):
        samples = []
        coefficients = []
        for lane in range(4):
            if index >= len(lane_terms[lane]):
                samples.append(complex_word(0x8000, 0))
                coefficients.append(0)
                continue
            component, (a, b) = lane_terms[lane][index]
            samples.append(complex_word(a, 0))
            coefficients.append(complex_word(0, b) if component else complex_word(b, 0))
        beats.append((lanes_word(samples), lanes_word(coefficients), slot))
    return beats


def tie(quotient, shift, offset=0):
    return (quotient << shift | 1 << (shift - 1)) + offset


# CASE BUILDER

class Case:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.samples = []
        self.coefficients = []
        self.commands = []

    def command(self, data, sop=1, eop=1, channel=0):
        self.commands.append(Beat(data, sop, eop, channel))

    def packet(self, stream, words, channels, marks):
        for index, word in enumerate(words):
            sop, eop = marks[index] if marks else (index == 0, index == len(words) - 1)
            stream.append(Beat(word, int(sop), int(eop), channels[index]))

    def mac(self, bank, start, beats, marks=None, **fields):
        self.packet(self.samples, [b[0] for b in beats], [b[1] for b in beats], marks)
        self.command(model.OP_MAC << 60 | start << 16 | bank << 8, **fields)

    def load(self, bank, words, marks=None, channel=0, **fields):
        self.packet(self.coefficients, words, [channel] * len(words), marks)
        self.command(model.OP_LOAD << 60 | bank << 8, **fields)

    def mac_pairs(self, bank, pairs):
        self.load(bank, [pair[1] for pair in pairs])
        self.mac(bank, 0, [(pair[0], pair[2]) for pair in pairs])

    def read(self, slot, clear=0, channel=None, sop=1, eop=1, **fields):
        channel = slot if channel is None else channel
        self.command(model.OP_READ << 60 | eop << 49 | sop << 48 | channel << 40 | clear << 4 | slot, **fields)

    def clear(self, slot, **fields):
        self.command(model.OP_CLEAR << 60 | slot, **fields)

    def spill(self, slot, word, **fields):
        self.command(model.OP_SPILL << 60 | word << 32 | slot, **fields)

    def fill(self, slot, word, **fields):
        self.command(model.OP_FILL << 60 | word << 32 | slot, **fields)

    def clear_all(self):
        for slot in range(CONTEXTS):
            self.clear(slot)

    def group_commands(self, longest):
        index = 0
        while index < len(self.commands):
            length = self.random.randint(1, longest)
            for offset, beat in enumerate(self.commands[index:index + length]):
                last = offset == length - 1 or index + offset == len(self.commands) - 1
                self.commands[index + offset] = beat._replace(sop=int(offset == 0), eop=int(last))
            index += length

    def files(self):
        return model.case_text(self.samples, self.coefficients, self.commands)


# SUSTAINED WORKLOAD

def workload():
    case = Case(101)
    rng = case.random
    case.clear_all()

    # Bank 1 is loaded first, so the first packet waits for both banks and
    # the second packet for nothing.
    case.load(1, [random_lanes(rng) for _ in range(256)])
    case.load(0, [random_lanes(rng) for _ in range(256)])
    packets = 8
    for index in range(packets):
        bank = index % 2
        case.mac(bank, 0, [(random_lanes(rng), beat % CONTEXTS) for beat in range(256)])

        # A reload runs beside the next packet on the other bank. It is shorter
        # than a packet to leave the coefficient stream some slack, so
        # addresses 224 to 255 keep their first values.
        if index + 2 < packets:
            case.load(bank, [random_lanes(rng) for _ in range(224)])
        if index + 1 < packets:
            for slot in range(CONTEXTS):
                case.read(slot, clear=1)
    for index in range(64):
        case.read(index % CONTEXTS)
    return case


# RANDOM MIXTURES

def mixture(seed, steps, weights, short_share, longest_command_packet):
    case = Case(seed)
    rng = case.random
    spilled = set()
    case.clear_all()
    case.load(0, [random_lanes(rng, mixed) for _ in range(BANK_SIZE)], channel=rng.getrandbits(8))
    case.load(1, [random_lanes(rng, mixed) for _ in range(601)], channel=rng.getrandbits(8))

    def packet_length():
        if rng.random() < short_share:
            return rng.randint(1, 6)
        return rng.randint(7, 300)

    def sample_beats(length):
        return [(random_lanes(rng, mixed), rng.getrandbits(3) << 4 | rng.randrange(CONTEXTS))
                for _ in range(length)]

    def load_length():
        return rng.choice([1, 2, 3, 5, 8, 33, 64, 255, 256, 511, 512, 513, 600, 777, rng.randint(1, 700)])

    def coefficient_packet(bank, length):
        case.load(bank, [random_lanes(rng, mixed) for _ in range(length)], channel=rng.getrandbits(8))

    actions = list(weights)
    for _ in range(steps):
        action = rng.choices(actions, [weights[a] for a in actions])[0]
        if action == "mac":
            case.mac(rng.getrandbits(1), rng.randrange(BANK_SIZE), sample_beats(packet_length()))
        elif action == "wrap":
            length = rng.randint(2, 120)
            start = rng.randint(BANK_SIZE - length + 1, BANK_SIZE - 1)
            case.mac(rng.getrandbits(1), start, sample_beats(length))
        elif action == "load":
            coefficient_packet(rng.getrandbits(1), load_length())
        elif action == "mac_load_mac":
            bank = rng.getrandbits(1)
            length = rng.randint(1, 600)
            case.mac(bank, rng.randrange(BANK_SIZE), sample_beats(packet_length()))
            coefficient_packet(bank, length)
            used = min(length, BANK_SIZE)
            start = rng.randrange(used)
            case.mac(bank, start, sample_beats(rng.randint(1, used - start)))
        elif action == "read":
            case.read(rng.randrange(CONTEXTS), clear=rng.getrandbits(1), channel=rng.getrandbits(8),
                      sop=rng.getrandbits(1), eop=rng.getrandbits(1))
        elif action == "clear":
            case.clear(rng.randrange(CONTEXTS))
        elif action == "spill":
            word = rng.randrange(SPILL_WORDS)
            case.spill(rng.randrange(CONTEXTS), word)
            spilled.add(word)
        elif action == "fill" and spilled:
            case.fill(rng.randrange(CONTEXTS), rng.choice(sorted(spilled)))
        elif action == "spill_fill":
            word = rng.randrange(SPILL_WORDS)
            case.spill(rng.randrange(CONTEXTS), word)
            spilled.add(word)
            case.fill(rng.randrange(CONTEXTS), word)

    for slot in range(CONTEXTS):
        case.read(slot, clear=1, channel=rng.getrandbits(8))
    case.group_commands(longest_command_packet)
    for index, beat in enumerate(case.commands):
        case.commands[index] = beat._replace(channel=rng.getrandbits(8))
    return case


def mix():
    weights = {"mac": 10, "wrap": 3, "load": 4, "mac_load_mac": 3, "read": 12, "clear": 3,
               "spill": 3, "fill": 3, "spill_fill": 1}
    return mixture(202, 260, weights, 0.35, 4)


def mix2():
    weights = {"mac": 10, "wrap": 2, "load": 3, "mac_load_mac": 2, "read": 10, "clear": 2,
               "spill": 8, "fill": 8, "spill_fill": 4}
    return mixture(303, 360, weights, 0.8, 3)


# RESULT QUEUE

def queue_fill():
    case = Case(404)
    rng = case.random
    case.clear_all()
    case.load(0, [random_lanes(rng) for _ in range(64)])
    case.mac(0, 0, [(random_lanes(rng), beat % CONTEXTS) for beat in range(16)])
    channels = list(range(256))
    rng.shuffle(channels)
    # The READs beyond the 128 that the queue holds come both inside a run of
    # READs (the 129th) and behind a MAC.
    reads = 192
    assert 128 % CONTEXTS != 0
    marks = []
    while len(marks) < reads:
        length = min(rng.randint(1, 6), reads - len(marks))
        marks += [(int(i == 0), int(i == length - 1)) for i in range(length)]
    for group in range(reads // CONTEXTS):
        slots = list(range(CONTEXTS))
        rng.shuffle(slots)
        for position, slot in enumerate(slots):
            index = group * CONTEXTS + position
            sop, eop = marks[index]
            case.read(slot, clear=rng.getrandbits(1), channel=channels[index], sop=sop, eop=eop)
        start = rng.randrange(56)
        case.mac(0, start, [(random_lanes(rng), beat % CONTEXTS) for beat in range(8)])
    return case


# TOKENS IN EMPTY SLOTS

def tokens():
    case = Case(505)
    rng = case.random
    case.clear_all()
    case.load(0, [random_lanes(rng) for _ in range(BANK_SIZE)])

    def beats(slots, length):
        return [(random_lanes(rng), rng.choice(slots)) for _ in range(length)]

    low = list(range(CONTEXTS // 2))
    high = list(range(CONTEXTS // 2, CONTEXTS))
    for round_index in range(3):
        busy, idle = (low, high) if round_index % 2 == 0 else (high, low)
        case.mac(0, rng.randrange(BANK_SIZE), beats(idle, 48))
        case.spill(idle[0], 2 * round_index)
        case.spill(idle[1], 2 * round_index + 1)

        # tokens on idle contexts beside a packet on the others
        case.mac(0, rng.randrange(BANK_SIZE), beats(busy, 40))
        case.read(idle[0], clear=1)
        case.clear(idle[1])
        case.fill(idle[2], 2 * round_index)
        case.read(idle[3])
        case.fill(idle[3], 2 * round_index + 1)
        case.mac(0, rng.randrange(BANK_SIZE), beats(busy, 64))
        for slot in idle + busy:
            case.read(slot)

        # tokens on the context of the next beat
        for slot in busy:
            case.read(slot, clear=1)
            case.mac(0, rng.randrange(BANK_SIZE), [(random_lanes(rng), slot)] + beats(busy, 3))
        case.clear(idle[0])
        case.mac(0, rng.randrange(BANK_SIZE), [(random_lanes(rng), idle[0])] + beats(idle, 2))
        case.fill(idle[1], 2 * round_index)
        case.mac(0, rng.randrange(BANK_SIZE), [(random_lanes(rng), idle[1])] + beats(busy, 2))
        for slot in range(CONTEXTS):
            case.read(slot)

    # tokens with no beat in flight
    case.clear(3)
    case.fill(4, 1)
    case.read(5, clear=1)
    case.fill(6, 4)
    for slot in range(CONTEXTS):
        case.read(slot, clear=1)

    # A FILL of every context in the slot of the next packet's first beat. The READs ahead of
    # each group hold the commands back, so that the samples of both packets wait in the FIFO
    # and the FILL meets the beat. Subnormal operands keep every sum exact in FP32, so that an
    # error in the low bits of a context shows, and negative sums set the high bits.
    def subnormal(rng):
        return fp16(rng.getrandbits(1), 0, rng.getrandbits(10))

    def small_beats(slots, length):
        return [(random_lanes(rng, subnormal), rng.choice(slots)) for _ in range(length)]

    slots = list(range(CONTEXTS))
    first_word = 16
    case.load(1, [random_lanes(rng, subnormal) for _ in range(BANK_SIZE)])
    case.mac(1, rng.randrange(BANK_SIZE), [(random_lanes(rng, subnormal), slot) for slot in slots * 3])
    for slot in slots:
        case.spill(slot, first_word + slot)
    for slot in slots * 2:
        for other in slots:
            case.read(other)
        rest = [other for other in slots if other != slot]
        case.mac(1, rng.randrange(BANK_SIZE), small_beats(rest, 3))
        case.fill(slot, first_word + rng.randrange(CONTEXTS))
        case.mac(1, rng.randrange(BANK_SIZE), [(random_lanes(rng, subnormal), slot)] + small_beats(rest, 1))
    for slot in range(CONTEXTS):
        case.read(slot, clear=1)
    return case


# SPILL AND FILL

def spill_fill():
    case = Case(606)
    rng = case.random
    case.clear_all()
    case.load(0, [random_lanes(rng) for _ in range(BANK_SIZE)])
    case.load(1, [random_lanes(rng) for _ in range(BANK_SIZE)])
    free = list(range(SPILL_WORDS))
    rng.shuffle(free)
    stored = []                  # spill words that hold a beam, oldest first
    for _ in range(60):
        length = rng.randint(4, 40)
        case.mac(rng.getrandbits(1), rng.randrange(BANK_SIZE),
                 [(random_lanes(rng), rng.randrange(CONTEXTS)) for _ in range(length)])
        choice = rng.randrange(6)
        if choice == 0 and free:
            # snapshot, the context goes on accumulating
            word = free.pop(0)
            case.spill(rng.randrange(CONTEXTS), word)
            stored.append(word)
        elif choice == 1 and free:
            # spill, then fill the same word at once
            word = free.pop(0)
            slot = rng.randrange(CONTEXTS)
            case.spill(slot, word)
            case.fill((slot + rng.randint(1, CONTEXTS - 1)) % CONTEXTS, word)
            stored.append(word)
        elif stored:
            # rotate: evict some beams, bring back old ones or start new ones
            for slot in rng.sample(range(CONTEXTS), rng.randint(1, 4)):
                if free:
                    word = free.pop(0)
                    case.spill(slot, word)
                    stored.append(word)
                if rng.getrandbits(1) and stored:
                    word = stored.pop(0) if rng.getrandbits(1) else stored.pop(rng.randrange(len(stored)))
                    case.fill(slot, word)
                    free.append(word)
                else:
                    case.read(slot, clear=1, channel=0x80 | slot)
        elif len(free) >= CONTEXTS:
            for slot in range(CONTEXTS):
                word = free.pop(0)
                case.spill(slot, word)
                stored.append(word)
                case.clear(slot)

    # read every beam back
    for slot in range(CONTEXTS):
        case.read(slot, clear=1)
    for word in stored:
        slot = word % CONTEXTS
        case.fill(slot, word)
        case.read(slot, clear=1, channel=0x40 | word)
    return case


# ERRORS AND NUMBERS

def errors():
    case = Case(707)
    rng = case.random
    count = len(EXTREMES)
    assert CONTEXTS + 2 < 16, "the invalid slots below need CONTEXTS of at most 13"
    case.clear_all()

    # Lane 0 gets special operands in samples and coefficients, lane 1 only in
    # samples of beats on slots CONTEXTS to 15, lane 3 only in coefficients,
    # lane 2 never. Lane 2 holds an infinity at address 500, which no MAC reads.
    table = []
    for address in range(BANK_SIZE):
        words = []
        for lane in range(4):
            real = EXTREMES[(address * 5 + lane) % count]
            imag = EXTREMES[(address * 11 + 3 * lane + 1) % count]
            if lane in (1, 2):
                real, imag = non_special(real), non_special(imag)
            words.append(complex_word(real, imag))
        if address == 500:
            words[2] = complex_word(0x7C00, 0x3C00)
        table.append(lanes_word(words))
    case.load(0, table)
    extremes = []
    for index in range(96):
        slot = index % 16
        words = []
        for lane in range(4):
            real = EXTREMES[(index + 2 * lane) % count]
            imag = EXTREMES[(index * 3 + lane + 5) % count]
            if lane in (2, 3) or lane == 1 and slot < CONTEXTS:
                real, imag = non_special(real), non_special(imag)
            words.append(complex_word(real, imag))
        extremes.append((lanes_word(words), slot))
    case.mac(0, 0, extremes)
    for slot in range(CONTEXTS):
        case.read(slot, clear=1)
    case.read(CONTEXTS)
    case.read(15, clear=1)

    # tokens on slots CONTEXTS to 15
    case.mac(0, 200, [(random_lanes(rng), 0) for _ in range(4)])
    case.spill(0, 5)
    case.spill(0, 6)
    case.read(CONTEXTS + 1, channel=0x90)
    case.read(15, clear=1, channel=0xF0)
    case.clear(CONTEXTS + 2)
    case.spill(15, 5)
    case.fill(CONTEXTS, 6)
    case.spill(CONTEXTS, 7)
    case.fill(1, 5)
    case.fill(2, 6)
    case.fill(3, 7)
    case.mac(0, 210, [(random_lanes(rng), 1), (random_lanes(rng), 3), (random_lanes(rng), CONTEXTS + 2)])
    for slot in (1, 2, 3):
        case.read(slot, clear=1)

    # ties, carries and zero sums
    case.clear_all()
    odd_quotient = (1 << 23) | rng.getrandbits(22) << 1 | 1
    even_quotient = odd_quotient - 1
    all_ones = (1 << 24) - 1
    targets = [
        (tie(even_quotient, 1), tie(odd_quotient, 1)),
        (tie(even_quotient, 30), -tie(odd_quotient, 41)),
        (-tie(even_quotient, 7), tie(odd_quotient, 52)),
        (tie(all_ones, 1), -tie(all_ones, 29)),
        (tie(all_ones, 33, 1), tie(all_ones, 20, -1)),
        (tie(even_quotient, 12, 1), tie(odd_quotient, 12, -1)),
        (0, -tie(all_ones, 45, 1)),
        (0x123, -0x7FFFFF),
    ]
    for spread in (0, 1 << 40, 1 << 76):
        pairs = []
        for slot, (real, imag) in enumerate(targets):
            pairs += target_beats(rng, slot, real, imag, spread)
        case.mac_pairs(1, pairs)
        for slot in range(CONTEXTS):
            case.read(slot, clear=1)
        rng.shuffle(targets)

    # zero sums inside one lane and from signed zeros
    cancel = [(complex_word(0x3C00, 0x3C00), complex_word(0x4000, 0xC000), 0),
              (complex_word(0xBC00, 0xBC00), complex_word(0x4000, 0xC000), 0),
              (complex_word(0x3800, 0x0000), complex_word(0x0000, 0x4400), 0),
              (complex_word(0xB800, 0x8000), complex_word(0x8000, 0x4400), 0),
              (complex_word(0x8000, 0x0000), complex_word(0x8000, 0x8000), 1),
              (complex_word(0x8000, 0x8000), complex_word(0x7BFF, 0xFBFF), 1)]
    pairs = []
    for sample, coefficient, slot in cancel:
        pairs.append((lanes_word([sample] * 4), lanes_word([coefficient] * 4), slot))
    case.mac_pairs(1, pairs)
    case.read(0, clear=1)
    case.read(1, clear=1)

    # framing faults and unknown opcodes
    words = [random_lanes(rng) for _ in range(8)]
    case.load(1, words, marks=[(0, 0)] + [(0, 0)] * 6 + [(0, 1)])
    case.mac(1, 0, [(random_lanes(rng), slot) for slot in range(6)],
             marks=[(0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 1)])
    case.read(0, clear=1, sop=0)
    case.read(1, clear=1, sop=1, eop=0)
    case.read(2, clear=1, sop=1, eop=1)
    for opcode in (0, 7, 8, 9, 10, 11, 12, 13, 14, 15):
        case.command(opcode << 60 | rng.getrandbits(50) << 8 | 0x10 | rng.randrange(CONTEXTS))
    case.load(1, [random_lanes(rng) for _ in range(7)], marks=[(1, 0), (0, 0), (0, 0), (1, 0), (0, 0), (0, 0), (0, 1)])
    case.mac(1, 1, [(random_lanes(rng), slot) for slot in (3, 4, 5, 6, 7)],
             marks=[(1, 0), (0, 0), (1, 0), (0, 0), (0, 1)])
    case.mac(0, 300, [(random_lanes(rng), slot) for slot in (4, 5, 6, 7)],
             marks=[(1, 0), (0, 0), (1, 0), (0, 1)])
    case.clear(0, sop=0)
    for slot in range(CONTEXTS):
        case.read(slot, clear=1)

    # unnamed command bits set
    case.packet(case.samples, [random_lanes(rng) for _ in range(3)], [0x70 | 2] * 3, None)
    case.command(model.OP_MAC << 60 | 0x3FF << 50 | 0xFE << 24 | 3 << 16 | 0x7E << 9 | 1 << 8)
    case.command(model.OP_FILL << 60 | 0x3FF << 50 | 0xFFFFFFF0 | 6 << 32 | 0x3FF << 38 | 5)
    case.command(model.OP_SPILL << 60 | 0x2AA << 50 | 0x5555550 | 9 << 32 | 2)
    case.command(model.OP_CLEAR << 60 | 0xFFFFFFFFFFFFFF0 | 6)
    case.command(model.OP_READ << 60 | 0x3FF << 50 | 0xFFFFFFFFE0 | 3 << 48 | 0x5A << 40 | 1 << 4 | 2)
    for slot in (5, 6):
        case.read(slot, clear=1)
    case.fill(7, 9)
    case.read(7, clear=1)

    # Deep accumulation into the guard bits (about 2^95 in one lane). A wrap
    # past 2^99 needs about 262,000 beats and is generated only on request.
    case.load(0, [lanes_word([complex_word(fp16(0, 30, rng.getrandbits(10)), fp16(1, 30, rng.getrandbits(10)))
                              for _ in range(4)]) for _ in range(BANK_SIZE)])
    case.clear(6)
    for _ in range(4):
        beats = []
        for _ in range(4096):
            words = []
            for lane in range(4):
                sign = int(lane == 1)
                words.append(complex_word(fp16(sign, 30, rng.getrandbits(10)), fp16(0, 30, rng.getrandbits(10))))
            beats.append((lanes_word(words), 6))
        case.mac(0, rng.randrange(BANK_SIZE), beats)
        case.read(6)
    case.read(6, clear=1)

    # Leading one at every place up to 86, as a power of two and with random lower bits, in both
    # signs. The four places under the leading one stay clear, so that the leading-zero tree also
    # meets an empty neighbour group. A sum of -(m + 1) has the leading one of its complement
    # where m has it.
    case.clear_all()
    places = 87
    targets = []
    for place in range(places):
        other = (place + places // 2) % places
        lower = [rng.getrandbits(max(bit - 4, 0)) if bit else 0 for bit in (place, other)]
        targets += [(1 << place, -((1 << other) + lower[1]) - 1),
                    (-((1 << place) + lower[0]) - 1, 1 << other),
                    (-(1 << place), (1 << other) + lower[1]),
                    ((1 << place) + lower[0], -(1 << other))]

    # Targets and beats come in random order, so that every context holds a value while the
    # others add.
    rng.shuffle(targets)
    for start in range(0, len(targets), CONTEXTS):
        pairs = []
        for slot, (real, imag) in enumerate(targets[start:start + CONTEXTS]):
            pairs += target_beats(rng, slot, real, imag, even=True)
        rng.shuffle(pairs)
        case.mac_pairs(1, pairs)
        for slot in range(CONTEXTS):
            case.read(slot, clear=1)
    return case


ERRORS_EXPECTED = 0xF | 0xB0 | model.ERROR_OPCODE | model.ERROR_COMMAND_FRAMING | \
    model.ERROR_SAMPLE_FRAMING | model.ERROR_COEFFICIENT_FRAMING


# LATENCY

def latency():
    case = Case(808)
    rng = case.random
    case.clear_all()
    case.load(0, [random_lanes(rng) for _ in range(128)])
    for start in (0, 64):
        case.mac(0, start, [(random_lanes(rng), beat % CONTEXTS) for beat in range(64)])
        for slot in range(CONTEXTS):
            case.read(slot)
        for slot in (3, 6, 0):
            case.read(slot, clear=int(slot == 6))
    return case


def post_reset():
    case = Case(909)
    rng = case.random
    for slot in range(4):
        case.clear(slot)
    case.load(0, [random_lanes(rng) for _ in range(8)])
    case.mac(0, 0, [(random_lanes(rng), beat % 4) for beat in range(8)])
    case.read(0)
    case.read(1, clear=1)
    case.read(2)
    case.read(1)
    case.read(3, clear=1)
    return case


# STATUS PROBES
# One-beat MAC packets, each followed by a READ of its context, for reads of
# STATUS while a READ is in flight. Every eighth probe from the fourth also
# keeps its sum in a spill word, and four probes later a SPILL of the cleared
# context and a FILL of the same word come first. Both reach an idle hub back
# to back, so the FILL must wait for the SPILL's write.

def status():
    case = Case(1010)
    rng = case.random
    case.clear(0)
    case.load(0, [random_lanes(rng) for _ in range(2)])
    for index in range(32):
        word = index // 8
        if index % 8 == 0 and index > 0:
            case.spill(0, word - 1)
            case.fill(0, word - 1)
        case.mac(0, index % 2, [(random_lanes(rng), 0)])
        if index % 8 == 4:
            case.spill(0, word)
        case.read(0, clear=1, channel=index)
    return case


# LONG WRAP, NOT COMMITTED

def wrap():
    case = Case(1001)
    rng = case.random
    case.clear(0)

    # Lanes 0 and 1 wrap past 2^99, lanes 2 and 3 stay a quarter below it.
    coefficients = []
    for _ in range(BANK_SIZE):
        words = []
        for lane in range(4):
            exponent = 30 if lane < 2 else 29
            words.append(complex_word(fp16(0, exponent, 0x3FF), fp16(1, exponent, 0x3FF)))
        coefficients.append(lanes_word(words))
    case.load(0, coefficients)
    sample = lanes_word([complex_word(fp16(0, 30 if lane < 2 else 29, 0x3FF),
                                      fp16(0, 30 if lane < 2 else 29, 0x3FF)) for lane in range(4)])
    for length in (131072, 131072, 200, 400):
        case.mac(0, rng.randrange(BANK_SIZE), [(sample, 0)] * length)
        case.read(0)
    return case


CASES = {
    "workload": workload,
    "mix": mix,
    "queue_fill": queue_fill,
    "tokens": tokens,
    "spill_fill": spill_fill,
    "errors": errors,
    "latency": latency,
    "post_reset": post_reset,
    "mix2": mix2,
    "status": status,
}
EXTRA_CASES = {"wrap": wrap}


def write_case(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=HERE)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        files = {**CASES, **EXTRA_CASES}[name]().files()
        if name == "errors":
            info = [int(line, 16) for line in files["info.hex"].split()]
            assert info[4] == ERRORS_EXPECTED, f"errors case gives ERRORS {info[4]:08x}"
        write_case(os.path.join(arguments.out, name), files)
        info = [int(line, 16) for line in files["info.hex"].split()]
        print(f"{name}: {info[0]} sample beats, {info[1]} coefficient beats, {info[2]} commands, "
              f"{info[3]} results, ERRORS {info[4]:08x}, BEATS {info[5]}")


if __name__ == "__main__":
    main()
