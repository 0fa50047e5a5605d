# -----------------------------------------------------------------------------
# ports.tcl
# Port slacks and logic values, and the switched cut
# -----------------------------------------------------------------------------

# One line a port: name, direction, the logic value that case analysis gives
# the port or the block pin behind it, then setup and hold slack (ps) of a
# rising and of a falling transition at the port
proc write_port_slacks {file {instance ""}} {
  set out [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin  [sta::get_port_pin $port]
    if {$instance ne ""} {
      set pin [get_pins $instance/$name]
    }
    set slacks {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend slacks [get_property $port $property]
    }

    # An input that no cell reads has no path, whatever its delay says
    set net [get_nets -quiet $name]
    if {[get_property $port direction] eq "input" && $instance eq ""
        && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
      set slacks [lrepeat 4 inf]
    }
    puts $out [join [list $name [get_property $port direction] [sta::pin_sim_logic_value $pin] {*}$slacks]]
  }
  close $out
}

# With VDD_SO off every cell of the switched domain is cut, as the model of
# that state is. The file sets 'switched' to the cells' names.
proc cut_switched_cells {file} {
  source $file
  set named [dict create]
  foreach name $switched {
    dict set named $name 1
  }
  set cells {}
  foreach cell [get_cells *] {
    if {[dict exists $named [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != [llength $switched]} {
    error "[llength $switched] switched cells named, [llength $cells] found"
  }
  set_disable_timing $cells
  puts "Switched cells cut: [llength $cells]"
}
