#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_trim_bound.py
# Best skew reachable by the clock trim's moves
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

import numpy

import clock_trim

CORNERS = clock_trim.CORNERS
TRIMMED = clock_trim.TRIMMED
CASES = (("clk_ao",), ("clk_axi",), ("clk_ao", "clk_axi"))


def fail(message, status=1):
    print(f"clock-trim-bound: {message}", file=sys.stderr)
    sys.exit(status)


# =============================================================================
# Model
# =============================================================================

# One binary for each move that the trim may choose, and the arrivals as the
# sum of the moves' shifts, as clock_trim.py takes them. The objective is the
# largest share of a limit over the trees of the case. The combined tree of clk
# may not grow beyond its figure or its limit.
def write_model(trees, limits, case, path):
    options = [key for cell in sorted(trees.by_cell) for key in trees.by_cell[cell]]
    names = {key: f"x{number}" for number, key in enumerate(options)}
    terms = {corner: {} for corner in CORNERS}
    for key in options:
        _, where, shift = trees.moves[key]
        for corner in CORNERS:
            for index, delta in zip(where, shift[corner]):
                terms[corner].setdefault(int(index), []).append((names[key], float(delta)))

    rows = []
    for corner in CORNERS:
        base = trees.base[corner]
        for tree in TRIMMED:
            low, high = f"low_{tree}_{corner}", f"high_{tree}_{corner}"
            for index in numpy.flatnonzero(trees.members[tree]):
                shifts = "".join(f" {'-' if delta >= 0 else '+'} {abs(delta):.4f} {name}"
                                 for name, delta in terms[corner].get(int(index), []))
                rows.append(f"{high}{shifts} >= {base[index]:.4f}")
                rows.append(f"{low}{shifts} <= {base[index]:.4f}")
            if tree in case:
                rows.append(f"{high} - {low} - {limits[(tree, corner)]:.4f} share <= 0")
        switched = base[trees.members["clk_so"]]
        combined = base[trees.members["clk"]]
        allowed = max(float(combined.max() - combined.min()), limits[("clk", corner)])
        rows.append(f"high_clk_ao_{corner} <= {switched.min() + allowed:.4f}")
        rows.append(f"low_clk_ao_{corner} >= {switched.max() - allowed:.4f}")
    for cell in sorted(trees.by_cell):
        if len(trees.by_cell[cell]) > 1:
            rows.append(" + ".join(names[key] for key in trees.by_cell[cell]) + " <= 1")
    rows += [f"{name} <= 1" for name in names.values()]

    lines = ["Minimize", " objective: share", "Subject To"]
    lines += [f" c{number}: {row}" for number, row in enumerate(rows)]
    lines += ["Bounds", " share >= 0"]
    lines += [f" {side}_{tree}_{corner} free" for corner in CORNERS for tree in TRIMMED for side in ("low", "high")]
    lines += ["Binaries"] + [f" {name}" for name in names.values()] + ["End", ""]
    path.write_text("\n".join(lines))
    return names


# =============================================================================
# Solver
# =============================================================================

# A time-out leaves the bound undecided, which is reported as a failure.
def solve(solver, model, solution, seconds):
    commands = f"set limits time {seconds} read {model} optimize write solution {solution} quit"
    result = subprocess.run([solver, "-c", commands], capture_output=True, text=True)
    status = re.search(r"SCIP Status\s*:\s*(.+)", result.stdout)
    if result.returncode != 0 or status is None or not solution.exists():
        fail(f"the solver gave no status or solution (exit {result.returncode})")
    if "optimal solution found" not in status.group(1):
        fail(f"the solver did not decide: {status.group(1).strip()}", 2)
    values = {}
    for line in solution.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and re.fullmatch(r"x\d+", fields[0]):
            values[fields[0]] = float(fields[1])
    return values


# =============================================================================
# Report
# =============================================================================

# Each register goes with the clock gate whose move shifts it, or with the free
# registers of its tree where none does.
def bank_spans(tables, trees):
    gate_of = {}
    for (cell, _), (_, changes) in tables["slow"][3].items():
        if cell.endswith("u_icg"):
            for pin in changes:
                gate_of[pin] = cell.removesuffix(".u_icg")
    pins = tables["slow"][0]
    lines = [f"{'Bank':<48} {'Tree':<8} {'Registers':>9}  {'SS (ps)':<14} {'FF (ps)':<14}"]
    for tree in TRIMMED:
        indices = numpy.flatnonzero(trees.members[tree])
        banks = {}
        for index in indices:
            banks.setdefault(gate_of.get(pins[index], "free registers"), []).append(index)
        for bank, members in sorted(banks.items()):
            spans = []
            for corner in CORNERS:
                base = trees.base[corner]
                values = base[members] - base[indices].min()
                spans.append(f"{values.min():5.1f} to {values.max():5.1f}")
            lines.append(f"{bank:<48} {tree:<8} {len(members):>9}  {spans[0]:<14} {spans[1]:<14}")
    return lines


def row(label, share, changes, figures):
    skews = "  ".join(f"{figures[(tree, 'slow')]:6.2f} / {figures[(tree, 'fast')]:5.2f}     " for tree in TRIMMED)
    return f"{label:<18} {share:>6} {changes:>8}  {skews}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--limits", required=True, help="TREE:CORNER=PS, one for each tree and corner")
    parser.add_argument("--solver", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    limits = {}
    for item in arguments.limits.split():
        key, value = item.split("=")
        name, corner = key.split(":")
        limits[(name, corner)] = float(value)
    if set(limits) != {(name, corner) for name in clock_trim.FIGURES for corner in CORNERS}:
        fail(f"limits given for {sorted(limits)}")

    tables = {corner: clock_trim.read_table(getattr(arguments, corner)) for corner in CORNERS}
    trees = clock_trim.Trees(tables, limits)
    start = trees.skews(trees.arrivals(trees.original))

    lines = [f"{'Trees judged':<18} {'Share':>6} {'Changes':>8}  " +
             "  ".join(f"{tree + ' SS / FF (ps)':<20}" for tree in TRIMMED)]
    lines.append(row("none, as routed", "", 0, start))
    with tempfile.TemporaryDirectory() as folder:
        for case in CASES:
            model = pathlib.Path(folder) / "trim.lp"
            solution = pathlib.Path(folder) / "trim.sol"
            names = write_model(trees, limits, case, model)
            values = solve(arguments.solver, model, solution, arguments.seconds)
            choice = dict(trees.original)
            for (cell, master), name in names.items():
                if values.get(name, 0.0) > 0.5:
                    choice[cell] = master
            figures = trees.skews(trees.arrivals(choice))
            share = max(figures[(tree, corner)] / limits[(tree, corner)] for tree in case for corner in CORNERS)
            changes = sum(master != trees.original[cell] for cell, master in choice.items())
            lines.append(row(" and ".join(case), f"{share:.3f}", changes, figures))

    lines += ["", "Spans of the banks from the earliest register of their tree, as routed"]
    lines += bank_spans(tables, trees)
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    verdict = "within" if share <= 1.0 else "beyond"
    print(f"clock-trim-bound: the limits of both trees are {verdict} the reach of the trim's moves")


if __name__ == "__main__":
    main()
