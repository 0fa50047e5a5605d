# -----------------------------------------------------------------------------
# flow.sdc
# Functional clocks with the test inputs free, for layout
# -----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# Mode settings
source $constraints_dir/grade.sdc
set axi_divide_by   2

source $constraints_dir/clocks.sdc

# Case analysis
# scan_en stays free here, so that placement, the clock tree and repair also see
# the shift paths and fix their hold. Sign-off holds it in each mode.
# test_mode is static, and held low as in functional operation.
set_case_analysis 0 [get_ports test_mode]

source $constraints_dir/ocv.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/test.sdc
source $constraints_dir/async.sdc
