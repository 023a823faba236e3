CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CLUSTER_BUILD := $(CLUSTER_ROOT)/build/tca_cluster
CLUSTER_ORFS_RESULTS := $(CLUSTER_BUILD)/orfs/results/asap7/tca_cluster/base
CLUSTER_STAMPS := $(CLUSTER_BUILD)/stamps
CLUSTER_THREADS := 12

# TILE VIEWS
# The cluster is built on the routed tile: its abstract, its netlist's Liberty
# per corner with propagated clocks and extracted parasitics, and its GDS.
# TILE_STAGE=placed builds the views from the placed tile instead, so the top
# can be tried before the tile is routed (CI does this).
TILE_STAGE ?= final
ifeq ($(TILE_STAGE),final)
TILE_VIEW_ODB := $(CLUSTER_ROOT)/build/tca_tile/final/6_final.odb
TILE_VIEW_ENV := TILE_CLOCK_TREE=1 TILE_SPEF=$(CLUSTER_ROOT)/build/tca_tile/final/6_final.spef
else
TILE_VIEW_ODB := $(CLUSTER_ROOT)/build/tca_tile/$(TILE_STAGE).odb
TILE_VIEW_ENV := TILE_CLOCK_TREE=0
endif
TILE_VIEWS := $(CLUSTER_BUILD)/views
TILE_VIEW_FILES := $(TILE_VIEWS)/tca_tile.lef $(TILE_VIEWS)/tca_tile_slow.lib $(TILE_VIEWS)/tca_tile_typical.lib $(TILE_VIEWS)/tca_tile_fast.lib

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from a
# design configuration, so it is given on the command line.
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

CLUSTER_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CLUSTER_ROOT)/flow/cluster/config.mk \
	WORK_HOME=$(CLUSTER_BUILD)/orfs \
	TILE_VIEWS=$(TILE_VIEWS) \
	TILE_GDS=$(CLUSTER_ROOT)/build/tca_tile/final/6_final.gds \
	DONT_USE_CELLS="$(CLUSTER_DONT_USE)" \
	NUM_CORES=$(CLUSTER_THREADS)

CLUSTER_OPENROAD := cd $(CLUSTER_ROOT) && CLUSTER_FLOW=1 CLUSTER_BUILD=$(CLUSTER_BUILD) TILE_VIEWS=$(TILE_VIEWS) \
	openroad -no_init -no_splash -exit -threads $(CLUSTER_THREADS)

define cluster_stage
	$(CLUSTER_OPENROAD) flow/cluster/$(1).tcl > $(CLUSTER_BUILD)/$(1).log 2>&1 || (tail -20 $(CLUSTER_BUILD)/$(1).log; exit 1)
