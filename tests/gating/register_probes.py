#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# register_probes.py
# Register probes of the clock-gating bench, in RTL or netlist
# -----------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile

# =============================================================================
# Register groups
# =============================================================================

# Every register of u_ao belongs to exactly one group, whose probe the bench
# compares with its expected value. A path is taken below the top, and {i}
# and {j} stand for the indices of generate blocks or arrays, which run up
# to the group's counts. Synthesis keeps these names, so the same table finds
# the flops of a netlist.
GROUPS = [
    # Offsets and counters on clk
    ("write_offset",        "u_ao.u_counters.g_stream[{i}].offset",             30,  (4,)),
    ("written",             "u_ao.u_counters.g_stream[{i}].written_count",      64,  (4,)),
    ("needed",              "u_ao.u_counters.g_stream[{i}].needed_count",       64,  (4,)),
    ("written_full",        "u_ao.u_counters.g_stream[{i}].written_middle_full", 1,  (4,)),
    ("needed_full",         "u_ao.u_counters.g_stream[{i}].needed_middle_full",  1,  (4,)),
    ("phase_seen",          "u_ao.u_counters.phase_seen",                       1,   ()),
    ("committed",           "u_ao.u_stream_regs.g_stream[{i}].committed",       30,  (4,)),

    # Power controller
    ("power_state",         "u_ao.u_power.state",                               3,   ()),
    ("power_count",         "u_ao.u_power.count",                               4,   ()),
    ("so_hold",             "u_ao.u_power.so_hold",                             1,   ()),
    ("iso_en_south",        "u_ao.u_power.iso_en_south",                        1,   ()),
    ("iso_en_east",         "u_ao.u_power.iso_en_east",                         1,   ()),
    ("clock_enable",        "u_ao.u_power.clock_enable",                        1,   ()),
    ("so_rst",              "u_ao.u_power.so_rst",                              1,   ()),
    ("pwr_ack",             "u_ao.u_power.pwr_ack",                             1,   ()),
    ("updates_open",        "u_ao.u_power.so_updates_open",                     1,   ()),

    # Synchronizers and the rst delay
    ("request_sync_1",      "u_ao.u_power.u_req_sync.sync_stage_1",             1,   ()),
    ("request_sync_2",      "u_ao.u_power.u_req_sync.sync_stage_2",             1,   ()),
    ("reset_sync_1",        "u_ao.u_rst_sync.u_sync.sync_stage_1",              1,   ()),
    ("reset_sync_2",        "u_ao.u_rst_sync.u_sync.sync_stage_2",              1,   ()),
    ("axi_reset_sync_1",    "u_ao.u_rst_axi_sync.u_sync.sync_stage_1",          1,   ()),
    ("axi_reset_sync_2",    "u_ao.u_rst_axi_sync.u_sync.sync_stage_2",          1,   ()),
    ("reset_delay",         "u_ao.rst_delay",                                   1,   ()),
    ("reset_delayed",       "u_ao.rst_delayed",                                 1,   ()),

    # Stream configuration and counter shadows on clk_axi
    ("base",                "u_ao.u_stream_regs.g_stream[{i}].base",            42,  (4,)),
    ("size",                "u_ao.u_stream_regs.g_stream[{i}].size",            25,  (4,)),
    ("read_offset",         "u_ao.u_stream_regs.g_stream[{i}].read_offset",     30,  (4,)),
    ("written_shadow",      "u_ao.u_stream_regs.g_stream[{i}].written_shadow",  32,  (4,)),
    ("needed_shadow",       "u_ao.u_stream_regs.g_stream[{i}].needed_shadow",   32,  (4,)),

    # AXI4-Lite slave
    ("axi_phase",           "u_ao.u_axi.axi_phase",                             1,   ()),
    ("aw_held",             "u_ao.u_axi.aw_held",                               1,   ()),
    ("w_held",              "u_ao.u_axi.w_held",                                1,   ()),
    ("awready",             "u_ao.u_axi.awready_register",                      1,   ()),
    ("wready",              "u_ao.u_axi.wready_register",                       1,   ()),
    ("reg_write",           "u_ao.u_axi.reg_write",                             1,   ()),
    ("bvalid",              "u_ao.u_axi.axi_bvalid",                            1,   ()),
    ("write_error",         "u_ao.u_axi.write_error",                           1,   ()),
    ("read_pending",        "u_ao.u_axi.read_pending",                          1,   ()),
    ("arready",             "u_ao.u_axi.arready_register",                      1,   ()),
    ("rvalid",              "u_ao.u_axi.axi_rvalid",                            1,   ()),
    ("read_error",          "u_ao.u_axi.read_error",                            1,   ()),
    ("write_address",       "u_ao.u_axi.reg_write_addr",                        10,  ()),
    ("write_data",          "u_ao.u_axi.reg_write_data",                        32,  ()),
    ("write_strobe",        "u_ao.u_axi.reg_write_strb",                        4,   ()),
    ("read_address",        "u_ao.u_axi.reg_read_addr",                         10,  ()),
    ("read_data",           "u_ao.u_axi.axi_rdata",                             32,  ()),
]

