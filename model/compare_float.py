#!/usr/bin/env python3
# Fixed-point scorer against floating point

import argparse
import sys
import time
from itertools import permutations
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import eru_model as m

# The set assumes a 2 mm pixel pitch and a crystal 8 pitches deep, so depth 0 to 127
# spans the full thickness. Both values only shape the random set.
PITCH_CM = 0.2
THICKNESS = 8.0
DENSITY = 5.78

# Mass attenuation of CdZnTe in cm2/g: energy, incoherent, photoelectric, pair
ATTENUATION = np.array([
    [100, 0.130, 2.600, 0.0],
    [150, 0.125, 0.950, 0.0],
    [200, 0.118, 0.450, 0.0],
    [300, 0.104, 0.155, 0.0],
    [400, 0.094, 0.075, 0.0],
    [500, 0.086, 0.045, 0.0],
    [662, 0.076, 0.023, 0.0],
    [800, 0.070, 0.015, 0.0],
    [1000, 0.063, 0.0095, 0.0],
    [1500, 0.051, 0.0045, 0.0012],
    [2000, 0.044, 0.0029, 0.0035],
    [3000, 0.035, 0.0017, 0.0075],
    [4000, 0.029, 0.0012, 0.0110],
    [5000, 0.025, 0.0009, 0.0140],
])

THRESHOLD_KEV = 15.0
MAX_STEPS = 8
SATURATED = 32767 / 4096


def log_interpolate(energy, column):
    table = ATTENUATION[:, column]
    values = np.interp(np.log(energy), np.log(ATTENUATION[:, 0]), np.log(np.maximum(table, 1e-9)))
    below = energy < ATTENUATION[0, 0]
    if column == 2:
        # Extend the photoelectric cross-section below the table with an E^-3 slope
        values = np.where(below, np.log(table[0]) - 3.0 * np.log(energy / ATTENUATION[0, 0]), values)
    result = np.exp(values)
    if column == 3:
        result = np.where(energy > 1022, result, 0.0)
    return result


def sample_klein_nishina(energy, rng):
    ratio = energy / m.ELECTRON_MASS
    cosine = np.empty_like(energy)
    pending = np.arange(energy.size)
    while pending.size:
        trial = rng.uniform(-1.0, 1.0, pending.size)
        p = 1.0 / (1.0 + ratio[pending] * (1.0 - trial))
        weight = p * p * (p + 1.0 / p - (1.0 - trial * trial)) / 2.0
        accepted = rng.uniform(0.0, 1.0, pending.size) < weight
        cosine[pending[accepted]] = trial[accepted]
        pending = pending[~accepted]
    return cosine


def rotate(direction, cosine, rng):
    sine = np.sqrt(np.maximum(0.0, 1.0 - cosine * cosine))
    azimuth = rng.uniform(0.0, 2 * np.pi, cosine.size)
    reference_axis = np.where(np.abs(direction[:, :1]) < 0.9, [[1.0, 0.0, 0.0]], [[0.0, 1.0, 0.0]])
    u = np.cross(direction, reference_axis)
    u /= np.linalg.norm(u, axis=1, keepdims=True)
    v = np.cross(direction, u)
    turned = (cosine[:, None] * direction
              + sine[:, None] * (np.cos(azimuth)[:, None] * u + np.sin(azimuth)[:, None] * v))
    return turned / np.linalg.norm(turned, axis=1, keepdims=True)


