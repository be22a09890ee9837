#!/usr/bin/env python3
# ERU model vectors

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eru_model as m

ROOT = Path(__file__).resolve().parent.parent

# RECORDS_OUT and KINEMATIC_DROPS depend on timing, so they are never read back
READABLE = [m.ID, m.WEIGHT_SECOND, m.WEIGHT_THIRD, m.EVENTS_IN, m.MALFORMED, m.SPLIT_DROPS,
            0x003, 0x00F, 0x015, 0x7FF, 0xFFF]
UNWRITABLE = [m.ID, m.EVENTS_IN, m.MALFORMED, m.SPLIT_DROPS, 0x003, 0x100, 0xFFF]


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.depth = {}
        self.gain = {}
        self.timestamp = rng.getrandbits(32)
        self.counts = Counter()

    def junk(self, width):
        return self.rng.getrandbits(width) if self.rng.random() < 0.5 else 0

    def write(self, target, address, data):
        header, second = m.write_beats(target, address, data)
        header |= self.junk(32) | (self.junk(12) << 48)
        second |= self.junk(32) << 32
        self.beats += [header, second]
        if target == m.TARGET_DEPTH:
            self.depth[address] = data
        elif target == m.TARGET_GAIN:
            self.gain[address] = data
        self.counts["write"] += 1

    def readback(self, target, address):
        header = m.readback_beats(target, address)[0]
        self.beats.append(header | self.junk(32) | (self.junk(12) << 48))
        self.counts["readback"] += 1

    def event(self, hits):
        self.timestamp = (self.timestamp + self.rng.randint(1, 5000)) & m.MASK32
        beats = m.event_beats(self.timestamp, hits)
        beats[0] |= self.junk(24) << 36
        if len(hits) % 2:
            beats[-1] |= self.junk(32) << 32
        self.beats += beats


# Tables

def depth_word(rng):
    t0 = rng.randint(0, 400)
    slope = rng.randint(0x0600, 0x1800)
    return t0 | (slope << 12) | (rng.getrandbits(4) << 28)


def gain_word(rng, style):
    if style == "dead":
        gain, offset = rng.randint(0x0100, 0x0800), rng.randint(-4000, -2000)
    elif style == "hot":
        gain, offset = rng.randint(0xC000, 0xFFFF), rng.randint(0, 300)
    else:
        gain, offset = rng.randint(0x3000, 0x5000), rng.randint(-3, 3)
    return gain | ((offset & 0xFFFF) << 16)


def pixel_set(rng):
    # Blocks at both sides of the row wrap, so 43 and 44 test that it is not adjacency
    corners = [(20, 0), (0, 1)]
    while len(corners) < 6:
        corner = (rng.randint(0, m.COLUMNS - 2), rng.randint(0, m.ROWS - 2))
        if all(abs(corner[0] - c) > 3 or abs(corner[1] - r) > 3 for c, r in corners):
            corners.append(corner)
    blocks = [[(r + dr) * m.COLUMNS + c + dc for dr in (0, 1) for dc in (0, 1)] for c, r in corners]
    return blocks


def load_tables(stream, pixels):
    rng = stream.rng
    styles = {pixel: "normal" for pixel in pixels}
    styles[rng.choice(pixels)] = "dead"
    styles[rng.choice(pixels)] = "hot"
    for pixel in pixels:
        stream.write(m.TARGET_DEPTH, pixel, depth_word(rng))
        for row in range(16):
            stream.write(m.TARGET_GAIN, pixel * 16 + row, gain_word(rng, styles[pixel]))


# Events

