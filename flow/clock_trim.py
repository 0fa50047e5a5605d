#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_trim.py
# Thresholds and sizes of the always-on clock cells for skew, chosen exactly
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

import numpy

CORNERS = ("slow", "fast")
FIGURES = ("clk", "clk_so", "clk_ao", "clk_axi")
TRIMMED = ("clk_ao", "clk_axi")

# Loads of one driver that may take a new size
MAX_RESIZED = 3

# Registers whose slack lies further than this above its floor, in ps, bound
# no move: no move shifts a clock that far.
SLACK_ROOM = 30.0


def fail(message, status=1):
    print(f"clock-trim: {message}", file=sys.stderr)
    sys.exit(status)


def parse_limits(text, scale=1.0):
    limits = {}
    for item in text.split():
        match = re.fullmatch(r"(clk|clk_so|clk_ao|clk_axi):(slow|fast)=([0-9.]+)", item)
        if match is None:
            fail(f"cannot read the skew limit '{item}'")
        limits[(match.group(1), match.group(2))] = float(match.group(3)) * scale
    if set(limits) != {(name, corner) for name in FIGURES for corner in CORNERS}:
        fail(f"limits given for {sorted(limits)}")
    return limits


# =============================================================================
# Tables
# =============================================================================

# A table opens with its session's worst slack (setup at the slow corner, hold
# at the fast one) and its floor. It gives each register clock pin's arrival
# and the worst slack of the paths that the register launches and captures,
# and for each move of a cell (cell, its master, the new master, its tree, the
# number of registers below it, its driver, the change of its leakage and of
# its area) the shift of each of its own registers, then of every other
# register that moves.
def read_table(path):
    pins, trees, arrivals, moves, slack = [], [], [], {}, None
    launch, capture = [], []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[:1] == ["slack"] and len(fields) == 4 and number == 1:
                slack = {"check": fields[1], "worst": float(fields[2]), "floor": float(fields[3])}
            elif fields[:1] == ["pin"] and len(fields) == 6:
                trees.append(fields[1])
                pins.append(fields[2])
                arrivals.append(float(fields[3]))
                launch.append(numpy.nan if fields[4] == "-" else float(fields[4]))
                capture.append(numpy.nan if fields[5] == "-" else float(fields[5]))
            elif fields[:1] == ["cell"] and len(fields) >= 9 and fields[4] in TRIMMED:
                below = int(fields[5])
                changes = []
                for item in fields[9:]:
                    pin, delta = item.rsplit("=", 1)
                    changes.append((pin, float(delta)))
                if below < 1 or len(changes) < below:
                    raise ValueError
                moves[(fields[1], fields[3])] = {"master": fields[2], "tree": fields[4], "below": below,
                                                 "driver": fields[6], "leakage": float(fields[7]),
                                                 "area": float(fields[8]), "changes": changes}
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}, line {number}: cannot read '{line[:120]}'")
    if slack is None or not pins or not moves:
        fail(f"{path} holds no slack line, no register pins or no cells")
    slack["launch"] = numpy.array(launch)
    slack["capture"] = numpy.array(capture)
    return pins, trees, numpy.array(arrivals), moves, slack


# =============================================================================
# Skew
# =============================================================================

