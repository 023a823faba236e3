# Drava-TCA build and check targets. Results land in build/, which may be a link.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

.PHONY: all check model-test bench mutants early floorplan-check signoff clean

all: tile-place cluster-place

-include flow/tile/tile.mk
-include flow/cluster/cluster.mk

# MODEL
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# FUNCTION
bench:
	$(SIGNOFF) run signoff/tca_tile.toml --only lock,design,bench --out build/signoff/bench_tile
	$(SIGNOFF) run signoff/tca_cluster.toml --only lock,design,bench --out build/signoff/bench_cluster

mutants:
	$(SIGNOFF) run signoff/tca_tile.toml --only mutants --out build/signoff/mutants_tile
	$(SIGNOFF) run signoff/tca_cluster.toml --only mutants --out build/signoff/mutants_cluster

# CONTINUOUS INTEGRATION
check: model-test bench tile-gpl tile-early cluster-early floorplan-check

clean:
	rm -rf build/*
