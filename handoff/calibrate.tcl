# -----------------------------------------------------------------------------
# calibrate.tcl
# Port slacks of the layout for the timing models
# -----------------------------------------------------------------------------

source $::env(PROJECT)/handoff/corner.tcl
source $::env(PROJECT)/handoff/ports.tcl

read_corner $::env(CORNER) $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(SDC)

if {[info exists ::env(SWITCHED)]} {
  cut_switched_cells $::env(SWITCHED)
}

write_port_slacks $::env(OUT)
