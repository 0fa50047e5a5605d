# -----------------------------------------------------------------------------
# so_off.sdc
# Functional mode with VDD_SO off and the clamps active
# -----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# Mode settings
source $constraints_dir/grade.sdc
set axi_divide_by   2

source $constraints_dir/clocks.sdc

# Case analysis
# Scan shift is off, as in the functional mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low, so it cannot open the clamps.
set_case_analysis 0 [get_ports test_mode]

# Clamp enables
# Both copies of the clamp-enable register (iso_en_south, iso_en_east) store 1
# while VDD_SO is off. A register that drives its complement (QN) reads 0 there.
set clamp_registers {}
foreach register [all_registers -cells] {
    if {[string match *iso_en_* [get_full_name $register]]} { lappend clamp_registers $register }
}
if {[llength $clamp_registers] != 2} {
    error "so_off.sdc: expected the two clamp-enable registers, found [llength $clamp_registers]"
}
foreach register $clamp_registers {
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        set clamping [expr {[string match *N [get_property $pin lib_pin_name]] ? 0 : 1}]
        # The clamps hold every signal from the switched domain at its resting value.
        set_case_analysis $clamping $pin
    }
}

source $constraints_dir/ocv.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/test.sdc
source $constraints_dir/async.sdc
