ROUTE_START ?= $(BUILD)/cts.odb
DROUTE_END_ITER ?= 64
export ROUTE_START DROUTE_END_ITER

KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

.PHONY: global_route route route_eco final_eco final gds pictures keepout-broken antenna-gds antenna-gds-broken

global_route: $(BUILD)/global_route.odb $(BUILD)/congestion.png
route: $(BUILD)/route.odb
route_eco: $(BUILD)/route_eco.odb
final_eco: $(BUILD)/final_eco.odb
final: $(BUILD)/final.odb $(BUILD)/timing_final.rpt
gds: $(BUILD)/final.gds
pictures: $(BUILD)/congestion.png $(BUILD)/routed.png $(BUILD)/placed.png

$(BUILD)/global_route.stamp: $(ROUTE_START) FORCE
	@$(STAMP) $@ $< global_route.tcl sram_load.tcl macro_diodes.tcl routing.tcl corners.tcl supplies.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/congestion.stamp: $(BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $< congestion.py map_picture.py routing.tcl

$(BUILD)/route.stamp: $(BUILD)/global_route.odb FORCE
	@$(STAMP) $@ $< detail_route.tcl routing.tcl supplies.tcl kit.tcl

$(BUILD)/route_eco.stamp: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $< extract.tcl route_eco.tcl macro_pins.tcl macro_diodes.tcl buffer_chains.tcl sram_load.tcl corners.tcl routing.tcl supplies.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/final_eco.stamp: $(BUILD)/route_eco.odb FORCE
	@$(STAMP) $@ $< extract.tcl final_eco.tcl macro_pins.tcl macro_diodes.tcl arrivals.tcl corners.tcl routing.tcl supplies.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/final.stamp: $(BUILD)/final_eco.odb FORCE
	@$(STAMP) $@ $< final.tcl supplies.tcl kit.tcl

$(BUILD)/timing_final.stamp: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $< extract.tcl extracted_timing.tcl sram_load.tcl corners.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/gds.stamp: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $< stream.py fill.py $(ROOT)/scripts/keepout_gds.py

$(BUILD)/antenna_gds.stamp: $(BUILD)/final.gds FORCE
	@$(STAMP) $@ $< $(BUILD)/final.def $(ROOT)/scripts/antenna_gds.py

$(BUILD)/routed.stamp: $(BUILD)/final.gds FORCE
	@$(STAMP) $@ $< routed_picture.py picture_window.py

# global route, with the overflow from the router's own report
$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	$(OPENROAD) global_route.tcl $(call log,global_route)
	@sed -n '/Final congestion report/,/^Total/p' $(BUILD)/global_route.log
	@cat $(BUILD)/timing_global_route.rpt

$(BUILD)/congestion.png: $(BUILD)/congestion.stamp
	openroad -python -no_splash -exit -threads $(THREADS) congestion.py $(call log,congestion)
	klayout -b -r map_picture.py -rd boxes=$(BUILD)/congestion_boxes.txt -rd image=$@ $(call log,congestion_picture)
	@cat $(BUILD)/congestion.txt

# antennas, fill and detailed routing, with the violations left after each iteration
$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(OPENROAD) detail_route.tcl $(call log,detail_route)
	@awk '/DRT-0195/ {sub(/.*Start /, ""); sub(/\.$$/, ""); step = $$0} /DRT-0199/ {print step ":", $$NF + 0, "violations"} /DRT-0198/ {print "detailed route complete"}' $(BUILD)/detail_route.log
	@grep "ANT-000" $(BUILD)/detail_route.log | tail -n 2

# the last slew, capacitance and hold misses, repaired on the extracted routed database
$(BUILD)/route_eco.odb: $(BUILD)/route_eco.stamp
	EXTRACT=route $(OPENROAD) extract.tcl $(call log,extract_route)
	$(OPENROAD) route_eco.tcl $(call log,route_eco)
	@grep "^route_eco:" $(BUILD)/route_eco.log
	@awk '/DRT-0199/ {count = $$NF + 0} END {print "route_eco: " count " violations after detailed route"}' $(BUILD)/route_eco.log
	@grep "ANT-000" $(BUILD)/route_eco.log | tail -n 2

# the SRAM clock leads and the last setup misses, repaired on the extracted database of the routed repair
$(BUILD)/final_eco.odb: $(BUILD)/final_eco.stamp
	EXTRACT=route_eco $(OPENROAD) extract.tcl $(call log,extract_route_eco)
	$(OPENROAD) final_eco.tcl $(call log,final_eco)
	@grep "^final_eco:" $(BUILD)/final_eco.log
	@cat $(BUILD)/final_eco_lead.rpt
	@awk '/DRT-0199/ {count = $$NF + 0} END {print "final_eco: " count " violations after detailed route"}' $(BUILD)/final_eco.log
	@grep "ANT-000" $(BUILD)/final_eco.log | tail -n 2

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(OPENROAD) final.tcl $(call log,final)

# timing in every mode on the extracted final database
$(BUILD)/timing_final.rpt: $(BUILD)/timing_final.stamp
	EXTRACT=final $(OPENROAD) extract.tcl $(call log,extract_final)
	EXTRACT=final $(OPENROAD) extracted_timing.tcl $(call log,timing_final)
	@cat $@

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/outline.txt: $(BUILD)/final.odb ;

# GDS from the DEF, then seal ring and fill, which the keep-out check must pass before the file is named final
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	klayout -b -r stream.py -rd def_file=$(BUILD)/final.def -rd top_name=psync_chip -rd gds_file=$(BUILD)/final_stream.gds $(call log,stream)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(BUILD)/final_stream.gds -rd output=$(BUILD)/final_sealed.gds \
	  -rd width=$$(awk '/^die/ {print $$4 - $$2}' $(BUILD)/outline.txt) \
	  -rd height=$$(awk '/^die/ {print $$5 - $$3}' $(BUILD)/outline.txt) $(call log,sealring)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(BUILD)/final_top.gds $(BUILD)/final_sealed.gds $(call log,fill_top)
	klayout -b -r fill.py -rd source=$(BUILD)/final_top.gds -rd target=$(BUILD)/final_filled.gds -rd outline=$(BUILD)/outline.txt $(call log,fill)
	python3 $(ROOT)/scripts/keepout_gds.py $(BUILD)/final_filled.gds $(BUILD)/outline.txt
	mv $(BUILD)/final_filled.gds $@
	rm -f $(BUILD)/final_sealed.gds $(BUILD)/final_top.gds

$(BUILD)/routed.png: $(BUILD)/routed.stamp
	klayout -b -r routed_picture.py -rd layout=$(BUILD)/final_stream.gds -rd image=$@ $(call log,routed_picture)
	klayout -b -r routed_picture.py -rd layout=$(BUILD)/final_stream.gds -rd image=$(BUILD)/routed_energy.png \
	  -rd window="$(ENERGY_WINDOW)" $(call log,routed_picture_energy)

# antennas on the GDS, with the macros' own metal and gates, which the routers' check does not see
antenna-gds: $(BUILD)/antenna_gds.rpt

$(BUILD)/antenna_gds.rpt: $(BUILD)/antenna_gds.stamp
	python3 $(ROOT)/scripts/antenna_gds.py $(BUILD)/final.gds --def $(BUILD)/final.def --work $(BUILD)/antenna_gds \
	  --threads $(THREADS) > $@.new 2>&1 || { tail -n 40 $@.new; exit 1; }
	mv $@.new $@
	@tail -n 2 $@

# the check must fail on a layout of three inverters under one Metal4 plate each, and name exactly the two
# whose diode is missing or joined only by Metal5
antenna-gds-broken:
	mkdir -p $(BUILD)/antenna_planted
	python3 $(ROOT)/tests/cases/antenna_planted.py $(BUILD)/antenna_planted/planted.gds
	! python3 $(ROOT)/scripts/antenna_gds.py $(BUILD)/antenna_planted/planted.gds --top antenna_planted \
	  --work $(BUILD)/antenna_planted --threads $(THREADS) > $(BUILD)/antenna_planted.log 2>&1
	@for gate in "0.65, 0.59" "40.65, 0.59"; do \
	  grep -q "^FAIL antenna: gate at ($$gate).* from Metal4 on" $(BUILD)/antenna_planted.log || { echo "antenna_gds missed the gate at $$gate"; exit 1; }; \
	done
	@test $$(grep -c "^FAIL antenna" $(BUILD)/antenna_planted.log) -eq 2 || { echo "antenna_gds marked the gate joined to its diode on Metal2"; exit 1; }
	@grep "^FAIL\|^ANTENNA" $(BUILD)/antenna_planted.log

# the keep-out check must fail on a copy of the GDS with shapes planted in the keep-out
keepout-broken: $(BUILD)/final.gds
	python3 $(ROOT)/tests/cases/keepout_planted.py $< $(BUILD)/outline.txt $(BUILD)/keepout_planted.gds
	! python3 $(ROOT)/scripts/keepout_gds.py $(BUILD)/keepout_planted.gds $(BUILD)/outline.txt > $(BUILD)/keepout_broken.log 2>&1
	@for name in Metal3 Activ; do \
	  grep -q "^FAIL keep-out: $$name " $(BUILD)/keepout_broken.log || { echo "keepout_gds missed: $$name"; exit 1; }; \
	done
	@cat $(BUILD)/keepout_broken.log

# the project's own checks on the final layout and netlist, each with the planted fault that must fail it
.PHONY: final-checks clock-lead-final scan-shift-final
final-checks: clock-lead-final clock-lead-broken scan-shift-final scan-shift-final-broken keepout-broken

clock-lead-final: $(BUILD)/timing_final.rpt
	openroad -python -no_splash -exit -threads $(THREADS) $(ROOT)/scripts/clock_lead.py $(BUILD)/final.odb \
	  $(foreach corner,slow typ fast,--spef $(corner) $(BUILD)/final_$(corner).spef) > $(BUILD)/clock_lead_final.rpt 2>&1 || { tail -n 30 $(BUILD)/clock_lead_final.rpt; exit 1; }
	@tail -n 2 $(BUILD)/clock_lead_final.rpt

scan-shift-final: $(BUILD)/final.v
	python3 $(ROOT)/scripts/scan_shift.py $< $(BUILD)/scan_chains.json --work $(BUILD)/scan_shift_final

# the flush must fail on the final netlist with chain 2 cut halfway
.PHONY: scan-shift-final-broken
scan-shift-final-broken: $(BUILD)/final.v
	! python3 $(ROOT)/scripts/scan_shift.py $< $(BUILD)/scan_chains.json --work $(BUILD)/scan_shift_final_broken --break 2 > $(BUILD)/scan_shift_final_broken.log 2>&1
	@grep "^chain 2: FAIL" $(BUILD)/scan_shift_final_broken.log
	@grep -c "^chain [013]: PASS" $(BUILD)/scan_shift_final_broken.log | grep -q 3
