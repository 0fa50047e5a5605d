# -----------------------------------------------------------------------------
# standby_power.tcl
# Power drawn on VDD_AO in a simulated standby window
# -----------------------------------------------------------------------------

source $::env(PROJECT)/handoff/corner.tcl

set corner $::env(CORNER)
read_corner $corner $::env(VIEW_DEF)
read_sdc $::env(PROJECT)/constraints/so_off.sdc
set_propagated_clock [all_clocks]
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
# Only unannotated drivers in the switched domain are allowed, and input
# ports, which the chip drives. Sign-off's extraction leaves out the ports
# that reach no cell (axi_araddr[1:0], axi_awaddr[1:0]).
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
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    incr listed
    if {[get_ports -quiet $name] eq "" || [get_property [get_ports $name] direction] ne "input"} {
      error "no parasitics on the driver $name"
    }
  }
}
if {$listed != $unannotated} {
  error "report_parasitic_annotation listed $listed of $unannotated unannotated drivers"
}

# =============================================================================
# Simulated activity
# =============================================================================

# Clock pins of the always-on cells: register clocks, clock gates and the
# tree's buffers, found while the clocks are defined
set clock_pins [dict create]
foreach cell $always_on {
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set clock_pins [get_full_name $pin] 1
    }
  }
}
if {[dict size $clock_pins] == 0} {
  error "no clock pin on VDD_AO"
}

# The report works out the generated clock's period before the read, which
# compares both clocks' periods with the dump. An unknown value counts as 0,
# so the switched domain's outputs are taken at 0 without toggles.
report_clock_properties
set clk_ps     [get_property [get_clocks clk] period]
set clk_axi_ps [get_property [get_clocks clk_axi] period]
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)

# The power engine takes the activity of a pin in a clock network from the
# clock's definition, whatever the dump holds for it. The clocks are removed
# after the read, so that clock pins take their activity from the dump as
# every other pin does.
delete_generated_clock [get_clocks clk_axi]
delete_clock [get_clocks clk]

# =============================================================================
# Annotation and power
# =============================================================================

set pin_count         0
set pin_dumped        0
set clock_pin_dumped  0
set missing          {}
set internal         0.0
set switching        0.0
set leakage          0.0
foreach cell $always_on {
  foreach pin [get_pins -of_objects $cell] {
    incr pin_count
    set name [get_full_name $pin]
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr pin_dumped
      if {[dict exists $clock_pins $name]} {
        incr clock_pin_dumped
      }
    } elseif {[llength $missing] < 20} {
      lappend missing "$name [get_property $pin activity]"
    }
  }

  set figures [sta::instance_power $cell [sta::cmd_scene]]
  if {[llength $figures] != 4} {
    error "instance_power gave '$figures' for [get_full_name $cell]"
  }
  lassign $figures cell_internal cell_switching cell_leakage
  set internal  [expr {$internal + $cell_internal}]
  set switching [expr {$switching + $cell_switching}]
  set leakage   [expr {$leakage + $cell_leakage}]
}
foreach line $missing {
  puts "standby: not from the dump: $line"
}

# Periods that the dump gives the clock ports
set clk_dump_ps     [expr {2e12 / [lindex [get_property [get_ports clk] activity] 0]}]
set clk_axi_dump_ps [expr {2e12 / [lindex [get_property [get_ports clk_axi] activity] 0]}]

puts [format "standby: corner=%s period_ps=%s clk_ps=%.2f clk_axi_ps=%.2f clk_dump_ps=%.2f clk_axi_dump_ps=%.2f\
              cells=%d physical=%d pins=%d pins_dumped=%d clock_pins=%d clock_pins_dumped=%d\
              leakage_w=%.6e internal_w=%.6e switching_w=%.6e" \
        $corner $::env(CORE_PERIOD_PS) $clk_ps $clk_axi_ps $clk_dump_ps $clk_axi_dump_ps \
        [llength $always_on] $physical $pin_count $pin_dumped [dict size $clock_pins] $clock_pin_dumped \
        $leakage $internal $switching]
