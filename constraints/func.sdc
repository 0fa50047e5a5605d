# -----------------------------------------------------------------------------
# func.sdc
# Functional mode with both rails on
# -----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# Mode settings
source $constraints_dir/grade.sdc
set axi_divide_by   2

source $constraints_dir/clocks.sdc

# Case analysis
# Scan shift is off and the test overrides of clamps and resets are released.
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low in functional operation.
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/ocv.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/test.sdc
source $constraints_dir/async.sdc
