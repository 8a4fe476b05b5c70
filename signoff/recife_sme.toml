# Recife-SME sign-off configuration
include = ["signoff/recife_sme.limits.toml", "signoff/recife_sme.common.toml"]
design = "design.json"
patience = 4
power.workload = "test=workload"

[files]
synth = "build/flow/results/ihp-sg13g2/recife_sme/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/recife_sme/final/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/recife_sme/final/6_final.gds"

# code that no input reaches
[[coverage.exclude]]
module = "window_rom"
text = ["default: coefficient"]
reason = "the window unit folds the pulse index onto the first half of each symmetric table and the sample port stores code 3 as code 0, so only codes 0 to 2 with indexes 0 to 31 reach the ROM and every such address has its own item"
