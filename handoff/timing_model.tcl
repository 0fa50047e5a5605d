# -----------------------------------------------------------------------------
# timing_model.tcl
# Liberty model of one power state at one corner
# -----------------------------------------------------------------------------

source $::env(PROJECT)/handoff/corner.tcl

set corner $::env(CORNER)
set state  $::env(STATE)
read_corner $corner $::env(VIEW_DEF)

# The constraints are a copy without set_driving_cell, since the model would
# otherwise count the port driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef $::env(VIEW_SPEF)

set block [ord::get_db_block]

# =============================================================================
# Supplies
# =============================================================================

# Leakage of each supply at this corner, from the cells of its domain
set switched {}
array set leakage {VDD_SO 0.0 VDD_AO 0.0}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set supply [supply_of $inst]
  if {![info exists leakage($supply)]} {
    error "[get_full_name $cell] is on supply $supply"
  }
  set power [sta::instance_power $cell [sta::cmd_scene]]
  set leakage($supply) [expr {$leakage($supply) + [lindex $power 2]}]
  if {$supply eq "VDD_SO"} {
    lappend switched $cell
  }
}
puts "Switched cells: [llength $switched]"

# With VDD_SO off, nothing in its domain switches or holds data, so every arc of
# its cells is cut and the model keeps only the always-on paths.
if {$state eq "so_off"} {
  set_disable_timing $switched
  set leakage(VDD_SO) 0.0
}

# =============================================================================
# Model
# =============================================================================

write_timing_model -library_name antshrike_so_${state}_${corner} -cell_name antshrike_so $::env(OUT_LIB)
puts "Timing model $state $corner: $::env(OUT_LIB)"

# =============================================================================
# Ports
# =============================================================================

# Each port's supply is that of the cells that read or drive it, VDD_AO where
# both domains read it. An output also records its logic value under the
# mode's case analysis.
set file [open $::env(OUT_PORTS) w]
puts $file "# port name direction supply value"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set direction [string tolower [$bterm getIoType]]
  set supplies {}
  set value -
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "input" && [$iterm isInputSignal]} {
      lappend supplies [supply_of $inst]
    } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
      lappend supplies [supply_of $inst]
      set value [sta::pin_sim_logic_value [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  set supply [expr {"VDD_AO" in $supplies ? "VDD_AO" : ("VDD_SO" in $supplies ? "VDD_SO" : "none")}]
  puts $file "port [$bterm getName] $direction $supply $value"
}
foreach supply {VDD_SO VDD_AO} {
  puts $file "leakage $supply $leakage($supply)"
}
close $file