def drift_for(stream, pixel):
    word = stream.depth[pixel]
    t0, slope = word & 0xFFF, (word >> 12) & 0xFFFF
    top = min(4095, t0 + (140 << 16) // slope)
    return stream.rng.randint(max(0, t0 - 20), top)


def amplitude(rng):
    return min(4095, int(10 * (410 ** rng.random())))


def make_hits(stream, blocks, wanted):
    rng = stream.rng
    while True:
        count = rng.randint(max(1, wanted), 8) if wanted <= 4 else rng.randint(wanted, 8)
        chosen = rng.sample(blocks, min(len(blocks), max(1, wanted)))
        pool = [pixel for block in chosen for pixel in block]
        pixels = [rng.choice(block) for block in chosen]
        pixels += [rng.choice(pool) for _ in range(count - len(pixels))]
        rng.shuffle(pixels)
        level = amplitude(rng)
        tie = rng.random() < 0.15
        hits = [m.Hit(drift_for(stream, pixel), level if tie else amplitude(rng), pixel)
                for pixel in pixels]

        # Give some events tiny deposits, so that P falls below 2^20
        if wanted > 2 and rng.random() < 0.25:
            hits = [m.Hit(hit.drift, rng.randint(1, 5), hit.pixel) for hit in hits]

        # Give some two-interaction events low, balanced deposits that fail both ways
        if wanted == 2 and rng.random() < 0.3:
            level = rng.randint(15, 120)
            hits = [m.Hit(drift_for(stream, pixel), int(level * rng.uniform(0.8, 1.25)), pixel)
                    for pixel in pixels[:2]]
        if len(m.split_event(hits)) == wanted:
            return hits


def malformed(stream):
    rng = stream.rng
    choice = rng.randrange(7)
    if choice == 0:
        kind = rng.choice([0, 4, 5, 7, 8, 11, 15])
        stream.beats.append((kind << 60) | rng.getrandbits(60))
    elif choice == 1:
        count = rng.choice([0, 9, 12, 15])
        stream.beats.append((1 << 60) | (count << 32) | rng.getrandbits(32))
    elif choice == 2:
        hits = [m.Hit(rng.getrandbits(12), rng.getrandbits(12), rng.randint(0, 241))
                for _ in range(rng.randint(1, 8))]
        rng.choice(hits).pixel = rng.randint(242, 255)
        stream.event(hits)
    elif choice == 3:
        stream.beats += m.write_beats(rng.randint(3, 15), rng.getrandbits(12), rng.getrandbits(32))
    elif choice == 4:
        stream.beats += m.readback_beats(rng.randint(3, 15), rng.getrandbits(12))
    elif choice == 5:
        stream.beats += m.write_beats(m.TARGET_DEPTH, rng.randint(256, 4095), rng.getrandbits(32))
    else:
        stream.beats += m.readback_beats(m.TARGET_DEPTH, rng.randint(256, 4095))
    stream.counts["malformed"] += 1


def configuration(stream, pixels):
    rng = stream.rng
    choice = rng.randrange(9)
    if choice == 0:
        address = rng.choice([m.WEIGHT_SECOND, m.WEIGHT_THIRD])
        value = rng.choice([0, 1, 0x40, 0xFF, rng.getrandbits(8)])
        stream.write(m.TARGET_REGISTER, address, value | (stream.junk(24) << 8))
        if rng.random() < 0.5:
            stream.readback(m.TARGET_REGISTER, address)
    elif choice == 1:
        stream.write(m.TARGET_REGISTER, rng.choice(UNWRITABLE), rng.getrandbits(32))
    elif choice == 2:
        stream.readback(m.TARGET_REGISTER, rng.choice(READABLE))
    elif choice == 3:
        pixel = rng.choice(pixels)
        if rng.random() < 0.5:
            stream.readback(m.TARGET_DEPTH, pixel)
        stream.write(m.TARGET_DEPTH, pixel, depth_word(rng))
        stream.readback(m.TARGET_DEPTH, pixel)
    elif choice == 4:
        address = rng.choice(pixels) * 16 + rng.randrange(16)
        stream.write(m.TARGET_GAIN, address, gain_word(rng, "normal"))
        if rng.random() < 0.5:
            stream.readback(m.TARGET_GAIN, address)
    elif choice == 5:
        stream.readback(m.TARGET_GAIN, rng.choice(sorted(stream.gain)))
    elif choice == 6:
        stream.readback(m.TARGET_DEPTH, rng.choice(sorted(stream.depth)))
    else:
        malformed(stream)


def build(seed, events):
    rng = random.Random(seed)
    stream = Stream(rng)
    blocks = pixel_set(rng)
    pixels = sorted(pixel for block in blocks for pixel in block)

    # Read the reset values, then load the tables
    for address in (m.ID, m.WEIGHT_SECOND, m.WEIGHT_THIRD, m.EVENTS_IN):
        stream.readback(m.TARGET_REGISTER, address)
    load_tables(stream, pixels)
    for address in (0x0F2, 0x0FF):
        stream.write(m.TARGET_DEPTH, address, rng.getrandbits(32))
        stream.readback(m.TARGET_DEPTH, address)

    sizes = [2] * 35 + [3] * 25 + [4] * 25 + [1] * 7 + [5] * 5 + [6] * 3
    for _ in range(events):
        wanted = rng.choice(sizes)
        stream.event(make_hits(stream, blocks, wanted))
        stream.counts["interactions %d" % wanted] += 1
        if rng.random() < 0.2:
            configuration(stream, pixels)

    for address in (m.EVENTS_IN, m.MALFORMED, m.SPLIT_DROPS, m.WEIGHT_SECOND, m.WEIGHT_THIRD):
        stream.readback(m.TARGET_REGISTER, address)
    return stream


def classify(residual, product):
    if product == 0:
        return ["total", "zero product"]
    leading = product.bit_length() - 1
    scaled = m.shift(residual, 20 - leading)
    kinds = ["total", "left shift" if leading < 20 else "right shift"]
    if not -(1 << 23) <= scaled < (1 << 23):
        kinds.append("clamped")
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=300)
    parser.add_argument("--output", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    stream = build(arguments.seed, arguments.events)
    eru = m.Eru()
    vertices = Counter()
    m.vertex_observer = lambda residual, product, normal: vertices.update(classify(residual, product))
    eru.run(stream.beats)
    m.vertex_observer = None
    print("built %d input beats" % len(stream.beats))
    for name, value in sorted(stream.counts.items()):
        print("  %-16s %d" % (name, value))
    print("vertices: " + ", ".join("%s %d" % item for item in sorted(vertices.items())))
    print("model: events_in %d, malformed %d, split_drops %d, kinematic_drops %d, records %d"
          % (eru.events_in, eru.malformed, eru.split_drops, eru.kinematic_drops, eru.records_out))

    header = ("// generated by model/make_vectors.py --seed %d --events %d; do not edit\n"
              % (arguments.seed, arguments.events))
    output_lines = ["%d%016x\n" % (path, beat) for path, beats in eru.records for beat in beats]
    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "model_in.hex").write_text(
        header + "".join("%016x\n" % beat for beat in stream.beats))
    (arguments.output / "model_out.hex").write_text(header + "".join(output_lines))
    print("wrote %d input beats and %d output beats (%d kinematic, %d lane path) to %s"
          % (len(stream.beats), len(output_lines), len(eru.kinematic_beats), len(eru.lane_beats),
             arguments.output))


if __name__ == "__main__":
    main()
