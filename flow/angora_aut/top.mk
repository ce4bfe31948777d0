# Angora cluster top, flow to GDS

TOP := build/$(TOP_LEVEL)
TOP_FLOW := flow/angora_aut
TOP_FLOW_SDC := $(TOP_FLOW)/angora_aut.sdc
TOP_SDC := $(TOP_FLOW_SDC) constraints/angora_aut_func.sdc constraints/angora_aut_shift.sdc
TOP_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_JSON)'))['files']))")

# Thread count of the top, independent of the tile
TOP_THREADS := 8

# Tile views
# The views are written from the routed tile with its extraction. TOP_TILE_ODB can name an earlier
# tile stage to start sooner, and the views then estimate the tile wires.
TILE_VIEWS := $(TILE)/views
TOP_TILE_ODB ?= $(TILE)/final/6_final.odb
TOP_TILE_SPEF := $(if $(filter %/final/6_final.odb,$(TOP_TILE_ODB)),$(dir $(TOP_TILE_ODB))6_final.spef)
TILE_VIEW_CORNERS := SS FF TT
TILE_LIBS := $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/angora_tile_$(corner).lib)
TOP_OPENROAD = openroad -exit -no_splash -threads $(TOP_THREADS)

$(TOP)/stamps/views: $(TOP_TILE_ODB) $(TOP_TILE_SPEF) FORCE
	@$(STAMP) $@ $(TOP_TILE_ODB) $(TOP_TILE_SPEF) $(TILE_FUNC_SDC) \
		$(TOP_FLOW)/tile_abstract.tcl $(TOP_FLOW)/check_tile_lef.tcl $(TOP_FLOW)/tile_timing_model.tcl

$(TILE_VIEWS)/angora_tile.lef: $(TOP)/stamps/views
	@echo "top: tile abstract from $(TOP_TILE_ODB)"
	@mkdir -p $(TOP)/logs $(TILE_VIEWS)
	TILE_ODB=$(TOP_TILE_ODB) TILE_VIEWS=$(TILE_VIEWS) \
		$(TOP_OPENROAD) -log $(TOP)/logs/tile_abstract.log $(TOP_FLOW)/tile_abstract.tcl > /dev/null
	TILE_LEF=$@ $(TOP_OPENROAD) $(TOP_FLOW)/check_tile_lef.tcl | tee $(TOP)/logs/check_tile_lef.log | tail -1

