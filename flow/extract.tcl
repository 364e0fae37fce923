source $::env(ROOT)/flow/kit.tcl
read_db $::env(BUILD)/$::env(EXTRACT).odb

# The kit's rules are nominal, so the slow corner takes 1.12 times their capacitance and the fast one 0.88.
# Extraction reorders the wires of the database, which the detailed router then can't read, so it runs
# in a session of its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(BUILD)/$::env(EXTRACT)_typ.spef
adjust_rc -gndc_factor 1.12 -cc_factor 1.12
write_spef $::env(BUILD)/$::env(EXTRACT)_slow.spef
adjust_rc -gndc_factor [expr {0.88 / 1.12}] -cc_factor [expr {0.88 / 1.12}]
write_spef $::env(BUILD)/$::env(EXTRACT)_fast.spef
