# -----------------------------------------------------------------------------
# antshrike_so_1000.toml
# Sign-off of the stream-output unit at 1000 MHz
# -----------------------------------------------------------------------------

include = ["signoff/antshrike_so_1000.limits.toml", "signoff/antshrike_so.common.toml"]

# The design file is generated from design.json by signoff/grade_design.py
# (make grade-design) and differs from it only in the clock periods, so the
# bench runs, and the workload's power for IR, are those of the 1 ns clock.
# Changes go into design.json, and the generated file is written again.
design  = "signoff/antshrike_so_1000.design.json"

# The same layout as the 937.5 MHz grade
[vars]
layout         = "eco"
core_period_ps = "1000"

# Workload power at TT, the specification's limit of release 1.2
[[goal]]
figure = "power_mw"
max    = 35.2
