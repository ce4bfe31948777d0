# Project sign-off checks

CHECK_BUILD := build/checks$(VARIANT)
CHECK_THREADS := 4
CHECK_OPENROAD = openroad -exit -no_splash -threads $(CHECK_THREADS)

# Databases under check, final once they exist and placed until then
CHECK_TILE_DB ?= $(firstword $(wildcard $(TILE)/final/6_final.odb) $(TILE)/8_detail_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(TOP)/final/6_final.odb) $(TOP)/3_2_detail_place.odb)
CHECK_TILE_PLAN_DB ?= $(TILE)/5_scan_swap.odb

# Extracted parasitics for final databases, an estimate for placed ones
CHECK_TILE_SPEF ?= $(if $(filter %/final/6_final.odb,$(CHECK_TILE_DB)),$(wildcard $(TILE)/final/6_final.spef))
CHECK_TOP_SPEF ?= $(if $(filter %/final/6_final.odb,$(CHECK_TOP_DB)),$(wildcard $(TOP)/final/6_final.spef))
CHECK_TILE_TRACE ?= $(TILE)/reports/scan_chains.txt
CHECK_TOP_TRACE ?= $(TOP)/reports/scan_chains.txt

.PHONY: check-force
check-force:

# ---------------------------------------------------------------- shared inputs

# Write netlists and estimated parasitics
# Rewrite them on every run, because the database variables can name another stage.
$(CHECK_BUILD)/angora_tile/netlist.v: check-force
	@mkdir -p $(dir $@)
	CHECK_DB=$(CHECK_TILE_DB) CHECK_NETLIST=$@ CHECK_SPEF=$(CHECK_BUILD)/angora_tile/estimate.spef \
		$(CHECK_OPENROAD) checks/netlist.tcl | grep '^netlist:'

$(CHECK_BUILD)/angora_aut/netlist.v: check-force
	@mkdir -p $(dir $@)
	CHECK_DB=$(CHECK_TOP_DB) CHECK_NETLIST=$@ CHECK_SPEF=$(CHECK_BUILD)/angora_aut/estimate.spef \
		$(CHECK_OPENROAD) checks/netlist.tcl | grep '^netlist:'

# Generate cell models from Liberty, except those the project models
CHECK_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_MODEL_LIBS = $(filter-out %_250407.lib.gz,$(wildcard $(CHECK_LIBERTY_DIR)/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
	$(wildcard $(CHECK_LIBERTY_DIR)/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*))
CHECK_MODELS := $(CHECK_BUILD)/models/cells.v checks/models/kit_cells.v

$(CHECK_BUILD)/models/cells.v: checks/cell_models.py checks/models/kit_cells.v
	@mkdir -p $(dir $@)
	python3 checks/cell_models.py --output $@ --own checks/models/kit_cells.v $(CHECK_MODEL_LIBS)

# ---------------------------------------------------------------- scan shift

.PHONY: check-scan check-scan-tile check-scan-top check-scan-bad
check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_BUILD)/angora_tile/netlist.v $(CHECK_BUILD)/models/cells.v
	python3 checks/scan_shift.py --top angora_tile --netlist $< $(addprefix --models ,$(CHECK_MODELS)) \
		--trace $(CHECK_TILE_TRACE) --clock clk --hold scan_en=1 --hold rst_n=1 --work $(CHECK_BUILD)/angora_tile/scan

# Shift the top on scan_clk through the root clock mux, with its tile chains in the tile netlists
check-scan-top: $(CHECK_BUILD)/angora_aut/netlist.v $(CHECK_BUILD)/angora_tile/netlist.v $(CHECK_BUILD)/models/cells.v
	python3 checks/scan_shift.py --top angora_aut --netlist $< --netlist $(CHECK_BUILD)/angora_tile/netlist.v \
		$(addprefix --models ,$(CHECK_MODELS)) --trace $(CHECK_TOP_TRACE) --tile-trace $(CHECK_TILE_TRACE) --tiles 8 \
		--clock scan_clk --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --work $(CHECK_BUILD)/angora_aut/scan

