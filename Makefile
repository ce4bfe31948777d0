# Angora-AUT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

# Fixed threads and seed, so that a rerun gives the same layout
NUM_CORES := 8
export OR_SEED := 7

STAMP := scripts/content_stamp.sh
.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- product

# Release 1.0 (three networks) by default. VARIANT=4 builds the four-network derivative from its own
# design descriptions, sign-off configurations and build folders. Both build the same modules.
VARIANT ?=
ifneq ($(filter-out 4,$(VARIANT)),)
$(error VARIANT is empty for release 1.0 or 4 for the four-network derivative, not $(VARIANT))
endif
TILE_LEVEL := angora_tile$(VARIANT)
TOP_LEVEL := angora_aut$(VARIANT)
TOP_JSON := $(if $(VARIANT),designs/$(TOP_LEVEL).json,design.json)
LEVEL_DEFINES = $(shell python3 -c "import json; print(' '.join(f'{name}={value}' for name, value in json.load(open('$(1)')).get('defines', {}).items()))")

# Product settings of the flow, passed to every stage of a level and stamped with the stages that read them
# The derivative's tile puts its four ready pins together in the middle of the north edge, and its ECO
# and final reports read the extraction before the constraints, and its ECO also repairs setup by
# sizing. Its top aims
# at 6 um channels between the tiles instead of 8 um, clocks the pending flags no earlier than the
# registers' mean, buffers each tile pin of its clock branch and spaces the branch's wires, spreads the
# input register cells over the height of their fences, joins its band rails with fewer and narrower
# via stacks and puts each early-register delay buffer at its group's centre (the floorplan, global
# placement, clock tree, grid and session scripts give the reasons).
TILE_READY_PINS := $(if $(VARIANT),middle,grouped)
TILE_WIRES_FIRST := $(if $(VARIANT),1,0)
TILE_ECO_SETUP := $(if $(VARIANT),1,0)
TILE_READY_HOLD := $(if $(VARIANT),fork,pin)
TILE_HOLD_REMOVAL := $(if $(VARIANT),reconnect,merge)
TOP_CHANNEL := $(if $(VARIANT),6,8)
TOP_FLAG_LEAD := $(if $(VARIANT),0,25)
TOP_TILE_BRANCH := $(if $(VARIANT),spaced,plain)
TOP_FENCE_ENTRY := $(if $(VARIANT),spread,nearest)
TOP_RAIL_CUT_PITCH := $(if $(VARIANT),0.144,default)
TOP_RAIL_STACK_CUTS := $(if $(VARIANT),2,default)
TOP_TILE_REFERENCE := $(if $(VARIANT),mean,latest)
TOP_READY_HOLD := $(if $(VARIANT),free,repaired)
TOP_HOLD_MEND := 1
TOP_SKEW_CLIMB := $(if $(VARIANT),1,0)
TOP_SKEW_BUFFER_PLACE := $(if $(VARIANT),centre,first)
TOP_SETUP_SWAP := 1
TILE_SETTINGS := TILE_READY_PINS=$(TILE_READY_PINS) TILE_WIRES_FIRST=$(TILE_WIRES_FIRST) TILE_ECO_SETUP=$(TILE_ECO_SETUP) \
	TILE_READY_HOLD=$(TILE_READY_HOLD) TILE_HOLD_REMOVAL=$(TILE_HOLD_REMOVAL)
TOP_SETTINGS := TOP_CHANNEL=$(TOP_CHANNEL) TOP_FLAG_LEAD=$(TOP_FLAG_LEAD) TOP_TILE_BRANCH=$(TOP_TILE_BRANCH) \
	TOP_FENCE_ENTRY=$(TOP_FENCE_ENTRY) TOP_RAIL_CUT_PITCH=$(TOP_RAIL_CUT_PITCH) TOP_RAIL_STACK_CUTS=$(TOP_RAIL_STACK_CUTS) \
	TOP_TILE_REFERENCE=$(TOP_TILE_REFERENCE) \
	TOP_READY_HOLD=$(TOP_READY_HOLD) TOP_HOLD_MEND=$(TOP_HOLD_MEND) \
	TOP_SKEW_CLIMB=$(TOP_SKEW_CLIMB) TOP_SETUP_SWAP=$(TOP_SETUP_SWAP) TOP_SKEW_BUFFER_PLACE=$(TOP_SKEW_BUFFER_PLACE)

# ---------------------------------------------------------------- tile

