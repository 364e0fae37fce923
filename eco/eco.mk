# Release 1.2: the frequency-loop holdover, a functional ECO on release 1.1's final database.
# The RTL, benches, model and tests of release 1.1 stay as committed; eco/holdover.patch changes a copy of
# them in build/eco/tree, and signoff/psync_holdover.toml signs off the patched copy and the ECO's layout.
ECO_PATCH := eco/holdover.patch
ECO := build/eco
ECO_SIGNOFF := signoff run signoff/psync_holdover.toml -j $(THREADS)

.PHONY: eco-tree eco-model eco-units eco-units-broken eco-changed-units eco-bench eco-ci eco-walk eco-synth eco eco-final-checks

# the patched copy and its design description
eco-tree:
	python3 scripts/eco_tree.py $(ECO_PATCH) $(ECO)

eco-model: eco-tree
	cd $(ECO)/tree && python3 -m model.test_model

eco-units: eco-tree
	UNIT_JOBS=$(THREADS) bash $(ECO)/tree/tests/unit/run.sh

# the ECO configuration's lock, design and bench checks on the patched copy
eco-bench: eco-tree
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco-bench

# the unit benches that the patch changes
ECO_CHANGED_UNITS := fll_tb tracking_tb ring_if_tb

eco-changed-units: eco-tree
	UNIT_JOBS=$(THREADS) bash $(ECO)/tree/tests/unit/run.sh $(ECO_CHANGED_UNITS)

# Faults planted in the holdover's own logic on a copy of the patched RTL: the top-level bench's holdover run
# (test=fll) must fail on each, and on the revision the register run (test=regs) too
eco-units-broken: eco-tree
	cd $(ECO)/tree && for fault in holdover_acting_ignores_lock holdover_recorded_ignores_lock holdover_carrier_kept_unlocked; do \
	  UNIT_JOBS=1 bash tests/unit/run.sh --broken tests/cases/$$fault.patch psync_tb:fll fll_tb || exit 1; \
	done
	cd $(ECO)/tree && UNIT_JOBS=1 bash tests/unit/run.sh --broken tests/cases/holdover_id_revision_zero.patch psync_tb:fll psync_tb:regs

# what every landing runs for the ECO: the patched model, the unit benches that the patch changes, and the
# ECO configuration's lock, design and bench checks; the other unit benches, mutants, coverage and the
# project scripts on the patched copy run in make signoff
eco-ci: eco-model eco-changed-units eco-bench

# The reason for the change: the patched bench's frequency-loop run on release 1.1's RTL (the copy with
# rtl/ as committed). The run must fail, and its pilot-removal figures show the DAC word walking in holdover.
eco-walk: eco-tree
	rm -rf $(ECO)/walk
	cp -r $(ECO)/tree $(ECO)/walk
	cp -r rtl/. $(ECO)/walk/rtl/
	diff -r rtl $(ECO)/walk/rtl
	! UNIT_JOBS=1 UNIT_BUILD=build/unit bash $(ECO)/walk/tests/unit/run.sh psync_tb:fll
	grep "^pilot removed:\|^FIGURE\|^holdover tests:\|^BENCH" $(ECO)/walk/build/unit/psync_tb/fll.log | tee $(ECO)/walk.txt
	grep -q "^BENCH FAIL" $(ECO)/walk.txt

# the patched RTL's synthesis, which equivalence compares with the ECO's netlist
eco-synth: eco-tree
	$(MAKE) -C flow synth BUILD=$(CURDIR)/$(ECO)/flow DESIGN=$(CURDIR)/$(ECO)/design.json THREADS=$(THREADS)

# the ECO's gates on release 1.1's final database (build/flow), routed, with the final database, netlist,
# extracted timing, GDS and picture in build/eco/flow
eco: eco-synth
	$(MAKE) -C flow -f eco.mk gds picture nets THREADS=$(THREADS)

# the project's own checks on the ECO's final layout and netlist, as for release 1.1
eco-final-checks: eco
	$(MAKE) -C flow -f eco.mk final-checks THREADS=$(THREADS)

# make signoff's steps for the ECO, after release 1.1's: the ECO's layout and its sign-off run first, which
# goes to build/eco/signoff/psync, where the hand-off build looks for it, then the patched copy's project
# scripts, run inside the copy, and the hand-off views
ECO_TREE_MAKE := $(MAKE) -C $(ECO)/tree THREADS=$(THREADS)
ECO_RUN := $(ECO)/signoff/psync
define ECO_STEPS
run eco_flow $(MAKE) eco THREADS=$(THREADS); \
run eco_final_checks $(MAKE) -C flow -f eco.mk final-checks THREADS=$(THREADS); \
run eco_signoff signoff run signoff/psync_holdover.toml -j $(THREADS) --record --out $(ECO_RUN); \
run eco_ir_map python3 scripts/ir_map.py $(ECO_RUN)/ir $(ECO)/flow/outline.txt $(ECO)/ir_map.png; \
run eco_ir_maps bash -c 'python3 scripts/ir_map.py $(ECO_RUN)/ir $(ECO)/flow/outline.txt $(ECO)/ir_vdd.png --net VDD && python3 scripts/ir_map.py $(ECO_RUN)/ir $(ECO)/flow/outline.txt $(ECO)/ir_vss.png --net VSS'; \
run eco_ir_report python3 scripts/ir_report.py $(ECO_RUN) $(ECO)/flow/outline.txt; \
run eco_model $(MAKE) eco-model; \
run eco_units $(MAKE) eco-units THREADS=$(THREADS); \
run eco_walk $(MAKE) eco-walk; \
run eco_holdover_broken $(MAKE) eco-units-broken; \
run eco_xcheck bash $(ECO)/tree/scripts/xcheck.sh; \
run eco_xcheck_broken bash -c '! bash $(ECO)/tree/scripts/xcheck.sh --patch tests/cases/xcheck_ring_busy_reset.patch'; \
run eco_window bash $(ECO)/tree/scripts/window.sh; \
run eco_window_broken bash -c '! bash $(ECO)/tree/scripts/window.sh +max_passes=170'; \
run eco_resets bash $(ECO)/tree/scripts/resets.sh; \
run eco_resets_broken bash $(ECO)/tree/scripts/resets.sh --broken tests/cases/resets_raw_valid_first_cycle.patch; \
run eco_resets_planted $(ECO_TREE_MAKE) resets-planted; \
run eco_units_broken $(ECO_TREE_MAKE) units-broken; \
run eco_handoff $(MAKE) handoff THREADS=$(THREADS) HANDOFF_SOURCE=$(ECO) HANDOFF=$(ECO)/handoff VIRUS_NETLIST=$(ECO)/flow/final.v VIRUS_DESIGN=$(ECO)/design.json; \
run eco_handoff_broken $(MAKE) handoff-broken THREADS=$(THREADS) HANDOFF=$(ECO)/handoff; \
grep -q "^SIGNOFF PASS" build/signoff_eco_signoff.log || echo "NOT SIGNED OFF: $$(tail -n 1 build/signoff_eco_signoff.log)" | tee -a build/signoff.txt
endef
