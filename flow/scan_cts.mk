.PHONY: scan cts clock-lead clock-lead-broken scan-shift scan-shift-broken

scan: $(BUILD)/scan.odb
cts: $(BUILD)/cts.odb $(BUILD)/timing_cts.rpt $(BUILD)/clock_lead.rpt
clock-lead: $(BUILD)/clock_lead.rpt

$(BUILD)/scan.stamp: $(BUILD)/detail_place.odb FORCE
	@$(STAMP) $@ $< scan.py routing.tcl supplies.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/cts_tree.stamp: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $< cts.tcl arrivals.tcl routing.tcl supplies.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/cts.stamp: $(BUILD)/cts_tree.odb FORCE
	@$(STAMP) $@ $< cts_test_hold.tcl cts_repair.tcl corners.tcl routing.tcl supplies.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/cts_report.stamp: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $< cts_report.tcl arrivals.tcl corners.tcl cells.tcl routing.tcl kit.tcl $(CONSTRAINTS)

$(BUILD)/clock_lead.stamp: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $< $(ROOT)/scripts/clock_lead.py arrivals.tcl corners.tcl routing.tcl kit.tcl $(CONSTRAINTS)

# stages
$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	openroad -python -no_splash -exit -threads $(THREADS) scan.py $(call log,scan)
	@grep "^chain" $(BUILD)/scan.log

$(BUILD)/cts_tree.odb: $(BUILD)/cts_tree.stamp
	$(OPENROAD) cts.tcl $(call log,cts_tree)
	@grep "lead\|short" $(BUILD)/cts_tree.log | tail -n 16

# hold in capture mode first, then setup and hold in func mode
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) cts_test_hold.tcl $(call log,cts_test_hold)
	$(OPENROAD) cts_repair.tcl $(call log,cts)

# timing in func mode at the three corners, the trees, and the netlist for the scan shift run
$(BUILD)/timing_cts.rpt $(BUILD)/cts.v &: $(BUILD)/cts_report.stamp
	$(OPENROAD) cts_report.tcl $(call log,cts_report)
	@sed -n '1,16p' $(BUILD)/timing_cts.rpt
	@cat $(BUILD)/cells_cts.rpt

# the SRAM clock lead, which fails outside 0.6 to 1.0 ns at the slow corner
$(BUILD)/clock_lead.rpt: $(BUILD)/clock_lead.stamp
	openroad -python -no_splash -exit -threads $(THREADS) $(ROOT)/scripts/clock_lead.py $(BUILD)/cts.odb > $@.new 2>&1 || { tail -n 30 $@.new; exit 1; }
	mv $@.new $@
	@tail -n 2 $@

# the check must fail on the placed database, whose SRAM clock pins sit on the tree's root with the registers
clock-lead-broken: $(BUILD)/scan.odb
	! openroad -python -no_splash -exit -threads $(THREADS) $(ROOT)/scripts/clock_lead.py $< > $(BUILD)/clock_lead_broken.log 2>&1
	@grep "^FAIL: .* miss the lead" $(BUILD)/clock_lead_broken.log

scan-shift: $(BUILD)/cts.v
	python3 $(ROOT)/scripts/scan_shift.py $< $(BUILD)/scan_chains.json --work $(BUILD)/scan_shift

# the flush must fail on a netlist whose chain 2 is cut halfway
scan-shift-broken: $(BUILD)/cts.v
	! python3 $(ROOT)/scripts/scan_shift.py $< $(BUILD)/scan_chains.json --work $(BUILD)/scan_shift_broken --break 2 > $(BUILD)/scan_shift_broken.log 2>&1
	@grep "^chain 2: FAIL" $(BUILD)/scan_shift_broken.log
	@grep -c "^chain [013]: PASS" $(BUILD)/scan_shift_broken.log | grep -q 3
