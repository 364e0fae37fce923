# The mode's constraints as the timer holds them once read, so that the handed-off file names no script
# or helper of this machine. One mode a session, since a later read_sdc adds to the earlier one.
source $::env(ROOT)/flow/kit.tcl
read_db $::env(HANDOFF_DB)

set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/$mode.sdc

write_sdc -no_timestamp $::env(HANDOFF)/psync_chip_$mode.sdc
