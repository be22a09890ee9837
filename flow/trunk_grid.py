#!/usr/bin/env python3
# Trunk grid search

import heapq
import sys

import numpy as np

STEP = 460
TURN = 10000


def read_plan(path):
    plan = {"rows": [], "m4": [], "nets": []}
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "CORE":
                plan["core"] = [int(value) for value in words[1:5]]
            elif kind == "WIDTH":
                plan["width"] = {"met4": int(words[1]), "met5": int(words[2])}
                plan["spacing"] = {"met4": int(words[3]), "met5": int(words[4])}
            elif kind == "ROW":
                plan["rows"].append(int(words[1]))
            elif kind == "M4":
                plan["m4"].append((words[1], [int(value) for value in words[2:6]]))
            elif kind == "NET":
                net = {"name": words[1], "pins": []}
                plan["nets"].append(net)
            elif kind == "PIN":
                net["pins"].append({"name": words[1], "candidates": []})
            elif kind == "CAND":
                net["pins"][-1]["candidates"].append((int(words[1]), int(words[2]), int(words[3])))
            else:
                raise SystemExit(f"trunk grid: unknown line '{line.strip()}'")
    return plan


class Grid:
    def __init__(self, plan):
        self.x0, self.y0, x1, y1 = plan["core"]
        self.columns = (x1 - self.x0) // STEP + 1
        self.cells = (y1 - self.y0) // STEP + 1
        self.rows = sorted(plan["rows"])
        self.width = plan["width"]
        self.spacing = plan["spacing"]
        self.m4 = np.zeros((self.columns, self.cells), dtype=np.int32)
        self.reserved = np.zeros((self.columns, self.cells), dtype=np.int32)
        self.m5 = np.zeros((len(self.rows), self.columns), dtype=np.int32)
        # A met4 shape of another owner keeps a drop's centre this far off: half the drop, the double spacing,
        # and the extra half of a via pad
        self.m4_keep = self.width["met4"] // 2 + self.spacing["met4"] + 300
        self.m5_keep = self.width["met5"] + self.spacing["met5"]
        self.m4_sum = None
        self.reserved_sum = None

    def update_sums(self, a0=0, a1=None):
        """Running counts of taken cells up each column, for constant-time checks of a column stretch."""
        a1 = self.columns - 1 if a1 is None else a1
        if self.m4_sum is None:
            self.m4_sum = np.zeros((self.columns, self.cells + 1), dtype=np.int32)
            self.reserved_sum = np.zeros((self.columns, self.cells + 1), dtype=np.int32)
        self.m4_sum[a0:a1 + 1, 1:] = np.cumsum(self.m4[a0:a1 + 1] != 0, axis=1)
        self.reserved_sum[a0:a1 + 1, 1:] = np.cumsum(self.reserved[a0:a1 + 1] != 0, axis=1)

    def column(self, x):
        return int(round((x - self.x0) / STEP))

    def column_x(self, column):
        return self.x0 + column * STEP

    def cell(self, y):
        return int(round((y - self.y0) / STEP))

    def paint_m4(self, box, owner, keep=None, layer=None):
        keep = self.m4_keep if keep is None else keep
        a0 = max(0, int(np.floor((box[0] - keep - self.x0) / STEP)))
        a1 = min(self.columns - 1, int(np.ceil((box[2] + keep - self.x0) / STEP)))
        b0 = max(0, int(np.floor((box[1] - keep - self.y0) / STEP)))
        b1 = min(self.cells - 1, int(np.ceil((box[3] + keep - self.y0) / STEP)))
        if a1 < a0 or b1 < b0:
            return
        region = (self.m4 if layer is None else layer)[a0:a1 + 1, b0:b1 + 1]
        if owner < 0:
            region[:] = owner
        else:
            region[region >= 0] = owner
        if self.m4_sum is not None:
            self.update_sums(a0, a1)

    def paint_own(self, box, owner):
        """A net's own met4 shape while the net is drawn: its own columns stay open to it, and the cells beside them,
        where its wire would leave a notch, are closed to it and to every other net."""
        keep = self.m4_keep
        c0 = max(0, int(np.floor((box[0] - keep - self.x0) / STEP)))
        c1 = min(self.columns - 1, int(np.ceil((box[2] + keep - self.x0) / STEP)))
        d0 = max(0, int(np.floor((box[1] - keep - self.y0) / STEP)))
        d1 = min(self.cells - 1, int(np.ceil((box[3] + keep - self.y0) / STEP)))
        if c1 >= c0 and d1 >= d0:
            region = self.m4[c0:c1 + 1, d0:d1 + 1]
            region[region == 0] = -owner - 1000000
        a0 = max(0, int(np.ceil((box[0] + self.width["met4"] // 2 - self.x0) / STEP)) - 0)
        a1 = min(self.columns - 1, int(np.floor((box[2] - self.width["met4"] // 2 - self.x0) / STEP)))
        b0 = max(0, int(np.floor((box[1] - self.y0) / STEP)))
        b1 = min(self.cells - 1, int(np.ceil((box[3] - self.y0) / STEP)))
        if a1 >= a0 and b1 >= b0:
            self.m4[a0:a1 + 1, b0:b1 + 1] = owner
        if c1 >= c0:
            self.update_sums(c0, c1)

    def paint_m5(self, row, x_low, x_high, owner):
        keep = self.m5_keep
        a0 = max(0, int(np.floor((x_low - keep - self.x0) / STEP)))
        a1 = min(self.columns - 1, int(np.ceil((x_high + keep - self.x0) / STEP)))
        if a1 < a0:
            return
        region = self.m5[row, a0:a1 + 1]
        region[region >= 0] = owner

    def m4_free(self, column, y_low, y_high, owner):
        if column < 0 or column >= self.columns:
            return False
        b0 = max(0, self.cell(min(y_low, y_high)))
        b1 = min(self.cells - 1, self.cell(max(y_low, y_high)))
        if self.m4_sum[column, b1 + 1] != self.m4_sum[column, b0]:
            strip = self.m4[column, b0:b1 + 1]
            if not np.all((strip == 0) | (strip == owner)):
                return False
        if self.reserved_sum[column, b1 + 1] == self.reserved_sum[column, b0]:
            return True
        strip = self.reserved[column, b0:b1 + 1]
        return bool(np.all((strip == 0) | (strip == owner)))

    def m5_free(self, row, column, owner):
        value = self.m5[row, column]
        return value == 0 or value == owner


def search(grid, sources, targets, owner, box):
    """Cheapest path on the grid from any source state to any target state.
    A state is (row, column, axis) with axis 0 along a met5 row and 1 along a met4 column. Sources and targets
    map states to the cost of entering or leaving there."""
    c_low, c_high, r_low, r_high = box
    rows = grid.rows
    frontier = []
    best = {}
    parent = {}
    t_c0 = min(state[1] for state in targets)
    t_c1 = max(state[1] for state in targets)
    t_y0 = min(rows[state[0]] for state in targets)
    t_y1 = max(rows[state[0]] for state in targets)

    def estimate(state):
        column = state[1]
        y = rows[state[0]]
        return (max(t_c0 - column, column - t_c1, 0) * STEP) + max(t_y0 - y, y - t_y1, 0)

    for state, cost in sources.items():
        best[state] = cost
        parent[state] = None
        heapq.heappush(frontier, (cost + estimate(state), cost, state))
    while frontier:
        _, cost, state = heapq.heappop(frontier)
        if cost > best.get(state, 1 << 62):
            continue
        if state in targets:
            path = [state]
            while parent[path[-1]] is not None:
                path.append(parent[path[-1]])
            return cost + targets[state], path[::-1]
        row, column, axis = state
        moves = []
        other = (row, column, 1 - axis)
        moves.append((other, TURN))
        if axis == 0:
            for step in (-1, 1):
                next_column = column + step
                if c_low <= next_column <= c_high and grid.m5_free(row, next_column, owner):
                    moves.append(((row, next_column, 0), STEP))
        else:
            for step in (-1, 1):
                next_row = row + step
                if r_low <= next_row <= r_high and \
                        grid.m4_free(column, rows[row], rows[next_row], owner):
                    moves.append(((next_row, column, 1), abs(rows[next_row] - rows[row])))
        for next_state, step_cost in moves:
            total = cost + step_cost
            if total < best.get(next_state, 1 << 62):
                best[next_state] = total
                parent[next_state] = state
                heapq.heappush(frontier, (total + estimate(next_state), total, next_state))
    return None


def pin_states(grid, pin, owner, reach_rows):
    """Grid states that a pin reaches by a straight met4 drop from one of its candidates, with the drop's cost."""
    states = {}
    import bisect
    for index, (dx, py, _) in enumerate(pin["candidates"]):
        column = grid.column(dx)
        at = bisect.bisect_left(grid.rows, py)
        for row in range(max(0, at - reach_rows), min(len(grid.rows), at + reach_rows)):
            if not grid.m4_free(column, py, grid.rows[row], owner):
                continue
            cost = abs(grid.rows[row] - py) + index * 200
            state = (row, column, 1)
            if cost < states.get(state, (1 << 62, 0))[0]:
                states[state] = (cost, index)
    return states


def route_net(grid, net, owner, margin_columns, margin_rows):
    pins = net["pins"]
    access = [pin_states(grid, pin, owner, 3) for pin in pins]
    if any(not states for states in access):
        missing = [pins[i]["name"] for i, states in enumerate(access) if not states]
        return None, "no straight drop from " + " ".join(missing)
    tree = {}
    chosen = {}
    # Start from the first pin's cheapest state
    start = min(access[0].items(), key=lambda item: item[1][0])
    dx, py, _ = pins[0]["candidates"][start[1][1]]
    paint_runs(grid, [("m4", dx, min(py, grid.rows[start[0][0]]), max(py, grid.rows[start[0][0]]))], owner)
    tree[start[0]] = 0
    chosen[0] = (start[0], start[1][1])
    segments = []
    left = list(range(1, len(pins)))
    while left:
        # Connect the nearest pin next
        def distance(index):
            pin_row = min(state[0] for state in access[index])
            pin_column = min(state[1] for state in access[index])
            return min(abs(state[0] - pin_row) * 10000 + abs(state[1] - pin_column) * STEP for state in tree)
        left.sort(key=distance)
        index = left.pop(0)
        columns = [state[1] for state in tree] + [state[1] for state in access[index]]
        row_list = [state[0] for state in tree] + [state[0] for state in access[index]]
        found = None
        for scale in (1, 4):
            box = (max(0, min(columns) - margin_columns * scale), min(grid.columns - 1, max(columns) + margin_columns * scale),
                   max(0, min(row_list) - margin_rows * scale), min(len(grid.rows) - 1, max(row_list) + margin_rows * scale))
            sources = {}
            for state in tree:
                sources[state] = 0
                sources[(state[0], state[1], 1 - state[2])] = TURN
            targets = {state: value[0] for state, value in access[index].items()}
            found = search(grid, sources, targets, owner, box)
            if found:
                break
        if not found:
            return None, "no path to " + pins[index]["name"]
        cost, path = found
        for state in path:
            tree[state] = 0
        segments.append(path)
        paint_runs(grid, path_shapes(grid, path), owner)
        chosen[index] = (path[-1], access[index][path[-1]][1])
        dx, py, _ = pins[index]["candidates"][chosen[index][1]]
        row_y = grid.rows[path[-1][0]]
        paint_runs(grid, [("m4", dx, min(py, row_y), max(py, row_y))], owner)
    return (segments, chosen), ""


def path_shapes(grid, path):
    """Straight runs of a grid path, as ('m5', y, x0, x1) and ('m4', x, y0, y1)."""
    shapes = []
    run = [path[0]]
    for state in path[1:] + [None]:
        last = run[-1]
        if state is not None and state[2] == last[2] and (state[0], state[1]) != (last[0], last[1]):
            run.append(state)
            continue
        first = run[0]
        if (first[0], first[1]) != (last[0], last[1]):
            if first[0] == last[0]:
                x_a = grid.column_x(first[1])
                x_b = grid.column_x(last[1])
                shapes.append(("m5", grid.rows[last[0]], min(x_a, x_b), max(x_a, x_b)))
            else:
                y_a = grid.rows[first[0]]
                y_b = grid.rows[last[0]]
                shapes.append(("m4", grid.column_x(last[1]), min(y_a, y_b), max(y_a, y_b)))
        if state is not None:
            run = [state]
    return shapes


def paint_runs(grid, runs, owner):
    half = grid.width["met4"] // 2
    for run in runs:
        if run[0] == "m4":
            grid.paint_own((run[1] - half, run[2] - 590, run[1] + half, run[3] + 590), owner)


def junctions(runs):
    """Points where a met4 run of the net meets one of its met5 runs. Points closer on a row than a via's cut
    spacing allows share the first one's via, joined to it by a short met4 run."""
    points = set()
    for m4 in (run for run in runs if run[0] == "m4"):
        for m5 in (run for run in runs if run[0] == "m5"):
            if m5[2] <= m4[1] <= m5[3] and m4[2] <= m5[1] <= m4[3]:
                points.add((m4[1], m5[1]))
    kept = set()
    joins = []
    for x, y in sorted(points, key=lambda point: (point[1], point[0])):
        near = [keep for keep in kept if keep[1] == y and abs(keep[0] - x) < 1600]
        if near:
            joins.append(("m4x", y, min(near[0][0], x), max(near[0][0], x)))
        else:
            kept.add((x, y))
    return kept, joins


def notch_fills(runs, vias):
    """Patches over a via pad and a met4 run of the net in the next column but one, whose edges would stand
    0.03 um apart, less than the layer's spacing."""
    fills = []
    for x, y in vias:
        for run in runs:
            if run[0] != "m4" or run[1] == x or abs(run[1] - x) >= 1200:
                continue
            if run[2] - 590 < y < run[3] + 590:
                fills.append(("m4r", min(x - 590, run[1] - 300), y - 590, max(x + 590, run[1] + 300), y + 590))
    return fills


def fresh_grid(plan, owners):
    grid = Grid(plan)
    for kind, box in plan["m4"]:
        if not kind.startswith("reserve:"):
            grid.paint_m4(box, -1)
    for kind, box in plan["m4"]:
        if kind.startswith("reserve:") and kind[8:] in owners:
            grid.paint_m4(box, owners[kind[8:]], keep=grid.width["met4"] // 2 + grid.spacing["met4"],
                          layer=grid.reserved)
    grid.update_sums()
    return grid


def draw_pass(plan, owners, order):
    """Draw the nets in the given order. Returns the result lines, the failed nets and the drawn length."""
    grid = fresh_grid(plan, owners)
    lines = []
    failed = []
    length = 0
    for net in order:
        owner = owners[net["name"]]
        routed, why = route_net(grid, net, owner, margin_columns=400, margin_rows=8)
        if routed is None:
            failed.append(net["name"])
            lines.append(f"FAIL {net['name']} {why}")
            continue
        segments, chosen = routed
        lines.append(f"NET {net['name']}")
        runs = []
        for path in segments:
            runs.extend(path_shapes(grid, path))
        # Drops from each pin's chosen candidate to its grid state
        for index, (state, candidate) in chosen.items():
            dx, py, _ = net["pins"][index]["candidates"][candidate]
            row_y = grid.rows[state[0]]
            lines.append(f"STACK {index} {candidate}")
            if row_y != py:
                runs.append(("m4", dx, min(py, row_y), max(py, row_y)))
        vias, joins = junctions(runs)
        runs.extend(joins)
        runs.extend(notch_fills(runs, vias))
        for shape in runs:
            lines.append(" ".join(str(value) for value in shape))
            if shape[0] == "m4r":
                grid.paint_m4(shape[1:], owner)
                continue
            length += shape[3] - shape[2]
            if shape[0] == "m4":
                half = grid.width["met4"] // 2
                grid.paint_m4((shape[1] - half, shape[2], shape[1] + half, shape[3]), owner)
            elif shape[0] == "m4x":
                half = grid.width["met4"] // 2
                grid.paint_m4((shape[2], shape[1] - half, shape[3], shape[1] + half), owner)
            else:
                grid.paint_m5(grid.rows.index(shape[1]), shape[2], shape[3], owner)
        for x, y in sorted(vias):
            lines.append(f"V4 {x} {y}")
            grid.paint_m4((x - 590, y - 590, x + 590, y + 590), owner)
            grid.paint_m5(grid.rows.index(y), x, x, owner)
    return lines, failed, length


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: trunk_grid.py PLAN RESULT PASSES")
    plan = read_plan(sys.argv[1])
    owners = {net["name"]: number + 1 for number, net in enumerate(plan["nets"])}
    order = list(plan["nets"])
    best = None
    # Draw again with the nets that failed first, as long as a pass draws more nets
    for number in range(1, int(sys.argv[3]) + 1):
        lines, failed, length = draw_pass(plan, owners, order)
        print(f"trunk grid: pass {number}, {len(order) - len(failed)} of {len(order)} nets drawn, "
              f"{length / 1000:.1f} um of wire", flush=True)
        if best is None or len(failed) < len(best[1]):
            best = (lines, failed, length)
        if not failed:
            break
        first = [net for net in order if net["name"] in set(failed)]
        order = first + [net for net in order if net["name"] not in set(failed)]
    lines, failed, length = best
    with open(sys.argv[2], "w") as result:
        result.write("\n".join(lines) + "\n")
    print(f"trunk grid: {len(plan['nets']) - len(failed)} of {len(plan['nets'])} nets drawn, {len(failed)} not")


if __name__ == "__main__":
    main()