# Registers of the switched domain that the restore must make known again.
# The bench makes them unknown while VDD_SO is off.
SWITCHED_GROUPS = [
    ("link_table",          "u_core.u_pool.g_link_group[{i}].link_next[{j}]",   7,   (16, 8)),
    ("bist_done",           "u_core.u_mbist.mbist_done",                        1,   ()),
    ("bist_fail",           "u_core.u_mbist.mbist_fail",                        1,   ()),
]

# States of the power controller whose codes the bench expects
POWER_FILE = "rtl/so_power_ctrl.sv"
POWER_STATES = ("PWR_OFF", "PWR_RUN")

ALWAYS_ON = "u_ao."
DUT = "tb.dut."


def group_size(counts):
    size = 1
    for count in counts:
        size *= count
    return size


# Paths of the members of a group in index order, the last index running
# fastest
def group_paths(path, counts):
    if not counts:
        return [path]
    if len(counts) == 1:
        return [path.format(i=i) for i in range(counts[0])]
    return [path.format(i=i, j=j) for i in range(counts[0]) for j in range(counts[1])]


# Name pattern of one group: the indices and the bit index are captured
def group_pattern(path):
    text = re.escape(path).replace(r"\{i\}", r"(?P<i>\d+)").replace(r"\{j\}", r"(?P<j>\d+)")
    return re.compile("^" + text + r"(?:\[(?P<bit>\d+)\])?$")


# =============================================================================
# RTL
# =============================================================================

# Registers of u_ao as elaborated from the RTL, by name and width. Each
# register cell is named after the variable it drives; kit cells are read as
# black boxes from their Liberty files.
def rtl_registers(files, liberty, top):
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "registers.json")
        script = "read_liberty -lib %s; read_slang %s --top %s; proc; opt_clean; write_json %s" % (
            " ".join(liberty), " ".join(files), top, netlist)
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR="/tmp"))
        if run.returncode != 0 or not os.path.exists(netlist):
            raise SystemExit("elaboration of %s failed:\n%s" % (top, (run.stdout + run.stderr)[-2000:]))
        design = json.load(open(netlist))
    registers = {}
    for name, cell in design["modules"][top]["cells"].items():
        if "dff" not in cell["type"] and "dlatch" not in cell["type"]:
            continue
        variable = re.sub(r"\[\d+\]$", "", name.replace("$driver$", "", 1))
        registers[variable] = registers.get(variable, 0) + len(cell["connections"]["Q"])
    return registers


def rtl_probes(registers):
    lines = []
    found = {}
    for name, path, bits, counts in GROUPS + SWITCHED_GROUPS:
        parts = [DUT + part for part in reversed(group_paths(path, counts))]
        lines.append("assign %s = %s;" % (probe_name(name), "{" + ", ".join(parts) + "}"))
        if path.startswith(ALWAYS_ON):
            for part in group_paths(path, counts):
                found[part[len(ALWAYS_ON):]] = bits

    # A forced variable keeps its value after the release until it is next
    # loaded
    lines.append("\ntask automatic switched_unknown();")
    for name, path, bits, counts in SWITCHED_GROUPS:
        for part in group_paths(path, counts):
            lines.append("  force %s%s = 'x;" % (DUT, part))
            lines.append("  release %s%s;" % (DUT, part))
    lines.append("endtask")

    faults = []
    for variable, width in sorted(registers.items()):
        if variable not in found:
            faults.append("register u_ao.%s (%d bits) is in no group" % (variable, width))
        elif found[variable] != width:
            faults.append("register u_ao.%s has %d bits, its group %d" % (variable, width, found[variable]))
    for variable in sorted(set(found) - set(registers)):
        faults.append("group register u_ao.%s is not in the RTL" % variable)
    return lines, faults, sum(registers.values())


def probe_name(name):
    return ("so_" if name in [group[0] for group in SWITCHED_GROUPS] else "ao_") + name


# =============================================================================
# Netlist
# =============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")


