# -----------------------------------------------------------------------------
# antshrike_so.common.toml
# Sign-off settings shared by both speed grades
# -----------------------------------------------------------------------------

# =============================================================================
# Power and IR
# =============================================================================

# Workload window as the testbench prints it. Feed points are the crossings of
# the M9 and M8 straps of each 50 um bump's net under its 16 um pad. The three
# power.sources lines are generated from the power grid stage's output by
# make power-sources (signoff/power_sources.py), and make check-power-sources
# fails when they differ from it.
power.workload = "test=workload"
power.from_ns  = "steady_from_ns"
power.to_ns    = "steady_to_ns"
power.sources.VDD_SO = [["M9", 17.580, 77.580], ["M9", 17.580, 71.580], ["M9", 17.580, 65.580], ["M9", 11.580, 77.580], ["M9", 11.580, 71.580], ["M9", 11.580, 65.580], ["M9", 5.580, 77.580], ["M9", 5.580, 71.580], ["M9", 5.580, 65.580], ["M9", 101.580, 77.580], ["M9", 101.580, 71.580], ["M9", 101.580, 65.580], ["M9", 65.580, 125.580], ["M9", 65.580, 119.580], ["M9", 65.580, 113.580], ["M9", 59.580, 125.580], ["M9", 59.580, 119.580], ["M9", 59.580, 113.580], ["M9", 53.580, 125.580], ["M9", 53.580, 119.580], ["M9", 53.580, 113.580]]
power.sources.VDD_AO = [["M9", 65.580, 17.580], ["M9", 65.580, 11.580], ["M9", 59.580, 17.580], ["M9", 59.580, 11.580], ["M9", 53.580, 17.580], ["M9", 53.580, 11.580]]
power.sources.VSS = [["M9", 14.580, 26.580], ["M9", 14.580, 20.580], ["M9", 14.580, 14.580], ["M9", 8.580, 26.580], ["M9", 8.580, 20.580], ["M9", 8.580, 14.580], ["M9", 2.580, 26.580], ["M9", 2.580, 20.580], ["M9", 2.580, 14.580], ["M9", 116.580, 26.580], ["M9", 116.580, 20.580], ["M9", 116.580, 14.580], ["M9", 110.580, 26.580], ["M9", 110.580, 20.580], ["M9", 110.580, 14.580], ["M9", 104.580, 26.580], ["M9", 104.580, 20.580], ["M9", 104.580, 14.580], ["M9", 68.580, 74.580], ["M9", 68.580, 68.580], ["M9", 68.580, 62.580], ["M9", 62.580, 74.580], ["M9", 62.580, 68.580], ["M9", 62.580, 62.580], ["M9", 56.580, 74.580], ["M9", 56.580, 68.580], ["M9", 56.580, 62.580], ["M9", 14.580, 122.580], ["M9", 14.580, 116.580], ["M9", 14.580, 110.580], ["M9", 8.580, 122.580], ["M9", 8.580, 116.580], ["M9", 8.580, 110.580], ["M9", 2.580, 122.580], ["M9", 2.580, 116.580], ["M9", 2.580, 110.580]]

# =============================================================================
# Views
# =============================================================================

# The signed-off layout is the ECO stage's; -D layout=final judges the routed
# layout before it, whose parasitics the ECO reads.

[files]
synth = "build/synth/antshrike_so.v"
def   = "build/layout/$layout/antshrike_so.def"
gds   = "build/layout/$layout/antshrike_so.gds"

# The register files' own Liberty carries one placeholder clock energy for both
# sizes. The specification fixes their power instead (added under [power] by
# the limits), so their views are the kit's with the power groups removed, as
# flow/macro_views.py writes them.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib   = { slow = "build/macros/fakeregfile_128x64.lib", typical = "build/macros/fakeregfile_128x64.lib", fast = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib   = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }

# =============================================================================
# Hand-off views
# =============================================================================

# The integrator's abstract and timing models are committed in handoff/views;
# make handoff builds them again from the signed-off layout.
[[rebuilt]]
committed = "handoff/views/antshrike_so.lef"
built     = "build/handoff/antshrike_so.lef"

[[rebuilt]]
committed = "handoff/views/antshrike_so_*.lib"
built     = "build/handoff/antshrike_so_*.lib"

# =============================================================================
# Modes
# =============================================================================

# The functional modes take the grade's core period from [vars].
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "so_off"
sdc  = ["constraints/so_off.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# =============================================================================
# Asynchronous inputs
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_req"]
reason = "power request from the chip's power controller, synchronized on the always-on clock"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_en"]
reason = "test controller pin, held static during a BIST run and synchronized in the switched domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_axi_n"]
reason = "chip and AXI resets, asserted asynchronously and released through synchronizers"

# =============================================================================
# Other ports
# =============================================================================

# Handshake, test and BIST pins take the emit budget; the clock and reset pins
# need a driver and a load too.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "AXI4-Lite answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a whole 32-bit word, so the byte address bits are ignored"


# =============================================================================
# Faults
# =============================================================================

# The surviving BIST mutant: mbist_fail kept after mbist_en falls shows only
# with a faulty register file, which the power tests' BIST run carries.
[[fault]]
patch   = "tests/cases/mbist_fail_kept.patch"
command = "make power-sim-rtl"
says    = "FAIL  memory BIST finds a stuck bit"
