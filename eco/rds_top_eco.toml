include = "signoff/rds_top.limits.toml"
design = "eco/design.json"
patience = 4

[vars]
part_views = "build/eco/rds_part"

# The top's own layout is the 1.2 base: its database is a copy of the base's,
# and its GDS is streamed again with the partition's release 1.3 layout
# inside.
[files]
synth = "build/eco/rds_top/synth.v"
odb = "build/eco/rds_top/final.odb"
gds = "build/eco/rds_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rds_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rds_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The release 1.3 partition's views, and its sign-off run for the levels check
[[macro]]
name = "rds_part"
lef = "$part_views/rds_part.lef"
gds = "build/eco/rds_part/final.gds"
report = "build/signoff/rds_part_eco/report.json"
lib = { slow = "$part_views/rds_part_slow.lib", typical = "$part_views/rds_part_typ.lib", fast = "$part_views/rds_part_fast.lib" }

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part0.core_rst_n", "u_part1.core_rst_n", "u_part2.core_rst_n", "u_part3.core_rst_n"]
reason = "each partition releases the raw core reset through its own rds_reset_sync, proved by the partition's own crossings check"

# The flag is set by the raw reset so that a pulse shorter than a ring clock
# period is still seen; both sides read it through rds_sync.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_bridge.core_reset_flag"]
modes = ["func"]
reason = "core reset flag, set asynchronously; the ring side reads it through u_core_reset_sync and the core side through u_flag_sync"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_line", "u_bridge.acknowledge_line", "u_bridge.core_reset_flag"]
reason = "bridge handshake lines and core reset flag, each through a two-stage rds_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_word1", "u_bridge.held_word2"]
reason = "held request, stable while request_line is high; the core side loads it only on capture, which follows from u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_status", "chain_data"]
to = ["u_bridge.answer_status", "u_bridge.answer_data"]
reason = "core status and data, stable until acknowledge_line falls; the ring side loads them only on answer_capture, which follows from u_acknowledge_sync"

# Nothing of the top's own layout changes in release 1.3: every metal and
# via layer stays as in the base. The start is the base's DEF, since sign-off
# takes a start database equal to the final one for no start at all.
[frozen]
start = "build/rds_top/final.def"
keep = ["ports", "netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
  "TopVia2", "TopMetal2"]
reason = "release 1.3 changes the partition alone; the top is the 1.2 base with the new partition views"
