THREADS ?= 4
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

SIGNOFF := signoff run signoff/psync.toml -j $(THREADS)

.PHONY: ci model units units-broken repairs-broken bench mutants coverage resets resets-broken resets-planted place early floorplan-check signoff clean

# what every landing runs
ci: model units units-broken bench coverage resets resets-broken place early floorplan-check

model:
	python3 -m model.test_model

units:
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh

# each bench must fail on its planted fault, applied to a copy of rtl/
units-broken:
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/finger_accumulate_outside_track.patch finger_tb
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/mbist_compare_low_half.patch mbist_tb
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/finger2_gain_of_finger1.patch psync_tb:frontend
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/bist_snap_ram2_address.patch psync_tb:bist
	for fault in holdover_acting_ignores_lock holdover_recorded_ignores_lock holdover_carrier_kept_unlocked; do \
	  UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/$$fault.patch psync_tb:fll fll_tb || exit 1; \
	done
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/holdover_id_revision_zero.patch psync_tb:fll psync_tb:regs

# each repair's bench run must fail on the repair taken back, applied to a copy of rtl/
repairs-broken:
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/finger_dump_cut_by_clear.patch psync_tb:finger_clear
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/finger_chips_live.patch psync_tb:finger_chips
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/interp_clamp_half_sample.patch psync_tb:frontend
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/code_nco_rate_unlimited.patch psync_tb:frontend
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/derot_increment_torn.patch psync_tb:frontend
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/bist_start_with_search.patch psync_tb:bist
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/ring_read_assertion_every_mode.patch psync_tb:test_mode
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/fll_shift_read_late.patch psync_tb:fll
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/dll_shift_read_late.patch psync_tb:track
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh --broken tests/cases/dll_prompt_torn.patch psync_tb:track

bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/bench

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# each reset at its minimum length from random start states, in traffic and across each clock crossing
resets:
	bash scripts/resets.sh

resets-broken:
	bash scripts/resets.sh --broken tests/cases/resets_raw_valid_first_cycle.patch

# the runs for BIST, snapshot capture and test mode, each on its own planted fault
resets-planted:
	bash scripts/resets.sh --broken tests/cases/resets_mbist_cleared_by_dsp_reset.patch bist
	bash scripts/resets.sh --broken tests/cases/resets_mbist_phase_not_reset.patch bist_mode bist_rst_n
	bash scripts/resets.sh --broken tests/cases/resets_capture_survives_dsp_reset.patch capture_dsp
	bash scripts/resets.sh --broken tests/cases/resets_snap_cleared_by_adc_reset.patch capture_adc
	bash scripts/resets.sh --broken tests/cases/resets_capture_state_not_reset.patch capture_rst_n
	bash scripts/resets.sh --broken tests/cases/resets_forward_path_cleared_by_ring_reset.patch capture_ring test_ring
	bash scripts/resets.sh --broken tests/cases/resets_ring_sync_in_test_mode.patch test_rst_n
	bash scripts/resets.sh --broken tests/cases/resets_adc_domain_kept_in_test_mode.patch test_adc
	bash scripts/resets.sh --broken tests/cases/resets_dsp_reset_off_in_test_mode.patch test_dsp test_all

place:
	$(MAKE) -C flow place THREADS=$(THREADS)

early: place
	$(SIGNOFF) --early build/flow/detail_place.odb

floorplan-check: place
	$(MAKE) -C flow check check-broken checks-broken THREADS=$(THREADS)