# Chain 1 one flop short and chain 2 with an extra inversion
check-scan-bad: $(CHECK_BUILD)/models/cells.v
	@mkdir -p $(CHECK_BUILD)/bad
	CHECK_DB=$(CHECK_TILE_DB) CHECK_TRACE=$(CHECK_TILE_TRACE) CHECK_BAD_DB=$(CHECK_BUILD)/bad/scan.odb \
		$(CHECK_OPENROAD) tests/cases/scan_chain_damage.tcl | grep '^damage:'
	CHECK_DB=$(CHECK_BUILD)/bad/scan.odb CHECK_NETLIST=$(CHECK_BUILD)/bad/scan.v $(CHECK_OPENROAD) checks/netlist.tcl | grep '^netlist:'
	@if python3 checks/scan_shift.py --top angora_tile --netlist $(CHECK_BUILD)/bad/scan.v $(addprefix --models ,$(CHECK_MODELS)) \
		--trace $(CHECK_TILE_TRACE) --clock clk --hold scan_en=1 --hold rst_n=1 --work $(CHECK_BUILD)/bad/scan; then \
		echo "checks: the scan check passed damaged chains"; exit 1; \
	else echo "checks: the scan check failed on damaged chains, as it must"; fi

# ---------------------------------------------------------------- four-state reset

.PHONY: check-xprop check-xprop-rtl check-xprop-netlist check-xprop-bad
check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	@status=0; \
	python3 checks/xprop.py --top angora_tile $(addprefix --define ,$(TILE_DEFINES)) --bench checks/xprop/angora_tile_xprop_tb.v --design $(TILE_JSON) \
		--models checks/models/kit_cells.v --work $(CHECK_BUILD)/angora_tile/xprop_rtl || status=1; \
	python3 checks/xprop.py --top angora_aut $(addprefix --define ,$(TOP_DEFINES)) --bench checks/xprop/angora_aut_xprop_tb.v --design $(TOP_JSON) \
		--models checks/models/kit_cells.v --work $(CHECK_BUILD)/angora_aut/xprop_rtl || status=1; \
	exit $$status

check-xprop-netlist: $(CHECK_BUILD)/angora_tile/netlist.v $(CHECK_BUILD)/angora_aut/netlist.v $(CHECK_BUILD)/models/cells.v
	@status=0; \
	python3 checks/xprop.py --top angora_tile $(addprefix --define ,$(TILE_DEFINES)) --bench checks/xprop/angora_tile_xprop_tb.v --label netlist \
		--netlist $(CHECK_BUILD)/angora_tile/netlist.v $(addprefix --models ,$(CHECK_MODELS)) \
		--work $(CHECK_BUILD)/angora_tile/xprop_netlist || status=1; \
	python3 checks/xprop.py --top angora_aut $(addprefix --define ,$(TOP_DEFINES)) --bench checks/xprop/angora_aut_xprop_tb.v --label netlist \
		--netlist $(CHECK_BUILD)/angora_aut/netlist.v --netlist $(CHECK_BUILD)/angora_tile/netlist.v \
		$(addprefix --models ,$(CHECK_MODELS)) --work $(CHECK_BUILD)/angora_aut/xprop_netlist || status=1; \
	exit $$status

# Remove the reset of the output valid flops
check-xprop-bad:
	rm -rf $(CHECK_BUILD)/bad/rtl
	@mkdir -p $(CHECK_BUILD)/bad
	cp -r rtl $(CHECK_BUILD)/bad/rtl
	patch -s -d $(CHECK_BUILD)/bad -p1 < tests/cases/xprop_valid_without_reset.patch
	@if python3 checks/xprop.py --top angora_tile $(addprefix --define ,$(TILE_DEFINES)) --bench checks/xprop/angora_tile_xprop_tb.v --design $(TILE_JSON) \
		--source-dir $(CHECK_BUILD)/bad/rtl --label "RTL without the valid reset" --models checks/models/kit_cells.v \
		--work $(CHECK_BUILD)/bad/xprop; then \
		echo "checks: the four-state check passed a valid flop without reset"; exit 1; \
	else echo "checks: the four-state check failed on a valid flop without reset, as it must"; fi

# ---------------------------------------------------------------- flat timing

.PHONY: check-flat-timing check-flat-timing-estimate check-flat-timing-bad

