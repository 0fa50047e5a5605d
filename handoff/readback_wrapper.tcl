# -----------------------------------------------------------------------------
# readback_wrapper.tcl
# A wrapper of the block's abstract and timing model
# -----------------------------------------------------------------------------

source $::env(LAYOUT_FLOW)/load.tcl
source $::env(PROJECT)/handoff/ports.tcl

read_kit_lefs
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design antshrike_so_wrapper
read_sdc $::env(SDC)

write_port_slacks $::env(OUT) u_block
