TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_BUILD := $(TILE_ROOT)/build/tca_tile
TILE_ORFS_RESULTS := $(TILE_BUILD)/orfs/results/asap7/tca_tile/base
TILE_THREADS := 4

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

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-report tile-image tile-early tile-check

tile-synth: $(TILE_BUILD)/synth/1_synth.v

$(TILE_BUILD)/synth/1_synth.v: $(TILE_VERILOG_FILES) $(TILE_ROOT)/flow/tile/config.mk $(TILE_ROOT)/constraints/tca_tile_func.sdc $(TILE_ROOT)/constraints/tca_tile_common.tcl
	$(TILE_ORFS) synth
	mkdir -p $(dir $@)
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TILE_BUILD)/orfs/reports/asap7/tca_tile/base/synth_stat.txt $(TILE_BUILD)/synth/synth_stat.txt

tile-floorplan: $(TILE_BUILD)/floorplan.odb

TILE_COMMON := $(TILE_ROOT)/flow/tile/settings.tcl $(wildcard $(TILE_ROOT)/flow/common/*.tcl)

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/synth/1_synth.v $(TILE_ROOT)/flow/tile/floorplan.tcl $(TILE_COMMON)
	$(TILE_OPENROAD) flow/tile/floorplan.tcl > $(TILE_BUILD)/floorplan.log 2>&1 \
		|| (tail -20 $(TILE_BUILD)/floorplan.log; false)

tile-gpl: $(TILE_BUILD)/place_gpl.odb

$(TILE_BUILD)/place_gpl.odb: $(TILE_BUILD)/floorplan.odb $(TILE_ROOT)/flow/tile/global_place.tcl
	$(TILE_OPENROAD) flow/tile/global_place.tcl > $(TILE_BUILD)/global_place.log 2>&1 \
		|| (tail -20 $(TILE_BUILD)/global_place.log; false)

tile-place: $(TILE_BUILD)/place.odb

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place_gpl.odb $(TILE_ROOT)/flow/tile/place.tcl
	$(TILE_OPENROAD) flow/tile/place.tcl > $(TILE_BUILD)/place.log 2>&1 \
		|| (tail -20 $(TILE_BUILD)/place.log; false)

tile-report: $(TILE_BUILD)/place.odb
	cd $(TILE_ROOT) && for mode in func shift capture; do \
		TILE_MODE=$$mode TILE_STAGE_ODB=$(TILE_BUILD)/place.odb openroad -no_init -exit -threads $(TILE_THREADS) \
			flow/tile/report.tcl > $(TILE_BUILD)/report_place_$$mode.log 2>&1 || exit 1; \
	done
	grep -h "^report\|^tns\|^wns" $(TILE_BUILD)/report_place_*.log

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
