TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD := $(TILE_ROOT)/build/tca_tile
TILE_ORFS_RESULTS := $(TILE_BUILD)/orfs/results/asap7/tca_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_THREADS := 12

TILE_VERILOG_FILES := $(addprefix $(TILE_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_ROOT)/designs/tca_tile.json))

# DFFHQx4 has no scan twin, so it is barred on the command line, where the platform cannot overwrite it.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_ROOT)/flow/tile/config.mk \
	WORK_HOME=$(TILE_BUILD)/orfs \
	TILE_ROOT=$(TILE_ROOT) \
	TILE_VERILOG_FILES="$(TILE_VERILOG_FILES)" \
	DONT_USE_CELLS="$(TILE_DONT_USE)" \
	NUM_CORES=$(TILE_THREADS)

TILE_OPENROAD := cd $(TILE_ROOT) && TILE_BUILD=$(TILE_BUILD) openroad -no_init -exit -threads $(TILE_THREADS)

# Each stage runs an OpenROAD script and logs beside its database.
define tile_stage
	$(TILE_OPENROAD) flow/tile/$(1).tcl > $(TILE_BUILD)/$(1).log 2>&1 || (tail -20 $(TILE_BUILD)/$(1).log; false)
endef

# STAGE INPUTS
# A stage reruns when the content of its scripts changes, not their dates, because every checkout is laid anew.
TILE_COMMON := $(TILE_ROOT)/flow/tile/settings.tcl $(wildcard $(TILE_ROOT)/flow/common/*.tcl)
TILE_SDC := $(wildcard $(TILE_ROOT)/constraints/tca_tile_*)
tile_inputs_synth := $(TILE_VERILOG_FILES) $(TILE_ROOT)/flow/tile/config.mk $(TILE_ROOT)/flow/tile/synth_memories.tcl $(TILE_SDC)
tile_inputs_floorplan := $(TILE_ROOT)/flow/tile/floorplan.tcl $(TILE_COMMON)
tile_inputs_global_place := $(TILE_ROOT)/flow/tile/global_place.tcl $(TILE_COMMON) $(TILE_SDC)
tile_inputs_place := $(TILE_ROOT)/flow/tile/place.tcl $(TILE_COMMON) $(TILE_SDC)
tile_inputs_clock_tree := $(TILE_ROOT)/flow/tile/clock_tree.tcl $(TILE_COMMON) $(TILE_SDC)
tile_inputs_global_route := $(TILE_ROOT)/flow/tile/global_route.tcl $(TILE_COMMON) $(TILE_SDC)
tile_inputs_detail_route := $(TILE_ROOT)/flow/tile/detail_route.tcl $(TILE_COMMON)
tile_inputs_eco := $(TILE_ROOT)/flow/tile/eco.tcl $(TILE_COMMON) $(TILE_SDC)
tile_inputs_finish := $(TILE_ROOT)/flow/tile/finish.tcl $(TILE_COMMON)

.PHONY: tile-stamp-force
$(TILE_STAMPS)/%.sha: tile-stamp-force
	@$(TILE_ROOT)/scripts/stamp.sh $@ $(tile_inputs_$*)

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-report tile-image tile-early tile-check

# SYNTHESIS
tile-synth: $(TILE_BUILD)/synth/1_synth.v

$(TILE_BUILD)/synth/1_synth.v: $(TILE_STAMPS)/synth.sha
	$(TILE_ORFS) synth
	mkdir -p $(dir $@)
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TILE_BUILD)/orfs/reports/asap7/tca_tile/base/synth_stat.txt $(TILE_BUILD)/synth/synth_stat.txt

# SCAN SWAP, FLOORPLAN, PINS, REGIONS AND POWER GRID
tile-floorplan: $(TILE_BUILD)/floorplan.odb

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/synth/1_synth.v $(TILE_STAMPS)/floorplan.sha
	$(call tile_stage,floorplan)

# GLOBAL PLACEMENT AND SCAN STITCHING
tile-gpl: $(TILE_BUILD)/place_gpl.odb

$(TILE_BUILD)/place_gpl.odb: $(TILE_BUILD)/floorplan.odb $(TILE_STAMPS)/global_place.sha
	$(call tile_stage,global_place)

# REPAIR AND DETAILED PLACEMENT
tile-place: $(TILE_BUILD)/place.odb

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place_gpl.odb $(TILE_STAMPS)/place.sha
	$(call tile_stage,place)

# CLOCK TREE
tile-cts: $(TILE_BUILD)/clock_tree.odb

$(TILE_BUILD)/clock_tree.odb: $(TILE_BUILD)/place.odb $(TILE_STAMPS)/clock_tree.sha
	$(call tile_stage,clock_tree)

# ROUTING
tile-grt: $(TILE_BUILD)/global_route.odb

$(TILE_BUILD)/global_route.odb: $(TILE_BUILD)/clock_tree.odb $(TILE_STAMPS)/global_route.sha
	$(call tile_stage,global_route)

tile-route: $(TILE_BUILD)/route.odb

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/global_route.odb $(TILE_STAMPS)/detail_route.sha
	$(call tile_stage,detail_route)

# ECO ON THE ROUTED DATABASE
tile-eco: $(TILE_BUILD)/eco.odb

$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/route.odb $(TILE_STAMPS)/eco.sha
	$(call tile_stage,eco)

# FILL, NETLIST, PARASITICS AND GDS
# The GDS is streamed by the flow's KLayout step from the final DEF, which is put where that step looks for it.
tile-final: $(TILE_BUILD)/final/6_final.odb

$(TILE_BUILD)/final/6_final.odb: $(TILE_BUILD)/eco.odb $(TILE_STAMPS)/finish.sha
	$(call tile_stage,finish)

tile-gds: $(TILE_BUILD)/final/6_final.gds

$(TILE_BUILD)/final/6_final.gds: $(TILE_BUILD)/final/6_final.odb
	mkdir -p $(TILE_ORFS_RESULTS)
	cp $(TILE_BUILD)/final/6_final.def $(TILE_ORFS_RESULTS)/6_final.def
	$(TILE_ORFS) do-klayout_tech do-klayout do-gds-merged > $(TILE_BUILD)/gds.log 2>&1 || (tail -20 $(TILE_BUILD)/gds.log; false)
	cp $(TILE_ORFS_RESULTS)/6_1_merged.gds $@

# REPORTS
# TILE_REPORT_ODB picks the stage; the final stage is read with its SPEF.
TILE_REPORT_ODB ?= $(TILE_BUILD)/place.odb
TILE_REPORT_ENV ?=

tile-report: $(TILE_REPORT_ODB)
	cd $(TILE_ROOT) && for mode in func shift capture; do \
		$(TILE_REPORT_ENV) TILE_MODE=$$mode TILE_STAGE_ODB=$(TILE_REPORT_ODB) openroad -no_init -exit -threads $(TILE_THREADS) \
			flow/tile/report.tcl > $(basename $(TILE_REPORT_ODB))_report_$$mode.log 2>&1 || exit 1; \
	done
	grep -h "^report\|^tns\|^wns" $(basename $(TILE_REPORT_ODB))_report_*.log

tile-image: $(TILE_BUILD)/place.odb
	klayout -zz -rd def_file=$(TILE_BUILD)/place.def -rd png_file=$(TILE_ROOT)/runs/tca_tile_placed.png \
		-r $(TILE_ROOT)/flow/common/layout_image.py

# CI judges the globally placed database; a full build judges the placed one.
TILE_JUDGED_ODB ?= $(TILE_BUILD)/place.odb

tile-check: $(TILE_JUDGED_ODB)
	cd $(TILE_ROOT) && CHECK_ODB=$(TILE_JUDGED_ODB) CHECK_TARGETS=flow/tile/targets.tcl CHECK_SETTINGS=flow/tile/settings.tcl \
		openroad -no_init -exit -threads $(TILE_THREADS) scripts/check_floorplan.tcl

tile-early: $(TILE_JUDGED_ODB)
	cd $(TILE_ROOT) && signoff run signoff/tca_tile.toml --early $(TILE_JUDGED_ODB) --out $(TILE_BUILD)/so_early