def transport(count, rng):
    source = np.where(rng.uniform(size=count) < 0.4, 662.0, rng.uniform(1300.0, 4400.0, count))
    energy = source.copy()
    position = np.column_stack([rng.uniform(0, m.COLUMNS, count), rng.uniform(0, m.ROWS, count),
                                np.zeros(count)])
    polar = np.arccos(rng.uniform(0.5, 1.0, count))
    azimuth = rng.uniform(0, 2 * np.pi, count)
    direction = np.column_stack([np.sin(polar) * np.cos(azimuth), np.sin(polar) * np.sin(azimuth),
                                 np.cos(polar)])
    alive = np.ones(count, bool)
    deposits = np.zeros((count, MAX_STEPS, 4))
    steps = np.zeros(count, int)

    for step in range(MAX_STEPS):
        index = np.flatnonzero(alive)
        if index.size == 0:
            break

        # Move to the next interaction or out of the crystal
        here = energy[index]
        compton = log_interpolate(here, 1)
        photo = log_interpolate(here, 2)
        pair = log_interpolate(here, 3)
        total = compton + photo + pair
        distance = rng.exponential(1.0, index.size) / (total * DENSITY * PITCH_CM)
        moved = position[index] + distance[:, None] * direction[index]
        inside = ((moved[:, 0] >= 0) & (moved[:, 0] < m.COLUMNS) & (moved[:, 1] >= 0)
                  & (moved[:, 1] < m.ROWS) & (moved[:, 2] >= 0) & (moved[:, 2] < THICKNESS))
        alive[index[~inside]] = False
        index, moved, here = index[inside], moved[inside], here[inside]
        compton, photo, total = compton[inside], photo[inside], total[inside]
        position[index] = moved

        # Choose the process and deposit its energy
        draw = rng.uniform(0, 1, index.size) * total
        is_compton = draw < compton
        is_photo = ~is_compton & (draw < compton + photo)
        is_pair = ~is_compton & ~is_photo
        deposit = np.where(is_photo, here, np.where(is_pair, here - 1022.0, 0.0))
        scattered = index[is_compton]
        if scattered.size:
            cosine = sample_klein_nishina(energy[scattered], rng)
            after = energy[scattered] / (1 + energy[scattered] / m.ELECTRON_MASS * (1 - cosine))
            deposit[is_compton] = energy[scattered] - after
            energy[scattered] = after
            direction[scattered] = rotate(direction[scattered], cosine, rng)
        deposits[index, step, :3] = moved
        deposits[index, step, 3] = deposit
        steps[index] = step + 1
        alive[index[~is_compton]] = False
        energy[index[~is_compton]] = 0.0

    return source, deposits, steps, energy


def build_events(count, rng):
    source, deposits, steps, escaped = transport(count, rng)

    # Add the energy resolution and drop hits under the trigger threshold
    energy = deposits[:, :, 3]
    sigma = 2.8 * np.sqrt(np.maximum(energy, 1.0) / 662.0)
    measured = np.rint(energy + rng.normal(0.0, 1.0, energy.shape) * sigma).astype(np.int64)
    triggered = (np.arange(MAX_STEPS)[None, :] < steps[:, None]) & (measured >= THRESHOLD_KEV)
    pixels = (deposits[:, :, 1].astype(np.int64) * m.COLUMNS + deposits[:, :, 0].astype(np.int64))
    depths = np.minimum((deposits[:, :, 2] * 16).astype(np.int64), 127)
    full = ((escaped == 0.0) & (triggered.sum(axis=1) == steps)
            & (np.abs(energy.sum(axis=1) - source) < 1e-6))

    events = []
    for history in np.flatnonzero(triggered.sum(axis=1) >= 3):
        kept = np.flatnonzero(triggered[history])

        # Read hits out in pixel order, as the front end does
        hits = sorted(zip(pixels[history, kept].tolist(), kept.tolist(),
                          depths[history, kept].tolist(), measured[history, kept].tolist()))
        packet = [m.Hit(depth, amplitude, pixel) for pixel, _, depth, amplitude in hits]
        interactions = m.split_event(packet)
        if len(interactions) not in (3, 4):
            continue
        corrected = [m.Corrected(part.pixel % m.COLUMNS, part.pixel // m.COLUMNS, part.drift,
                                 min(part.amplitude, 8191)) for part in interactions]
        truth = -1
        if len(interactions) == len(hits):
            order = [step for _, step, _, _ in hits]
            truth = order.index(min(order))
        events.append((corrected, source[history], truth, bool(full[history])))
    return events


def exact_isqrt(values):
    root = np.floor(np.sqrt(values.astype(np.float64))).astype(np.int64)
    root = np.where(root * root > values, root - 1, root)
    return np.where((root + 1) * (root + 1) <= values, root + 1, root)


def leading_one(values):
    _, exponent = np.frexp(values.astype(np.float64))
    leading = exponent.astype(np.int64) - 1
    leading = np.where((values >> np.maximum(leading, 0)) == 0, leading - 1, leading)
    return np.where((values >> np.minimum(leading + 1, 62)) != 0, leading + 1, leading)