# Leave scan_en free, so that the views contain the shift arcs, and drop the input driver, which
# write_timing_model would add to every arc.
$(TILE_VIEWS)/angora_tile_views.sdc: $(TOP)/stamps/views
	@mkdir -p $(TILE_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(TILE_FUNC_SDC) > $@

# Write each corner in a separate session, because a session with several corners gives all views the
# slow clock-to-output.
$(TILE_VIEWS)/angora_tile_%.lib: $(TILE_VIEWS)/angora_tile_views.sdc
	@echo "top: tile timing view $*"
	@mkdir -p $(TOP)/logs
	VIEW_CORNER=$* TILE_ODB=$(TOP_TILE_ODB) TILE_SPEF=$(TOP_TILE_SPEF) TILE_VIEWS=$(TILE_VIEWS) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(TOP_OPENROAD) -log $(TOP)/logs/tile_timing_model_$*.log $(TOP_FLOW)/tile_timing_model.tcl > /dev/null

# The mean register arrival of each corner is written with its view
$(TILE_VIEWS)/angora_tile_%.mean: $(TILE_VIEWS)/angora_tile_%.lib
	@test -s $@ || { echo "top: $< was written without $@"; exit 1; }

# Synthesis
# The list is given on the make command line, because the platform sets DONT_USE_CELLS itself. DFFHQx4
# is kept out because it has no scan twin, and SLVT is left to timing repair.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	RESULTS_DIR=$(CURDIR)/$(TOP)/synth \
	LOG_DIR=$(CURDIR)/$(TOP)/synth/logs \
	REPORTS_DIR=$(CURDIR)/$(TOP)/synth/reports \
	OBJECTS_DIR=$(CURDIR)/$(TOP)/synth/objects \
	NUM_CORES=$(TOP_THREADS) \
	TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
	DESIGN_JSON=$(CURDIR)/$(TOP_JSON) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

$(TOP)/stamps/synth: $(TILE_VIEWS)/angora_tile.lef $(TILE_VIEWS)/angora_tile_SS.lib FORCE
	@$(STAMP) $@ $(TOP_JSON) $(TOP_RTL) rtl/angora_params.vh $(TOP_FLOW)/config.mk $(TOP_FLOW)/top.mk $(TOP_SDC) \
		$(TILE_VIEWS)/angora_tile.lef $(TILE_VIEWS)/angora_tile_SS.lib

$(TOP)/synth/1_synth.odb: $(TOP)/stamps/synth
	@echo "top: synthesis"
	$(ORFS_TOP) clean_synth
	@start=$$(date +%s); \
	$(ORFS_TOP) synth; \
	echo "top: synthesis took $$(( $$(date +%s) - start )) s"
	cp $(TOP)/synth/1_2_yosys.v $(TOP)/synth/1_synth.v
	@grep -E 'Chip area|cells$$' $(TOP)/synth/reports/synth_stat.txt | tail -2

# Top stages: name, script, input database, further inputs
TOP_ENV = DESIGN_NAME=angora_aut BUILD_DIR=$(TOP) FLOW_SDC=$(TOP_FLOW_SDC) NUM_CORES=$(TOP_THREADS) \
	TILE_VIEWS=$(TILE_VIEWS) FLOW_HOME=$(FLOW_HOME) $(TOP_SETTINGS)

# Each setting in a file of its own, stamped by content like the scripts
$(TOP)/stamps/setting_%: FORCE
	@mkdir -p $(TOP)/stamps
	@echo '$($*)' | cmp -s - $@ || echo '$($*)' > $@

define top_stage
$(TOP)/stamps/$(1): $(3) $(filter $(TOP)/stamps/setting_%,$(4)) FORCE
	@$(STAMP) $$@ $(3) $(TOP_FLOW)/$(2).tcl $(TOP_FLOW)/session.tcl $(TOP_SDC) $(4)

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@echo "top: $(1)"
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@start=$$$$(date +%s); \
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/logs/$(1).log $(TOP_FLOW)/$(2).tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/$(1).log; exit 1; }; \
	echo "top: $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@grep -h '^flow:' $(TOP)/logs/$(1).log || true
endef

$(eval $(call top_stage,2_1_floorplan,floorplan,$(TOP)/synth/1_synth.odb,$(TILE_VIEWS)/angora_tile_SS.lib $(TOP)/stamps/setting_TOP_CHANNEL))
$(eval $(call top_stage,2_2_port_buffers,port_buffers,$(TOP)/2_1_floorplan.odb,))
$(eval $(call top_stage,2_3_grid,grid,$(TOP)/2_2_port_buffers.odb,$(TOP)/stamps/setting_TOP_RAIL_CUT_PITCH \
	$(TOP)/stamps/setting_TOP_RAIL_STACK_CUTS))

# Check that the grid reaches each supply strap of the tiles
$(TOP)/reports/check_tile_straps.log: $(TOP)/2_3_grid.odb $(TOP_FLOW)/check_tile_straps.tcl
	CHECK_ODB=$< $(TOP_OPENROAD) $(TOP_FLOW)/check_tile_straps.tcl | tee $@.partial | tail -1
	mv $@.partial $@

$(eval $(call top_stage,3_1_global_place,global_place,$(TOP)/2_3_grid.odb $(TOP)/reports/check_tile_straps.log,\
	flow/common/checks.tcl $(TOP)/stamps/setting_TOP_FENCE_ENTRY))