# Flops by instance name, with the pin that shows their value. A register
# is kept with its polarity, so QN shows its complement.
def netlist_registers(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    flops = {}
    for kind, name, body in INSTANCE.findall(text):
        if REGISTER_CELL.match(kind):
            flops[name.lstrip("\\")] = "QN" if "QN" in set(PIN.findall(body)) else "Q"
    return flops


# The cell models turn a flop's state unknown at any change of their timing
# notifier, which starts unknown, so each notifier is set to a known value
# that differs from its own.
def netlist_probes(flops):
    lines = []
    unknown = []
    faults = []
    claimed = set()
    for group in GROUPS + SWITCHED_GROUPS:
        name, path, bits, counts = group
        pattern = group_pattern(path)
        inner = counts[1] if len(counts) == 2 else 1
        found = []
        for instance, pin in flops.items():
            match = pattern.match(instance.split("$")[0])
            if not match:
                continue
            fields = match.groupdict()
            index = int(fields.get("i") or 0) * inner + int(fields.get("j") or 0)
            found.append((index, int(fields["bit"] or 0), instance, pin))
            claimed.add(instance)

        # A vector of one dimension keeps its declared bit numbers, such as
        # 11:2, and one of several is numbered from 0
        lowest = min(bit for _, bit, _, _ in found) if found else 0
        members = {index * bits + bit - lowest: (instance, pin) for index, bit, instance, pin in found}
        width = bits * group_size(counts)
        if not members:
            faults.append("group %s (%s) finds no flop" % (name, path))
            continue
        if len(members) != width or max(members) >= width:
            faults.append("group %s (%s) finds %d flops, expected %d" % (name, path, len(members), width))
            continue
        for index in sorted(members):
            instance, pin = members[index]
            cell = "%s\\%s " % (DUT, instance)
            value = "~%s.QN" % cell if pin == "QN" else "%s.Q" % cell
            lines.append("assign %s[%d] = %s;" % (probe_name(name), index, value))
            if group in SWITCHED_GROUPS:
                unknown.append("  %s.notifier = %s.notifier !== 1'b0 ? 1'b0 : 1'b1;" % (cell, cell))
    lines += ["", "task automatic switched_unknown();"] + unknown + ["endtask"]

    always_on = [instance for instance in flops if instance.startswith(ALWAYS_ON)]
    for instance in sorted(set(always_on) - claimed):
        faults.append("flop %s is in no group" % instance)
    return lines, faults, len(always_on)


# =============================================================================
# Output
# =============================================================================

def state_codes(path):
    text = re.sub(r"//.*", "", open(path).read())
    match = re.search(r"typedef\s+enum\s+logic\s*\[(\d+):0\]\s*\{(.*?)\}", text, re.S)
    if not match:
        raise SystemExit("no state type in %s" % path)
    codes = {}
    code = 0
    for entry in match.group(2).split(","):
        words = entry.split("=")
        if len(words) == 2:
            code = int(re.sub(r"^\d*'[dD]?", "", words[1].strip()).replace("_", ""), 0)
        codes[words[0].strip()] = code
        code += 1
    missing = [state for state in POWER_STATES if state not in codes]
    if missing:
        raise SystemExit("states %s not found in %s" % (", ".join(missing), path))
    return codes


def main():
    parser = argparse.ArgumentParser(description="register probes of the clock-gating bench")
    parser.add_argument("out")
    parser.add_argument("--netlist", help="flat netlist; the RTL of design.json when absent")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the kit cells in the RTL")
    arguments = parser.parse_args()

    if arguments.netlist:
        lines, faults, flops = netlist_probes(netlist_registers(arguments.netlist))
        source = arguments.netlist
    else:
        files = [f for f in json.load(open(arguments.design))["files"] if f.endswith(".sv")]
        lines, faults, flops = rtl_probes(rtl_registers(files, arguments.liberty, "so_ao"))
        source = "the RTL of %s" % arguments.design
    for fault in faults[:40]:
        print(fault)
    if faults:
        print("FAIL %d faults in the always-on register groups of %s" % (len(faults), source))
        return 1

    codes = state_codes(POWER_FILE)
    with open(arguments.out, "w") as out:
        out.write("// Generated by tests/gating/register_probes.py from %s\n\n" % source)
        out.write("localparam int AO_FLOPS   = %d;\n" % flops)
        for state in POWER_STATES:
            out.write("localparam int AO_%s = %d;\n" % (state, codes[state]))
        out.write("\n")
        for name, path, bits, counts in GROUPS + SWITCHED_GROUPS:
            out.write("wire [%d:0] %s;\n" % (bits * group_size(counts) - 1, probe_name(name)))
        out.write("\n" + "\n".join(lines) + "\n")
    print("%d always-on flops in %d groups" % (flops, len(GROUPS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
