# The model is written with this one corner loaded, since with several corners in one session the
# fast model takes the slow clock-to-output delays.
source [file dirname [info script]]/handoff_corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# the functional mode, on the built trees
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/func.sdc

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name psync_chip_$corner -cell_name psync_chip $::env(HANDOFF)/psync_chip_$corner.lib