class Trees:
    def __init__(self, tables):
        pins, trees, _, moves, _ = tables["slow"]
        for corner in CORNERS:
            if tables[corner][0] != pins or set(tables[corner][3]) != set(moves):
                fail("the corners' tables list different pins or cells")
        self.pins = pins
        self.index = {pin: number for number, pin in enumerate(pins)}
        trees = numpy.array(trees)
        self.members = {name: trees == name for name in ("clk_so", "clk_ao", "clk_axi")}
        self.members["clk"] = self.members["clk_so"] | self.members["clk_ao"]
        self.base = {corner: tables[corner][2] for corner in CORNERS}

        # Each move as the pins it shifts and the shift at each corner, its own
        # registers apart; leakage is the slow corner's, which the standby
        # limit judges.
        self.moves = {}
        self.by_cell = {}
        self.original = {}
        self.own = {}
        self.driver = {}
        self.tree = {}
        if tables["slow"][4]["check"] != "setup" or tables["fast"][4]["check"] != "hold":
            fail("the slow table must give setup and the fast one hold")
        self.slack = {corner: tables[corner][4] for corner in CORNERS}
        for key, move in moves.items():
            shifts = {corner: dict(tables[corner][3][key]["changes"]) for corner in CORNERS}
            own = [pin for pin, _ in move["changes"][:move["below"]]]
            if [pin for pin, _ in tables["fast"][3][key]["changes"][:move["below"]]] != own:
                fail(f"the corners' tables list different registers below {key[0]}")
            changed = own + sorted((set(shifts["slow"]) | set(shifts["fast"])) - set(own))
            where = numpy.array([self.index[pin] for pin in changed], dtype=int)
            shift = {corner: numpy.array([shifts[corner].get(pin, 0.0) for pin in changed]) for corner in CORNERS}
            self.moves[key] = {"master": key[1], "where": where, "shift": shift, "below": move["below"],
                               "leakage": move["leakage"], "area": move["area"]}
            self.by_cell.setdefault(key[0], []).append(key)
            self.original[key[0]] = move["master"]
            self.own[key[0]] = where[:move["below"]]
            self.driver[key[0]] = move["driver"]
            self.tree[key[0]] = move["tree"]

    def arrivals(self, choice):
        result = {corner: self.base[corner].copy() for corner in CORNERS}
        for cell, master in choice.items():
            if master != self.original[cell]:
                move = self.moves[(cell, master)]
                for corner in CORNERS:
                    result[corner][move["where"]] += move["shift"][corner]
        return result

    def skews(self, arrivals):
        figures = {}
        for corner in CORNERS:
            for name in FIGURES:
                values = arrivals[corner][self.members[name]]
                figures[(name, corner)] = float(values.max() - values.min())
        return figures


# =============================================================================
# Choice
# =============================================================================

# A choice is judged by the worst share of a goal, then the sum of the trimmed
# trees' shares, then any rise of the cells' leakage at the slow corner, then
# the number of changes. A share within its goal counts as the goal.
def cost(trees, goals, arrivals, choice):
    figures = trees.skews(arrivals)
    shares = {key: max(1.0, figures[key] / goals[key]) for key in figures}
    trimmed = sum(shares[(name, corner)] for name in TRIMMED for corner in CORNERS)
    swaps = [(cell, master) for cell, master in choice.items() if master != trees.original[cell]]
    leakage = sum(trees.moves[swap]["leakage"] for swap in swaps) * 1e9
    return (round(max(shares.values()), 4), round(trimmed, 4), round(max(0.0, leakage), 1), len(swaps))


