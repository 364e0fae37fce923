THREADS ?= 4
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

SIGNOFF := signoff run signoff/psync.toml -j $(THREADS)

.PHONY: ci model units bench mutants coverage place early floorplan-check clean

# what every landing runs
ci: model units bench place early floorplan-check

model:
	python3 -m model.test_model

units:
	UNIT_JOBS=$(THREADS) bash tests/unit/run.sh

bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/bench

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

place:
	$(MAKE) -C flow place THREADS=$(THREADS)

early: place
	$(SIGNOFF) --early build/flow/detail_place.odb

floorplan-check: place
	$(MAKE) -C flow check check-broken checks-broken THREADS=$(THREADS)

clean:
	rm -rf build/*
