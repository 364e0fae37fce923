set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# the kit has no bond pad view, so the flow's platform supplies it
set lefs [list \
  $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]
foreach macro $macros {
  lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}

set libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
  lappend libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $libs {
  read_liberty $lib
}

set_thread_count $::env(THREADS)

# pads stay as instantiated, clock gates only where the RTL puts them
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
