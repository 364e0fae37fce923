# Release 1.2: the frequency-loop holdover, a functional ECO on the final database of release 1.1.
# The patched RTL, benches and model are eco/holdover.patch applied to a copy (scripts/eco_tree.py); the
# ECO's gates are flow/eco_holdover.py and flow/eco_route.tcl (flow/eco.mk). make eco builds all of it.
include = ["signoff/psync.limits.toml", "signoff/psync_common.toml"]
name = "psync-holdover"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# Release 1.1's final database is the start. Pins, pin order, outline, clock tree and placement are kept.
# Fillers and decaps: the ECO script removes the fillers on the sites that its gates take, and the ECO stage
# fills the gaps that those gates leave with new fillers (ECO_FILLER_*); both are listed in the ECO's report
# (eco_edit.rpt, eco_route.log). The command's frozen figures leave filler and decap cells out (on the edited
# database: cells_added 7 for the 7 gates, cells_removed 0 with 10 fillers removed), and an except that names
# them fails as matching no change, so they are not listed under except.
[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]

# Bounds of the change. The logic cells added are the hand count of the specification's section "ECO cell
# count" (7 gates), plus repair buffers, of which the ECO stage lists none (eco_route.log: repair added 0
# cells). No start cell is moved, resized or removed. The nets rerouted are the 17 nets whose pins change
# (eco_edit.nets) and the 79 neighbours whose routing statement in the final DEF differs from the start's
# (flow/eco_nets.py, eco_nets.txt; the ECO route is pinned at 8 threads): 52 of them differ in their shapes
# and 27 clock-tree nets of a non-default rule only in TAPER flags that the detailed router wrote again.
[[goal]]
figure = "cells_added"
max = 7
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 96
