#!/usr/bin/env python3
# ERU model self-test

import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eru_model as m

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError("%s: got %r, expected %r" % (what, actual, expected))


def hits(*triples):
    return [m.Hit(drift, amplitude, pixel) for pixel, amplitude, drift in triples]


def pixel(column, row):
    return row * m.COLUMNS + column


# Worked three-interaction event

WORKED = [m.Corrected(2, 3, 40, 200), m.Corrected(5, 3, 40, 150), m.Corrected(5, 6, 72, 312)]


@test
def worked_pairs():
    pairs = m.pair_table([interaction.point() for interaction in WORKED])
    expect(pairs[(0, 1)], m.Pair((48, 0, 0), 2304, 192), "pair 0-1")
    expect(pairs[(0, 2)], m.Pair((48, 48, 32), 5632, 300), "pair 0-2")
    expect(pairs[(1, 2)], m.Pair((0, 48, 32), 3328, 230), "pair 1-2")


@test
def worked_vertex_ordering_0():
    # Ordering (0, 1, 2), vertex at interaction 1, right angle so G = 0
    pairs = m.pair_table([interaction.point() for interaction in WORKED])
    energies = [interaction.energy for interaction in WORKED]
    residual, product = m.vertex_terms(pairs, energies, 0, 1, 2, (1, 2))
    q = 462 * 312
    c = q - 511 * 150
    expect((q, c), (144144, 67494), "Q and C")
    expect(residual, 0 * q - c * 192 * 230, "R")
    expect(residual, -2980535040, "R literal")
    expect(product, 6365399040, "P")
    expect(product.bit_length() - 1, 32, "k")
    expect(m.shift(residual, 20 - 32), -727670, "Rs")
    expect(m.shift(product, 6 - 32) & 63, 30, "j")
    expect(m.RECIPROCALS[30], 22192, "recip")
    expect(m.normalise(residual, product), -1926, "N")
    expect(m.score_ordering(pairs, energies, (0, 1, 2), (64, 64)), 927369, "term")


@test
def worked_vertex_ordering_4():
    # Ordering (2, 0, 1), vertex at interaction 0
    pairs = m.pair_table([interaction.point() for interaction in WORKED])
    energies = [interaction.energy for interaction in WORKED]
    residual, product = m.vertex_terms(pairs, energies, 2, 0, 1, (0, 1))
    expect(residual, -36864 * 52500 + 49700 * 57600, "R")
    expect(product, 3024000000, "P")
    expect(m.shift(residual, 20 - 31), 452812, "Rs")
    expect(m.shift(product, 6 - 31) & 63, 26, "j")
    expect(m.RECIPROCALS[26], 23173, "recip")
    expect(m.normalise(residual, product), 1250, "N")
    expect(m.score_ordering(pairs, energies, (2, 0, 1), (64, 64)), 390625, "term")


@test
def worked_event_choice():
    pairs = m.pair_table([interaction.point() for interaction in WORKED])
    energies = [interaction.energy for interaction in WORKED]
    scores = [m.score_ordering(pairs, energies, ordering, (64, 64))
              for ordering in [(0, 1, 2), (0, 2, 1), (1, 0, 2), (1, 2, 0), (2, 0, 1), (2, 1, 0)]]
    expect(scores, [927369, 1164241, 4204550, 192721, 390625, 37442], "scores")
    expect(m.score_event(WORKED), m.Choice(5, (2, 1, 0), 37442), "choice")


@test
def worked_event_record():
    beats = m.cone_record(0x12345678, WORKED, m.PATH_LANE, 5, 2, 1, 37442)
    first = 5 | (6 << 5) | (72 << 9) | (312 << 16)
    second = 5 | (3 << 5) | (40 << 9) | (150 << 16)
    expect(beats[0], 0x1000_005B_1234_5678, "beat 0")
    expect(beats[1], first | (second << 32), "beat 1")
    expect(beats[2], 662 | (37442 << 32), "beat 2")


