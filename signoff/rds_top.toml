include = "signoff/rds_top.limits.toml"
design = "design.json"
patience = 4

[vars]
part_views = "build/rds_part"

[files]
synth = "build/rds_top/synth.v"
odb = "build/rds_top/final.odb"
gds = "build/rds_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rds_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rds_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The routed partition's views; the early check reads those of the placed
# partition with -D part_views=build/rds_part/placed.
[[macro]]
name = "rds_part"
lef = "$part_views/rds_part.lef"
gds = "build/rds_part/final.gds"
lib = { slow = "$part_views/rds_part_slow.lib", typical = "$part_views/rds_part_typ.lib", fast = "$part_views/rds_part_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets, each released through its own domain's reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronisers pass the reset pins straight through to the registers"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"
