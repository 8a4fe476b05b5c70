# Recife-SME sign-off, 135 MHz grade: the 150 MHz grade's layout, judged at 7.407 ns with the
# 135 MHz constraints, so that the 135 MHz chip has a verdict of its own
include = ["signoff/recife_sme.limits.toml", "signoff/recife_sme.common.toml"]
design = "design.json"
patience = 4

# The workload runs at the 135 MHz period: power is judged at the SDC's period.
power.workload = "test=workload +period_ns=7.407"

[files]
synth = "build/flow/results/ihp-sg13g2/recife_sme/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/recife_sme/final/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/recife_sme/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/recife_sme_func_135.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/recife_sme_shift.sdc"]

# Release 1.1's power goal at 135 MHz; the area goal is the 150 MHz grade's, since the layout is one.
[[goal]]
figure = "power_mw"
max = 59.0

[[goal]]
figure = "cell_area_um2"
max = 870000
