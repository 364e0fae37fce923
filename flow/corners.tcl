# typical and fast views beside the slow ones that kit.tcl reads, and a scene for each corner
set corner_libs [dict create slow $libs]
foreach {corner cells pads memories} {
  typ sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set files [list $kit/sg13g2_stdcell/lib/$cells.lib $kit/sg13g2_io/lib/$pads.lib]
  foreach macro $macros {
    lappend files $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  foreach lib $files {
    read_liberty $lib
  }
  dict set corner_libs $corner $files
}

dict for {corner files} $corner_libs {
  define_scene $corner -mode default -liberty [lmap lib $files {file rootname [file tail $lib]}]
}