# Final databases with extracted parasitics and propagated clocks
# One parasitics file serves both corners, because the kit has one set of extraction rules.
CHECK_TILE_FINAL_SPEF ?= $(TILE)/final/6_final.spef
CHECK_TOP_FINAL_SPEF ?= $(TOP)/final/6_final.spef
FLAT_FINAL = FLAT_LABEL="final, $(notdir $(CHECK_TOP_DB)) and $(notdir $(CHECK_TILE_DB))" FLAT_CLOCKS=propagated \
	FLAT_WORK=$(CHECK_BUILD)/flat/final \
	FLAT_TOP_NETLIST=$(CHECK_BUILD)/angora_aut/netlist.v FLAT_TILE_NETLIST=$(CHECK_BUILD)/angora_tile/netlist.v \
	FLAT_TOP_SPEF_SS=$(CHECK_TOP_FINAL_SPEF) FLAT_TOP_SPEF_FF=$(CHECK_TOP_FINAL_SPEF) \
	FLAT_TILE_SPEF_SS=$(CHECK_TILE_FINAL_SPEF) FLAT_TILE_SPEF_FF=$(CHECK_TILE_FINAL_SPEF)

# Databases under check with ideal clocks
# Parasitics are estimated from the placement where a level has none extracted.
CHECK_TILE_FLAT_SPEF = $(or $(CHECK_TILE_SPEF),$(CHECK_BUILD)/angora_tile/estimate.spef)
CHECK_TOP_FLAT_SPEF = $(or $(CHECK_TOP_SPEF),$(CHECK_BUILD)/angora_aut/estimate.spef)
FLAT_ESTIMATE = FLAT_LABEL="estimate, $(notdir $(CHECK_TOP_DB)) and $(notdir $(CHECK_TILE_DB))" FLAT_CLOCKS=ideal \
	FLAT_WORK=$(CHECK_BUILD)/flat/estimate \
	FLAT_TOP_NETLIST=$(CHECK_BUILD)/angora_aut/netlist.v FLAT_TILE_NETLIST=$(CHECK_BUILD)/angora_tile/netlist.v \
	FLAT_TOP_SPEF_SS=$(CHECK_TOP_FLAT_SPEF) FLAT_TOP_SPEF_FF=$(CHECK_TOP_FLAT_SPEF) \
	FLAT_TILE_SPEF_SS=$(CHECK_TILE_FLAT_SPEF) FLAT_TILE_SPEF_FF=$(CHECK_TILE_FLAT_SPEF)

check-flat-timing: $(CHECK_BUILD)/angora_aut/netlist.v $(CHECK_BUILD)/angora_tile/netlist.v
	$(FLAT_FINAL) checks/flat_timing.sh

check-flat-timing-estimate: $(CHECK_BUILD)/angora_aut/netlist.v $(CHECK_BUILD)/angora_tile/netlist.v
	$(FLAT_ESTIMATE) checks/flat_timing.sh

# Estimate without the tile FF parasitics
check-flat-timing-bad: $(CHECK_BUILD)/angora_aut/netlist.v $(CHECK_BUILD)/angora_tile/netlist.v
	@if $(FLAT_ESTIMATE) FLAT_WORK=$(CHECK_BUILD)/bad/flat FLAT_TILE_SPEF_FF=$(CHECK_BUILD)/bad/missing.spef checks/flat_timing.sh; then \
		echo "checks: flat timing passed without the tile's parasitics"; exit 1; \
	else echo "checks: flat timing failed without the tile's parasitics, as it must"; fi

# ---------------------------------------------------------------- boundary budgets

# Check tile port budgets against the top share, allowing 15 ps of clock offset
.PHONY: check-boundary check-boundary-bad
BOUNDARY = TILE_VIEWS=$(TILE_VIEWS) TOP_TILE_REFERENCE=$(TOP_TILE_REFERENCE) BOUNDARY_ALLOWANCE=15 FLOW_SDC=flow/angora_aut/angora_aut.sdc \
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(CHECK_BUILD) NUM_CORES=$(CHECK_THREADS)

check-boundary:
	@mkdir -p $(CHECK_BUILD)
	$(BOUNDARY) CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(CHECK_TOP_SPEF) TILE_SDC=$(TILE_FUNC_SDC) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) \
		$(CHECK_OPENROAD) checks/boundary.tcl | grep '^boundary:'