@test
def weights_scale_each_vertex():
    four = WORKED + [m.Corrected(9, 9, 0, 0)]
    pairs = m.pair_table([interaction.point() for interaction in four])
    energies = [interaction.energy for interaction in four]
    ordering = (0, 1, 2, 3)
    n_second = m.vertex_residual(pairs, energies, ordering, 1)
    n_third = m.vertex_residual(pairs, energies, ordering, 2)
    expect(n_third, 32767, "zero product saturates")
    expected = ((n_second * n_second * 3) >> 8) + ((n_third * n_third * 255) >> 8)
    expect(m.score_ordering(pairs, energies, ordering, (3, 255)), expected, "weighted sum")


@test
def reciprocal_table():
    expect(m.RECIPROCALS[0], 32514, "j = 0")
    expect(m.RECIPROCALS[63], 16448, "j = 63")
    expect(all(a > b for a, b in zip(m.RECIPROCALS, m.RECIPROCALS[1:])), True, "decreasing")


@test
def normalise_limits():
    expect(m.normalise(5, 0), 32767, "P = 0")
    expect(m.normalise(-(1 << 40), 1), -32514, "negative clamp of Rs")
    expect(m.normalise((1 << 40), 1), 32513, "positive clamp of Rs")
    expect(m.normalise(-1, 1 << 45), -1, "floor of a small negative")


@test
def running_minimum_first_wins():
    # Every product is zero, so every ordering scores the same
    flat = [m.Corrected(0, 0, 0, 0), m.Corrected(4, 0, 0, 0), m.Corrected(8, 0, 0, 0),
            m.Corrected(12, 0, 0, 0)]
    expect(m.score_event(flat, 1, 1).index, 0, "tie keeps ordering 0")
    expect(m.score_event(flat, 1, 1).ordering, (0, 1, 2, 3), "ordering 0")


# Kinematic test

@test
def kinematic_662():
    expect(m.kinematic_choice(200, 462), 0, "both pass, smaller first")
    expect(m.kinematic_choice(462, 200), 1, "both pass, smaller second")
    expect(m.kinematic_choice(331, 331), 0, "tie goes to 0")
    expect(m.kinematic_choice(100, 562), 0, "only 0 passes")
    expect(m.kinematic_choice(562, 100), 1, "only 1 passes")


@test
def kinematic_140():
    expect(m.kinematic_choice(60, 80), None, "neither passes")
    expect(m.kinematic_choice(40, 100), 0, "small deposit passes")


@test
def kinematic_boundary():
    expect(m.kinematic_passes(1314, 1533), True, "equality passes")
    expect(m.kinematic_passes(1315, 1533), False, "one above fails")
    expect(m.kinematic_choice(0, 0), 0, "empty event")


# Splitter

@test
def splitter_single_hit_dropped():
    stream = m.event_beats(7, hits((pixel(3, 3), 100, 5)))
    eru = m.Eru()
    kinematic, lane = eru.run(stream)
    expect((kinematic, lane, eru.split_drops, eru.events_in), ([], [], 1, 1), "one interaction")


@test
def splitter_diagonal_chain():
    parts = m.split_event(hits((pixel(0, 0), 10, 1), (pixel(2, 2), 30, 2), (pixel(1, 1), 30, 3)))
    expect(parts, [m.Interaction(pixel(2, 2), 2, 70)], "chain through a diagonal")


@test
def splitter_no_wrap():
    parts = m.split_event(hits((21, 5, 1), (22, 6, 2)))
    expect(len(parts), 2, "column 21 and column 0 of the next row")


@test
def splitter_same_pixel():
    parts = m.split_event(hits((40, 5, 1), (40, 6, 2)))
    expect(parts, [m.Interaction(40, 2, 11)], "two hits on one pixel")


@test
def splitter_numbering_and_peak():
    parts = m.split_event(hits((pixel(10, 5), 50, 1), (pixel(2, 2), 80, 2), (pixel(11, 5), 90, 3),
                               (pixel(3, 3), 80, 4), (pixel(10, 6), 90, 5)))
    expect(parts, [m.Interaction(pixel(11, 5), 3, 230), m.Interaction(pixel(2, 2), 2, 160)],
           "lowest hit index numbers first, lowest index wins a peak tie")


@test
def splitter_five_dropped():
    spread = hits(*[(pixel(4 * index, 5), 100, 1) for index in range(5)])
    expect(len(m.split_event(spread)), 5, "five components")
    eru = m.Eru()
    kinematic, lane = eru.run(m.event_beats(1, spread))
    expect((kinematic, lane, eru.split_drops), ([], [], 1), "five interactions")