# One binary for each move of a tree's cells, at most one a cell, and the
# tree's earliest and latest register at each corner as the sum of the moves'
# shifts, siblings included; a register that no move shifts bounds the tree as
# a constant. The objective is the tree's worst share of its goals, which
# counts as 1 within them, so the search ends at the first choice that meets
# them. The moves may not raise the tree's leakage at the slow corner, nor,
# for the always-on tree of clk, the combined tree's skew beyond its goal.
def write_model(trees, goals, tree, path, share_bound=None):
    options = [key for cell in sorted(trees.by_cell) if trees.tree[cell] == tree
               for key in sorted(trees.by_cell[cell])]
    names = {key: f"x{number}" for number, key in enumerate(options)}
    terms = {corner: {} for corner in CORNERS}
    for key in options:
        move = trees.moves[key]
        for corner in CORNERS:
            for index, delta in zip(move["where"], move["shift"][corner]):
                terms[corner].setdefault(int(index), []).append((names[key], float(delta)))

    figures = [tree] + (["clk"] if tree == "clk_ao" else [])
    rows = []
    for corner in CORNERS:
        base = trees.base[corner]
        for figure in figures:
            low, high = f"low_{figure}_{corner}", f"high_{figure}_{corner}"
            members = numpy.flatnonzero(trees.members[figure])
            fixed = [int(index) for index in members if int(index) not in terms[corner]]
            if fixed:
                rows.append(f"{high} >= {base[fixed].max():.4f}")
                rows.append(f"{low} <= {base[fixed].min():.4f}")
            for index in members:
                if int(index) in terms[corner]:
                    shifts = "".join(f" {'-' if delta >= 0 else '+'} {abs(delta):.4f} {name}"
                                     for name, delta in terms[corner][int(index)])
                    rows.append(f"{high}{shifts} >= {base[index]:.4f}")
                    rows.append(f"{low}{shifts} <= {base[index]:.4f}")
            if figure == tree:
                rows.append(f"{high} - {low} - {goals[(figure, corner)]:.4f} share <= 0")
            else:
                rows.append(f"{high} - {low} <= {goals[(figure, corner)]:.4f}")
    # A later clock takes setup slack from the paths that a register launches
    # and gives it to those it captures, and hold the other way round. Each
    # register whose slack lies within SLACK_ROOM of its floor keeps it above
    # the floor, or where it stands, if below.
    for corner in CORNERS:
        slack = trees.slack[corner]
        sign = 1.0 if slack["check"] == "setup" else -1.0
        for index, items in sorted(terms[corner].items()):
            for kind, direction in (("launch", sign), ("capture", -sign)):
                value = slack[kind][index]
                if numpy.isnan(value) or value - slack["floor"] > SLACK_ROOM:
                    continue
                room = value - min(value, slack["floor"])
                shifts = " ".join(f"{'+' if direction * delta >= 0 else '-'} {abs(delta):.4f} {name}"
                                  for name, delta in items)
                rows.append(f"{shifts} <= {room:.4f}")
    for cell in sorted(trees.by_cell):
        if trees.tree[cell] == tree and len(trees.by_cell[cell]) > 1:
            rows.append(" + ".join(names[key] for key in sorted(trees.by_cell[cell])) + " <= 1")
    # New sizes under one driver load it together, which the sum of single
    # moves misjudged by up to 3.6 ps in run layout-trim-4, so a driver keeps
    # most of its loads' sizes.
    resized = {}
    for key in options:
        if key[1].split("_")[0] != trees.original[key[0]].split("_")[0]:
            resized.setdefault(trees.driver[key[0]], []).append(names[key])
    for driver in sorted(resized):
        if len(resized[driver]) > MAX_RESIZED:
            rows.append(" + ".join(resized[driver]) + f" <= {MAX_RESIZED}")
    # Leakage in nW, so that no coefficient falls under the solver's tolerance
    leaky = [(names[key], trees.moves[key]["leakage"] * 1e9) for key in options
             if trees.moves[key]["leakage"] != 0.0]
    if leaky:
        rows.append(" ".join(f"{'+' if value >= 0 else '-'} {abs(value):.4f} {name}" for name, value in leaky)
                    + " <= 0")

    # The second search keeps the first one's share and takes the fewest changes.
    if share_bound is None:
        objective = "share"
    else:
        objective = " + ".join(names.values())
        rows.append(f"share <= {share_bound:.6f}")
    lines = ["Minimize", f" objective: {objective}", "Subject To"]
    lines += [f" c{number}: {row}" for number, row in enumerate(rows)]
    lines += ["Bounds", " share >= 1"]
    lines += [f" {side}_{figure}_{corner} free" for corner in CORNERS for figure in figures
              for side in ("low", "high")]
    lines += ["Binaries"] + [f" {name}" for name in names.values()] + ["End", ""]
    path.write_text("\n".join(lines))
    return names