# Cut the tile out_ready budget to 450 ps, less than the 470 ps budget of the top, and in a second run
# the tile scan_en budget of the shift mode to 5,000 ps, the top's own
check-boundary-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	sed 's/-max [0-9]* \[get_ports {out_ready\[\*\]}\]/-max 450 [get_ports {out_ready[*]}]/' $(TILE_FUNC_SDC) \
		> $(CHECK_BUILD)/bad/angora_tile_func.sdc
	@grep -q 'max 450' $(CHECK_BUILD)/bad/angora_tile_func.sdc
	@if $(BOUNDARY) CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(CHECK_TOP_SPEF) TILE_SDC=$(CHECK_BUILD)/bad/angora_tile_func.sdc \
		TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) $(CHECK_OPENROAD) checks/boundary.tcl | grep '^boundary:'; then \
		echo "checks: the boundary check passed a cut out_ready budget"; exit 1; \
	else echo "checks: the boundary check failed on a cut out_ready budget, as it must"; fi
	sed 's/-max [0-9]* \[get_ports scan_en\]/-max 5000 [get_ports scan_en]/' $(TILE_SHIFT_SDC) > $(CHECK_BUILD)/bad/angora_tile_shift.sdc
	@grep -q 'max 5000 \[get_ports scan_en\]' $(CHECK_BUILD)/bad/angora_tile_shift.sdc
	@if $(BOUNDARY) CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(CHECK_TOP_SPEF) TILE_SDC=$(TILE_FUNC_SDC) \
		TILE_SHIFT_SDC=$(CHECK_BUILD)/bad/angora_tile_shift.sdc $(CHECK_OPENROAD) checks/boundary.tcl | grep '^boundary:'; then \
		echo "checks: the boundary check passed a cut scan_en budget"; exit 1; \
	else echo "checks: the boundary check failed on a cut scan_en budget, as it must"; fi

# ---------------------------------------------------------------- clock slew

# Check clock pin slew at SS, TT and FF
# Sign-off holds the 60 ps limit at TT. It is applied at every corner here to show that the trees meet
# it at SS as well.
.PHONY: check-clock-slew check-clock-slew-bad
CLOCK_SLEW = FLOW_HOME=$(FLOW_HOME) TILE_VIEWS=$(TILE_VIEWS) CLOCK_SLEW_LIMIT=60

check-clock-slew:
	@status=0; \
	for corner in SS TT FF; do \
		$(CLOCK_SLEW) CHECK_LEVEL=angora_tile CHECK_CORNER=$$corner CHECK_DB=$(CHECK_TILE_DB) CHECK_SPEF=$(CHECK_TILE_SPEF) \
			$(CHECK_OPENROAD) checks/clock_slew.tcl | grep '^clock slew' || status=1; \
		$(CLOCK_SLEW) CHECK_LEVEL=angora_aut CHECK_CORNER=$$corner CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(CHECK_TOP_SPEF) \
			$(CHECK_OPENROAD) checks/clock_slew.tcl | grep '^clock slew' || status=1; \
	done; \
	exit $$status

# Lower the limit to 20 ps, which the tile clock pins cannot meet
check-clock-slew-bad:
	@if $(CLOCK_SLEW) CLOCK_SLEW_LIMIT=20 CHECK_LEVEL=angora_tile CHECK_CORNER=SS CHECK_DB=$(CHECK_TILE_DB) \
		CHECK_SPEF=$(CHECK_TILE_SPEF) $(CHECK_OPENROAD) checks/clock_slew.tcl | grep '^clock slew'; then \
		echo "checks: the clock slew check passed a 20 ps limit"; exit 1; \
	else echo "checks: the clock slew check failed on a 20 ps limit, as it must"; fi

# ---------------------------------------------------------------- measurements

.PHONY: check-measures check-measures-bad
check-measures:
	@status=0; \
	CHECK_LEVEL=angora_tile CHECK_DB=$(CHECK_TILE_DB) CHECK_PLAN_DB=$(CHECK_TILE_PLAN_DB) CHECK_SPEF=$(CHECK_TILE_SPEF) \
		$(CHECK_OPENROAD) checks/measures.tcl | grep '^measure' || status=1; \
	CHECK_LEVEL=angora_aut CHECK_DB=$(CHECK_TOP_DB) CHECK_SPEF=$(CHECK_TOP_SPEF) \
		$(CHECK_OPENROAD) checks/measures.tcl | grep '^measure' || status=1; \
	exit $$status

