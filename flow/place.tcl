# -----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/domains.tcl
source $::env(LAYOUT_FLOW)/scan.tcl
source $::env(LAYOUT_PLAN)
load_stage 3_pdn

read_sdc $::env(LAYOUT_SDC)
source $kit(platform)/setRC.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_dont_use $repair(dont_use)

# New cells join their domain's group before each legalization, and every new
# cell's supply pins are connected.
proc settle_domains {step} {
  lassign [assign_new_cells] fresh moved mixed
  puts "$step: $fresh new cells, $moved of them to the always-on groups ($mixed with switched loads too)"
  detailed_placement
  connect_supplies
}

# =============================================================================
# First placement
# =============================================================================

global_placement -density $place(density)
foreach line [fix_clamp_enables] {
  puts "Clamp enable register: $line"
}

# =============================================================================
# Clock gates
# =============================================================================

foreach line [place_clock_gates] {
  puts "Clock gate at its registers: $line"
}

# =============================================================================
# Scan chains
# =============================================================================

scan_stitch $layout_dir/scan_chains.csv

# =============================================================================
# Port buffers
# =============================================================================

# Each port gets its own buffer at the edge, the size the floorplan counted for
# the strip: the L2 clamps then drive one short wire each.
buffer_ports -inputs -outputs -buffer_cell $floorplan(port_buffer)
lassign [assign_new_cells] fresh moved mixed
puts "Port buffers: $fresh new cells, $moved of them to the always-on groups"

# =============================================================================
# Placement with chains
# =============================================================================

global_placement -incremental -timing_driven -density $place(density)
foreach line [place_clock_gates] {
  puts "Clock gate after timing-driven placement: $line"
}
settle_domains "Timing-driven placement"
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

repair_design
settle_domains "Design repair"

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
settle_domains "Timing repair"

# =============================================================================
# Results
# =============================================================================

check_placement -verbose
estimate_parasitics -placement
report_design_area

set so_gate   [switched_clock_gate]
set distances {}
foreach gate [instances_of_master ICG*] {
  if {$gate ne $so_gate} {
    set distance [sink_distance $gate]
    lappend distances $distance
    puts [format "Clock gate %-52s %4d registers, %6.2f um from their centre" \
            [$gate getName] [llength [gate_sinks $gate]] $distance]
  }
}
puts [format "Clock gates: %d beside their registers, %.2f um from their centre on average, %.2f at most" \
        [llength $distances] [expr {[tcl::mathop::+ 0.0 {*}$distances] / max(1, [llength $distances])}] \
        [tcl::mathfunc::max 0.0 {*}$distances]]
report_checks -path_delay max -group_path_count 5 -format end

set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "Placed timing (flow constraints): wns_ps %.1f tns_ps %.1f, goal %.0f ps" $wns $tns $place(wns_goal)]

file mkdir $layout_dir/place
write_verilog $layout_dir/place/antshrike_so.v
write_def     $layout_dir/place/antshrike_so.def
save_stage 4_place
