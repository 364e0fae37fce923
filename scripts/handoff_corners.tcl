# the kit's views of one corner; the SRAMs' fast view nearest the corner is at -55 C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views [dict create \
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $::env(HANDOFF_CORNER)] cells pads memories
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
}