$(eval $(call top_stage,3_1_scan,scan,$(TOP)/3_1_global_place.odb,flow/common/scan.tcl flow/common/pins.tcl))
$(eval $(call top_stage,3_2_detail_place,detail_place,$(TOP)/3_1_scan.odb,))

# Placement timing of the functional mode at the slow corner, and placement pictures
# The pictures are drawn off screen by the GUI, because only the GUI honours the display controls.
$(TOP)/reports/place_die.png: $(TOP)/3_2_detail_place.odb $(TOP_FLOW)/place_report.tcl
	@echo "top: placement report"
	@start=$$(date +%s); \
	$(TOP_ENV) FLOW_SDC=constraints/angora_aut_func.sdc QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) -gui -log $(TOP)/logs/place_report.log $(TOP_FLOW)/place_report.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/place_report.log; exit 1; }; \
	echo "top: placement report took $$(( $$(date +%s) - start )) s"
	@grep -h '^flow:' $(TOP)/logs/place_report.log

# Clock tree, routing and fill
$(eval $(call top_stage,4_1_clock_tree,clock_tree,$(TOP)/3_2_detail_place.odb,$(TILE_VIEWS)/angora_tile_FF.lib \
	$(TILE_VIEWS)/angora_tile_SS.mean $(TOP)/stamps/setting_TOP_FLAG_LEAD $(TOP)/stamps/setting_TOP_TILE_BRANCH \
	$(TOP)/stamps/setting_TOP_TILE_REFERENCE))
$(eval $(call top_stage,5_1_global_route,global_route,$(TOP)/4_1_clock_tree.odb,$(TOP)/stamps/setting_TOP_FLAG_LEAD \
	$(TOP)/stamps/setting_TOP_READY_HOLD $(TOP)/stamps/setting_TOP_SKEW_BUFFER_PLACE))
$(eval $(call top_stage,5_2_detail_route,detail_route,$(TOP)/5_1_global_route.odb,))

# ECO on the routed top, timed on its extraction
$(TOP)/5_2_detail_route.spef: $(TOP)/5_2_detail_route.odb $(TOP_FLOW)/extract.tcl
	@echo "top: extraction of 5_2_detail_route"
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/logs/5_2_extract.log $(TOP_FLOW)/extract.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/5_2_extract.log; exit 1; }

$(eval $(call top_stage,5_3_eco,eco,$(TOP)/5_2_detail_route.odb,$(TOP)/5_2_detail_route.spef $(TOP)/stamps/setting_TOP_FLAG_LEAD \
	$(TOP)/stamps/setting_TOP_TILE_REFERENCE $(TOP)/stamps/setting_TOP_READY_HOLD $(TOP)/stamps/setting_TOP_HOLD_MEND \
	$(TOP)/stamps/setting_TOP_SKEW_BUFFER_PLACE))
$(TOP)/stamps/5_3_eco: $(TOP)/5_2_detail_route.spef

# Tile clock offsets, port register skew and fast-corner hold, by threshold swaps on the routed layout
# The tile offsets, skew and setup slack at the slow corner come first, each in a separate session,
# and then the hold of each mode in a session with only the fast corner.
$(TOP)/5_3_eco.spef: $(TOP)/5_3_eco.odb $(TOP_FLOW)/extract.tcl
	@echo "top: extraction of 5_3_eco"
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/logs/5_3_extract.log $(TOP_FLOW)/extract.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/5_3_extract.log; exit 1; }

TOP_HOLD_SCRIPTS := $(TOP_FLOW)/tile_offset.tcl $(TOP_FLOW)/port_skew.tcl $(TOP_FLOW)/setup_slack.tcl $(TOP_FLOW)/fast_hold.tcl
TOP_SETUP_ENV = $(TOP_ENV) FLOW_SDC=constraints/angora_aut_func.sdc

