# IHP SG13G2 views

# The flow's platform copy of the kit is the one that sign-off reads, so the
# database is built from the same technology LEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist

# layouts
set kit_lef [list \
  $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef \
  $sram/lef/$bank_master.lef]

# timing by corner
set kit_corners {slow typ fast}
set kit_liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/${bank_master}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram/lib/${bank_master}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/${bank_master}_fast_1p32V_m55C.lib]]