def shift_array(values, amount):
    left = values << np.clip(amount, 0, 62)
    right = values >> np.clip(-amount, 0, 62)
    return np.where(amount >= 0, left, right)


def normalise_array(residual, product, use_reciprocal):
    safe = np.maximum(product, 1)
    leading = leading_one(safe)
    limited = np.clip(residual, -(1 << 23), 1 << 23)
    scaled = np.where(leading <= 20, shift_array(limited, 20 - leading),
                      shift_array(residual, 20 - leading))
    scaled = np.clip(scaled, -(1 << 23), (1 << 23) - 1)
    if use_reciprocal:
        index = shift_array(safe, 6 - leading) & 63
        normal = (scaled * np.array(m.RECIPROCALS, np.int64)[index]) >> 23
    else:
        normal = scaled >> 8
    normal = np.clip(normal, -32767, 32767)
    return np.where(product == 0, 32767, normal)


def score_group(events, weights):
    size = len(events[0][0])
    points = np.array([[part.point() for part in corrected] for corrected, *_ in events], np.int64)
    energies = np.array([[part.energy for part in corrected] for corrected, *_ in events], np.int64)
    orderings = np.array(list(permutations(range(size))))

    difference = points[:, None, :, :] - points[:, :, None, :]
    lengths = exact_isqrt(16 * (difference * difference).sum(axis=3))

    fixed = {True: 0, False: 0}
    exact = 0.0
    rounded = 0.0
    for position in range(1, size - 1):
        a, b, c = orderings[:, position - 1], orderings[:, position], orderings[:, position + 1]
        weight = weights[position - 1]
        d_in = difference[:, a, b]
        d_out = difference[:, b, c]
        length_in = lengths[:, a, b]
        length_out = lengths[:, b, c]
        energy = energies[:, orderings[:, position:]].sum(axis=2)
        vertex = energies[:, b]
        after = energy - vertex

        # Fixed point, exactly as the lanes compute it
        dot = (d_in * d_out).sum(axis=2)
        q = energy * after
        residual = 16 * dot * q - (q - m.ELECTRON_MASS * vertex) * length_in * length_out
        product = length_in * length_out * q
        for use_reciprocal in (True, False):
            normal = normalise_array(residual, product, use_reciprocal)
            fixed[use_reciprocal] = fixed[use_reciprocal] + ((normal * normal * weight) >> 8)

        # Floating point from real lengths and energies
        norms = (np.linalg.norm(d_in.astype(np.float64), axis=2)
                 * np.linalg.norm(d_out.astype(np.float64), axis=2))
        energy_product = (energy * after).astype(np.float64)
        valid = (norms > 0) & (energy_product > 0)
        geometric = dot / np.where(valid, norms, 1.0)
        compton = 1.0 - m.ELECTRON_MASS * vertex / np.where(valid, energy_product, 1.0)
        deviation = np.where(valid, geometric - compton, SATURATED)
        exact = exact + weight * deviation * deviation

        # Floating point again, from the precompute's floored lengths
        floored = (length_in * length_out).astype(np.float64) / 16.0
        valid = (floored > 0) & (energy_product > 0)
        deviation = np.where(valid, dot / np.where(valid, floored, 1.0) - compton, SATURATED)
        rounded = rounded + weight * deviation * deviation

    return orderings, fixed[True], fixed[False], exact, rounded