$(TOP)/stamps/5_4_fast_hold: $(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef $(TILE_VIEWS)/angora_tile_SS.mean \
		$(TOP)/stamps/setting_TOP_TILE_REFERENCE $(TOP)/stamps/setting_TOP_SKEW_CLIMB $(TOP)/stamps/setting_TOP_SETUP_SWAP FORCE
	@$(STAMP) $@ $(TOP)/5_3_eco.odb $(TOP)/5_3_eco.spef $(TOP_HOLD_SCRIPTS) $(TOP_FLOW)/session.tcl $(TOP_SDC) \
		$(TILE_VIEWS)/angora_tile_SS.lib $(TILE_VIEWS)/angora_tile_FF.lib $(TILE_VIEWS)/angora_tile_SS.mean \
		$(TOP)/stamps/setting_TOP_TILE_REFERENCE $(TOP)/stamps/setting_TOP_SKEW_CLIMB $(TOP)/stamps/setting_TOP_SETUP_SWAP

$(TOP)/5_4_fast_hold.odb: $(TOP)/stamps/5_4_fast_hold
	@echo "top: 5_4_fast_hold"
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@start=$$(date +%s); \
	$(TOP_SETUP_ENV) OFFSET_INPUT=$(TOP)/5_3_eco.odb OFFSET_OUTPUT=$(TOP)/5_4_tile_offset.odb \
		$(TOP_OPENROAD) -log $(TOP)/logs/5_4_tile_offset.log $(TOP_FLOW)/tile_offset.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/5_4_tile_offset.log; exit 1; }; \
	$(TOP_SETUP_ENV) SKEW_INPUT=$(TOP)/5_4_tile_offset.odb SKEW_OUTPUT=$(TOP)/5_4_port_skew.odb \
		$(TOP_OPENROAD) -log $(TOP)/logs/5_4_port_skew.log $(TOP_FLOW)/port_skew.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/5_4_port_skew.log; exit 1; }; \
	$(TOP_SETUP_ENV) SLACK_INPUT=$(TOP)/5_4_port_skew.odb SLACK_LIST=$(TOP)/reports/5_4_setup_slack.txt \
		$(TOP_OPENROAD) -log $(TOP)/logs/5_4_setup_slack.log $(TOP_FLOW)/setup_slack.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/5_4_setup_slack.log; exit 1; }; \
	$(TOP_ENV) HOLD_INPUT=$(TOP)/5_4_port_skew.odb HOLD_MODE=func HOLD_OUTPUT=$(TOP)/5_4_fast_hold_func.odb \
		SLACK_LIST=$(TOP)/reports/5_4_setup_slack.txt \
		$(TOP_OPENROAD) -log $(TOP)/logs/5_4_fast_hold_func.log $(TOP_FLOW)/fast_hold.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/5_4_fast_hold_func.log; exit 1; }; \
	$(TOP_ENV) HOLD_INPUT=$(TOP)/5_4_fast_hold_func.odb HOLD_MODE=shift HOLD_OUTPUT=$@ \
		SLACK_LIST=$(TOP)/reports/5_4_setup_slack.txt \
		$(TOP_OPENROAD) -log $(TOP)/logs/5_4_fast_hold_shift.log $(TOP_FLOW)/fast_hold.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/5_4_fast_hold_shift.log; exit 1; }; \
	$(TOP_SETUP_ENV) SLACK_INPUT=$@ \
		$(TOP_OPENROAD) -log $(TOP)/logs/5_4_setup_check.log $(TOP_FLOW)/setup_slack.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/5_4_setup_check.log; exit 1; }; \
	echo "top: 5_4_fast_hold took $$(( $$(date +%s) - start )) s"
	@grep -h '^flow:' $(TOP)/logs/5_4_tile_offset.log $(TOP)/logs/5_4_port_skew.log $(TOP)/logs/5_4_setup_slack.log $(TOP)/logs/5_4_fast_hold_func.log \
		$(TOP)/logs/5_4_fast_hold_shift.log $(TOP)/logs/5_4_setup_check.log

