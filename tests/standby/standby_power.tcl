# -----------------------------------------------------------------------------
# standby_power.tcl
# Power drawn on VDD_AO while VDD_SO is off
# -----------------------------------------------------------------------------

source $::env(PROJECT)/handoff/corner.tcl

set corner $::env(CORNER)
read_corner $corner $::env(VIEW_DEF)
read_sdc $::env(PROJECT)/constraints/so_off.sdc
read_spef $::env(VIEW_SPEF)

# =============================================================================
# Always-on cells
# =============================================================================

# Every cell whose power pin the layout connects to VDD_AO. Fill and tap cells
# have no devices and no Liberty view. Any other cell without one stops the run.
set always_on {}
set physical  0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[supply_of $inst] ne "VDD_AO"} {
    continue
  }
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    error "no Liberty view for [get_full_name $cell] ([[$inst getMaster] getName]) on VDD_AO"
  }
  lappend always_on $cell
}
if {[llength $always_on] == 0} {
  error "no cell on VDD_AO in $::env(VIEW_DEF)"
}

# Parasitics
# Only unannotated drivers in the switched domain are allowed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "report_parasitic_annotation gave no count"
}
set listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)/\S+$} $line -> name]} {
    incr listed
    if {[supply_of [sta::sta_to_db_inst [get_cells $name]]] eq "VDD_AO"} {
      error "no parasitics on the always-on driver [string trim $line]"
    }
  }
}
if {$listed != $unannotated} {
  error "report_parasitic_annotation listed $listed of $unannotated unannotated drivers"
}

# =============================================================================
# Standby state
# =============================================================================

# Clock gates on VDD_AO are closed: the switched domain's gate because its
# enable is low while VDD_SO is off, and the read-data gate because no AXI read
# is under way. Disabling the gate's clock arc stops the clock behind it.
set closed {}
foreach cell $always_on {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set_disable_timing -from CLK -to GCLK $cell
    lappend closed [get_full_name $cell]
  }
}
if {[llength $closed] == 0} {
  error "no clock gate on VDD_AO"
}
puts "standby: corner=$corner closed_gates=[join $closed ,]"

# Every data input and register output is idle, and only the clocks toggle.
set_power_activity -global -density 0
set_power_activity -input -density 0

# =============================================================================
# Power at each grade
# =============================================================================

foreach period [split $::env(GRADE_PERIODS) ,] {
  set ::env(CORE_PERIOD_PS) $period
  read_sdc $::env(PROJECT)/constraints/so_off.sdc
  set_propagated_clock [all_clocks]

  # Register clock pins that still toggle, by supply
  array unset clocked
  array set clocked {VDD_AO 0 VDD_SO 0}
  foreach pin [all_registers -clock_pins] {
    if {[lindex [get_property $pin activity] 0] > 0} {
      incr clocked([supply_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]])
    }
  }
  if {$clocked(VDD_SO) > 0} {
    error "$clocked(VDD_SO) register clock pins on VDD_SO still toggle"
  }

  set internal  0.0
  set switching 0.0
  set leakage   0.0
  foreach cell $always_on {
    set figures [sta::instance_power $cell [sta::cmd_scene]]
    if {[llength $figures] != 4} {
      error "instance_power gave '$figures' for [get_full_name $cell]"
    }
    lassign $figures cell_internal cell_switching cell_leakage
    set internal  [expr {$internal + $cell_internal}]
    set switching [expr {$switching + $cell_switching}]
    set leakage   [expr {$leakage + $cell_leakage}]
  }

  puts [format "standby: corner=%s period_ps=%s clk_ps=%.2f clk_axi_ps=%.2f cells=%d physical=%d clocked=%d\
                leakage_w=%.6e internal_w=%.6e switching_w=%.6e" \
          $corner $period [get_property [get_clocks clk] period] [get_property [get_clocks clk_axi] period] \
          [llength $always_on] $physical $clocked(VDD_AO) $leakage $internal $switching]
}
