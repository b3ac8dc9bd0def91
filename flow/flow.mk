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

# CONFIGURATIONS
# The base builds from design.json. The derivative (VARIANT=quad) has its own design file, whose define sets
# four pipelines, and its own sign-off configuration, both named asyut_l2_quad.
CONFIG_NAME := $(DESIGN)$(if $(filter-out base,$(VARIANT)),_$(VARIANT))
DESIGN_JSON := $(if $(filter base,$(VARIANT)),design.json,designs/$(CONFIG_NAME).json)
SIGNOFF_CONFIG := signoff/$(CONFIG_NAME).toml
VARIANT_SUFFIX := $(if $(filter-out base,$(VARIANT)),-$(VARIANT))

# EXTRACTION
# The rules that sign-off extracts with, in place of the platform's default set.
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
export RCX_RULES

# Sign-off scales the extracted capacitance by corner (the C_UNIT of its parasitics files), so repair and
# the routed checks extract with copies of the rules scaled the same way.
CORNER_RULES_DIR := $(BUILD_DIR)/rules
RULES_SCALE_slow := 1.12
RULES_SCALE_typ := 1.0
RULES_SCALE_fast := 0.88
RULES_SETTINGS = --value "$(RULES_SCALE_slow) $(RULES_SCALE_typ) $(RULES_SCALE_fast)"
export SLOW_RCX_RULES := $(CORNER_RULES_DIR)/slow.rules
export FAST_RCX_RULES := $(CORNER_RULES_DIR)/fast.rules

$(CORNER_RULES_DIR)/%.rules: flow/scale_rules.py $(RCX_RULES)
	@mkdir -p $(CORNER_RULES_DIR)
	python3 flow/scale_rules.py --rules $(RCX_RULES) --factor $(RULES_SCALE_$*) --out $@

# MACRO VIEWS
# The kit's SRAM LEFs give the gate area of some Metal2 inputs (BIST address pins) on Metal3 alone. Sign-off's
# antenna check counts such a gate from Metal2 on, and the router's from Metal3 on, so a long Metal2 wire into
# the pin passes one and fails the other. The layout reads copies that give those gate areas on every layer,
# and the antenna repair then keeps the pins within the limit by either count.
MACRO_LEF_DIR := $(BUILD_DIR)/macro_lef
MACRO_LEFS := $(foreach cell,$(SRAM_CELLS),$(MACRO_LEF_DIR)/$(cell).lef)
export MACRO_LEF_DIR

$(MACRO_LEF_DIR)/%.lef: $(SRAM_VIEWS)/lef/%.lef flow/macro_lef.py
	@mkdir -p $(MACRO_LEF_DIR)
	python3 flow/macro_lef.py --lef $< --out $@

# SCAN
# Plain flops and their scan twins. First stages of synchronizers stay plain, so no chain passes through them.
export SCAN_TWINS := sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_EXCLUDE := sync[^.]*[.]stage\\?\[0\\?\]
export SCAN_CHAINS := 8