# Join chain 1 behind chain 0 and put every third cell on SLVT
check-measures-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	CHECK_DB=$(CHECK_TILE_DB) CHECK_TRACE=$(CHECK_TILE_TRACE) CHECK_BAD_DB=$(CHECK_BUILD)/bad/measures.odb \
		$(CHECK_OPENROAD) tests/cases/measures_damage.tcl | grep '^damage:'
	@if CHECK_LEVEL=angora_tile CHECK_DB=$(CHECK_BUILD)/bad/measures.odb CHECK_PLAN_DB=$(CHECK_TILE_PLAN_DB) \
		$(CHECK_OPENROAD) checks/measures.tcl | grep '^measure'; then \
		echo "checks: the measurements passed a damaged tile"; exit 1; \
	else echo "checks: the measurements failed on a damaged tile, as it must"; fi

# ---------------------------------------------------------------- top floorplan

# Check the tile row, orientation, channels and bump offsets of the top
.PHONY: check-floorplan-top check-floorplan-top-bad
check-floorplan-top:
	CHECK_DB=$(CHECK_TOP_DB) CHECK_LEVEL=angora_aut CHECK_LIMITS=signoff/$(TOP_LEVEL).limits.toml CHECK_STAGE=placed \
		$(CHECK_OPENROAD) checks/floorplan.tcl | grep '^check:'

# Turn one tile, lift another off the row and widen a channel in a copy of the top
check-floorplan-top-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	CHECK_DB=$(CHECK_TOP_DB) CHECK_BAD_DB=$(CHECK_BUILD)/bad/floorplan_top.odb $(CHECK_OPENROAD) checks/floorplan_top_bad.tcl | grep '^bad:'
	@if CHECK_DB=$(CHECK_BUILD)/bad/floorplan_top.odb CHECK_LEVEL=angora_aut CHECK_LIMITS=signoff/$(TOP_LEVEL).limits.toml CHECK_STAGE=placed \
		$(CHECK_OPENROAD) checks/floorplan.tcl > $(CHECK_BUILD)/bad/floorplan_top.log; then \
		echo "checks: the floorplan check passed a damaged top"; exit 1; fi
	@grep '^check: FAIL' $(CHECK_BUILD)/bad/floorplan_top.log
	@for item in tile_orientation tile_row channel; do \
		grep -q "^check: FAIL $$item:" $(CHECK_BUILD)/bad/floorplan_top.log || { echo "checks: the floorplan check missed the damaged $$item"; exit 1; }; \
	done
	@echo "checks: the floorplan check failed on the damaged top, as it must"

# ---------------------------------------------------------------- top flow checks

# Run the checks of the top's global placement without the reset's bound, with a constraint that
# matches nothing, a free tile and a cell off its supply, and require each of the five to fail
.PHONY: check-flow-top-bad
check-flow-top-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	grep -v 'rst_n' constraints/angora_aut_func.sdc > $(CHECK_BUILD)/bad/angora_aut_func.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(CHECK_BUILD)/bad/angora_aut_func.sdc
	sed 's|constraints/angora_aut_func.sdc|$(CHECK_BUILD)/bad/angora_aut_func.sdc|' flow/angora_aut/angora_aut.sdc > $(CHECK_BUILD)/bad/angora_aut.sdc
	@grep -q '$(CHECK_BUILD)/bad/angora_aut_func.sdc' $(CHECK_BUILD)/bad/angora_aut.sdc
	$(TOP_ENV) FLOW_SDC=$(CHECK_BUILD)/bad/angora_aut.sdc CHECK_DB=$(TOP)/3_1_global_place.odb \
		$(CHECK_OPENROAD) tests/cases/top_flow_checks_bad.tcl > $(CHECK_BUILD)/bad/top_flow_checks.log
	@grep -E '^(damage|flow: check)' $(CHECK_BUILD)/bad/top_flow_checks.log
	@for item in "constraints match" check_setup "port delays" "supply pins" macros; do \
		grep -q "^flow: check $$item: FAIL" $(CHECK_BUILD)/bad/top_flow_checks.log \
			|| { echo "checks: the top's flow check '$$item' passed a damaged input"; exit 1; }; \
	done
	@echo "checks: each flow check of the top failed on its damaged input, as it must"

# ---------------------------------------------------------------- all

.PHONY: checks checks-bad
checks: check-scan check-xprop check-flat-timing check-boundary check-clock-slew check-measures check-floorplan-top
checks-bad: check-scan-bad check-xprop-bad check-flat-timing-bad check-boundary-bad check-clock-slew-bad check-measures-bad \
	check-floorplan-top-bad check-flow-top-bad
