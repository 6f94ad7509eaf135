# Release 1.3's bench on release 1.2's RTL, where the overflow_clear run must
# fail: the aliases answer ADDRESS there.
include = "signoff/rds_top.limits.toml"
design = "eco/design_base_rtl.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
