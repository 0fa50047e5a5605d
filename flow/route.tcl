# -----------------------------------------------------------------------------
# route.tcl
# Global route, repair on routes, antennas and detailed route
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(LAYOUT_FLOW)/domains.tcl
source $::env(LAYOUT_FLOW)/backend.tcl
source $::env(LAYOUT_PLAN)
load_backend_stage 5_cts 1

# =============================================================================
# Global route
# =============================================================================

# M8 and M9 carry the grid alone, so no signal or clock wire goes above M7.
set_routing_layers -signal $route(bottom_layer)-$route(top_layer) -clock $place(clock_layers)

# Horizontal wires cross the macros on M6 alone and pass the grid's via stacks in
# the bar, so the horizontal layers keep less capacity in reserve than the
# vertical ones; the detailed router had room for both at the vertical value.
# M6 keeps no reserve, since it alone carries the read data of the staging
# columns east over the third column. A gcell edge there has nine M6 tracks, so
# any reserve from 1 to 11% leaves eight, and nine wires overflowed it with the
# ninth track free.
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
    continue
  }
  set adjust [expr {[$layer getDirection] eq "HORIZONTAL" ? $route(adjust_horizontal) : $route(adjust_vertical)}]
  if {[$layer getName] eq $route(crossing_layer)} {
    set adjust $route(adjust_crossing)
  }
  set_global_routing_layer_adjustment [$layer getName] $adjust
}

# The router writes the congestion report only where edges pass the reserve of
# the layer adjustments. An edge that passes it within its tracks is left to the
# detailed router, whose result sign-off judges; an edge short of tracks stops
# the stage, and the report names the gcells.
proc route_overflow {step} {
  global layout_dir
  set report $layout_dir/6_congestion.rpt
  set edges 0
  set short 0
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set edges [regexp -all -line {^violation type:} $text]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
      if {$usage > $capacity} {
        incr short
      }
    }
    if {[regexp -all {capacity:\d+ usage:\d+} $text] != $edges} {
      error "$step: the congestion report has $edges edges but not as many capacity and usage figures"
    }
  }
  puts "$step: $edges gcell edges over the reserve, $short of them short of tracks"
  return $short
}

file delete $layout_dir/6_congestion.rpt
global_route \
  -congestion_report_file $layout_dir/6_congestion.rpt \
  -verbose
set overflow [route_overflow "Global route"]

estimate_parasitics -global_routing
report_stage 6_global [list overflow $overflow]
if {$overflow > 0} {
  error "global route left $overflow gcell edges short of tracks (see 6_congestion.rpt)"
}

# =============================================================================
# Repair on global routes
# =============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold  -hold_margin  $cts(hold_margin)
settle_new_cells "Repair on global routes"
check_placement -verbose
file delete $layout_dir/6_congestion.rpt
global_route -end_incremental
set overflow [route_overflow "Global route after repair"]
if {$overflow > 0} {
  error "global route after repair left $overflow gcell edges short of tracks (see 6_congestion.rpt)"
}

estimate_parasitics -global_routing
report_stage 6_repair

# =============================================================================
# Antennas
# =============================================================================

# The kit's technology LEF has no antenna rules; the check still runs so that a
# rule set that gains them shows its count here.
set antenna_count [check_antennas -report_file $layout_dir/6_antenna.rpt]
puts "Antenna violations on global routes: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas
  connect_supplies
}

# =============================================================================
# Detailed route
# =============================================================================

route_details $layout_dir/6_route_drc.rpt

set antenna_count [check_antennas -report_file $layout_dir/6_antenna.rpt]
lassign [route_violations $layout_dir/6_route_drc.rpt] violations fixed_violations
puts "Detailed route: $violations violations, $fixed_violations of them between supply straps or macros alone;\
      $antenna_count antenna violations"

report_stage 6_route [list overflow $overflow drc $violations fixed_drc $fixed_violations antenna $antenna_count]
save_stage 6_route

# Sign-off allows no router marker, so any marker stops the flow here.
if {$violations > 0 || $antenna_count > 0} {
  error "detailed route left $violations violations ($fixed_violations of them between supply straps or\
         macros alone) and $antenna_count antenna violations (see 6_route_drc.rpt)"
}