@test
def splitter_amplitude_sum_width():
    parts = m.split_event(hits(*[(pixel(5 + index % 2, 5 + index // 2), 4095, 0)
                                 for index in range(8)]))
    expect(parts[0].amplitude, 32760, "eight full-scale hits")


# Corrector

def depth_word(t0, slope):
    return t0 | (slope << 12)


def gain_word(gain, offset):
    return gain | ((offset & 0xFFFF) << 16)


@test
def depth_formula():
    expect(m.depth_from_word(1000, depth_word(200, 0x0800)), 25, "(800 * 2048) >> 16")
    expect(m.depth_from_word(100, depth_word(200, 0xFFFF)), 0, "drift below t0")
    expect(m.depth_from_word(4095, depth_word(0, 0x0800)), 127, "4095 / 32 clamps")
    expect(m.depth_from_word(4095, depth_word(0, 0x07FF) | (0xF << 28)), 127, "unused bits")
    expect(m.depth_from_word(4064, depth_word(0, 0x0800)), 127, "exactly 127")
    expect(m.depth_from_word(4063, depth_word(0, 0x0800)), 126, "just below")


@test
def energy_formula():
    expect(m.energy_from_word(1000, gain_word(0x4000, -5)), 995, "unit gain, offset -5")
    expect(m.energy_from_word(1000, gain_word(0x6000, 7)), 1507, "gain 1.5")
    expect(m.energy_from_word(10, gain_word(0x4000, -2000)), 0, "clamp at 0")
    expect(m.energy_from_word(32760, gain_word(0xFFFF, 0)), 8191, "clamp at 8191")
    expect(m.energy_from_word(3, gain_word(0x1555, 0)), 0, "floor before the offset")


@test
def gain_address():
    expect(m.gain_address(241, 127), 3871, "last pixel, deepest bin")
    expect(m.gain_address(10, 8), 161, "second bin")


@test
def correct_interaction():
    depth = {pixel(4, 2): depth_word(100, 0x1000)}
    gain = {pixel(4, 2) * 16 + 3: gain_word(0x8000, -10)}
    result = m.correct_interaction(m.Interaction(pixel(4, 2), 500, 300), depth, gain)
    expect(result, m.Corrected(4, 2, 25, 590), "column, row, depth and energy")
    expect(result.word(), 4 | (2 << 5) | (25 << 9) | (590 << 16), "staging word")


# Packet parsing

@test
def malformed_packets():
    good = m.event_beats(1, hits((pixel(0, 0), 10, 1), (pixel(1, 1), 20, 2)))
    stream = (
        [0x0 << 60, 0x4 << 60, 0xF << 60 | 0xFFFF]
        + [(1 << 60) | (0 << 32)]
        + [(1 << 60) | (9 << 32)]
        + [(1 << 60) | (15 << 32)]
        + m.event_beats(2, hits((242, 10, 1), (0, 10, 1)))
        + m.write_beats(3, 0, 0x11)
        + m.write_beats(1, 256, 0x22)
        + m.readback_beats(15, 1)
        + m.readback_beats(1, 0xFFF)
        + good
    )
    packets = m.parse_stream(stream)
    kinds = [type(packet).__name__ for packet in packets]
    expect(kinds, ["MalformedPacket"] * 11 + ["EventPacket"], "packet kinds")
    eru = m.Eru()
    eru.run(stream + m.readback_beats(0, m.MALFORMED) + m.readback_beats(0, m.EVENTS_IN))
    expect((eru.malformed, eru.events_in, eru.split_drops), (11, 1, 1), "counters")
    expect(eru.lane_beats[-2:], [m.response_beat(0, m.MALFORMED, 11),
                                 m.response_beat(0, m.EVENTS_IN, 1)], "readback of counters")


@test
def odd_hit_count_upper_half_ignored():
    beats = m.event_beats(9, hits((pixel(1, 1), 10, 1)))
    beats[1] |= 0xFFFF_FFFF << 32
    packet = m.parse_stream(beats)[0]
    expect(packet, m.EventPacket(9, hits((pixel(1, 1), 10, 1))), "upper half")


@test
def truncated_stream_rejected():
    try:
        m.parse_stream(m.event_beats(1, hits((0, 1, 1), (5, 1, 1), (9, 1, 1)))[:-1])
    except m.StreamError:
        return
    raise AssertionError("a cut packet parsed")


# Registers and stream order

@test
def registers_and_readback():
    stream = (
        m.write_beats(0, m.WEIGHT_SECOND, 0xFFFF_FF23)
        + m.write_beats(0, m.ID, 0)
        + m.write_beats(0, m.EVENTS_IN, 5)
        + m.write_beats(1, 17, 0xF123_4567)
        + m.write_beats(2, 4095, 0x8000_0001)
        + sum((m.readback_beats(0, address) for address in
               (m.ID, m.WEIGHT_SECOND, m.WEIGHT_THIRD, m.EVENTS_IN, 0x003, 0xFFF)), [])
        + m.readback_beats(1, 17)
        + m.readback_beats(2, 4095)
    )
    kinematic, lane = m.run_stream(stream)
    expect(kinematic, [], "no kinematic beats")
    expect(lane, [m.response_beat(0, m.ID, 0x45525501), m.response_beat(0, m.WEIGHT_SECOND, 0x23),
                  m.response_beat(0, m.WEIGHT_THIRD, 0x40), m.response_beat(0, m.EVENTS_IN, 0),
                  m.response_beat(0, 0x003, 0), m.response_beat(0, 0xFFF, 0),
                  m.response_beat(1, 17, 0xF123_4567), m.response_beat(2, 4095, 0x8000_0001)],
           "responses")
    expect(lane[0], 0x2000_0000_4552_5501, "ID response beat")


def table_setup(pixels):
    beats = []
    for index in pixels:
        beats += m.write_beats(1, index, depth_word(0, 0xFFFF))
        for row in range(16):
            beats += m.write_beats(2, index * 16 + row, gain_word(0x4000, 0))
    return beats


@test
def weight_write_between_events():
    pixels = [pixel(2, 3), pixel(5, 3), pixel(5, 6)]
    event = hits((pixels[0], 200, 41), (pixels[1], 150, 41), (pixels[2], 312, 73))
    stream = (table_setup(pixels) + m.event_beats(1, event) + m.write_beats(0, m.WEIGHT_SECOND, 1)
              + m.event_beats(2, event) + m.readback_beats(0, m.WEIGHT_SECOND))
    kinematic, lane = m.run_stream(stream)
    expect(kinematic, [], "no kinematic beats")
    expect(len(lane), 7, "two records and a response")
    expect(lane[2] >> 32, 37442, "first event at weight 0x40")
    expect(lane[5] >> 32, (387 * 387) >> 8, "second event at weight 1")
    expect(lane[6], m.response_beat(0, m.WEIGHT_SECOND, 1), "weight readback")


@test
def table_write_between_events():
    pixels = [pixel(0, 0), pixel(9, 0)]
    event = hits((pixels[0], 200, 0), (pixels[1], 400, 0))
    stream = (table_setup(pixels) + m.event_beats(1, event)
              + m.write_beats(2, pixels[1] * 16, gain_word(0x4000, 100))
              + m.event_beats(2, event) + m.readback_beats(0, m.SPLIT_DROPS))
    kinematic, lane = m.run_stream(stream)
    expect(kinematic[2] & 0xFFFF, 600, "total before the write")
    expect(kinematic[5] & 0xFFFF, 700, "total after the write")
    expect(kinematic[0], 0x1000_0002_0000_0001, "kinematic beat 0, first is 0")
    expect(lane, [m.response_beat(0, m.SPLIT_DROPS, 0)], "split drops")


@test
def kinematic_drop_counted():
    pixels = [pixel(0, 0), pixel(9, 0)]
    stream = table_setup(pixels) + m.event_beats(1, hits((pixels[0], 60, 0), (pixels[1], 80, 0)))
    eru = m.Eru()
    kinematic, lane = eru.run(stream)
    expect((kinematic, lane, eru.kinematic_drops, eru.records_out), ([], [], 1, 0), "drop")


@test
def unwritten_table_word_raises():
    try:
        m.run_stream(m.event_beats(1, hits((0, 60, 0), (9, 80, 0))))
    except m.UnknownTableWord:
        return
    raise AssertionError("an unwritten table word was read")


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=1, file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
