#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_trim.py
# Threshold choice of the always-on clock buffers for skew
# -----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy

CORNERS = ("slow", "fast")
FIGURES = ("clk", "clk_so", "clk_ao", "clk_axi")
TRIMMED = ("clk_ao", "clk_axi")
LEAKAGE_RANK = {"R": 0, "L": 1, "SL": 2}


def fail(message):
    print(f"clock-trim: {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Tables
# =============================================================================

def read_table(path):
    pins, trees, arrivals, moves = [], [], [], {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["pin"] and len(fields) == 4:
            trees.append(fields[1])
            pins.append(fields[2])
            arrivals.append(float(fields[3]))
        elif fields[:1] == ["cell"] and len(fields) >= 4:
            changes = {}
            for item in fields[4:]:
                pin, delta = item.rsplit("=", 1)
                changes[pin] = float(delta)
            moves[(fields[1], fields[3])] = (fields[2], changes)
        else:
            fail(f"{path}, line {number}: cannot read '{line}'")
    if not pins or not moves:
        fail(f"{path} holds no register pins or no cells")
    return pins, trees, numpy.array(arrivals), moves


# =============================================================================
# Skew
# =============================================================================

class Trees:
    def __init__(self, tables, goals):
        pins, trees, _, moves = tables["slow"]
        for corner in CORNERS:
            if tables[corner][0] != pins or set(tables[corner][3]) != set(moves):
                fail("the corners' tables list different pins or cells")
        self.index = {pin: number for number, pin in enumerate(pins)}
        trees = numpy.array(trees)
        self.members = {name: trees == name for name in ("clk_so", "clk_ao", "clk_axi")}
        self.members["clk"] = self.members["clk_so"] | self.members["clk_ao"]
        self.base = {corner: tables[corner][2] for corner in CORNERS}
        self.goals = goals

        # Each move as the pins it shifts and the shift at each corner
        self.moves = {}
        for key, (master, _) in moves.items():
            changed = sorted(set(tables["slow"][3][key][1]) | set(tables["fast"][3][key][1]))
            where = numpy.array([self.index[pin] for pin in changed], dtype=int)
            shift = {corner: numpy.array([tables[corner][3][key][1].get(pin, 0.0) for pin in changed])
                     for corner in CORNERS}
            self.moves[key] = (master, where, shift)
        self.original = {cell: master for (cell, _), (master, _, _) in self.moves.items()}
        # A cell above most of its tree would move the tree against the other
        # clock and the ports, so it keeps its master.
        self.by_cell = {}
        sizes = {name: int(self.members[name].sum()) for name in TRIMMED}
        for key, (_, where, _) in self.moves.items():
            tree = next(name for name in TRIMMED if self.members[name][where].all())
            if len(where) <= sizes[tree] // 2:
                self.by_cell.setdefault(key[0], []).append(key)
        self.pins_of = {cell: set(int(index) for key in keys for index in self.moves[key][1])
                        for cell, keys in self.by_cell.items()}

    def reaches(self, cell):
        return self.pins_of[cell]

    # Registers at either end of the trimmed trees at either corner
    def ends(self, arrivals):
        found = set()
        for corner in CORNERS:
            for name in TRIMMED:
                indices = numpy.flatnonzero(self.members[name])
                values = arrivals[corner][indices]
                found.add(int(indices[values.argmin()]))
                found.add(int(indices[values.argmax()]))
        return found

    def arrivals(self, choice):
        result = {corner: self.base[corner].copy() for corner in CORNERS}
        for cell, flavour in choice.items():
            self.shift(result, cell, flavour, 1.0)
        return result

    def shift(self, arrivals, cell, flavour, sign):
        if flavour != self.original[cell]:
            _, where, shift = self.moves[(cell, flavour)]
            for corner in CORNERS:
                arrivals[corner][where] += sign * shift[corner]

    def skews(self, arrivals):
        figures = {}
        for corner in CORNERS:
            for name in FIGURES:
                values = arrivals[corner][self.members[name]]
                figures[(name, corner)] = float(values.max() - values.min())
        return figures

    # The worst share of a goal first, then the sum of shares over the trimmed
    # trees, then the cells' thresholds, each step lower leaking more. A share
    # within its goal counts as the goal, so the room left buys leakage.
    def cost(self, arrivals, choice):
        figures = self.skews(arrivals)
        shares = [max(1.0, figures[key] / self.goals[key]) for key in figures]
        trimmed = sum(max(1.0, figures[(name, corner)] / self.goals[(name, corner)])
                      for name in TRIMMED for corner in CORNERS)
        leaky = sum(LEAKAGE_RANK[master.rsplit("_", 1)[1]] for master in choice.values())
        return (round(max(shares), 4), round(trimmed, 4), leaky), figures


# =============================================================================
# Search
# =============================================================================

def search(trees):
    choice = dict(trees.original)
    current = trees.arrivals(choice)
    cost, figures = trees.cost(current, choice)
    start = figures
    steps = 0

    def alternatives(cell):
        return [flavour for flavour in {trees.original[cell]} | {key[1] for key in trees.by_cell[cell]}
                if flavour != choice[cell]]

    def apply(arrivals, cell, flavour):
        trial = {corner: arrivals[corner].copy() for corner in CORNERS}
        trees.shift(trial, cell, choice[cell], -1.0)
        trees.shift(trial, cell, flavour, 1.0)
        return trial

    # Single changes while one helps, then pairs whose first change moves a
    # register at either end of a trimmed tree
    while True:
        best = None
        for cell in trees.by_cell:
            for flavour in alternatives(cell):
                trial = apply(current, cell, flavour)
                trial_cost, trial_figures = trees.cost(trial, {**choice, cell: flavour})
                if trial_cost < cost and (best is None or trial_cost < best[0]):
                    best = (trial_cost, trial_figures, [(cell, flavour)], trial)
        if best is None:
            ends = trees.ends(current)
            firsts = [cell for cell in trees.by_cell if trees.reaches(cell) & ends]
            for first in firsts:
                for first_flavour in alternatives(first):
                    middle = apply(current, first, first_flavour)
                    saved = choice[first]
                    choice[first] = first_flavour
                    for cell in trees.by_cell:
                        if cell == first:
                            continue
                        for flavour in alternatives(cell):
                            trial = apply(middle, cell, flavour)
                            trial_cost, trial_figures = trees.cost(trial, {**choice, cell: flavour})
                            if trial_cost < cost and (best is None or trial_cost < best[0]):
                                best = (trial_cost, trial_figures, [(first, first_flavour), (cell, flavour)], trial)
                    choice[first] = saved
        if best is None:
            break
        cost, figures, changes, current = best
        for cell, flavour in changes:
            choice[cell] = flavour
        steps += 1
    return choice, start, figures, steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--limits", required=True, help="TREE:CORNER=PS, one for each tree and corner")
    parser.add_argument("--share", type=float, required=True, help="share of each limit that the trim aims at")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    goals = {}
    for item in arguments.limits.split():
        key, value = item.split("=")
        name, corner = key.split(":")
        goals[(name, corner)] = float(value) * arguments.share
    if set(goals) != {(name, corner) for name in FIGURES for corner in CORNERS}:
        fail(f"limits given for {sorted(goals)}")

    tables = {corner: read_table(getattr(arguments, corner)) for corner in CORNERS}
    trees = Trees(tables, goals)
    choice, start, figures, steps = search(trees)

    swaps = sorted((cell, master) for cell, master in choice.items() if master != trees.original[cell])
    lines = ["# Generated by flow/clock_trim.py from the clock trim tables of the routed layout", "",
             "set clock_trim {"]
    lines += [f"  {{{cell} {master}}}" for cell, master in swaps]
    lines += ["}", ""]
    pathlib.Path(arguments.out).write_text("\n".join(lines))

    for corner in CORNERS:
        text = ", ".join(f"{name} {start[(name, corner)]:.1f} to {figures[(name, corner)]:.1f}"
                         for name in FIGURES)
        print(f"clock-trim: {corner}, skew in ps {text}")
    flavours = {}
    for _, master in swaps:
        flavour = master.rsplit("_", 1)[1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
    print(f"clock-trim: {len(swaps)} of {len(trees.original)} always-on clock cells change threshold "
          f"({', '.join(f'{count} now {flavour}' for flavour, count in sorted(flavours.items()))}) in {steps} steps")


if __name__ == "__main__":
    main()
