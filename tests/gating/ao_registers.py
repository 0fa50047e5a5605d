#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ao_registers.py
# Probes of every always-on register, in RTL or netlist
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
# compares with its expected value. A path is taken below u_ao, and {s} stands
# for the stream of a generate block. Synthesis keeps these names, so the same
# table finds the flops of a netlist.
STREAMS = 4

GROUPS = [
    # Offsets and counters on clk
    ("write_offset",        "u_counters.write_offset",                     120),
    ("written",             "u_counters.written",                          256),
    ("needed",              "u_counters.needed",                           256),
    ("written_full",        "u_counters.g_stream[{s}].written_middle_full", 1),
    ("needed_full",         "u_counters.g_stream[{s}].needed_middle_full",  1),
    ("phase_seen",          "u_counters.phase_seen",                       1),
    ("committed",           "u_stream_regs.committed",                     120),

    # Power controller
    ("power_state",         "u_power.state",                               3),
    ("power_count",         "u_power.count",                               4),
    ("so_hold",             "u_power.so_hold",                             1),
    ("iso_en_south",        "u_power.iso_en_south",                        1),
    ("iso_en_east",         "u_power.iso_en_east",                         1),
    ("clock_enable",        "u_power.clock_enable",                        1),
    ("so_rst",              "u_power.so_rst",                              1),
    ("pwr_ack",             "u_power.pwr_ack",                             1),

    # Synchronizers and the rst delay
    ("request_sync_1",      "u_power.u_req_sync.sync_stage_1",             1),
    ("request_sync_2",      "u_power.u_req_sync.sync_stage_2",             1),
    ("reset_sync_1",        "u_rst_sync.u_sync.sync_stage_1",              1),
    ("reset_sync_2",        "u_rst_sync.u_sync.sync_stage_2",              1),
    ("axi_reset_sync_1",    "u_rst_axi_sync.u_sync.sync_stage_1",          1),
    ("axi_reset_sync_2",    "u_rst_axi_sync.u_sync.sync_stage_2",          1),
    ("reset_delay",         "rst_delay",                                   1),
    ("reset_delayed",       "rst_delayed",                                 1),

    # Stream configuration and counter shadows on clk_axi
    ("base",                "u_stream_regs.cfg_base",                      168),
    ("size",                "u_stream_regs.cfg_size",                      100),
    ("read_offset",         "u_stream_regs.cfg_read_offset",               120),
    ("written_shadow",      "u_stream_regs.g_stream[{s}].written_shadow",  32),
    ("needed_shadow",       "u_stream_regs.g_stream[{s}].needed_shadow",   32),

    # AXI4-Lite slave
    ("axi_phase",           "u_axi.axi_phase",                             1),
    ("aw_held",             "u_axi.aw_held",                               1),
    ("w_held",              "u_axi.w_held",                                1),
    ("awready",             "u_axi.awready_register",                      1),
    ("wready",              "u_axi.wready_register",                       1),
    ("reg_write",           "u_axi.reg_write",                             1),
    ("bvalid",              "u_axi.axi_bvalid",                            1),
    ("write_error",         "u_axi.write_error",                           1),
    ("read_pending",        "u_axi.read_pending",                          1),
    ("arready",             "u_axi.arready_register",                      1),
    ("rvalid",              "u_axi.axi_rvalid",                            1),
    ("read_error",          "u_axi.read_error",                            1),
    ("write_address",       "u_axi.reg_write_addr",                        10),
    ("write_data",          "u_axi.reg_write_data",                        32),
    ("write_strobe",        "u_axi.reg_write_strb",                        4),
    ("read_address",        "u_axi.reg_read_addr",                         10),
    ("read_data",           "u_axi.axi_rdata",                             32),
]

# States of the power controller whose codes the bench expects
POWER_FILE = "rtl/so_power_ctrl.sv"
POWER_STATES = ("PWR_OFF", "PWR_RUN")

SCOPE = "u_ao."
DUT = "tb.dut."


def group_bits(path, bits):
    return bits * STREAMS if "{s}" in path else bits


# Name pattern of one group: the stream of a generate block and the bit index
# are captured
def group_pattern(path):
    text = re.escape(path).replace(r"\{s\}", r"(?P<stream>\d+)")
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
    for name, path, bits in GROUPS:
        if "{s}" in path:
            parts = [DUT + SCOPE + path.format(s=s) for s in reversed(range(STREAMS))]
            expression = "{" + ", ".join(parts) + "}"
            for s in range(STREAMS):
                found[path.format(s=s)] = bits
        else:
            expression = DUT + SCOPE + path
            found[path] = bits
        lines.append("assign ao_%s = %s;" % (name, expression))

    faults = []
    for variable, width in sorted(registers.items()):
        if variable not in found:
            faults.append("register %s (%d bits) is in no group" % (variable, width))
        elif found[variable] != width:
            faults.append("register %s has %d bits, its group %d" % (variable, width, found[variable]))
    for variable in sorted(set(found) - set(registers)):
        faults.append("group register %s is not in the RTL" % variable)
    return lines, faults, sum(registers.values())


# =============================================================================
# Netlist
# =============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")


# Flops of u_ao by instance name, with the pin that shows their value. A
# register is kept with its polarity, so QN shows its complement.
def netlist_registers(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    flops = {}
    for kind, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        if not name.startswith(SCOPE) or not REGISTER_CELL.match(kind):
            continue
        pins = set(PIN.findall(body))
        flops[name[len(SCOPE):]] = "QN" if "QN" in pins else "Q"
    return flops


def netlist_probes(flops):
    lines = []
    faults = []
    claimed = set()
    for name, path, bits in GROUPS:
        pattern = group_pattern(path)
        width = group_bits(path, bits)
        found = []
        for instance, pin in flops.items():
            match = pattern.match(instance.split("$")[0])
            if not match:
                continue
            found.append((int(match.groupdict().get("stream") or 0), int(match.group("bit") or 0), instance, pin))
            claimed.add(instance)

        # A vector of one dimension keeps its declared bit numbers, such as
        # 11:2, and one of several is numbered from 0
        lowest = min(bit for _, bit, _, _ in found) if found else 0
        members = {stream * bits + bit - lowest: (instance, pin) for stream, bit, instance, pin in found}
        if not members:
            faults.append("group %s (%s) finds no flop" % (name, path))
            continue
        if len(members) != width or max(members) >= width:
            faults.append("group %s (%s) finds %d flops, expected %d" % (name, path, len(members), width))
            continue
        for index in sorted(members):
            instance, pin = members[index]
            value = "~tb.dut.\\%s%s .QN" % (SCOPE, instance) if pin == "QN" else "tb.dut.\\%s%s .Q" % (SCOPE, instance)
            lines.append("assign ao_%s[%d] = %s;" % (name, index, value))
    for instance in sorted(set(flops) - claimed):
        faults.append("flop %s%s is in no group" % (SCOPE, instance))
    return lines, faults, len(flops)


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
    parser = argparse.ArgumentParser(description="probes of the always-on registers for the gating bench")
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
        out.write("// Generated by tests/gating/ao_registers.py from %s\n\n" % source)
        out.write("localparam int AO_FLOPS     = %d;\n" % flops)
        for state in POWER_STATES:
            out.write("localparam int AO_%s = %d;\n" % (state, codes[state]))
        out.write("\n")
        for name, path, bits in GROUPS:
            out.write("wire [%d:0] ao_%s;\n" % (group_bits(path, bits) - 1, name))
        out.write("\n" + "\n".join(lines) + "\n")
    print("%d always-on flops in %d groups" % (flops, len(GROUPS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