# SOURCES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))' 2>/dev/null)
RTL_PARAMETERS ?=
SYNTH_SDC := constraints/func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
STAMP := python3 flow/stamp.py
FLOW_SCRIPTS := flow/config.mk $(wildcard flow/platform/*.tcl) flow/pdn.tcl flow/supply_taps.tcl
FLOORPLAN_HOOKS := flow/hooks/post_floorplan.tcl flow/hooks/macro_place.tcl flow/hooks/post_pdn.tcl

ORFS = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) \
	RTL_FILES="$(RTL_FILES)" RCX_RULES=$(RCX_RULES) ECO_ANTENNA_PINS=$(ECO_ANTENNA_PINS)

KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(cell).lef)

.PHONY: synth floorplan place cts route final routed-checks early timing picture check-floorplan check-floorplan-fault ci-flow

# SYNTHESIS
# The stamp holds the synthesis command and its settings, so that other edits of the tools' make file
# leave the netlist alone.
SYNTH_SETTINGS = --value "$(RTL_PARAMETERS)" --value "$(RTL_DEFINES)" --value '$(value synthesize)' \
	--value "$(SYNTH_LIBERTY) $(SYNTH_LEF) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE)"

synth: $(MACRO_LEFS)
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	@if $(STAMP) fresh $(STAMP_DIR)/synth --output $(RESULTS)/1_synth.odb $(SYNTH_SETTINGS) \
		$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl $(CONSTRAINTS) $(MACRO_LEFS); then \
		echo "synthesis is up to date"; \
	else \
		rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(RESULTS) && \
		$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/synth.log) && \
		cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v && \
		echo "source $(PROJECT_ROOT)/$(SYNTH_SDC)" > $(RESULTS)/1_2_yosys.sdc && \
		$(ORFS) do-1_synth && \
		$(STAMP) save $(STAMP_DIR)/synth $(SYNTH_SETTINGS) \
			$(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl $(CONSTRAINTS) $(MACRO_LEFS); \
	fi

# FLOORPLAN
# Each configuration's die, width and height in um, frozen at its first placement. Without one the
# floorplan script derives the outline from the synthesized area, and the floorplan check fails.
DIE_OUTLINE_base := 3070.08 1927.8
DIE_OUTLINE_quad := 3357.6 2109.24
DIE_OUTLINE := $(DIE_OUTLINE_$(VARIANT))
FLOORPLAN_INPUTS := $(STAMP_DIR)/synth flow/floorplan.py flow/scan_swap.tcl $(FLOW_SCRIPTS) $(FLOORPLAN_HOOKS)
SCAN_SETTINGS := --value "$(SCAN_TWINS) $(SCAN_EXCLUDE) $(SCAN_CHAINS)" --value "$(DIE_OUTLINE)"

floorplan: synth
	@if $(STAMP) fresh $(STAMP_DIR)/floorplan --output $(RESULTS)/2_floorplan.def $(SCAN_SETTINGS) $(FLOORPLAN_INPUTS); then \
		echo "floorplan is up to date"; \
	else \
		rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR) && \
		nice openroad -python -exit -no_splash -no_init \
			flow/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --top $(DESIGN) \
			$(foreach lef,$(KIT_LEFS),--lef $(lef)) $(if $(DIE_OUTLINE),--die $(DIE_OUTLINE)) --out $(FLOORPLAN_DIR) && \
		$(ORFS) do-floorplan && \
		STAGE=$(RESULTS)/2_floorplan $(call pnr_script,flow/write_def.tcl) && \
		$(STAMP) save $(STAMP_DIR)/floorplan $(SCAN_SETTINGS) $(FLOORPLAN_INPUTS); \
	fi

# PLACEMENT
# Timing is repaired once on placement-estimated wires, and the repaired database becomes the placed one.
PLACE_INPUTS := $(STAMP_DIR)/floorplan flow/hooks/post_global_place.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl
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

# CLOCK TREE
CTS_INPUTS := $(STAMP_DIR)/place flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/macro_clock.tcl flow/root_gates.tcl flow/port_buffers.tcl \
	flow/clock_balance.tcl flow/port_skew.tcl flow/platform/rc.tcl $(CONSTRAINTS)

cts: place
	@if $(STAMP) fresh $(STAMP_DIR)/cts --output $(RESULTS)/4_cts.def $(CTS_INPUTS); then \
		echo "clock tree is up to date"; \
	else \
		$(ORFS) do-cts && \
		STAGE=$(RESULTS)/4_cts $(call pnr_script,flow/write_def.tcl) && \
		$(STAMP) save $(STAMP_DIR)/cts $(CTS_INPUTS); \
	fi

# ROUTING
# Global routing repairs timing once more on its own wires, then detailed routing, antennas and fillers.
# A configuration may list macro pins whose nets take an antenna diode on the routed design (flow/eco).
ECO_ANTENNA_PINS := $(wildcard $(PROJECT_ROOT)/flow/eco/antenna_pins_$(VARIANT).txt)
ROUTE_INPUTS := $(STAMP_DIR)/cts flow/platform/fastroute.tcl flow/hooks/pre_global_route.tcl flow/hooks/post_route.tcl \
	tools/hooks/routed_repair.tcl flow/scale_rules.py $(ECO_ANTENNA_PINS)

route: cts $(SLOW_RCX_RULES) $(FAST_RCX_RULES)
	@if $(STAMP) fresh $(STAMP_DIR)/route --output $(RESULTS)/5_route.odb $(RULES_SETTINGS) $(ROUTE_INPUTS); then \
		echo "routing is up to date"; \
	else \
		$(ORFS) do-route && \
		$(STAMP) save $(STAMP_DIR)/route $(RULES_SETTINGS) $(ROUTE_INPUTS); \
	fi

# FINISH AND GDS
# The final report writes the database, DEF, netlist and parasitics, and KLayout merges the GDS. Its grid
# analysis takes the full load's instance powers from the last power measurement. Those come from a
# simulation of this stage's own netlist, so the report leaves the drop out on a new layout and has it only
# when the stage runs again on the same netlist after make power-loads.
FINAL_INPUTS := $(STAMP_DIR)/route flow/hooks/pre_final_report.tcl

final: route
	@if $(STAMP) fresh $(STAMP_DIR)/final --output $(RESULTS)/6_final.gds --output $(RESULTS)/6_final.def $(FINAL_INPUTS); then \
		echo "final layout is up to date"; \
	else \
		$(ORFS) do-finish PRE_FINAL_REPORT_TCL=$(PROJECT_ROOT)/flow/hooks/pre_final_report.tcl \
			FINAL_POWER_REPORT=$(abspath $(POWER_DIR))/$(IR_LOAD).instances.json && \
		$(ORFS) do-gds && \
		$(STAMP) save $(STAMP_DIR)/final $(FINAL_INPUTS); \
	fi

# PLACED TIMING
timing: place
	@mkdir -p $(REPORT_DIR)
	STAGE=$(RESULTS)/3_place REPORT_DIR=$(REPORT_DIR) SLOW_LIBS="$(SYNTH_LIBERTY)" \
		$(call pnr_script,flow/placed_timing.tcl) > $(REPORT_DIR)/placed_timing.log 2>&1
	python3 flow/timing_triage.py $(REPORT_DIR)/placed_paths.rpt | tee $(REPORT_DIR)/placed_triage.txt

# ROUTED CHECKS
# Each mode is timed on extracted wires with one corner loaded at a time, as sign-off times it.
FAST_LIBERTY = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_fast_1p32V_m55C.lib)
ROUTED_MODES := func shift mbist

routed-checks: final $(SLOW_RCX_RULES) $(FAST_RCX_RULES)
	@mkdir -p $(REPORT_DIR)
	@for mode in $(ROUTED_MODES); do \
		for corner in slow fast; do \
			if [ $$corner = slow ]; then libs="$(SYNTH_LIBERTY)"; else libs="$(FAST_LIBERTY)"; fi; \
			STAGE=$(RESULTS)/6_final REPORT_DIR=$(REPORT_DIR) MODE=$$mode CORNER=$$corner CORNER_LIBS="$$libs" \
				CORNER_RULES=$(CORNER_RULES_DIR)/$$corner.rules \
				$(call pnr_script,flow/routed_checks.tcl) > $(REPORT_DIR)/routed_$${mode}_$${corner}.log 2>&1 & \
		done; \
	done; \
	wait; failed=0; \
	for mode in $(ROUTED_MODES); do \
		for corner in slow fast; do \
			log=$(REPORT_DIR)/routed_$${mode}_$${corner}.log; \
			grep -q "worst slack min" $$log || { echo "routed checks: $$mode at $$corner failed, see $$log"; failed=1; }; \
			grep -h "worst slack" $$log | sed "s/^/$$mode $$corner: /"; \
		done; \
	done; \
	exit $$failed

# PICTURE
# The routed cells coloured by unit, without the supply grid, small for the README and at full size.
PICTURE_DEF ?= $(RESULTS)/6_final.def
picture: final
	nice $(PYTHON_EXE) flow/picture_units.py --def $(PICTURE_DEF) $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
		--small doc/$(CONFIG_NAME)_routed.png --full doc/$(CONFIG_NAME)_routed_full.png

picture-placed: place
	QT_QPA_PLATFORM=offscreen LEFS="$(KIT_LEFS)" DEF=$(RESULTS)/3_place.def PICTURE=doc/$(CONFIG_NAME)_placed.png \
		nice openroad -exit -no_splash -no_init flow/picture.tcl

# EARLY SIGN-OFF
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

# FLOORPLAN CHECK
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --floorplan $(RESULTS)/2_floorplan.def \
		--plan $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
		--die $(DIE_OUTLINE)

# CONTINUOUS INTEGRATION
ci-flow: timing check-floorplan check-floorplan-fault early
	python3 flow/ci_gate.py --reports $(REPORT_DIR) --design $(CONFIG_NAME) --config $(SIGNOFF_CONFIG) --pending signoff/pending
	$(MAKE) routed-checks
	python3 flow/ci_gate.py --reports $(REPORT_DIR) --design $(CONFIG_NAME) --config $(SIGNOFF_CONFIG) --pending signoff/pending \
		--route-log $(LOGS)/5_2_route.log

# FLOORPLAN CHECK ON A BAD INPUT
# The victim buffer is turned R90 in one copy of the placed DEF, and the die is given a height of 1935.36 um,
# two rows more than the base's, in another. The check must refuse both.
check-floorplan-fault: place
	sed -f tests/cases/check_floorplan_r90.sed $(RESULTS)/3_place.def > $(REPORT_DIR)/turned_macro.def
	! python3 scripts/check_floorplan.py --def $(REPORT_DIR)/turned_macro.def --floorplan $(RESULTS)/2_floorplan.def \
		--plan $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
		--die $(DIE_OUTLINE) \
		> $(REPORT_DIR)/turned_macro.log
	grep "macro u_victim_buffer.u_data_ram.u_macro is E" $(REPORT_DIR)/turned_macro.log
	sed -f tests/cases/check_floorplan_outline.sed $(RESULTS)/3_place.def > $(REPORT_DIR)/taller_die.def
	! python3 scripts/check_floorplan.py --def $(REPORT_DIR)/taller_die.def --floorplan $(RESULTS)/2_floorplan.def \
		--plan $(FLOORPLAN_DIR)/floorplan.json --config flow/config.mk $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
		--die $(DIE_OUTLINE) \
		> $(REPORT_DIR)/taller_die.log
	grep "FAIL die [0-9.]* x 1935.36 um, the fixed outline" $(REPORT_DIR)/taller_die.log
