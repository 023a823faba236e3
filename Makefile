# Drava-TCA build and check targets. Results land in build/, which may be a link.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

.PHONY: all check check-function check-flow model-test bench mutants clean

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
# The function checks and the flow run side by side under make -j2. The tile
# runs through global placement and the cluster through synthesis, each judged
# early.
check: check-function check-flow

check-function:
	$(MAKE) model-test
	$(MAKE) bench
	$(MAKE) mutants

check-flow:
	$(MAKE) tile-gpl
	$(MAKE) tile-early tile-check TILE_JUDGED_ODB=$(CURDIR)/build/tca_tile/place_gpl.odb
	$(MAKE) cluster-early CLUSTER_JUDGED=$(CURDIR)/build/tca_cluster/synth/1_synth.v TILE_PLACED=$(CURDIR)/build/tca_tile/place_gpl.odb

clean:
	rm -rf build/*
