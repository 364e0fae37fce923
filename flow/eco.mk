# Release 1.2: the frequency-loop holdover ECO on release 1.1's final database.
#   make -C flow -f eco.mk gds      the ECO's routed database, netlist, timing and GDS in build/eco/flow
# Release 1.1's folder build/flow is the start and is only read. The final and GDS stages are the flow's own
# (Makefile, route.mk), run on the ECO's folder with its routed database taken as made.
ROOT := $(abspath ..)
START := $(ROOT)/build/flow
ECO := $(ROOT)/build/eco/flow
THREADS ?= 4
DROUTE_END_ITER ?= 64
export ROOT THREADS DROUTE_END_ITER

OPENROAD := openroad -no_splash -exit -threads $(THREADS)
STAMP := python3 stamp.py
CONSTRAINTS := $(wildcard $(ROOT)/constraints/*.sdc)
log = > $(ECO)/$(1).log 2>&1 || { tail -n 40 $(ECO)/$(1).log; exit 1; }

.PHONY: edit route final gds picture nets final-checks FORCE

edit: $(ECO)/eco_edit.odb
route: $(ECO)/route_eco.odb

$(ECO):
	mkdir -p $@

$(ECO)/eco_edit.stamp: $(START)/final.odb FORCE | $(ECO)
	@$(STAMP) $@ $< eco_holdover.py

$(ECO)/route_eco.stamp: $(ECO)/eco_edit.odb FORCE
	@$(STAMP) $@ $< $(ECO)/eco_edit.nets eco_route.tcl routing.tcl corners.tcl supplies.tcl kit.tcl $(CONSTRAINTS) \
	  $(START)/final_slow.spef $(START)/final_typ.spef $(START)/final_fast.spef

# the gates of the change, found by query and placed on filler sites
$(ECO)/eco_edit.odb: $(ECO)/eco_edit.stamp
	openroad -python -no_splash -exit -threads $(THREADS) eco_holdover.py $(START)/final.odb $@ $(ECO)/eco_edit.rpt $(call log,eco_edit)
	@cat $(ECO)/eco_edit.rpt

# legalized alone, fill, repair with the start held, ECO route. The detailed router's result depends on its
# thread count, so the route runs on 8 threads whatever THREADS is, and the neighbours that it moves (the
# bound of nets_rerouted in signoff/psync_holdover.toml) are the same in every build.
ECO_ROUTE_THREADS := 8

$(ECO)/route_eco.odb: $(ECO)/route_eco.stamp
	START_BUILD=$(START) BUILD=$(ECO) openroad -no_splash -exit -threads $(ECO_ROUTE_THREADS) eco_route.tcl $(call log,eco_route)
	@grep "^eco_route:" $(ECO)/eco_route.log
	@awk '/DRT-0199/ {count = $$NF + 0} END {print "eco_route: " count " violations after detailed route"}' $(ECO)/eco_route.log

# the flow's final database, netlist, extracted timing and GDS, from the ECO's routed database; the scan
# chains are the start's
final gds: $(ECO)/route_eco.odb
	cp $(START)/scan_chains.json $(ECO)/scan_chains.json
	$(MAKE) -f Makefile -o $(ECO)/route_eco.odb BUILD=$(ECO) $@ THREADS=$(THREADS)

# the nets whose routing the ECO changed: those of the change and the neighbours that the router moved
nets: $(ECO)/eco_nets.txt

$(ECO)/eco_nets.txt: $(START)/final.def $(ECO)/final.def $(ECO)/eco_edit.nets eco_nets.py
	python3 eco_nets.py $(START)/final.def $(ECO)/final.def $(ECO)/eco_edit.nets $@

$(ECO)/final.def: $(ECO)/route_eco.odb
	$(MAKE) -f Makefile -o $(ECO)/route_eco.odb BUILD=$(ECO) final THREADS=$(THREADS)

# the ECO's cells on the routed layout
picture: $(ECO)/eco_cells.png

$(ECO)/eco_cells.png: $(ECO)/route_eco.odb eco_picture.py
	$(MAKE) -f Makefile -o $(ECO)/route_eco.odb BUILD=$(ECO) $(ECO)/final.gds THREADS=$(THREADS)
	klayout -b -r eco_picture.py -rd layout=$(ECO)/final_stream.gds -rd boxes=$(ECO)/eco_cells.txt -rd image=$@ $(call log,eco_picture)
	@cat $(ECO)/eco_picture.log

# The project's own checks on the final layout and netlist, as the flow runs them for release 1.1: the SRAM
# clock lead, the scan flush with its planted break, and the keep-out with its planted shapes. The clock-lead
# check's own planted fault runs on the placed scan database, which the ECO does not have; release 1.1's
# steps run it. Only these targets are named, since the flow's final-checks would rebuild the ECO folder from
# synthesis.
ECO_FINAL_CHECKS := clock-lead-final scan-shift-final scan-shift-final-broken keepout-broken

final-checks: $(ECO)/route_eco.odb
	$(MAKE) -f Makefile -o $(ECO)/route_eco.odb BUILD=$(ECO) $(ECO_FINAL_CHECKS) THREADS=$(THREADS)
