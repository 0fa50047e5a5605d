# -----------------------------------------------------------------------------
# clock_tree.tcl
# Skew and insertion delay of each clock tree
# -----------------------------------------------------------------------------

source $::env(PROJECT)/handoff/corner.tcl

set corner $::env(CORNER)
read_corner $corner $::env(VIEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/func.sdc
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
puts [format "Clock period clk %.2f ps, clk_axi %.2f ps" \
        [get_property [get_clocks clk] period] [get_property [get_clocks clk_axi] period]]

# The figures are the trees' own, so the OCV derates of the constraints are
# taken off.
unset_timing_derate

# =============================================================================
# Trees
# =============================================================================

# The switched tree holds the core-clock sinks under u_core, below the
# always-on clock gate; the always-on tree of clk holds the rest. Registers
# behind the other clock gates count in the tree of their gate.
proc tree_of {clock pin} {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {$clock eq "clk_axi"} {
    return "clk_axi"
  }
  expr {[string match u_core.* $inst] ? "clk_so" : "clk_ao"}
}

proc is_gate_pin {pin} {
  string match ICG* [get_property [get_cells -of_objects $pin] ref_name]
}

array set arrivals {}
set timed 0
foreach clock {clk clk_axi} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_gate_pin $pin]} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match fakeregfile* $master] ? "macros" : "registers"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals([tree_of $clock $pin],$kind) $arrival
    incr timed
  }
}

# A register that no clock reaches, behind a gate or elsewhere, would drop out
# of the figures unseen.
set registers [llength [lmap pin [all_registers -clock_pins] {expr {[is_gate_pin $pin] ? [continue] : $pin}}]]
if {$timed != $registers} {
  error "$timed of $registers register clock pins lie on the clk and clk_axi trees"
}
puts "Clock pins: $registers registers and macros on the trees"

proc spread {values} {
  set values [lsort -real $values]
  list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

foreach tree {clk_so clk_ao clk_axi} {
  foreach kind {registers macros} {
    if {![info exists arrivals($tree,$kind)]} {
      if {$kind eq "registers"} {
        error "no register clock pins on the $tree tree"
      }
      continue
    }
    lassign [spread $arrivals($tree,$kind)] low mean high
    set skew($tree,$kind) [expr {$high - $low}]
    puts [format "Clock tree %-8s %-5s %-9s %5d sinks  insertion %6.1f %6.1f %6.1f ps (min mean max)  skew %6.1f ps" \
            $tree $corner $kind [llength $arrivals($tree,$kind)] $low $mean $high $skew($tree,$kind)]
  }
}

# =============================================================================
# Skew limits
# =============================================================================

# The offset loop and the clamps cross between the switched and always-on
# trees of clk, so their registers are also taken together.
lassign [spread [concat $arrivals(clk_so,registers) $arrivals(clk_ao,registers)]] low mean high
set skew(clk,registers) [expr {$high - $low}]

# Limits as TREE:CORNER=PS, one for each tree at each corner
array set skew_limit {}
foreach item $::env(CLOCK_SKEW_LIMITS) {
  if {![regexp {^(clk|clk_so|clk_ao|clk_axi):(slow|fast)=([0-9.]+)$} $item -> tree limit_corner value]} {
    error "cannot read the skew limit '$item'"
  }
  set skew_limit($limit_corner,$tree) $value
}
foreach tree {clk clk_so clk_ao clk_axi} {
  if {![info exists skew_limit($corner,$tree)]} {
    error "no skew limit for $tree at the $corner corner"
  }
}

# Figures are judged as printed, to 0.1 ps.
set missed 0
foreach tree {clk clk_so clk_ao clk_axi} {
  set figure [format %.1f $skew($tree,registers)]
  set limit  $skew_limit($corner,$tree)
  set result [expr {$figure <= $limit ? "pass" : "FAIL"}]
  if {$result ne "pass"} {
    incr missed
  }
  puts [format "Clock skew %-8s %-5s registers %6.1f ps, limit %5.1f ps: %s" $tree $corner $figure $limit $result]
}

# =============================================================================
# Utilization
# =============================================================================

# Standard cells after scan plus macros, over the core less the keep-out. Cells
# that layout adds (tree, repair and port buffers) are shown apart, because the
# floorplan sized the core for the scanned netlist.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set netlist_area 0.0
  set added_area   0.0
  set macro_area   0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      if {[regexp {^(u_core|u_ao)[./]|^_[0-9]+_$} [$inst getName]]} {
        set netlist_area [expr {$netlist_area + $area}]
      } else {
        set added_area [expr {$added_area + $area}]
      }
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
  set keepout_area 0.0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M1"} {
      continue
    }
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set keepout_area [expr {$keepout_area + $dx * $dy / double($units * $units)}]
    }
  }
  if {$core_area <= 0 || $keepout_area <= 0 || $netlist_area <= 0 || $macro_area <= 0} {
    error "utilization: core $core_area, keep-out $keepout_area, cells $netlist_area, macros $macro_area um2"
  }

  set free [expr {$core_area - $keepout_area}]
  puts [format "Utilization %.1f%%: cells %.1f + macros %.1f um2 over core %.1f - keep-out %.1f um2" \
          [expr {100 * ($netlist_area + $macro_area) / $free}] $netlist_area $macro_area $core_area $keepout_area]
  puts [format "Utilization %.1f%% with the %.1f um2 of cells that layout added" \
          [expr {100 * ($netlist_area + $added_area + $macro_area) / $free}] $added_area]
}

if {$missed > 0} {
  error "$missed clock skew figures over their limits at the $corner corner"
}
