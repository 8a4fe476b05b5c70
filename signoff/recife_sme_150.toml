# Recife-SME sign-off, 150 MHz grade: the layout that the flow closes at 6.667 ns
include = ["signoff/recife_sme_150.limits.toml", "signoff/recife_sme.common.toml"]
design = "design.json"
patience = 4
power.workload = "test=workload"

# The layout is the post-route repair's. The layer RC correlation times the routed database before
# that repair, as -D variant=base.
[vars]
variant = "final"

[files]
synth = "build/flow/results/ihp-sg13g2/recife_sme/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/recife_sme/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/recife_sme/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/recife_sme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/recife_sme_shift.sdc"]

# Release 1.1's 59.0 mW at 135 MHz is 65.5 mW at the same energy per sample at 150 MHz. The area
# goal holds the spare cells too.
[[goal]]
figure = "power_mw"
max = 65.5

[[goal]]
figure = "cell_area_um2"
max = 870000
