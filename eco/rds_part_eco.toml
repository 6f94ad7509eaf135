include = "signoff/rds_part.limits.toml"
design = "eco/rds_part.json"

# The netlist of the patched RTL, from the release's synthesis script
[files]
synth = "build/eco/rds_part/synth.v"
odb = "build/eco/rds_part/final.odb"
gds = "build/eco/rds_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rds_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rds_part_shift.sdc"]

# Every port but the clock, the reset and scan faces a top flop within about
# 300 um; the budget is derived in the specification, section Partition port
# budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the raw core reset, released through the partition's own reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchroniser passes the reset pin straight through to the registers"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Release 1.3 reconnects spares of the 1.2 base. The layers named here are
# those that must stay exactly as in the base: the patch needs Metal1 to
# Metal5 and Via1 to Via4, and every layer below Metal1 is a base layer.
[frozen]
start = "build/rds_part/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is a metal-only change on the 1.2 base"

# The patch moves pins only. It changes 77 nets, and the router also takes
# up the neighbouring nets that cover a moved pin, 4 in the development run.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 81