def cross_check(events, orderings, scores, shift_scores, weights):
    for row, (corrected, *_) in enumerate(events):
        pairs = m.pair_table([part.point() for part in corrected])
        energies = [part.energy for part in corrected]
        for use_reciprocal, table in ((True, scores), (False, shift_scores)):
            expected = [m.score_ordering(pairs, energies, tuple(ordering), weights, use_reciprocal)
                        for ordering in orderings]
            choice = m.score_event(corrected, weights[0], weights[1], use_reciprocal)
            if expected != table[row].tolist() or choice.index != int(np.argmin(table[row])):
                raise SystemExit("vectorised scorer disagrees with the model on %r" % corrected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=100000)
    parser.add_argument("--weight-second", type=int, default=m.WEIGHT_RESET)
    parser.add_argument("--weight-third", type=int, default=m.WEIGHT_RESET)
    parser.add_argument("--check", type=int, default=2000,
                        help="events per group scored again by the model")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    weights = (arguments.weight_second, arguments.weight_third)
    start = time.time()

    # Generate events until the set is full
    events = []
    photons = 0
    while len(events) < arguments.events:
        events += build_events(200000, rng)
        photons += 200000
        print("generated %d events from %d photons (%.0f s)"
              % (min(len(events), arguments.events), photons, time.time() - start), flush=True)
    events = events[:arguments.events]

    totals = {}
    for size in (3, 4):
        group = [event for event in events if len(event[0]) == size]
        if not group:
            raise SystemExit("the set holds no %d-interaction event" % size)
        orderings, scores, shift_scores, exact, rounded = score_group(group, weights)
        cross_check(group[:arguments.check], orderings, scores, shift_scores, weights)
        print("scored %d %d-interaction events, %d cross-checked against the model (%.0f s)"
              % (len(group), size, min(len(group), arguments.check), time.time() - start),
              flush=True)

        picks = {name: np.argmin(table, axis=1)
                 for name, table in (("fixed", scores), ("shift", shift_scores), ("exact", exact),
                                     ("floored", rounded))}
        chosen = {name: orderings[pick] for name, pick in picks.items()}
        rows = np.arange(len(group))
        least = exact[rows, picks["exact"]]
        source = np.array([event[1] for event in group])
        truth = np.array([event[2] for event in group])
        full = np.array([event[3] for event in group])
        for name in ("fixed", "shift"):
            first = chosen[name][:, 0] == chosen["exact"][:, 0]
            both = first & (chosen[name][:, 1] == chosen["exact"][:, 1])
            totals.setdefault(name + "_first", []).append(first)
            totals.setdefault(name + "_first_second", []).append(both)
            totals.setdefault(name + "_first_662", []).append(first[source == 662.0])
            totals.setdefault(name + "_first_high", []).append(first[source != 662.0])
            totals.setdefault(name + "_first_full_absorption", []).append(first[full])
            totals.setdefault(name + "_first_%d" % size, []).append(first)
            excess = exact[rows, picks[name]] - least
            totals.setdefault(name + "_miss_near_tie", []).append(
                (excess <= 0.1 * least)[~first])
        totals.setdefault("floored_first", []).append(chosen["floored"][:, 0] == chosen["exact"][:, 0])
        totals.setdefault("fixed_floored_first", []).append(
            chosen["fixed"][:, 0] == chosen["floored"][:, 0])
        known = full & (truth >= 0)
        for name in ("exact", "fixed", "shift"):
            totals.setdefault(name + "_true_first", []).append(
                chosen[name][known, 0] == truth[known])
        totals.setdefault("size_%d" % size, []).append(np.ones(len(group), bool))
        totals.setdefault("full_absorption", []).append(full)

    def rate(name):
        values = np.concatenate(totals[name])
        return values.mean() if values.size else float("nan"), values.size

    print("FIGURE events %d" % len(events))
    for size, name in ((3, "three"), (4, "four")):
        print("FIGURE events_%s %d" % (name, sum(len(event[0]) == size for event in events)))
    print("FIGURE events_full_absorption %d" % int(np.concatenate(totals["full_absorption"]).sum()))
    for name in ("first", "first_second", "first_3", "first_4", "first_662", "first_high",
                 "first_full_absorption"):
        for scorer in ("fixed", "shift"):
            print("FIGURE %s_%s_agreement %.4f" % (scorer, name, rate(scorer + "_" + name)[0]))
    for name in ("floored_first", "fixed_floored_first"):
        print("FIGURE %s_agreement %.4f" % (name, rate(name)[0]))
    for scorer in ("fixed", "shift"):
        value, size = rate(scorer + "_miss_near_tie")
        print("FIGURE %s_misses_within_10_percent %.4f of %d" % (scorer, value, size))
    for name in ("exact", "fixed", "shift"):
        value, size = rate(name + "_true_first")
        print("FIGURE %s_true_first %.4f of %d" % (name, value, size))
    print("FIGURE seconds %.0f" % (time.time() - start))


if __name__ == "__main__":
    main()