# The search ends at a proven optimum or at a limit on its nodes, whose path
# is fixed by the model, so the choice repeats exactly. The second search
# starts from the first one's choice. The time limit only
# guards the run: reaching it fails, as does any other end.
def solve(solver, model, solution, nodes, seconds, start=None):
    warm = f"read {start} " if start is not None else ""
    commands = (f"set emphasis feasibility set limits nodes {nodes} set limits time {seconds} "
                f"read {model} {warm}optimize write solution {solution} quit")
    result = subprocess.run([solver, "-c", commands], capture_output=True, text=True)
    status = re.search(r"SCIP Status\s*:\s*(.+)", result.stdout)
    if result.returncode != 0 or status is None:
        fail(f"the solver gave no status (exit {result.returncode})")
    if not re.search(r"optimal solution found|node limit reached", status.group(1)):
        fail(f"the solver ended otherwise: {status.group(1).strip()}", 2)
    if not solution.exists() or "no solution available" in solution.read_text():
        fail(f"the solver found no solution: {status.group(1).strip()}", 2)
    values = {}
    for line in solution.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and re.fullmatch(r"x\d+", fields[0]):
            values[fields[0]] = float(fields[1])
    return values, status.group(1).strip()


def move_arrivals(trees, arrivals, cell, old, new):
    for sign, master in ((-1.0, old), (1.0, new)):
        if master != trees.original[cell]:
            move = trees.moves[(cell, master)]
            for corner in CORNERS:
                arrivals[corner][move["where"]] += sign * move["shift"][corner]


# The worst share of a tree's goals that a search's choice gives, which the
# second search may not exceed by more than SHARE_SLACK
SHARE_SLACK = 1e-4


def search_share(trees, goals, tree, names, values):
    choice = dict(trees.original)
    for (cell, master), name in names.items():
        if values.get(name, 0.0) > 0.5:
            choice[cell] = master
    figures = trees.skews(trees.arrivals(choice))
    return max(1.0, max(figures[(tree, corner)] / goals[(tree, corner)] for corner in CORNERS))


# Each trimmed tree is solved on its own, twice, then single changes of any cell on
# the whole prediction follow while one lowers the cost.
def choose(trees, goals, solver, nodes, seconds):
    choice = dict(trees.original)
    statuses = []
    with tempfile.TemporaryDirectory() as folder:
        for tree in TRIMMED:
            model = pathlib.Path(folder) / f"{tree}.lp"
            solution = pathlib.Path(folder) / f"{tree}.sol"
            names = write_model(trees, goals, tree, model)
            values, status = solve(solver, model, solution, nodes, seconds)
            statuses.append(f"{tree}, worst share: {status}")
            share = search_share(trees, goals, tree, names, values)
            first = pathlib.Path(folder) / f"{tree}_first.sol"
            solution.rename(first)
            names = write_model(trees, goals, tree, model, share + SHARE_SLACK)
            values, status = solve(solver, model, solution, nodes, seconds, first)
            statuses.append(f"{tree}, fewest changes: {status}")
            for (cell, master), name in names.items():
                if values.get(name, 0.0) > 0.5:
                    choice[cell] = master
    current = trees.arrivals(choice)
    best_cost = cost(trees, goals, current, choice)
    steps = 0
    while True:
        best = None
        for cell in sorted(trees.by_cell):
            for master in sorted({trees.original[cell]} | {key[1] for key in trees.by_cell[cell]}):
                if master == choice[cell]:
                    continue
                trial = {corner: current[corner].copy() for corner in CORNERS}
                move_arrivals(trees, trial, cell, choice[cell], master)
                trial_choice = {**choice, cell: master}
                trial_cost = cost(trees, goals, trial, trial_choice)
                if trial_cost < best_cost and (best is None or trial_cost < best[0]):
                    best = (trial_cost, cell, master, trial)
        if best is None:
            break
        best_cost, cell, master, current = best
        choice[cell] = master
        steps += 1
    return choice, steps, statuses


# =============================================================================
# Report
# =============================================================================

