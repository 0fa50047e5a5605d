# -----------------------------------------------------------------------------
# grade.sdc
# Core clock period of the speed grade
# -----------------------------------------------------------------------------

# CORE_PERIOD_PS in the environment selects the grade: 1066.65 for 937.5 MHz
# (rounded down, so that the AXI clock at twice the period stays within
# 2133.3 ps) or 1000 for 1000 MHz. Without it the released grade is timed.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period_ps $::env(CORE_PERIOD_PS)
} else {
    set core_period_ps 1066.65
}
if {$core_period_ps != 1066.65 && $core_period_ps != 1000} {
    error "grade.sdc: CORE_PERIOD_PS $core_period_ps is neither speed grade"
}
