yosys -import
package require json

set root $::env(ROOT)
set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design [json::json2dict [read [open $::env(DESIGN)]]]
set top [dict get $design top]

# kit cells as black boxes
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $cell_lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# sources
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions -j $::env(THREADS)]
foreach dir [dict get $design inc] {
  lappend slang_args -I $root/$dir
}
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] {
    lappend slang_args -D $define
  }
}
foreach file [dict get $design files] {
  lappend slang_args $root/$file
}
read_slang {*}$slang_args
hierarchy -check -top $top

# supply and unread pads have no driven output, so keep them by hand
setattr -set keep 1 t:sg13g2_IOPad*

synth -flatten -top $top -run :fine
synth -top $top -run fine:check
chformal -remove
delete t:\$print

# flops named after the registers they hold
yosys rename -wire t:\$_*DFF*
opt -purge

# mapping
set dont_use {}
foreach cell {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_sdf* sg13g2_antennanp} {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
abc -script $root/flow/abc.script -constr $root/flow/abc.constr -liberty $cell_lib -D $::env(PERIOD_PS) {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
