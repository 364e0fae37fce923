ROOT := $(abspath ..)
BUILD := $(ROOT)/build/flow
DESIGN ?= $(ROOT)/design.json
THREADS ?= 4
PERIOD_PS ?= 8477
export ROOT BUILD DESIGN THREADS PERIOD_PS

OPENROAD := openroad -no_splash -exit -threads $(THREADS)
STAMP := python3 stamp.py
CONSTRAINTS := $(wildcard $(ROOT)/constraints/*.sdc)

# runs a tool with its log, and shows the log's end when the tool fails
log = > $(BUILD)/$(1).log 2>&1 || { tail -n 40 $(BUILD)/$(1).log; exit 1; }

.PHONY: synth floorplan pdn global_place place timing picture check check-broken checks checks-broken clean FORCE

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/detail_place.odb timing checks
timing: $(BUILD)/timing_func_slow.rpt
picture: $(BUILD)/placed.png

$(BUILD):
	mkdir -p $@

# stamps change only when the content of a stage's inputs does
$(BUILD)/synth.stamp: FORCE | $(BUILD)
	@$(STAMP) $@ --design $(DESIGN) $(ROOT) synth.tcl abc.script abc.constr synth_odb.tcl cells.tcl kit.tcl

$(BUILD)/floorplan.stamp: $(BUILD)/synth.odb FORCE
	@$(STAMP) $@ $< floorplan.py supplies.tcl kit.tcl

$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $< pdn.tcl pad_straps.tcl supplies.tcl kit.tcl

$(BUILD)/global_place.stamp: $(BUILD)/pdn.odb FORCE
	@$(STAMP) $@ $< global_place.tcl energy_cells.tcl sram_buffers.tcl routing.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/detail_place.stamp: $(BUILD)/global_place.odb FORCE
	@$(STAMP) $@ $< detail_place.tcl routing.tcl supplies.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/timing.stamp: $(BUILD)/detail_place.odb FORCE
	@$(STAMP) $@ $< timing.tcl cells.tcl routing.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/picture.stamp: $(BUILD)/detail_place.odb FORCE
	@$(STAMP) $@ $< picture.tcl picture.py picture_window.py

# stages
$(BUILD)/synth.odb: $(BUILD)/synth.stamp
	yosys -q -l $(BUILD)/synth.log -c synth.tcl > /dev/null 2>&1 || { grep -m 20 -i "error" $(BUILD)/synth.log; exit 1; }
	$(OPENROAD) synth_odb.tcl $(call log,synth_odb)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	openroad -python -no_splash -exit -threads $(THREADS) floorplan.py $(call log,floorplan)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(OPENROAD) pdn.tcl $(call log,pdn)

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(OPENROAD) global_place.tcl $(call log,global_place)

$(BUILD)/detail_place.odb: $(BUILD)/detail_place.stamp
	$(OPENROAD) detail_place.tcl $(call log,detail_place)

$(BUILD)/timing_func_slow.rpt: $(BUILD)/timing.stamp
	$(OPENROAD) timing.tcl $(call log,timing)
	@sed -n '1,4p' $@
	@cat $(BUILD)/cells_placed.rpt

# the whole die, and the energy corner alone
ENERGY_WINDOW := 1225 325 2065 1015

$(BUILD)/placed.png: $(BUILD)/picture.stamp
	$(OPENROAD) picture.tcl $(call log,picture)
	klayout -b -r picture.py -rd boxes=$(BUILD)/placed_boxes.txt -rd image=$@ $(call log,picture_render)
	klayout -b -r picture.py -rd boxes=$(BUILD)/placed_boxes.txt -rd image=$(BUILD)/placed_energy.png \
	  -rd window="$(ENERGY_WINDOW)" $(call log,picture_render_energy)

check: $(BUILD)/detail_place.odb
	openroad -python -no_splash -exit -threads $(THREADS) $(ROOT)/scripts/check_floorplan.py $<

# an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
MODES := func bist shift capture
checks: $(BUILD)/detail_place.odb
	for mode in $(MODES); do \
	  CHECK_DB=$< CHECK_OUT=$(BUILD) MODE=$$mode $(OPENROAD) checks.tcl > $(BUILD)/checks_$$mode.log 2>&1 || exit 1; \
	done
	python3 checks.py $(BUILD)

checks-broken: $(BUILD)/detail_place.odb
	mkdir -p $(BUILD)/broken_flow
	openroad -python -no_splash -exit -threads $(THREADS) $(ROOT)/tests/cases/broken_flow.py $< $(BUILD)/broken_flow/placed.odb $(call log,broken_flow)
	for mode in $(MODES); do \
	  CHECK_DB=$(BUILD)/broken_flow/placed.odb CHECK_OUT=$(BUILD)/broken_flow MODE=$$mode EXTRA_SDC=$(ROOT)/tests/cases/broken_flow.sdc \
	    $(OPENROAD) checks.tcl > $(BUILD)/broken_flow/checks_$$mode.log 2>&1 || exit 1; \
	done
	! python3 checks.py $(BUILD)/broken_flow > $(BUILD)/broken_flow/checks.txt
	@for kind in "not found" "overlaps" "off the 5 nm" "is not on a power net" "unconstrained endpoints"; do \
	  grep -q "$$kind" $(BUILD)/broken_flow/checks.txt || { echo "flow checks missed: $$kind"; exit 1; }; \
	done
	@grep "^FAIL" $(BUILD)/broken_flow/checks.txt

clean:
	rm -rf $(BUILD)

# the check must fail on a copy with planted faults, naming each
check-broken: $(BUILD)/detail_place.odb
	openroad -python -no_splash -exit -threads $(THREADS) $(ROOT)/tests/cases/broken_floorplan.py $< $(BUILD)/broken.odb $(call log,broken)
	! openroad -python -no_splash -exit -threads $(THREADS) $(ROOT)/scripts/check_floorplan.py $(BUILD)/broken.odb > $(BUILD)/check_broken.log 2>&1
	@for name in "snapshot lower row" "west pad order" "keep-out cells" "keep-out metal" "energy logic in the channel" "scan flops" "routing layers"; do \
	  grep -q "^FAIL $$name:" $(BUILD)/check_broken.log || { echo "check_floorplan missed: $$name"; exit 1; }; \
	done
	@grep "^FAIL\|passed" $(BUILD)/check_broken.log

# scan stitching and clock tree, then routing and the GDS
include scan_cts.mk
include route.mk