endef

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates.
CLUSTER_RTL := $(addprefix $(CLUSTER_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_ROOT)/design.json))
CLUSTER_SDC := $(wildcard $(CLUSTER_ROOT)/constraints/tca_cluster_*)
CLUSTER_COMMON := $(wildcard $(CLUSTER_ROOT)/flow/common/*.tcl) $(CLUSTER_ROOT)/flow/cluster/views.tcl
cluster_inputs_views := $(TILE_VIEW_ODB) $(CLUSTER_ROOT)/flow/cluster/tile_views.tcl
cluster_inputs_synth := $(CLUSTER_RTL) $(CLUSTER_ROOT)/flow/cluster/config.mk $(CLUSTER_SDC)
cluster_inputs_floorplan := $(CLUSTER_ROOT)/flow/cluster/floorplan.tcl $(CLUSTER_COMMON) $(TILE_VIEWS)/tca_tile.lef
cluster_inputs_global_place := $(CLUSTER_ROOT)/flow/cluster/global_place.tcl $(CLUSTER_COMMON) $(CLUSTER_SDC) $(TILE_VIEW_FILES)
cluster_inputs_place := $(CLUSTER_ROOT)/flow/cluster/place.tcl $(CLUSTER_COMMON) $(CLUSTER_SDC)
cluster_inputs_clock_tree := $(CLUSTER_ROOT)/flow/cluster/clock_tree.tcl $(CLUSTER_COMMON) $(CLUSTER_SDC)
cluster_inputs_global_route := $(CLUSTER_ROOT)/flow/cluster/global_route.tcl $(CLUSTER_ROOT)/flow/cluster/route_layers.tcl $(CLUSTER_COMMON) $(CLUSTER_SDC)
cluster_inputs_repair := $(addprefix $(CLUSTER_ROOT)/flow/,cluster/repair.tcl common/eco.tcl cluster/route_layers.tcl) $(CLUSTER_COMMON) $(CLUSTER_SDC)
cluster_inputs_detail_route := $(CLUSTER_ROOT)/flow/cluster/detail_route.tcl $(CLUSTER_COMMON)
cluster_inputs_eco := $(addprefix $(CLUSTER_ROOT)/flow/,cluster/eco_vt.tcl common/eco.tcl) $(CLUSTER_COMMON) $(CLUSTER_SDC)
cluster_inputs_finish := $(CLUSTER_ROOT)/flow/cluster/finish.tcl $(CLUSTER_COMMON)

.PHONY: cluster-stamp-force
$(CLUSTER_STAMPS)/%.sha: cluster-stamp-force
	@$(CLUSTER_ROOT)/scripts/stamp.sh $@ $(cluster_inputs_$*)

.PHONY: cluster-views cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-repair cluster-route cluster-eco cluster-final cluster-gds cluster-report cluster-picture cluster-port-picture cluster-layout-picture cluster-early

# TILE VIEWS
# Each corner is written in a session of its own.
cluster-views: $(TILE_VIEW_FILES)

$(TILE_VIEW_FILES) &: $(CLUSTER_STAMPS)/views.sha
	mkdir -p $(TILE_VIEWS)
	cd $(CLUSTER_ROOT) && for corner in slow typical fast; do \
	  $(TILE_VIEW_ENV) TILE_ODB=$(TILE_VIEW_ODB) VIEW_CORNER=$$corner VIEWS_DIR=$(TILE_VIEWS) \
	  openroad -no_init -no_splash -exit -threads $(CLUSTER_THREADS) flow/cluster/tile_views.tcl \
	  > $(TILE_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done

# SYNTHESIS
# The tile is a black box here, so its views need only exist.
cluster-synth: $(CLUSTER_BUILD)/synth/1_synth.v

$(CLUSTER_BUILD)/synth/1_synth.v: $(CLUSTER_STAMPS)/synth.sha | $(TILE_VIEW_FILES)
	$(CLUSTER_ORFS) $(CLUSTER_ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(dir $@)
	cp $(CLUSTER_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(CLUSTER_BUILD)/orfs/reports/asap7/tca_cluster/base/synth_stat.txt $(CLUSTER_BUILD)/synth/synth_stat.txt

# SCAN SWAP, FLOORPLAN, POWER GRID AND PINS
cluster-floorplan: $(CLUSTER_BUILD)/floorplan.odb

$(CLUSTER_BUILD)/floorplan.odb: $(CLUSTER_BUILD)/synth/1_synth.v $(CLUSTER_STAMPS)/floorplan.sha
	$(call cluster_stage,floorplan)
	python3 $(CLUSTER_ROOT)/flow/cluster/power_sources.py --check $(CLUSTER_BUILD)/power_sources.txt $(CLUSTER_ROOT)/signoff/tca_cluster.toml

# BUMP FEED POINTS
# Sign-off takes the feed points from signoff/tca_cluster.toml, which must hold
# the floorplan's bump sites: the floorplan stage stops when they differ, and
# power-sources writes them in. The case moves one site by 1.62 um.
.PHONY: power-sources power-sources-case
power-sources: $(CLUSTER_BUILD)/floorplan.odb
	python3 $(CLUSTER_ROOT)/flow/cluster/power_sources.py $(CLUSTER_BUILD)/power_sources.txt $(CLUSTER_ROOT)/signoff/tca_cluster.toml

power-sources-case:
	cp $(CLUSTER_ROOT)/signoff/tca_cluster.toml $(CLUSTER_BUILD)/power_sources_case.toml
	if python3 $(CLUSTER_ROOT)/flow/cluster/power_sources.py --check $(CLUSTER_ROOT)/tests/cases/ir_sites_moved.txt \
	  $(CLUSTER_BUILD)/power_sources_case.toml; then echo "ir_sites_moved.txt: did not fail"; exit 1; \
	else echo "ir_sites_moved.txt: failed as expected"; fi

# PLACEMENT, SCAN STITCHING AND REPAIR
cluster-place: $(CLUSTER_BUILD)/place.odb

$(CLUSTER_BUILD)/place_global.odb: $(CLUSTER_BUILD)/floorplan.odb $(CLUSTER_STAMPS)/global_place.sha
	$(call cluster_stage,global_place)

$(CLUSTER_BUILD)/place.odb: $(CLUSTER_BUILD)/place_global.odb $(CLUSTER_STAMPS)/place.sha
	$(call cluster_stage,place)

# CLOCK TREES
cluster-cts: $(CLUSTER_BUILD)/clock_tree.odb

$(CLUSTER_BUILD)/clock_tree.odb: $(CLUSTER_BUILD)/place.odb $(CLUSTER_STAMPS)/clock_tree.sha
	$(call cluster_stage,clock_tree)

# ROUTING
cluster-grt: $(CLUSTER_BUILD)/global_route.odb

$(CLUSTER_BUILD)/global_route.odb: $(CLUSTER_BUILD)/clock_tree.odb $(CLUSTER_STAMPS)/global_route.sha
	$(call cluster_stage,global_route)

# REPAIR ON THE GLOBAL ROUTES
# Clock leaves and tie cells at the slow corner, then the functional repairs at
# both corners, then shift at each corner alone. Every cell that a repair adds
# or moves is placed here, before the one detailed route.
cluster-repair: $(CLUSTER_BUILD)/repair_shift_fast.odb

$(CLUSTER_BUILD)/repair_shift_fast.odb: $(CLUSTER_BUILD)/global_route.odb $(CLUSTER_STAMPS)/repair.sha $(TILE_VIEW_FILES)
	for step in clock func shift_slow shift_fast; do \
	  export REPAIR_STEP=$$step; \
	  case $$step in clock|shift_slow) export FLOW_CORNERS=slow;; shift_fast) export FLOW_CORNERS=fast;; *) export FLOW_CORNERS="slow fast";; esac; \
	  $(CLUSTER_OPENROAD) flow/cluster/repair.tcl > $(CLUSTER_BUILD)/repair_$$step.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/repair_$$step.log; exit 1; }; \
	  grep '^eco:\|^repair:' $(CLUSTER_BUILD)/repair_$$step.log; \
	done

cluster-route: $(CLUSTER_BUILD)/route.odb

$(CLUSTER_BUILD)/route.odb: $(CLUSTER_BUILD)/repair_shift_fast.odb $(CLUSTER_STAMPS)/detail_route.sha
	$(call cluster_stage,detail_route)

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED DATABASE
# Each swap keeps its cell's footprint and pins, so no net is routed again.
cluster-eco: $(CLUSTER_BUILD)/eco_vt.odb

$(CLUSTER_BUILD)/eco_vt.odb: $(CLUSTER_BUILD)/route.odb $(CLUSTER_STAMPS)/eco.sha $(TILE_VIEW_FILES)
	for step in vt_func vt_shift_slow vt_shift_fast; do \
	  export ECO_STEP=$$step; \
	  case $$step in vt_shift_slow) export FLOW_CORNERS=slow;; vt_shift_fast) export FLOW_CORNERS=fast;; *) export FLOW_CORNERS="slow fast";; esac; \
	  $(CLUSTER_OPENROAD) flow/cluster/eco_vt.tcl > $(CLUSTER_BUILD)/eco_$$step.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/eco_$$step.log; exit 1; }; \
	  grep '^eco:' $(CLUSTER_BUILD)/eco_$$step.log; \
	done

# FILL, NETLIST, PARASITICS AND GDS
cluster-final: $(CLUSTER_BUILD)/final/6_final.odb

$(CLUSTER_BUILD)/final/6_final.odb: $(CLUSTER_BUILD)/eco_vt.odb $(CLUSTER_STAMPS)/finish.sha
	$(call cluster_stage,finish)

cluster-gds: $(CLUSTER_BUILD)/final/6_final.gds

$(CLUSTER_BUILD)/final/6_final.gds: $(CLUSTER_BUILD)/final/6_final.odb $(CLUSTER_ROOT)/build/tca_tile/final/6_final.gds
	mkdir -p $(CLUSTER_ORFS_RESULTS)
	cp $(CLUSTER_BUILD)/final/6_final.def $(CLUSTER_ORFS_RESULTS)/6_final.def
	$(CLUSTER_ORFS) do-klayout_tech do-klayout do-gds-merged > $(CLUSTER_BUILD)/gds.log 2>&1 || (tail -20 $(CLUSTER_BUILD)/gds.log; exit 1)
	cp $(CLUSTER_ORFS_RESULTS)/6_1_merged.gds $@

# REPORTS AND PICTURE
# Setup at the slow corner and hold at the fast one in every mode, on the
# stage that CLUSTER_REPORT_ODB names.
CLUSTER_REPORT_ODB ?= $(CLUSTER_BUILD)/place.odb
CLUSTER_REPORT_ENV ?=

cluster-report: $(CLUSTER_REPORT_ODB)
	for mode in func shift capture; do \
	  export CLUSTER_MODE=$$mode CLUSTER_STAGE_ODB=$(CLUSTER_REPORT_ODB) $(CLUSTER_REPORT_ENV); \
	  $(CLUSTER_OPENROAD) flow/cluster/report.tcl > $(basename $(CLUSTER_REPORT_ODB))_report_$$mode.log 2>&1 || exit 1; \
	done
	grep -h "^report" $(basename $(CLUSTER_REPORT_ODB))_report_*.log

cluster-picture: $(CLUSTER_BUILD)/place.odb
	cd $(CLUSTER_ROOT) && echo 'read_db $(CLUSTER_BUILD)/place.odb; write_def $(CLUSTER_BUILD)/place.def' \
	  | openroad -no_init -no_splash -exit
	$(PYTHON_EXE) $(CLUSTER_ROOT)/flow/cluster/picture.py $(CLUSTER_BUILD)/place.def \
	  $(TILE_VIEWS)/tca_tile.lef $(CLUSTER_ROOT)/runs/tca_cluster_placed.png

# The routed cluster from its GDS, M4 to M7 only.
cluster-layout-picture: $(CLUSTER_BUILD)/final/6_final.gds
	$(PYTHON_EXE) $(CLUSTER_ROOT)/flow/common/layout_picture.py $< $(CLUSTER_ROOT)/runs/tca_cluster_final.png 1200 M4,M5,M6,M7

# The result and request ports with their ready cones, marked on the placed spine.
cluster-port-picture: $(CLUSTER_BUILD)/place.odb
	cd $(CLUSTER_ROOT) && echo 'read_db $(CLUSTER_BUILD)/place.odb; write_def $(CLUSTER_BUILD)/place.def' \
	  | openroad -no_init -no_splash -exit
	cd $(CLUSTER_ROOT) && PORT_ODB=$(CLUSTER_BUILD)/place.odb PORT_CELLS=$(CLUSTER_BUILD)/port_cells.txt \
	  openroad -no_init -no_splash -exit flow/cluster/port_cells.tcl
	$(PYTHON_EXE) $(CLUSTER_ROOT)/flow/cluster/port_picture.py $(CLUSTER_BUILD)/place.def \
	  $(TILE_VIEWS)/tca_tile.lef $(CLUSTER_BUILD)/port_cells.txt $(CLUSTER_ROOT)/runs/tca_cluster_ports.png

# EARLY SIGN-OFF
# CI judges the synthesized netlist; a full build judges the placed database.
CLUSTER_JUDGED ?= $(CLUSTER_BUILD)/place.odb

cluster-early: $(CLUSTER_JUDGED)
	cd $(CLUSTER_ROOT) && signoff run signoff/tca_cluster.toml --early $(CLUSTER_JUDGED) --out $(CLUSTER_BUILD)/so_early
