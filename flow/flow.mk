# BUILD LAYOUT
DESIGN := asyut_l2
VARIANT ?= base
PROJECT_ROOT := $(CURDIR)
BUILD_DIR := $(PROJECT_ROOT)/build/$(DESIGN)/$(VARIANT)
SYNTH_DIR := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
STAMP_DIR := $(BUILD_DIR)/stamps
REPORT_DIR := $(BUILD_DIR)/reports
FLOW_WORK := $(BUILD_DIR)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
SYNTH_THREADS := 8
FLOW_THREADS := 8
export PROJECT_ROOT FLOORPLAN_DIR

# SCAN
# Plain flops and their scan twins. First stages of synchronizers stay plain, so no chain passes through them.
export SCAN_TWINS := sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_EXCLUDE := sync[^.]*[.]stage\\?\[0\\?\]
export SCAN_CHAINS := 8

# SOURCES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_PARAMETERS ?=
SYNTH_SDC := constraints/func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
STAMP := python3 flow/stamp.py
FLOW_SCRIPTS := flow/config.mk $(wildcard flow/platform/*.tcl) flow/pdn.tcl flow/supply_taps.tcl
HOOKS := $(wildcard flow/hooks/*.tcl)

ORFS = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) \
	RTL_FILES="$(RTL_FILES)"

KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(cell).lef)

.PHONY: synth floorplan place early timing picture check-floorplan check-floorplan-fault ci-flow

# SYNTHESIS
synth:
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@if $(STAMP) fresh $(STAMP_DIR)/synth --output $(RESULTS)/1_synth.odb --value "$(RTL_PARAMETERS)" \
		$(RTL_FILES) design.json tools/synth.tcl tools/tools.mk $(CONSTRAINTS); then \
		echo "synthesis is up to date"; \
	else \
		rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(RESULTS) && \
		$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/synth.log) && \
		cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v && \
		echo "source $(PROJECT_ROOT)/$(SYNTH_SDC)" > $(RESULTS)/1_2_yosys.sdc && \
		$(ORFS) do-1_synth && \
		$(STAMP) save $(STAMP_DIR)/synth --value "$(RTL_PARAMETERS)" \
			$(RTL_FILES) design.json tools/synth.tcl tools/tools.mk $(CONSTRAINTS); \
	fi

# FLOORPLAN
FLOORPLAN_INPUTS := $(STAMP_DIR)/synth flow/floorplan.py flow/scan_swap.tcl $(FLOW_SCRIPTS) $(HOOKS)
SCAN_SETTINGS := --value "$(SCAN_TWINS) $(SCAN_EXCLUDE) $(SCAN_CHAINS)"

floorplan: synth
	@if $(STAMP) fresh $(STAMP_DIR)/floorplan --output $(RESULTS)/2_floorplan.def $(SCAN_SETTINGS) $(FLOORPLAN_INPUTS); then \
		echo "floorplan is up to date"; \
	else \
		rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR) && \
		nice openroad -python -exit -no_splash -no_init \
			flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --top $(DESIGN) \
			$(foreach lef,$(KIT_LEFS),--lef $(lef)) --out $(FLOORPLAN_DIR) && \
		$(ORFS) do-floorplan && \
		STAGE=$(RESULTS)/2_floorplan $(call pnr_script,flow/write_def.tcl) && \
		$(STAMP) save $(STAMP_DIR)/floorplan $(SCAN_SETTINGS) $(FLOORPLAN_INPUTS); \
	fi

# PLACEMENT
# Timing is repaired once on placement-estimated wires, and the repaired database becomes the placed one.
PLACE_INPUTS := $(STAMP_DIR)/floorplan flow/scan_stitch.tcl flow/fanout_tree.tcl
PLACE_STEPS := do-place do-3_6_place_repair_timing

place: floorplan
	@if $(STAMP) fresh $(STAMP_DIR)/place --output $(RESULTS)/3_place.def --value "$(PLACE_STEPS)" $(PLACE_INPUTS); then \
		echo "placement is up to date"; \
	else \
		$(ORFS) $(PLACE_STEPS) && \
		cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb && \
		STAGE=$(RESULTS)/3_place $(call pnr_script,flow/write_def.tcl) && \
		$(STAMP) save $(STAMP_DIR)/place --value "$(PLACE_STEPS)" $(PLACE_INPUTS); \
	fi

# PLACED TIMING
timing: place
	@mkdir -p $(REPORT_DIR)
	STAGE=$(RESULTS)/3_place REPORT_DIR=$(REPORT_DIR) SLOW_LIBS="$(SYNTH_LIBERTY)" \
		$(call pnr_script,flow/placed_timing.tcl) > $(REPORT_DIR)/placed_timing.log 2>&1
	python3 flow/timing_triage.py $(REPORT_DIR)/placed_paths.rpt | tee $(REPORT_DIR)/placed_triage.txt

# PICTURE
picture: place
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS)" DEF=$(RESULTS)/3_place.def PICTURE=doc/asyut_l2_placed.png \
		nice openroad -exit -no_splash -no_init flow/picture.tcl

# EARLY SIGN-OFF
early: place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.def

# FLOORPLAN CHECK
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def \
		--plan $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk $(foreach lef,$(KIT_LEFS),--lef $(lef))

# CONTINUOUS INTEGRATION
ci-flow: timing check-floorplan check-floorplan-fault early
	python3 flow/ci_gate.py --reports $(REPORT_DIR) --design $(DESIGN) --pending signoff/pending

# FLOORPLAN CHECK ON A BAD INPUT
# The victim buffer is turned R90 in a copy of the placed DEF, and the check must refuse it.
check-floorplan-fault: place
	sed -f tests/cases/check_floorplan_r90.sed $(RESULTS)/3_place.def > $(REPORT_DIR)/turned_macro.def
	! python3 scripts/check_floorplan.py --def $(REPORT_DIR)/turned_macro.def --floorplan $(RESULTS)/2_floorplan.def \
		--plan $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
		> $(REPORT_DIR)/turned_macro.log
	grep "macro u_victim_buffer.u_data_ram.u_macro is E" $(REPORT_DIR)/turned_macro.log
