# -----------------------------------------------------------------------------
# ports.tcl
# Worst slack and logic value at each port
# -----------------------------------------------------------------------------

# One line a port: name, direction, setup and hold slack (ps), and the logic
# value that case analysis gives the port or the block pin behind it
proc write_port_slacks {file {instance ""}} {
  set out [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin  [sta::get_port_pin $port]
    if {$instance ne ""} {
      set pin [get_pins $instance/$name]
    }
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    # An input that no cell reads has no path, whatever its delay says
    set net [get_nets -quiet $name]
    if {[get_property $port direction] eq "input" && $instance eq ""
        && ($net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
      set setup inf
      set hold  inf
    }
    puts $out [format "%s %s %s %s %s" $name [get_property $port direction] $setup $hold \
                 [sta::pin_sim_logic_value $pin]]
  }
  close $out
}
