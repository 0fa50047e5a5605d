#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# standby_window.py
# Checks the standby dump and cuts out its window
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SCOPE   = "so_standby_tb/tb/dut"
WINDOW  = re.compile(r"^standby: window from_ns (\S+) to_ns (\S+) clk_cycles (\d+) period_ns (\S+)")
UNIT_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


class WindowError(Exception):
    pass


def read_window(log):
    text = Path(log).read_text(errors="replace") if Path(log).is_file() else ""
    windows = [match for match in map(WINDOW.match, text.splitlines()) if match]
    if len(windows) != 1:
        raise WindowError(f"{log} gives {len(windows)} standby windows, expected 1")
    if not re.search(r"^standby: PASS$", text, re.M):
        raise WindowError(f"the standby bench did not pass ({log})")
    start, end, cycles, period = windows[0].groups()
    return float(start), float(end), int(cycles), float(period)


# =============================================================================
# Header
# =============================================================================

# Identifiers of the two clock ports in the unit's scope, and the time unit
def read_header(stream, scope):
    path = []
    clocks = {}
    unit_ps = None
    variables = 0
    header = []
    for line in stream:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"\$timescale\s+(\d+)\s*(\w+)", " ".join(words))
            if not match or match.group(2) not in UNIT_PS:
                raise WindowError(f"unreadable timescale: {line.strip()}")
            unit_ps = int(match.group(1)) * UNIT_PS[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            variables += 1
            if path == scope and words[4] in ("clk", "clk_axi"):
                clocks[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            if unit_ps is None:
                raise WindowError("no timescale in the dump")
            if set(clocks) != {"clk", "clk_axi"}:
                raise WindowError(f"no clk and clk_axi in scope {'/'.join(scope)} of the dump")
            return header, clocks, unit_ps, variables
    raise WindowError("the dump ends inside its header")


# =============================================================================
# Window
# =============================================================================

# Copies the window, from its start to its end, with times counted from its
# start, and counts the clock edges inside it. The dump must begin at the
# window's start, so its first values are those of the window.
def cut_window(stream, out, start, end, clocks):
    ids = {identifier: name for name, identifier in clocks.items()}
    values = {}
    edges = {(name, value): 0 for name in clocks for value in "01"}
    changes = 0
    time = None
    for line in stream:
        if line.startswith("#"):
            try:
                next_time = int(line[1:])
            except ValueError:
                raise WindowError(f"unreadable time in the dump: {line.strip()}")
            if time is None and next_time != start:
                raise WindowError(f"the dump begins at {next_time} ps, not at the window's start {start} ps")
            if next_time > end:
                if time != end:
                    out.write(f"#{end - start}\n")
                return edges, changes
            time = next_time
            out.write(f"#{time - start}\n")
            continue
        if time is None:
            raise WindowError("value changes before the first time of the dump")
        if not line.endswith("\n"):
            break
        out.write(line)
        if line[0] in "01xXzZ":
            changes += 1
            name = ids.get(line[1:].rstrip())
            if name is not None:
                if values.get(name) is not None and values[name] != line[0] and line[0] in "01":
                    edges[(name, line[0])] += 1
                values[name] = line[0]
        elif line[0] in "bBrR":
            changes += 1
    last = "no value change" if time is None else f"{time} ps"
    raise WindowError(f"the dump ends at {last}, before the window's end at {end} ps")


def check_window(vcd, log, out, scope, period_ps, min_cycles):
    start_ns, end_ns, cycles, period_ns = read_window(log)
    start = round(start_ns * 1000)
    end = round(end_ns * 1000)
    if cycles < min_cycles:
        raise WindowError(f"the window holds {cycles} clk cycles, fewer than {min_cycles}")
    if abs(period_ns * 1000 - period_ps) > 0.001 * period_ps:
        raise WindowError(f"the bench ran at {period_ns * 1000:.2f} ps, not at {period_ps} ps")
    if abs((end - start) / cycles - period_ps) > 0.001 * period_ps:
        raise WindowError(f"the window is {end - start} ps long, not {cycles} periods of {period_ps} ps")
    if not Path(vcd).is_file() or Path(vcd).stat().st_size == 0:
        raise WindowError(f"{vcd} is missing or empty")

    with open(vcd, errors="replace") as stream, open(out, "w") as window:
        header, clocks, unit_ps, variables = read_header(stream, scope)
        if unit_ps != 1.0:
            raise WindowError(f"the dump counts time in units of {unit_ps} ps, not 1 ps")
        window.writelines(header)
        edges, changes = cut_window(stream, window, start, end, clocks)

    expected = {("clk", "1"): cycles, ("clk", "0"): cycles, ("clk_axi", "1"): cycles // 2, ("clk_axi", "0"): cycles // 2}
    for key, count in expected.items():
        if edges[key] != count:
            raise WindowError(f"{edges[key]} {'rising' if key[1] == '1' else 'falling'} edges of {key[0]} in the "
                              f"window, expected {count}")
    return {"start_ns": start_ns, "end_ns": end_ns, "cycles": cycles, "variables": variables, "changes": changes}


def main():
    parser = argparse.ArgumentParser(description="check a standby dump and write its window")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scope", default=SCOPE)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--min-cycles", type=int, default=20000)
    args = parser.parse_args()
    try:
        window = check_window(args.vcd, args.log, args.out, args.scope.split("/"), args.period_ps, args.min_cycles)
    except WindowError as error:
        print(f"standby-window: FAIL, {error}")
        return 1
    print(f"standby-window: {window['start_ns']:.3f} to {window['end_ns']:.3f} ns, {window['cycles']} clk cycles, "
          f"{window['variables']} variables, {window['changes']} value changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
