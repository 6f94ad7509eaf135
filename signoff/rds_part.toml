include = "signoff/rds_part.limits.toml"
design = "designs/rds_part.json"

[files]
synth = "build/rds_part/synth.v"
odb = "build/rds_part/final.odb"
gds = "build/rds_part/final.gds"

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

# The routed repair adds and resizes cells and routes only the nets that it
# changes, from the detailed route's database.
[frozen]
start = "build/rds_part/7_route.odb"
keep = ["ports", "pins", "outline", "logic"]
reason = "the routed repair is a timing and clock fix on the routed database"
