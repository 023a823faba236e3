CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CLUSTER_BUILD := $(CLUSTER_ROOT)/build/tca_cluster
CLUSTER_ORFS_RESULTS := $(CLUSTER_BUILD)/orfs/results/asap7/tca_cluster/base
CLUSTER_THREADS := 4

# The tile is placed, not yet routed, so its views come from its placed
# database and rebuild whenever that changes.
TILE_PLACED ?= $(CLUSTER_ROOT)/build/tca_tile/place.odb
TILE_VIEWS ?= $(CLUSTER_BUILD)/views
TILE_VIEW_FILES := $(TILE_VIEWS)/tca_tile.lef $(TILE_VIEWS)/tca_tile_slow.lib $(TILE_VIEWS)/tca_tile_typical.lib $(TILE_VIEWS)/tca_tile_fast.lib

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from a
# design configuration, so it is given on the command line.
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

CLUSTER_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CLUSTER_ROOT)/flow/cluster/config.mk \
	WORK_HOME=$(CLUSTER_BUILD)/orfs \
	TILE_VIEWS=$(TILE_VIEWS) \
	DONT_USE_CELLS="$(CLUSTER_DONT_USE)" \
	NUM_CORES=$(CLUSTER_THREADS)

CLUSTER_OPENROAD := cd $(CLUSTER_ROOT) && CLUSTER_FLOW=1 CLUSTER_BUILD=$(CLUSTER_BUILD) TILE_VIEWS=$(TILE_VIEWS) \
	openroad -no_init -no_splash -exit -threads $(CLUSTER_THREADS)

CLUSTER_RTL := $(addprefix $(CLUSTER_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_ROOT)/design.json))
CLUSTER_SDC := $(wildcard $(CLUSTER_ROOT)/constraints/tca_cluster_*)

.PHONY: cluster-views cluster-synth cluster-floorplan cluster-place cluster-report cluster-picture cluster-early

# TILE VIEWS
cluster-views: $(TILE_VIEW_FILES)

$(TILE_VIEW_FILES) &: $(TILE_PLACED) $(CLUSTER_ROOT)/flow/cluster/tile_views.tcl
	mkdir -p $(TILE_VIEWS)
	cd $(CLUSTER_ROOT) && for corner in slow typical fast; do \
	  TILE_ODB=$(TILE_PLACED) TILE_CLOCK_TREE=0 VIEW_CORNER=$$corner VIEWS_DIR=$(TILE_VIEWS) \
	  openroad -no_init -no_splash -exit -threads $(CLUSTER_THREADS) flow/cluster/tile_views.tcl \
	  > $(TILE_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done

# SYNTHESIS
cluster-synth: $(CLUSTER_BUILD)/synth/1_synth.v

$(CLUSTER_BUILD)/synth/1_synth.v: $(CLUSTER_RTL) $(TILE_VIEW_FILES) $(CLUSTER_ROOT)/flow/cluster/config.mk $(CLUSTER_SDC)
	$(CLUSTER_ORFS) $(CLUSTER_ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(dir $@)
	cp $(CLUSTER_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(CLUSTER_BUILD)/orfs/reports/asap7/tca_cluster/base/synth_stat.txt $(CLUSTER_BUILD)/synth/synth_stat.txt

# SCAN SWAP, FLOORPLAN, POWER GRID AND PINS
cluster-floorplan: $(CLUSTER_BUILD)/floorplan.odb

$(CLUSTER_BUILD)/floorplan.odb: $(CLUSTER_BUILD)/synth/1_synth.v $(CLUSTER_ROOT)/flow/cluster/floorplan.tcl $(CLUSTER_ROOT)/flow/cluster/views.tcl $(wildcard $(CLUSTER_ROOT)/flow/common/*.tcl)
	$(CLUSTER_OPENROAD) flow/cluster/floorplan.tcl > $(CLUSTER_BUILD)/floorplan.log 2>&1 || (tail -20 $(CLUSTER_BUILD)/floorplan.log; exit 1)

# PLACEMENT, SCAN STITCHING AND REPAIR
cluster-place: $(CLUSTER_BUILD)/place.odb

$(CLUSTER_BUILD)/place_global.odb: $(CLUSTER_BUILD)/floorplan.odb $(CLUSTER_ROOT)/flow/cluster/global_place.tcl $(CLUSTER_SDC)
	$(CLUSTER_OPENROAD) flow/cluster/global_place.tcl > $(CLUSTER_BUILD)/global_place.log 2>&1 || (tail -20 $(CLUSTER_BUILD)/global_place.log; exit 1)

$(CLUSTER_BUILD)/place.odb: $(CLUSTER_BUILD)/place_global.odb $(CLUSTER_ROOT)/flow/cluster/place.tcl
	$(CLUSTER_OPENROAD) flow/cluster/place.tcl > $(CLUSTER_BUILD)/place.log 2>&1 || (tail -20 $(CLUSTER_BUILD)/place.log; exit 1)

# REPORTS AND PICTURE
# Setup at the slow corner and hold at the fast one, with ideal clocks, in
# every mode. The picture is drawn by KLayout from the placed DEF, because the
# GUI's save_image wrote nothing when run offscreen.
cluster-report: $(CLUSTER_BUILD)/place.odb
	for mode in func shift capture; do \
	  export CLUSTER_MODE=$$mode; \
	  $(CLUSTER_OPENROAD) flow/cluster/report.tcl > $(CLUSTER_BUILD)/report_$$mode.log 2>&1 || exit 1; \
	done

cluster-picture: $(CLUSTER_BUILD)/place.odb
	cd $(CLUSTER_ROOT) && echo 'read_db $(CLUSTER_BUILD)/place.odb; write_def $(CLUSTER_BUILD)/place.def' \
	  | openroad -no_init -no_splash -exit
	$(PYTHON_EXE) $(CLUSTER_ROOT)/flow/cluster/picture.py $(CLUSTER_BUILD)/place.def \
	  $(TILE_VIEWS)/tca_tile.lef $(CLUSTER_ROOT)/runs/tca_cluster_placed.png

# EARLY SIGN-OFF
# CI judges the synthesized netlist; a full build judges the placed database.
CLUSTER_JUDGED ?= $(CLUSTER_BUILD)/place.odb

cluster-early: $(CLUSTER_JUDGED)
	cd $(CLUSTER_ROOT) && signoff run signoff/tca_cluster.toml --early $(CLUSTER_JUDGED) --out $(CLUSTER_BUILD)/so_early