TILE := build/$(TILE_LEVEL)
TILE_FLOW := flow/angora_tile
TILE_JSON := designs/$(TILE_LEVEL).json
TILE_DEFINES := $(call LEVEL_DEFINES,$(TILE_JSON))
TOP_DEFINES := $(call LEVEL_DEFINES,$(TOP_JSON))
TILE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TILE_JSON)'))['files']))")
TILE_HEADERS := $(wildcard rtl/*.vh)
TILE_FUNC_SDC := constraints/$(TILE_LEVEL)_func.sdc
TILE_SHIFT_SDC := constraints/angora_tile_shift.sdc
TILE_FLOW_SDC := $(TILE_FLOW)/$(TILE_LEVEL).sdc
TILE_SDC := $(TILE_FLOW_SDC) $(TILE_FUNC_SDC)

# Give the list on the make command line, because the platform sets DONT_USE_CELLS itself.
# DFFHQx4 is added because it has no scan twin. Synthesis maps to LVT alone, and SLVT is left to
# timing repair, because ABC put 30% of the cells on SLVT against a ceiling of 25%.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

ORFS_TILE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk \
	RESULTS_DIR=$(CURDIR)/$(TILE)/synth \
	LOG_DIR=$(CURDIR)/$(TILE)/synth/logs \
	REPORTS_DIR=$(CURDIR)/$(TILE)/synth/reports \
	OBJECTS_DIR=$(CURDIR)/$(TILE)/synth/objects \
	NUM_CORES=$(NUM_CORES) \
	DESIGN_JSON=$(CURDIR)/$(TILE_JSON) \
	SDC_FILE=$(CURDIR)/$(TILE_FLOW_SDC) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

# Stage scripts run in OpenROAD from the project root
TILE_ENV = DESIGN_NAME=angora_tile BUILD_DIR=$(TILE) FLOW_SDC=$(TILE_FLOW_SDC) NUM_CORES=$(NUM_CORES) $(TILE_SETTINGS)
OPENROAD_RUN = openroad -exit -no_splash -threads $(NUM_CORES)
COMMON_TCL := flow/common/session.tcl

# Synthesis, which also reruns when the cell list above changes
$(TILE)/stamps/synth: FORCE
	@mkdir -p $(TILE)/stamps
	@echo '$(SYNTH_DONT_USE)' | cmp -s - $(TILE)/stamps/synth_dont_use || echo '$(SYNTH_DONT_USE)' > $(TILE)/stamps/synth_dont_use
	@$(STAMP) $@ $(TILE)/stamps/synth_dont_use $(TILE_JSON) $(TILE_RTL) $(TILE_HEADERS) $(TILE_FLOW)/config.mk $(TILE_SDC)

$(TILE)/synth/1_synth.odb: $(TILE)/stamps/synth
	@echo "tile: synthesis"
	@mkdir -p $(TILE)/synth
	@start=$$(date +%s); \
	$(ORFS_TILE) clean_synth > /dev/null; \
	$(ORFS_TILE) synth > $(TILE)/synth/make.log 2>&1 || { tail -20 $(TILE)/synth/make.log; exit 1; }; \
	echo "tile: synthesis took $$(( $$(date +%s) - start )) s"
	cp $(TILE)/synth/1_2_yosys.v $(TILE)/synth/1_synth.v
	@grep -E 'Chip area|cells$$' $(TILE)/synth/reports/synth_stat.txt | tail -2

# Each setting in a file of its own, stamped by content like the scripts
$(TILE)/stamps/setting_%: FORCE
	@mkdir -p $(TILE)/stamps
	@echo '$($*)' | cmp -s - $@ || echo '$($*)' > $@

# Stage chain: name, script, input database, further inputs
define tile_stage
$(TILE)/stamps/$(1): $(3) $(filter $(TILE)/stamps/setting_%,$(4)) FORCE
	@$(STAMP) $$@ $(3) $(TILE_FLOW)/$(2).tcl $(COMMON_TCL) $(4)

$(TILE)/$(1).odb: $(TILE)/stamps/$(1)
	@echo "tile: $(1)"
	@mkdir -p $(TILE)/logs $(TILE)/reports
	@start=$$$$(date +%s); \
	$(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/$(1).log $(TILE_FLOW)/$(2).tcl | { grep --line-buffered '^flow:' || true; } \
		|| { tail -20 $(TILE)/logs/$(1).log; exit 1; }; \
	echo "tile: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(TILE)/logs/$(1).log
endef

$(eval $(call tile_stage,2_floorplan,floorplan,$(TILE)/synth/1_synth.odb,flow/common/pins.tcl rtl/angora_params.vh $(TILE)/stamps/setting_TILE_READY_PINS))
$(eval $(call tile_stage,3_tapcell,tapcell,$(TILE)/2_floorplan.odb,))
$(eval $(call tile_stage,4_pdn,pdn,$(TILE)/3_tapcell.odb,))
$(eval $(call tile_stage,5_scan_swap,scan_swap,$(TILE)/4_pdn.odb,flow/common/pins.tcl flow/common/scan.tcl))
$(eval $(call tile_stage,6_global_place,global_place,$(TILE)/5_scan_swap.odb,flow/common/checks.tcl $(TILE_SDC)))
$(eval $(call tile_stage,7_scan_stitch,scan_stitch,$(TILE)/6_global_place.odb,flow/common/pins.tcl flow/common/scan.tcl))
$(eval $(call tile_stage,8_detail_place,detail_place,$(TILE)/7_scan_stitch.odb,flow/common/reports.tcl $(TILE_SDC)))
$(eval $(call tile_stage,9_cts,cts,$(TILE)/8_detail_place.odb,flow/common/clock.tcl flow/common/resynth.tcl flow/common/reports.tcl $(TILE_SDC)))
$(eval $(call tile_stage,10_hold,hold,$(TILE)/9_cts.odb,flow/common/reports.tcl $(TILE_SDC) $(TILE)/stamps/setting_TILE_READY_HOLD))
$(eval $(call tile_stage,11_global_route,global_route,$(TILE)/10_hold.odb,flow/common/reports.tcl $(TILE_SDC) \
	$(TILE)/stamps/setting_TILE_READY_HOLD))
$(eval $(call tile_stage,12_detail_route,detail_route,$(TILE)/11_global_route.odb,flow/common/reports.tcl))
$(eval $(call tile_stage,13_fill,fill,$(TILE)/12_detail_route.odb,flow/common/reports.tcl))

# ECO on the filled tile, judged on an extraction of that layout
$(TILE)/13_fill.spef: $(TILE)/13_fill.odb flow/angora_tile/extract.tcl
	@echo "tile: extraction of 13_fill"
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/13_fill_extract.log flow/angora_tile/extract.tcl | grep '^flow:'

$(eval $(call tile_stage,14_eco,eco,$(TILE)/13_fill.odb,$(TILE)/13_fill.spef flow/common/reports.tcl $(TILE_SDC) $(TILE)/stamps/setting_TILE_WIRES_FIRST \
	$(TILE)/stamps/setting_TILE_ECO_SETUP $(TILE)/stamps/setting_TILE_HOLD_REMOVAL))
$(TILE)/stamps/14_eco: $(TILE)/13_fill.spef

# Final database, DEF and netlist
TILE_FINAL := $(TILE)/final
$(TILE_FINAL)/6_final.odb: $(TILE)/14_eco.odb
	@mkdir -p $(TILE_FINAL)
	cp $(TILE)/14_eco.def $(TILE_FINAL)/6_final.def
	cp $(TILE)/14_eco.v $(TILE_FINAL)/6_final.v
	cp $< $@

# Stream out with the cell layouts of the kit
# Write the layer file beside the DEF, because KLayout reads its LEF paths from the folder of the DEF
# and a GDS streamed without them loses its vias with only a warning. Any warning stops the build
# except for the finer units of the DEF and the routing blockages of the keep-out, which have no GDS
# layer.
ASAP7 := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE_FINAL)/6_final.gds: $(TILE_FINAL)/6_final.odb
	@echo "tile: GDS"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(TILE_FINAL)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE_FINAL)
	klayout -zz -rd design_name=angora_tile -rd in_def=$(TILE_FINAL)/6_final.def -rd in_files="$(TILE_CELL_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_FINAL)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/gds.log 2>&1 || { tail -20 $(TILE)/logs/gds.log; exit 1; }
	@if grep -v -e 'DEF UNITS does not match reader DBU' -e "purpose 'BLK' - layer is ignored" $(TILE)/logs/gds.log \
		| grep -E '^\[(ERROR|WARNING)\]|^Warning'; then rm -f $@; echo "tile: the stream-out warned, see $(TILE)/logs/gds.log"; exit 1; fi
	@grep -h 'INFO\] All LEF cells\|No orphan' $(TILE)/logs/gds.log

# Parasitics, extracted apart from the final database
$(TILE_FINAL)/6_final.spef: $(TILE_FINAL)/6_final.odb flow/angora_tile/extract.tcl
	@echo "tile: extraction"
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/extract.log flow/angora_tile/extract.tcl | grep '^flow:'

# Timing of the final layout, one corner a session
TILE_CORNERS := SS TT FF
$(TILE)/reports/final_%_timing.rpt: $(TILE_FINAL)/6_final.spef flow/angora_tile/final_report.tcl flow/common/reports.tcl $(TILE_SDC) \
		$(TILE)/stamps/setting_TILE_WIRES_FIRST
	@echo "tile: final timing at $*"
	REPORT_CORNER=$* $(TILE_ENV) $(OPENROAD_RUN) -log $(TILE)/logs/final_$*.log flow/angora_tile/final_report.tcl | grep '^flow:'

.PHONY: tile-synth tile-floorplan tile-tap tile-pdn tile-scan tile-place-global tile-stitch tile-place-detail tile-place
tile-synth: $(TILE)/synth/1_synth.odb
tile-floorplan: $(TILE)/2_floorplan.odb
tile-tap: $(TILE)/3_tapcell.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-scan: $(TILE)/5_scan_swap.odb
tile-place-global: $(TILE)/6_global_place.odb
tile-stitch: $(TILE)/7_scan_stitch.odb
tile-place-detail: $(TILE)/8_detail_place.odb
tile-place: tile-place-detail

.PHONY: tile-cts tile-hold tile-route-global tile-route tile-fill tile-eco tile-final tile-signoff
tile-cts: $(TILE)/9_cts.odb
tile-hold: $(TILE)/10_hold.odb
tile-route-global: $(TILE)/11_global_route.odb
tile-route: $(TILE)/12_detail_route.odb
tile-fill: $(TILE)/13_fill.odb
tile-eco: $(TILE)/14_eco.odb
tile-final: $(TILE_FINAL)/6_final.odb $(TILE_FINAL)/6_final.gds $(foreach corner,$(TILE_CORNERS),$(TILE)/reports/final_$(corner)_timing.rpt)

# Whole sign-off run of the tile
tile-signoff: tile-final
	signoff run signoff/$(TILE_LEVEL).toml -j $(NUM_CORES)

# Constraints and taps of the placed tile, by the sign-off command
.PHONY: tile-early
tile-early: $(TILE)/6_global_place.odb
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE)/6_global_place.odb

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE)

# ---------------------------------------------------------------- top

include flow/angora_aut/top.mk

# ---------------------------------------------------------------- project checks

include scripts/pictures.mk
include flow/handoff/handoff.mk
include checks/checks.mk

# ---------------------------------------------------------------- floorplan and scan check

CHECK_RUN = openroad -exit -no_splash -threads 2

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(TILE)/8_detail_place.odb
	CHECK_DB=$< CHECK_LEVEL=angora_tile CHECK_LIMITS=signoff/$(TILE_LEVEL).limits.toml CHECK_STAGE=stitched $(CHECK_RUN) checks/floorplan.tcl | grep '^check:'

# Damage a copy of the placed tile and require the check to fail on it
check-floorplan-bad: $(TILE)/8_detail_place.odb
	@mkdir -p $(CHECK_BUILD)
	CHECK_DB=$< CHECK_BAD_DB=$(CHECK_BUILD)/floorplan_bad.odb $(CHECK_RUN) checks/floorplan_bad.tcl | grep '^bad:'
	@if CHECK_DB=$(CHECK_BUILD)/floorplan_bad.odb CHECK_LEVEL=angora_tile CHECK_LIMITS=signoff/$(TILE_LEVEL).limits.toml CHECK_STAGE=stitched \
		$(CHECK_RUN) checks/floorplan.tcl > $(CHECK_BUILD)/floorplan_bad.log; then \
		echo "check-floorplan-bad: the check passed a damaged tile"; exit 1; fi
	@grep '^check: FAIL' $(CHECK_BUILD)/floorplan_bad.log
	@echo "check-floorplan-bad: the check failed on the damaged tile, as it must"

# ---------------------------------------------------------------- sign-off

# Build both levels to GDS, then run the full sign-off of each level, the project checks, the IR maps
# and the hand-off views. Each step runs even when an earlier one fails, and the target fails if any
# did. SIGNOFF_FLAGS passes --record or --release to both sign-off runs.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff4
signoff4:
	$(MAKE) signoff VARIANT=4

signoff:
	$(MAKE) tile-final tile-views
	$(MAKE) top-final top-gds
	@status=0; \
	signoff run signoff/$(TILE_LEVEL).toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP_LEVEL).toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -j 8 ir-maps || status=1; \
	$(MAKE) -j 4 handoff || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: not every level and check passed"; fi; \
	exit $$status

# ---------------------------------------------------------------- continuous integration

# Both products in turn: the function checks, the tile through detailed placement with the floorplan
# checks, the top through synthesis, and the early sign-off run of each level
.PHONY: ci ci-product ci-function ci-tile ci-top
ci:
	$(MAKE) ci-product VARIANT=
	$(MAKE) ci-product VARIANT=4
	@echo "ci: every step passed for both products"

ci-product: ci-function ci-tile ci-top

ci-function:
	ANGORA_DESIGN=$(TOP_JSON) python3 model/test_angora_model.py
	signoff run signoff/$(TILE_LEVEL).toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_$(TILE_LEVEL)
	signoff run signoff/$(TOP_LEVEL).toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_$(TOP_LEVEL)

ci-tile: tile-place
	$(MAKE) check-floorplan check-floorplan-bad
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE)/8_detail_place.odb

# CI writes the tile's views from its placed database, so that it needs no routing.
ci-top: ci-tile
	$(MAKE) top-views top-synth TOP_TILE_ODB=$(TILE)/8_detail_place.odb
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/synth/1_synth.v