# Each register goes with the clock gate whose move shifts it, or with the free
# registers of its tree where none does.
def bank_spans(trees, arrivals):
    gate_of = {}
    for cell in sorted(trees.own):
        if cell.endswith("u_icg"):
            for index in trees.own[cell]:
                gate_of.setdefault(int(index), cell.removesuffix(".u_icg"))
    lines = [f"{'Bank':<48} {'Tree':<8} {'Registers':>9}  {'SS (ps)':<14} {'FF (ps)':<14}"]
    for tree in TRIMMED:
        indices = numpy.flatnonzero(trees.members[tree])
        banks = {}
        for index in indices:
            banks.setdefault(gate_of.get(int(index), "free registers"), []).append(index)
        for bank, members in sorted(banks.items()):
            spans = []
            for corner in CORNERS:
                values = arrivals[corner][members] - arrivals[corner][indices].min()
                spans.append(f"{values.min():5.1f} to {values.max():5.1f}")
            lines.append(f"{bank:<48} {tree:<8} {len(members):>9}  {spans[0]:<14} {spans[1]:<14}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--limits", required=True, help="TREE:CORNER=PS, one for each tree and corner")
    parser.add_argument("--share", type=float, required=True, help="share of each limit that the trim aims at")
    parser.add_argument("--solver", required=True)
    parser.add_argument("--nodes", type=int, required=True, help="limit on the search's nodes for each tree")
    parser.add_argument("--seconds", type=int, required=True, help="time after which the search fails")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    limits = parse_limits(arguments.limits)
    goals = parse_limits(arguments.limits, arguments.share)
    tables = {corner: read_table(getattr(arguments, corner)) for corner in CORNERS}
    trees = Trees(tables)
    start = trees.skews(trees.arrivals(trees.original))

    # The trimmed trees are judged; the switched tree and the combined one may
    # take the moves' side effects only within their own goals, or where they
    # stand, if beyond.
    for figure in ("clk", "clk_so"):
        for corner in CORNERS:
            goals[(figure, corner)] = max(goals[(figure, corner)], start[(figure, corner)])
    choice, steps, statuses = choose(trees, goals, arguments.solver, arguments.nodes, arguments.seconds)
    predicted = trees.arrivals(choice)
    figures = trees.skews(predicted)

    swaps = sorted((cell, master) for cell, master in choice.items() if master != trees.original[cell])
    lines = ["# Generated by flow/clock_trim.py from the clock trim tables of the routed layout", "",
             "set clock_trim {"]
    lines += [f"  {{{cell} {master}}}" for cell, master in swaps]
    lines += ["}", ""]
    pathlib.Path(arguments.out).write_text("\n".join(lines))

    report = []
    for corner in CORNERS:
        text = ", ".join(f"{name} {start[(name, corner)]:.1f} to {figures[(name, corner)]:.1f} "
                         f"(limit {limits[(name, corner)]:.1f})" for name in FIGURES)
        report.append(f"clock-trim: {corner}, skew in ps {text}")
    kinds = {}
    for cell, master in swaps:
        old_stem, old_flavour = trees.original[cell].rsplit("_", 1)
        new_stem, new_flavour = master.rsplit("_", 1)
        kind = "threshold" if old_stem == new_stem else "size" if old_flavour == new_flavour else "size and threshold"
        kinds[kind] = kinds.get(kind, 0) + 1
    leakage = sum(trees.moves[(cell, master)]["leakage"] for cell, master in swaps)
    area = sum(trees.moves[(cell, master)]["area"] for cell, master in swaps)
    report.append(f"clock-trim: registers kept above a setup floor of {trees.slack['slow']['floor']:.1f} ps at "
                  f"the slow corner and a hold floor of {trees.slack['fast']['floor']:.1f} ps at the fast one")
    report += [f"clock-trim: search of {status}" for status in statuses]
    report.append(f"clock-trim: {len(swaps)} of {len(trees.original)} always-on clock cells change "
                  f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'}); "
                  f"leakage at the slow corner {leakage * 1e9:+.2f} nW, area {area:+.3f} um2, {steps} single changes after "
                  f"the search")
    report += ["", "Spans of the banks from the earliest register of their tree, as predicted after the trim"]
    report += bank_spans(trees, predicted)
    pathlib.Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:6]))


if __name__ == "__main__":
    main()
