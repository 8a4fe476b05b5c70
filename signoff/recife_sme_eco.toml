# Recife-SME release 1.2 sign-off: window code 3 by ECO on the release 1.1 layout
include = ["signoff/recife_sme.limits.toml", "signoff/recife_sme.common.toml"]
design = "$tree/design.json"
patience = 4
power.workload = "test=workload,cases="

[vars]
tree = "build/window_eco/tree"

# the patched RTL's synthesis, and the ECO's layout
[files]
synth = "build/flow/results/ihp-sg13g2/recife_sme/window_synth/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/recife_sme/window_eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/recife_sme/window_eco/6_final.gds"

# code that no input reaches
[[coverage.exclude]]
module = "window_rom"
text = ["default: coefficient"]
reason = "the window unit folds the pulse index onto the first half of each symmetric table, so only indexes 0 to 31 of codes 0 to 3 reach the ROM and every such address has its own item"

# ECO goals
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

# The ECO starts from release 1.1's signed-off database and moves no cell. It removes the eight
# registers of the retired reserved-window event and the ten cells that served only them.
[frozen]
start = "build/flow/results/ihp-sg13g2/recife_sme/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_config.event_waiting[1]$_DFF_PN0_",
  "u_config.event_request[1]$_DFF_PN0_",
  "u_config.event_crossing[1].event_sync.first_stage$_DFF_PN0_",
  "u_config.event_crossing[1].event_sync.sync_out$_DFF_PN0_",
  "u_apb_regs.event_crossing[1].event_sync.first_stage$_DFF_PN0_",
  "u_apb_regs.event_crossing[1].event_sync.sync_out$_DFF_PN0_",
  "u_apb_regs.event_acknowledge[1]$_DFF_PN0_",
  "u_apb_regs.sticky[1]$_DFF_PN0_",
  "_191954_",
  "_191955_",
  "_191957_",
  "_191975_",
  "_191980_",
  "_191982_",
  "_191984_",
  "_191986_",
  "place14346",
  "wire17897",
]
reason = "the reserved-window event is retired: its two handshake registers, the two synchronizer stages on each side, its acknowledge and sticky bit go, with the decode, handshake and sticky logic and the two repair buffers that served only them"