# The chip from this checkout to GDS, then the whole sign-off and the project's own checks, each of which
# must also fail on its planted fault. Every step runs, and the verdicts are listed in build/signoff.txt.
# run NAME COMMAND: the command's output in build/signoff_NAME.log and its verdict in build/signoff.txt
RUN_STEP := run() { name=$$1; shift; if "$$@" > build/signoff_$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$name" | tee -a build/signoff.txt; tail -n 3 build/signoff_$$name.log; }; mkdir -p build;

signoff:
	@rm -f build/signoff.txt
	@$(RUN_STEP) \
	run flow $(MAKE) -C flow gds pictures THREADS=$(THREADS); \
	run final_checks $(MAKE) -C flow final-checks THREADS=$(THREADS); \
	run xcheck bash scripts/xcheck.sh; \
	run xcheck_broken bash -c '! bash scripts/xcheck.sh --patch tests/cases/xcheck_ring_busy_reset.patch'; \
	run window bash scripts/window.sh; \
	run window_broken bash -c '! bash scripts/window.sh +max_passes=170'; \
	run resets bash scripts/resets.sh; \
	run resets_broken bash scripts/resets.sh --broken tests/cases/resets_raw_valid_first_cycle.patch; \
	run resets_planted $(MAKE) resets-planted; \
	run units_broken $(MAKE) units-broken THREADS=$(THREADS); \
	run repairs_broken $(MAKE) repairs-broken THREADS=$(THREADS); \
	run signoff signoff run signoff/psync.toml -j $(THREADS) --record; \
	run antenna_gds $(MAKE) -C flow antenna-gds THREADS=$(THREADS); \
	run antenna_gds_broken $(MAKE) -C flow antenna-gds-broken THREADS=$(THREADS); \
	run ir_map python3 scripts/ir_map.py build/signoff/psync/ir build/flow/outline.txt build/ir_map.png; \
	run ir_maps bash -c 'python3 scripts/ir_map.py build/signoff/psync/ir build/flow/outline.txt build/ir_vdd.png --net VDD && python3 scripts/ir_map.py build/signoff/psync/ir build/flow/outline.txt build/ir_vss.png --net VSS'; \
	run ir_report python3 scripts/ir_report.py build/signoff/psync build/flow/outline.txt; \
	run ir_report_broken bash -c 'rm -rf build/ir_planted && mkdir -p build/ir_planted && ln -s $$PWD/build/signoff/psync/ir/VDD.current.csv $$PWD/build/signoff/psync/ir/VSS.voltage.csv $$PWD/build/signoff/psync/ir/VSS.current.csv build/ir_planted/ && cat build/signoff/psync/ir/VDD.voltage.csv tests/cases/ir_macro_pin_planted.csv > build/ir_planted/VDD.voltage.csv && python3 scripts/ir_report.py build/signoff/psync build/flow/outline.txt --ir build/ir_planted | grep -q "^ir_report: MISSED VDD macro pin u_core.u_egy_ram0.u_macro/VDD! at 37.50 mV"'; \
	run handoff $(MAKE) handoff THREADS=$(THREADS); \
	run handoff_broken $(MAKE) handoff-broken THREADS=$(THREADS); \
	run virus_broken $(MAKE) virus-broken THREADS=$(THREADS); \
	run virus_cycles_broken $(MAKE) virus-cycles-broken THREADS=$(THREADS); \
	grep -q "^SIGNOFF PASS" build/signoff_signoff.log || echo "NOT SIGNED OFF: $$(tail -n 1 build/signoff_signoff.log)" | tee -a build/signoff.txt
	@! grep -q "^FAIL\|^NOT" build/signoff.txt

# the energy corner at placement, at global route and on the final layout with sign-off's slack
ENERGY_CORNER := ROOT=$(CURDIR) openroad -python -no_splash -exit -threads $(THREADS) scripts/energy_corner.py
.PHONY: energy-corner
energy-corner:
	$(ENERGY_CORNER) build/flow/detail_place.odb --label placed > build/energy_corner.txt
	$(ENERGY_CORNER) build/flow/global_route.odb --parasitics global_route --label "global route" >> build/energy_corner.txt
	$(ENERGY_CORNER) build/flow/final.odb --parasitics extracted --spef build/flow/final_slow.spef --signoff build/signoff/psync \
	  --label final >> build/energy_corner.txt
	@cat build/energy_corner.txt

clean:
	rm -rf build/*

# activity of the virus window on the final netlist, a hand-off view
VIRUS_NETLIST ?= build/flow/final.v
VIRUS_DESIGN ?= design.json

# the work folder sits beside the hand-off folder (build/virus for build/handoff)
VIRUS_WORK ?= $(patsubst %handoff,%virus,$(or $(HANDOFF),build/handoff))

.PHONY: virus virus-broken virus-cycles-broken

virus:
	python3 scripts/virus_activity.py --netlist $(VIRUS_NETLIST) --design $(VIRUS_DESIGN) --out $(or $(HANDOFF),build/handoff) \
	  --work $(VIRUS_WORK) --threads $(THREADS)

# with one macro's enable tied low in the netlist, its accesses in the window no longer match the RTL's
virus-broken:
	! python3 scripts/virus_activity.py --netlist $(VIRUS_NETLIST) --out build/virus_broken --work build/virus_broken --threads $(THREADS) \
	  --plant tests/cases/virus_snap_ram1_enable_low.txt > build/virus_broken.log 2>&1
	grep "u_snap_ram1.u_macro has .* on the netlist" build/virus_broken.log

# with the RTL run's monitor stopped one core period early, the script's own count of the window must fail
VIRUS_CYCLES_BROKEN ?= build/virus_cycles_broken

virus-cycles-broken:
	mkdir -p $(VIRUS_CYCLES_BROKEN)
	! python3 scripts/virus_activity.py --netlist $(VIRUS_NETLIST) --out $(VIRUS_CYCLES_BROKEN) --work $(VIRUS_CYCLES_BROKEN) \
	  --threads $(THREADS) --plant-window tests/cases/virus_window_short.txt > $(VIRUS_CYCLES_BROKEN).log 2>&1
	grep "the RTL run counts 39999 core cycles in the window, not 40000" $(VIRUS_CYCLES_BROKEN).log
	grep -q "^VIRUS FAIL" $(VIRUS_CYCLES_BROKEN).log

# Hand-off views from the final database into HANDOFF, each read back by the tool that consumes it.
# HANDOFF_SOURCE is the build folder that holds flow/ and the sign-off run of the same database.
HANDOFF_SOURCE ?= build
HANDOFF ?= build/handoff

.PHONY: handoff handoff-broken

handoff: virus
	python3 scripts/handoff_build.py $(HANDOFF_SOURCE) $(HANDOFF) --threads $(THREADS)
	python3 scripts/handoff_check.py $(HANDOFF) --threads $(THREADS)

# after make handoff, the read-back must fail on a copy of the views with a fault planted in each, and name every one
handoff-broken:
	python3 tests/cases/handoff_broken.py $(HANDOFF) $(HANDOFF)_broken
	! python3 scripts/handoff_check.py $(HANDOFF)_broken --threads $(THREADS) > $(HANDOFF)_broken.log 2>&1
	@for name in "sdc func" "sdc bist" "spef fast_1p32V_m40C" "netlist" "supply netlist" "pinout" "scan chains" \
	  "lef" "gds" "liberty typ_1p20V_25C" "liberty corners" "ir" "virus"; do \
	  grep -q "^FAIL $$name:" $(HANDOFF)_broken.log || { echo "handoff_check missed: $$name"; exit 1; }; \
	done
	@grep "^FAIL" $(HANDOFF)_broken.log
