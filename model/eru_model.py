# ERU reference model

from dataclasses import dataclass, field
from itertools import permutations
from math import isqrt

COLUMNS = 22
ROWS = 11
PIXELS = COLUMNS * ROWS
ELECTRON_MASS = 511

TYPE_EVENT = 1
TYPE_WRITE = 2
TYPE_READBACK = 3
TYPE_CONE = 1
TYPE_RESPONSE = 2

TARGET_REGISTER = 0
TARGET_DEPTH = 1
TARGET_GAIN = 2

KIND_EVENT = 0
KIND_WRITE = 1
KIND_READBACK = 2

ID = 0x000
WEIGHT_SECOND = 0x001
WEIGHT_THIRD = 0x002
EVENTS_IN = 0x010
MALFORMED = 0x011
SPLIT_DROPS = 0x012
KINEMATIC_DROPS = 0x013
RECORDS_OUT = 0x014

ID_VALUE = 0x45525501
WEIGHT_RESET = 0x40

PATH_KINEMATIC = 0
PATH_LANE = 1

MASK32 = (1 << 32) - 1


class UnknownTableWord(Exception):
    pass


class StreamError(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def clamp(value, low, high):
    return max(low, min(value, high))


# Packets

@dataclass
class Hit:
    drift: int
    amplitude: int
    pixel: int


@dataclass
class EventPacket:
    timestamp: int
    hits: list


@dataclass
class WritePacket:
    target: int
    address: int
    data: int


@dataclass
class ReadbackPacket:
    target: int
    address: int


@dataclass
class MalformedPacket:
    reason: str
    beats: list = field(default_factory=list)


def packet_length(header):
    kind = bits(header, 63, 60)
    if kind == TYPE_EVENT:
        count = bits(header, 35, 32)
        if count == 0 or count > 8:
            return 1
        return 1 + (count + 1) // 2
    if kind == TYPE_WRITE:
        return 2
    return 1


def decode_packet(beats):
    header = beats[0]
    kind = bits(header, 63, 60)

    if kind == TYPE_EVENT:
        count = bits(header, 35, 32)
        if count == 0 or count > 8:
            return MalformedPacket("hit count %d" % count, beats)
        hits = []
        for index in range(count):
            word = bits(beats[1 + index // 2], 31 + 32 * (index % 2), 32 * (index % 2))
            hits.append(Hit(bits(word, 11, 0), bits(word, 23, 12), bits(word, 31, 24)))
        if any(hit.pixel >= PIXELS for hit in hits):
            return MalformedPacket("pixel above %d" % (PIXELS - 1), beats)
        return EventPacket(bits(header, 31, 0), hits)

    if kind in (TYPE_WRITE, TYPE_READBACK):
        address = bits(header, 43, 32)
        target = bits(header, 47, 44)
        if target > TARGET_GAIN:
            return MalformedPacket("target %d" % target, beats)
        if target == TARGET_DEPTH and address > 255:
            return MalformedPacket("depth address 0x%03x" % address, beats)
        if kind == TYPE_WRITE:
            return WritePacket(target, address, bits(beats[1], 31, 0))
        return ReadbackPacket(target, address)

    return MalformedPacket("type %d" % kind, beats)


def parse_stream(beats):
    packets = []
    position = 0
    while position < len(beats):
        length = packet_length(beats[position])
        if position + length > len(beats):
            raise StreamError("stream ends inside a packet at beat %d" % position)
        packets.append(decode_packet(beats[position:position + length]))
        position += length
    return packets


# Packet encoding

def event_beats(timestamp, hits):
    header = (TYPE_EVENT << 60) | (len(hits) << 32) | (timestamp & MASK32)
    beats = [header]
    for index in range(0, len(hits), 2):
        beat = 0
        for half, hit in enumerate(hits[index:index + 2]):
            word = (hit.pixel << 24) | (hit.amplitude << 12) | hit.drift
            beat |= word << (32 * half)
        beats.append(beat)
    return beats


def write_beats(target, address, data):
    return [(TYPE_WRITE << 60) | (target << 44) | (address << 32), data & MASK32]


def readback_beats(target, address):
    return [(TYPE_READBACK << 60) | (target << 44) | (address << 32)]


# Splitter

@dataclass
class Interaction:
    pixel: int
    drift: int
    amplitude: int


def adjacent(pixel_a, pixel_b):
    return (abs(pixel_a % COLUMNS - pixel_b % COLUMNS) <= 1
            and abs(pixel_a // COLUMNS - pixel_b // COLUMNS) <= 1)


def split_event(hits):
    count = len(hits)
    label = list(range(count))

    # Merge labels until every adjacent pair shares the lower one
    changed = True
    while changed:
        changed = False
        for i in range(count):
            for j in range(i + 1, count):
                if adjacent(hits[i].pixel, hits[j].pixel) and label[i] != label[j]:
                    low = min(label[i], label[j])
                    label[i] = label[j] = low
                    changed = True

    interactions = []
    for root in sorted(set(label)):
        members = [i for i in range(count) if label[i] == root]
        amplitude = sum(hits[i].amplitude for i in members)
        peak = members[0]
        for i in members:
            if hits[i].amplitude > hits[peak].amplitude:
                peak = i
        interactions.append(Interaction(hits[peak].pixel, hits[peak].drift, amplitude))
    return interactions


# Corrector

@dataclass
class Corrected:
    column: int
    row: int
    depth: int
    energy: int

    def word(self):
        return self.column | (self.row << 5) | (self.depth << 9) | (self.energy << 16)

    def point(self):
        return (self.column * 16, self.row * 16, self.depth)


def depth_from_word(drift, word):
    t0 = bits(word, 11, 0)
    slope = bits(word, 27, 12)
    difference = max(drift - t0, 0)
    return min((difference * slope) >> 16, 127)


def gain_address(pixel, depth):
    return pixel * 16 + (depth >> 3)


def energy_from_word(amplitude, word):
    gain = bits(word, 15, 0)
    offset = bits(word, 31, 16)
    if offset & 0x8000:
        offset -= 1 << 16
    return clamp(((amplitude * gain) >> 14) + offset, 0, 8191)


def table_word(table, address, name):
    if address not in table:
        raise UnknownTableWord("%s table word %d read before it was written" % (name, address))
    return table[address]


def correct_interaction(interaction, depth_table, gain_table):
    depth = depth_from_word(interaction.drift, table_word(depth_table, interaction.pixel, "depth"))
    address = gain_address(interaction.pixel, depth)
    energy = energy_from_word(interaction.amplitude, table_word(gain_table, address, "gain"))
    return Corrected(interaction.pixel % COLUMNS, interaction.pixel // COLUMNS, depth, energy)


def staging_words(timestamp, corrected):
    words = [timestamp & MASK32]
    for slot in range(4):
        if slot < len(corrected):
            words.append(corrected[slot].word() | (1 << 29))
        else:
            words.append(0)
    return words


# Precompute

@dataclass
class Pair:
    vector: tuple
    square: int
    length: int


def pair_table(points):
    pairs = {}
    for i in range(len(points)):
        for j in range(i + 1, len(points)):
            vector = tuple(points[j][axis] - points[i][axis] for axis in range(3))
            square = sum(component * component for component in vector)
            pairs[(i, j)] = Pair(vector, square, isqrt(16 * square))
    return pairs


def directed(pairs, start, end):
    if start < end:
        pair = pairs[(start, end)]
        return pair.vector, pair.length
    pair = pairs[(end, start)]
    return tuple(-component for component in pair.vector), pair.length


# Vertex check

def reciprocal(index):
    return ((1 << 22) + 64 + index) // (129 + 2 * index)


RECIPROCALS = [reciprocal(index) for index in range(64)]


def shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def normalise(residual, product, use_reciprocal=True):
    if product == 0:
        return 32767
    leading = product.bit_length() - 1
    scaled = clamp(shift(residual, 20 - leading), -(1 << 23), (1 << 23) - 1)
    if not use_reciprocal:
        return clamp(scaled >> 8, -32767, 32767)
    index = shift(product, 6 - leading) & 63
    return clamp((scaled * RECIPROCALS[index]) >> 23, -32767, 32767)


def vertex_terms(pairs, energies, first, vertex, after, remaining):
    d_in, length_in = directed(pairs, first, vertex)
    d_out, length_out = directed(pairs, vertex, after)
    energy = sum(energies[index] for index in remaining)
    energy_after = energy - energies[vertex]
    geometric = 16 * sum(a * b for a, b in zip(d_in, d_out))
    q = energy * energy_after
    c = q - ELECTRON_MASS * energies[vertex]
    residual = geometric * q - c * length_in * length_out
    product = length_in * length_out * q
    return residual, product


# Called with (R, P, N) for every vertex when set, to measure vector coverage
vertex_observer = None


def vertex_residual(pairs, energies, ordering, position, use_reciprocal=True):
    residual, product = vertex_terms(
        pairs, energies, ordering[position - 1], ordering[position], ordering[position + 1],
        ordering[position:])
    normal = normalise(residual, product, use_reciprocal)
    if vertex_observer:
        vertex_observer(residual, product, normal)
    return normal


def score_ordering(pairs, energies, ordering, weights, use_reciprocal=True):
    score = 0
    for position in range(1, len(ordering) - 1):
        n = vertex_residual(pairs, energies, ordering, position, use_reciprocal)
        score += (n * n * weights[position - 1]) >> 8
    return score


@dataclass
class Choice:
    index: int
    ordering: tuple
    score: int


def score_event(corrected, weight_second=WEIGHT_RESET, weight_third=WEIGHT_RESET,
                use_reciprocal=True):
    pairs = pair_table([interaction.point() for interaction in corrected])
    energies = [interaction.energy for interaction in corrected]
    best = None
    for index, ordering in enumerate(permutations(range(len(corrected)))):
        score = score_ordering(pairs, energies, ordering, (weight_second, weight_third),
                               use_reciprocal)
        if best is None or score < best.score:
            best = Choice(index, ordering, score)
    return best


# Kinematic path

def kinematic_passes(deposit, total):
    return deposit * (ELECTRON_MASS + 2 * total) <= 2 * total * total


def kinematic_choice(energy_0, energy_1):
    total = energy_0 + energy_1
    pass_0 = kinematic_passes(energy_0, total)
    pass_1 = kinematic_passes(energy_1, total)
    if pass_0 and pass_1:
        return 1 if energy_1 < energy_0 else 0
    if pass_0:
        return 0
    if pass_1:
        return 1
    return None


# Output records

def cone_record(timestamp, corrected, path, index, first, second, score):
    beat_0 = ((TYPE_CONE << 60) | (index << 36) | (path << 35) | (len(corrected) << 32)
              | (timestamp & MASK32))
    beat_1 = corrected[first].word() | (corrected[second].word() << 32)
    beat_2 = sum(interaction.energy for interaction in corrected) | (score << 32)
    return [beat_0, beat_1, beat_2]


def response_beat(target, address, data):
    return (TYPE_RESPONSE << 60) | (target << 44) | (address << 32) | (data & MASK32)


# Whole unit

class Eru:
    def __init__(self):
        self.depth_table = {}
        self.gain_table = {}
        self.weight_second = WEIGHT_RESET
        self.weight_third = WEIGHT_RESET
        self.events_in = 0
        self.malformed = 0
        self.split_drops = 0
        self.kinematic_drops = 0
        self.records_out = 0
        self.kinematic_beats = []
        self.lane_beats = []
        self.records = []

    def run(self, beats):
        for packet in parse_stream(beats):
            self.take(packet)
        return self.kinematic_beats, self.lane_beats

    def send(self, path, beats):
        self.records.append((path, beats))
        if path == PATH_KINEMATIC:
            self.kinematic_beats += beats
        else:
            self.lane_beats += beats

    def take(self, packet):
        if isinstance(packet, MalformedPacket):
            self.malformed = (self.malformed + 1) & MASK32
        elif isinstance(packet, EventPacket):
            self.events_in = (self.events_in + 1) & MASK32
            self.event(packet)
        elif isinstance(packet, WritePacket):
            self.write(packet)
        else:
            self.send(PATH_LANE, [response_beat(packet.target, packet.address, self.read(packet))])

    def event(self, packet):
        interactions = split_event(packet.hits)
        if len(interactions) < 2 or len(interactions) > 4:
            self.split_drops = (self.split_drops + 1) & MASK32
            return
        corrected = [correct_interaction(interaction, self.depth_table, self.gain_table)
                     for interaction in interactions]

        if len(corrected) == 2:
            first = kinematic_choice(corrected[0].energy, corrected[1].energy)
            if first is None:
                self.kinematic_drops = (self.kinematic_drops + 1) & MASK32
                return
            self.send(PATH_KINEMATIC, cone_record(packet.timestamp, corrected, PATH_KINEMATIC,
                                                  first, first, 1 - first, 0))
        else:
            choice = score_event(corrected, self.weight_second, self.weight_third)
            self.send(PATH_LANE, cone_record(packet.timestamp, corrected, PATH_LANE, choice.index,
                                             choice.ordering[0], choice.ordering[1], choice.score))
        self.records_out = (self.records_out + 1) & MASK32

    def write(self, packet):
        if packet.target == TARGET_DEPTH:
            self.depth_table[packet.address] = packet.data
        elif packet.target == TARGET_GAIN:
            self.gain_table[packet.address] = packet.data
        elif packet.address == WEIGHT_SECOND:
            self.weight_second = packet.data & 0xFF
        elif packet.address == WEIGHT_THIRD:
            self.weight_third = packet.data & 0xFF

    def read(self, packet):
        if packet.target == TARGET_DEPTH:
            return table_word(self.depth_table, packet.address, "depth")
        if packet.target == TARGET_GAIN:
            return table_word(self.gain_table, packet.address, "gain")

        # RECORDS_OUT and KINEMATIC_DROPS are given in stream order here, although the
        # unit may count later records and drops, so a vector file must not read them.
        registers = {
            ID: ID_VALUE,
            WEIGHT_SECOND: self.weight_second,
            WEIGHT_THIRD: self.weight_third,
            EVENTS_IN: self.events_in,
            MALFORMED: self.malformed,
            SPLIT_DROPS: self.split_drops,
            KINEMATIC_DROPS: self.kinematic_drops,
            RECORDS_OUT: self.records_out,
        }
        return registers.get(packet.address, 0)


def run_stream(beats):
    return Eru().run(beats)