$(TOP)/stamps/final: $(TOP)/5_4_fast_hold.odb FORCE
	@$(STAMP) $@ $(TOP)/5_4_fast_hold.odb $(TOP_FLOW)/final.tcl $(TOP_FLOW)/session.tcl

$(TOP)/final/6_final.odb: $(TOP)/stamps/final
	@echo "top: fill and final views"
	@mkdir -p $(TOP)/logs $(TOP)/final
	@start=$$(date +%s); \
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/logs/6_final.log $(TOP_FLOW)/final.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/6_final.log; exit 1; }; \
	echo "top: fill and final views took $$(( $$(date +%s) - start )) s"
	@grep -h '^flow:' $(TOP)/logs/6_final.log || true

# Parasitics of the final layout, with the tiles as blocks
$(TOP)/final/6_final.spef: $(TOP)/final/6_final.odb $(TOP_FLOW)/extract.tcl
	@echo "top: extraction"
	EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(TOP_ENV) $(TOP_OPENROAD) -log $(TOP)/logs/6_extract.log $(TOP_FLOW)/extract.tcl > /dev/null \
		|| { tail -20 $(TOP)/logs/6_extract.log; exit 1; }
	@grep -h '^flow:' $(TOP)/logs/6_extract.log

# Stream out, with the tile layout where it exists
# Until the tile is routed, its cell stays empty in the stream, and GDS_ALLOW_EMPTY lets this pass.
KIT := $(FLOW_HOME)/platforms/asap7
TILE_GDS := $(TILE)/final/6_final.gds
TOP_GDS_INPUTS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds $(wildcard $(TILE_GDS))

$(TOP)/final/klayout.lyt: $(TILE_VIEWS)/angora_tile.lef
	@mkdir -p $(TOP)/final
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(TILE_VIEWS)/angora_tile.lef) \
		--reference-dir $(TOP)/final > /dev/null

$(TOP)/final/6_final.gds: $(TOP)/final/6_final.odb $(TOP)/final/klayout.lyt $(wildcard $(TILE_GDS))
	@echo "top: stream out$(if $(wildcard $(TILE_GDS)),, without the tile layout, which is not built yet)"
	GDS_ALLOW_EMPTY=$(if $(wildcard $(TILE_GDS)),,angora_tile) klayout -zz -rd design_name=angora_aut \
		-rd in_def=$(TOP)/final/6_final.def -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(TOP)/final/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_stream.log 2>&1 || { tail -20 $(TOP)/logs/6_stream.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(TOP)/logs/6_stream.log || true

include flow/angora_aut/ir_maps.mk

.PHONY: tile-views top-views top-synth top-floorplan top-ports top-grid top-place-global top-place
tile-views: top-views
top-views: $(TILE_VIEWS)/angora_tile.lef $(TILE_LIBS)
top-synth: $(TOP)/synth/1_synth.odb
top-floorplan: $(TOP)/2_1_floorplan.odb
top-ports: $(TOP)/2_2_port_buffers.odb
top-grid: $(TOP)/reports/check_tile_straps.log
top-place-global: $(TOP)/3_1_global_place.odb
top-place: top-views $(TOP)/reports/place_die.png

.PHONY: top-cts top-route-global top-route top-eco top-final top-gds
top-cts: top-views $(TOP)/4_1_clock_tree.odb
top-route-global: top-views $(TOP)/5_1_global_route.odb
top-route: top-views $(TOP)/5_2_detail_route.odb
top-eco: top-views $(TOP)/5_3_eco.odb
top-final: top-views $(TOP)/final/6_final.odb $(TOP)/final/6_final.spef
top-gds: top-views $(TOP)/final/6_final.gds

.PHONY: clean-top
clean-top:
	rm -rf $(TOP) $(TILE_VIEWS)
