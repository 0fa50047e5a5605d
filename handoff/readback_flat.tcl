# -----------------------------------------------------------------------------
# readback_flat.tcl
# The hand-off netlist timed flat at one corner
# -----------------------------------------------------------------------------

# sta keeps its thread setting in its own namespace
interp alias {} set_thread_count {} sta::set_thread_count
source $::env(LAYOUT_FLOW)/load.tcl
source $::env(PROJECT)/handoff/ports.tcl

array set corner_process {slow SS typical TT fast FF}
set out $::env(OUT)

read_kit_libraries $corner_process($::env(CORNER)) "" $::env(MACRO_VIEW_DIR)
read_verilog $::env(NETLIST)
link_design antshrike_so
set summary [open $out.summary w]
puts $summary "cells [llength [get_cells *]]"
puts $summary "supply_ports [llength [get_ports -quiet {VDD_SO VDD_AO VSS}]]"

# A netlist given without parasitics is only linked
if {![info exists ::env(SPEF)]} {
  close $summary
  exit
}
read_spef $::env(SPEF)

# =============================================================================
# Parasitics
# =============================================================================

# A driver without parasitics is allowed only where nothing loads its net.
report_parasitic_annotation -report_unannotated > $out.annotation
set file [open $out.annotation]
set loaded {}
while {[gets $file line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
close $file
puts "Parasitics: [llength $loaded] loaded drivers without parasitics [lrange $loaded 0 4]"

# =============================================================================
# Constraints
# =============================================================================

read_sdc $::env(SDC)

# With VDD_SO off every cell of the switched domain is cut
if {[info exists ::env(SWITCHED)]} {
  cut_switched_cells $::env(SWITCHED)
}

write_port_slacks $out
puts $summary "unannotated_loaded [llength $loaded]"
puts $summary "clk_period [get_property [get_clocks clk] period]"
puts $summary "setup_wns [worst_slack -max]"
puts $summary "hold_wns [worst_slack -min]"
close $summary
