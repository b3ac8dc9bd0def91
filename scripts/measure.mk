# LAYOUT MEASUREMENTS
MEASURE_DIR := build/measure$(VARIANT_SUFFIX)
MEASURE_THREADS := 4
MEASURE_STAGE ?= $(RESULTS)/6_final
MEASURE_DEF ?= $(MEASURE_STAGE).def
MEASURE_NETLIST ?= $(MEASURE_STAGE).v
MEASURE_GDS ?= $(MEASURE_STAGE).gds
MEASURE_SDC ?= constraints/func.sdc
MEASURE_SYNTH_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
MEASURE_PARASITICS ?= extract
MEASURE_SIGNOFF ?= build/signoff/*/report.json

MEASURE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
# Sign-off and the flow extract with the same rules, which flow.mk names.
MEASURE_RCX_RULES ?= $(or $(RCX_RULES),$(MEASURE_PLATFORM)/IHP_rcx_patterns.rules)
MEASURE_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
MEASURE_RULE_VALUES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
# $(1) cell corner, $(2) macro corner: the kit characterizes the fast cells at -40 C and the macros at -55 C
measure_liberty = $(KIT_LIB)/sg13g2_stdcell_$(1).lib $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_$(2).lib)
MEASURE_TYPICAL_LIBERTY := $(call measure_liberty,typ_1p20V_25C,typ_1p20V_25C)
MEASURE_SLOW_LIBERTY := $(call measure_liberty,slow_1p08V_125C,slow_1p08V_125C)
MEASURE_FAST_LIBERTY := $(call measure_liberty,fast_1p32V_m40C,fast_1p32V_m55C)

measure_design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
MEASURE_TB := $(call measure_design_field,d["bench"]["top"])
MEASURE_TB_FILES := $(call measure_design_field," ".join(d["bench"]["files"]))
MEASURE_TB_INCLUDES := $(call measure_design_field," ".join(d["bench"]["inc"]))
MEASURE_PACKAGES := $(call measure_design_field," ".join(f for f in d["files"] if f.endswith("_pkg.sv")))
MEASURE_CLOCK_PORTS := $(call measure_design_field," ".join(c["port"] for c in d["clocks"]))

# $(1) target, $(2) files that must exist
measure_inputs = for file in $(2); do test -s $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done

.PHONY: measure measure-faults power-loads power-loads-fault power-breakdown-fault gated-share gated-share-fault \
	layout-figures layout-figures-fault tm2-spacing tm2-spacing-fault ir-drop ir-drop-fault

measure: power-loads ir-drop gated-share layout-figures tm2-spacing

measure-faults: power-loads-fault power-breakdown-fault ir-drop-fault gated-share-fault layout-figures-fault tm2-spacing-fault

# POWER AT THREE LOADS
# Each load runs once on the netlist from the end of reset to its $finish. A load that marks its loaded
# part with NAME_start_ns and NAME_end_ns runs a second time, which writes the activity of that window
# alone. Idle marks no window, so its whole run after reset is measured.
POWER_DIR ?= $(MEASURE_DIR)/power
POWER_LOADS := full_load idle one_port
POWER_WINDOWED := full_load one_port
POWER_TARGETS := idle=15 one_port=40
POWER_START_CYCLES := 16
# Without a clock tree the timer finds gated flops far cheaper than after it (runs measure-6 and power-1),
# so layouts are compared from the clock tree stage on, with propagated clocks even on estimated wires.
POWER_CLOCKS ?= $(if $(filter placement,$(MEASURE_PARASITICS)),ideal,propagated)
power_saif = $(POWER_DIR)/$(1).$(if $(filter $(1),$(POWER_WINDOWED)),window,run).saif
POWER_TIMER = MEASURE_LEFS="$(KIT_LEFS)" MEASURE_LIBS="$(MEASURE_TYPICAL_LIBERTY)" MEASURE_DEF=$(MEASURE_DEF) \
	MEASURE_SDC="$(MEASURE_SDC)" MEASURE_PARASITICS=$(MEASURE_PARASITICS) MEASURE_RCX_RULES=$(MEASURE_RCX_RULES) \
	MEASURE_SET_RC=$(MEASURE_PLATFORM)/setRC.tcl MEASURE_SCOPE=$(MEASURE_TB)/dut MEASURE_OUT=$(POWER_DIR) \
	MEASURE_CLOCKS=$(POWER_CLOCKS) MEASURE_LOADS="$(foreach load,$(POWER_LOADS),$(load)=$(call power_saif,$(load)))" \
	nice openroad -threads $(MEASURE_THREADS) -exit -no_splash -no_init scripts/power_loads.tcl

# UNITS
# Registers and macros keep their RTL names. Logic and clock cells are placed by their cones (see
# power_loads.py), and the response crossbar, which has no register, by its rule alone. A pipeline holds
# the line state of each bank that it serves, two with two pipelines and one with four.
PIPELINE_COUNT := $(or $(patsubst ASYUT_PIPELINES=%,%,$(filter ASYUT_PIPELINES=%,$(RTL_DEFINES))),2)
PIPELINE_BANKS := $(if $(filter 4,$(PIPELINE_COUNT)),0,0 1)
pipeline_line_state = $(subst $(space),$(comma),$(foreach bank,$(PIPELINE_BANKS),g_pipe[$(1)].u_pipe.g_bank[$(bank)].u_line_state))
POWER_UNITS := port0=g_port[0].u_port port1=g_port[1].u_port port2=g_port[2].u_port port3=g_port[3].u_port \
	request_xbar=u_request_xbar response_xbar= \
	$(foreach k,$(wordlist 1,$(PIPELINE_COUNT),0 1 2 3),pipe$(k)=g_pipe[$(k)].u_pipe \
		pipe$(k).line_state=$(call pipeline_line_state,$(k)) \
		pipe$(k).miss_queue=g_pipe[$(k)].u_pipe.u_miss_queue pipe$(k).miss_engine=g_pipe[$(k)].u_pipe.u_miss_engine) \
	victim_buffer=u_victim_buffer mem_if=u_mem_if ckpt_ctrl=u_ckpt_ctrl \
	cfg_regs=u_cfg_regs,u_control_reset_sync,u_cfg_clock_mux clock_control=u_clock_control,u_core_reset_sync \
	tap=u_tap,u_tap_reset_sync mbist=u_mbist
POWER_CROSSBARS := request_xbar=port:pipe response_xbar=pipe:port
# $(1) netlist, $(2) units
POWER_STRUCTURE = --netlist $(1) --top $(DESIGN) $(foreach library,$(MEASURE_TYPICAL_LIBERTY),--liberty $(library)) \
	$(foreach port,$(MEASURE_CLOCK_PORTS),--clock $(port)) $(foreach cell,$(SRAM_CELLS),--macro-cell $(cell)) \
	$(foreach unit,$(2),--unit '$(unit)') $(foreach crossbar,$(POWER_CROSSBARS),--crossbar $(crossbar))
POWER_REPORT = python3 scripts/power_loads.py report $(foreach load,$(POWER_LOADS),--load $(load)=$(1)/$(load)) \
	$(foreach target,$(POWER_TARGETS),--target $(target))

power-loads:
	@$(call measure_inputs,$@,$(MEASURE_NETLIST) $(MEASURE_DEF))
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@start=$$(date +%s); \
	$(call netsim_file_list,$(POWER_DIR)/netlist.f,$(MEASURE_TB_INCLUDES),$(BENCH_SRAMS),$(MEASURE_PACKAGES) \
		$(MEASURE_NETLIST) $(MEASURE_TB_FILES)); \
	from=$$(python3 -c "print(int($(POWER_START_CYCLES) * $(BENCH_PERIOD)))"); \
	windows=""; \
	for load in $(POWER_LOADS); do \
		log=$(POWER_DIR)/$$load.run.log; \
		$(call activity_run,$(POWER_DIR)/netlist.f,$(MEASURE_TB),+test=$$load +period_ns=$(BENCH_PERIOD),$(POWER_DIR)/$$load.run.saif,$$from,$$log); \
		status=$$?; \
		if [ $$status -ne 0 ] || ! $(call activity_finished,$$log); then \
			echo "power-loads: FAIL, the $$load run ended with exit $$status (see $$log)"; exit 1; fi; \
		echo "power-loads: $$load simulated from $$from ns to its end"; \
		case " $(POWER_WINDOWED) " in *" $$load "*) ;; *) continue;; esac; \
		window=$$(python3 scripts/power_loads.py window $$log --load $$load) || exit 1; \
		set -- $$window; log=$(POWER_DIR)/$$load.window.log; \
		$(call activity_run,$(POWER_DIR)/netlist.f,$(MEASURE_TB),+test=$$load +period_ns=$(BENCH_PERIOD),$(POWER_DIR)/$$load.window.saif,$$1,$$log,$$2); \
		if ! $(call activity_stopped,$$log) || grep -q "BENCH FAIL" $$log; then \
			echo "power-loads: FAIL, the $$load window run did not reach $$2 ns cleanly (see $$log)"; exit 1; fi; \
		echo "power-loads: $$load window $$1 ns to $$2 ns"; \
		windows="$$windows --expect-window $$load=$$(( $$2 - $$1 ))"; \
	done; \
	$(POWER_TIMER) > $(POWER_DIR)/timer.log 2>&1 || { echo "power-loads: FAIL, the timer stopped (see $(POWER_DIR)/timer.log)"; exit 1; }; \
	$(call POWER_REPORT,$(POWER_DIR)) $(foreach load,$(POWER_LOADS),--log $(load)=$(POWER_DIR)/$(load).run.log) \
		$$windows $(call POWER_STRUCTURE,$(MEASURE_NETLIST),$(POWER_UNITS)) \
		--signoff '$(MEASURE_SIGNOFF)' --signoff-name $(CONFIG_NAME) --source "$(MEASURE_DEF), parasitics: $(MEASURE_PARASITICS)" \
		--out $(POWER_DIR)/power_loads.txt; status=$$?; \
	echo "power-loads: $$(( $$(date +%s) - start )) s"; exit $$status

# Made-up timer reports in which idle takes 30% of the full load's cell power must fail the idle target.
power-loads-fault:
	@rm -rf $(MEASURE_DIR)/power-fault && mkdir -p $(MEASURE_DIR)/power-fault
	@python3 tests/cases/power_ratio_miss.py --out $(MEASURE_DIR)/power-fault
	@if $(call POWER_REPORT,$(MEASURE_DIR)/power-fault) --out $(MEASURE_DIR)/power-fault/power_loads.txt \
		> $(MEASURE_DIR)/power-fault/report.log 2>&1; then \
		echo "power-loads-fault: FAIL, the ratio check passed on idle at 30%"; exit 1; fi; \
	if grep -q "FAIL idle: 30.0% of full_load" $(MEASURE_DIR)/power-fault/power_loads.txt && \
		! grep -q "FAIL one_port" $(MEASURE_DIR)/power-fault/power_loads.txt; then \
		echo "power-loads-fault: PASS, idle at 30.0% failed as expected"; \
	else echo "power-loads-fault: FAIL, not the expected failure (see $(MEASURE_DIR)/power-fault)"; exit 1; fi

# The breakdown of the last power-loads run, once with a unit whose name matches no cell and once with
# the one-port instance report cut short, must fail each time for that reason.
POWER_BREAKDOWN = python3 scripts/power_loads.py breakdown $(foreach load,$(POWER_LOADS),--load $(load)=$(1)/$(load))

power-breakdown-fault:
	@$(call measure_inputs,$@,$(MEASURE_NETLIST) $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load).instances.json))
	@rm -rf $(MEASURE_DIR)/breakdown-fault && mkdir -p $(MEASURE_DIR)/breakdown-fault
	@run=$(MEASURE_DIR)/breakdown-fault; \
	if $(call POWER_BREAKDOWN,$(POWER_DIR)) $(call POWER_STRUCTURE,$(MEASURE_NETLIST),$(POWER_UNITS) spare=u_victim_bufer) \
		> $$run/unit.log 2>&1; then \
		echo "power-breakdown-fault: FAIL, a unit that matches no cell passed"; exit 1; fi; \
	grep -q "^FAIL unit spare: u_victim_bufer matches no cell" $$run/unit.log || \
		{ echo "power-breakdown-fault: FAIL, not the expected failure (see $$run/unit.log)"; exit 1; }; \
	for load in $(POWER_LOADS); do cp $(POWER_DIR)/$$load.power.json $$run/; \
		if [ $$load = one_port ]; then head -c 1000000 $(POWER_DIR)/$$load.instances.json > $$run/$$load.instances.json; \
		else ln -s $(abspath $(POWER_DIR))/$$load.instances.json $$run/$$load.instances.json; fi; done; \
	if $(call POWER_BREAKDOWN,$$run) $(call POWER_STRUCTURE,$(MEASURE_NETLIST),$(POWER_UNITS)) > $$run/cut.log 2>&1; then \
		echo "power-breakdown-fault: FAIL, a cut instance report passed"; exit 1; fi; \
	grep -q "one_port.instances.json is not understood" $$run/cut.log || \
		{ echo "power-breakdown-fault: FAIL, not the expected failure (see $$run/cut.log)"; exit 1; }; \
	echo "power-breakdown-fault: PASS, the unknown unit and the cut report each failed as expected"

# STATIC DROP
# The full load's window activity and parasitics from the last power-loads run, at the typical corner, with
# each rail fed through its TopMetal1 taps alone. The grid is linear in its currents, so the drop at 1.25
# times the load is the measured drop times 1.25.
IR_DIR ?= $(MEASURE_DIR)/ir
IR_LOAD := full_load
IR_SCALE := 1.25
IR_LIMIT := 2
IR_SUPPLY := 1.2
IR_TAPS := 5
IR_TAP_LAYER := TopMetal1
IR_PARASITICS ?= $(if $(filter extract,$(MEASURE_PARASITICS)),$(POWER_DIR)/typical.spef,$(MEASURE_PARASITICS))
# $(1) DEF, $(2) output folder
IR_SOLVER = MEASURE_LEFS="$(KIT_LEFS)" MEASURE_LIBS="$(MEASURE_TYPICAL_LIBERTY)" MEASURE_DEF=$(1) \
	MEASURE_SDC="$(MEASURE_SDC)" MEASURE_PARASITICS=$(IR_PARASITICS) MEASURE_RCX_RULES=$(MEASURE_RCX_RULES) \
	MEASURE_SET_RC=$(MEASURE_PLATFORM)/setRC.tcl MEASURE_SCOPE=$(MEASURE_TB)/dut \
	MEASURE_ACTIVITY=$(call power_saif,$(IR_LOAD)) MEASURE_SUPPLY=$(IR_SUPPLY) MEASURE_TAP_LAYER=$(IR_TAP_LAYER) \
	MEASURE_TAPS=$(IR_TAPS) MEASURE_OUT=$(2) \
	nice openroad -threads $(MEASURE_THREADS) -exit -no_splash -no_init scripts/ir_drop.tcl > $(2)/solver.log 2>&1
IR_REPORT = python3 scripts/ir_drop.py --supply $(IR_SUPPLY) --taps $(IR_TAPS) --scale $(IR_SCALE) --limit $(IR_LIMIT)

ir-drop:
	@$(call measure_inputs,$@,$(MEASURE_DEF) $(call power_saif,$(IR_LOAD)) $(IR_PARASITICS) $(POWER_DIR)/$(IR_LOAD).power.json)
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	@start=$$(date +%s); \
	$(call IR_SOLVER,$(MEASURE_DEF),$(IR_DIR)) || \
		{ echo "ir-drop: FAIL, the solver stopped (see $(IR_DIR)/solver.log)"; tail -3 $(IR_DIR)/solver.log; exit 1; }; \
	$(IR_REPORT) --log $(IR_DIR)/solver.log --folder $(IR_DIR) --power $(POWER_DIR)/$(IR_LOAD).power.json \
		--source "$(MEASURE_DEF), parasitics $(IR_PARASITICS)" --out $(IR_DIR)/ir_drop.txt; status=$$?; \
	echo "ir-drop: $$(( $$(date +%s) - start )) s"; exit $$status

# A copy of the DEF without one VDD tap must stop at the tap check. The last ir-drop run's log without
# the VSS worst drop must fail the report.
ir-drop-fault:
	@$(call measure_inputs,$@,$(MEASURE_DEF) $(IR_DIR)/solver.log $(IR_DIR)/taps.txt)
	@rm -rf $(MEASURE_DIR)/ir-fault && mkdir -p $(MEASURE_DIR)/ir-fault/figure
	@sed -f tests/cases/ir_drop_vdd_tap_removed.sed $(MEASURE_DEF) > $(MEASURE_DIR)/ir-fault/layout.def
	@! cmp -s $(MEASURE_DEF) $(MEASURE_DIR)/ir-fault/layout.def || \
		{ echo "ir-drop-fault: FAIL, no VDD tap was found to take out"; exit 1; }
	@run=$(MEASURE_DIR)/ir-fault; \
	if $(call IR_SOLVER,$$run/layout.def,$$run); then \
		echo "ir-drop-fault: FAIL, the solver ran with a VDD tap missing"; exit 1; fi; \
	grep -q "FAIL, VDD has 4 taps on $(IR_TAP_LAYER)" $$run/solver.log || \
		{ echo "ir-drop-fault: FAIL, not the expected failure (see $$run/solver.log)"; exit 1; }; \
	for file in taps.txt activity.txt VDD.voltage.csv VSS.voltage.csv; do \
		ln -s $(abspath $(IR_DIR))/$$file $$run/figure/$$file; done; \
	awk '/^Net *: VSS/ { vss = 1 } vss && /^Worstcase IR drop/ { vss = 0; next } { print }' \
		$(IR_DIR)/solver.log > $$run/figure/solver.log; \
	if $(IR_REPORT) --log $$run/figure/solver.log --folder $$run/figure --out $$run/figure/ir_drop.txt \
		> $$run/figure/report.log 2>&1; then \
		echo "ir-drop-fault: FAIL, a report without the VSS worst drop passed"; exit 1; fi; \
	grep -q "^FAIL the solver's VSS report in .* has no worst_drop_v" $$run/figure/ir_drop.txt || \
		{ echo "ir-drop-fault: FAIL, not the expected failure (see $$run/figure/ir_drop.txt)"; exit 1; }; \
	echo "ir-drop-fault: PASS, the missing VDD tap and the missing VSS figure each failed as expected"

# GATED FLOPS
# Each flop's clock pin is traced back through buffers and inverters; a flop counts as gated when every
# path from a clock port to it passes a clock-gating cell of the Liberty.
GATED_DIR ?= $(MEASURE_DIR)/gated
GATED_LEAST := 90
GATED_SHARE = python3 scripts/gated_share.py --top $(DESIGN) $(foreach library,$(MEASURE_TYPICAL_LIBERTY),--liberty $(library)) \
	$(foreach port,$(MEASURE_CLOCK_PORTS),--clock $(port)) --least $(GATED_LEAST)

gated-share:
	@$(call measure_inputs,$@,$(MEASURE_NETLIST))
	@mkdir -p $(GATED_DIR)
	@start=$$(date +%s); \
	$(GATED_SHARE) --netlist $(MEASURE_NETLIST) --report $(GATED_DIR)/ungated.txt; status=$$?; \
	echo "gated-share: $$(( $$(date +%s) - start )) s, ungated flops by module in $(GATED_DIR)/ungated.txt"; exit $$status

# Every clock gate of pipeline 0, root and leaves, turned into a buffer in a copy of the netlist must take
# the share under 90%.
gated-share-fault:
	@$(call measure_inputs,$@,$(MEASURE_NETLIST))
	@mkdir -p $(MEASURE_DIR)/gated-fault
	@sed -f tests/cases/gated_share_bypass_pipe_gate.sed $(MEASURE_NETLIST) > $(MEASURE_DIR)/gated-fault/netlist.v
	@! cmp -s $(MEASURE_NETLIST) $(MEASURE_DIR)/gated-fault/netlist.v || \
		{ echo "gated-share-fault: FAIL, no gate of pipeline 0 was found"; exit 1; }
	@if $(GATED_SHARE) --netlist $(MEASURE_DIR)/gated-fault/netlist.v --report $(MEASURE_DIR)/gated-fault/ungated.txt \
		> $(MEASURE_DIR)/gated-fault/report.log 2>&1; then \
		echo "gated-share-fault: FAIL, the share passed with the gates bypassed"; exit 1; fi; \
	if grep -q "GATED SHARE FAIL" $(MEASURE_DIR)/gated-fault/report.log && \
		grep -q "^g_pipe\[0\]\.u_pipe" $(MEASURE_DIR)/gated-fault/ungated.txt; then \
		echo "gated-share-fault: PASS, $$(grep -o '[0-9.]*%' $(MEASURE_DIR)/gated-fault/report.log | head -1) gated with pipeline 0 ungated"; \
	else echo "gated-share-fault: FAIL, not the expected failure (see $(MEASURE_DIR)/gated-fault)"; exit 1; fi

# TOPMETAL2 SPACING
# The layer number and the rule's values are read from the kit's layer map and rule file.
TM2_DIR ?= $(MEASURE_DIR)/tm2
TM2_CHECK = $(PYTHON_EXE) scripts/tm2_spacing.py --layer-map $(MEASURE_LAYER_MAP) --rules $(MEASURE_RULE_VALUES)

tm2-spacing:
	@$(call measure_inputs,$@,$(MEASURE_GDS))
	@mkdir -p $(TM2_DIR)
	@start=$$(date +%s); \
	$(TM2_CHECK) --gds $(MEASURE_GDS) --report $(TM2_DIR)/tm2_spacing.txt; status=$$?; \
	echo "tm2-spacing: $$(( $$(date +%s) - start )) s"; exit $$status

# Two 6 um lines 4 um apart over 60 um must fail, and the pairs that the rule allows must pass.
tm2-spacing-fault:
	@rm -rf $(MEASURE_DIR)/tm2-fault && mkdir -p $(MEASURE_DIR)/tm2-fault
	@layer=$$($(TM2_CHECK) --print-layer) && \
		$(PYTHON_EXE) tests/cases/tm2_pairs.py --layer $$layer --out $(MEASURE_DIR)/tm2-fault
	@$(TM2_CHECK) --gds $(MEASURE_DIR)/tm2-fault/clear.gds --report $(MEASURE_DIR)/tm2-fault/clear.txt \
		> $(MEASURE_DIR)/tm2-fault/clear.log 2>&1 || \
		{ echo "tm2-spacing-fault: FAIL, the allowed pairs did not pass (see $(MEASURE_DIR)/tm2-fault)"; exit 1; }
	@if $(TM2_CHECK) --gds $(MEASURE_DIR)/tm2-fault/close.gds --report $(MEASURE_DIR)/tm2-fault/close.txt \
		> $(MEASURE_DIR)/tm2-fault/close.log 2>&1; then \
		echo "tm2-spacing-fault: FAIL, lines 4 um apart passed"; exit 1; fi; \
	if grep -q "^violations 1$$" $(MEASURE_DIR)/tm2-fault/close.txt && grep -q "distance 4.000 um" $(MEASURE_DIR)/tm2-fault/close.txt; then \
		echo "tm2-spacing-fault: PASS, one violation at 4.000 um, and the allowed pairs passed"; \
	else echo "tm2-spacing-fault: FAIL, not the expected failure (see $(MEASURE_DIR)/tm2-fault)"; exit 1; fi

# UTILIZATION, INSERTION DELAY AND SKEW
# The starting utilization counts the synthesized cells with flops at their scan size, as the floorplan
# script does, against the core of the measured layout. Latencies come from one timer run per corner.
LAYOUT_DIR ?= $(MEASURE_DIR)/layout
LAYOUT_CORNERS ?= slow fast
LAYOUT_SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
# $(1) corner, $(2) Liberty files, $(3) DEF, $(4) output folder
CLOCK_TIMER = MEASURE_LEFS="$(KIT_LEFS)" MEASURE_LIBS="$(2)" MEASURE_DEF=$(3) MEASURE_SDC="$(MEASURE_SDC)" \
	MEASURE_PARASITICS=$(MEASURE_PARASITICS) MEASURE_RCX_RULES=$(MEASURE_RCX_RULES) MEASURE_SET_RC=$(MEASURE_PLATFORM)/setRC.tcl \
	MEASURE_CORNER=$(1) MEASURE_MACROS="$(SRAM_CELLS)" MEASURE_OUT=$(4)/clock_$(1).tsv \
	nice openroad -threads $(MEASURE_THREADS) -exit -no_splash -no_init scripts/clock_figures.tcl > $(4)/clock_$(1).log 2>&1
LAYOUT_CORNER_LIBERTY = $(if $(filter slow,$(1)),$(MEASURE_SLOW_LIBERTY),$(MEASURE_FAST_LIBERTY))
# $(1) DEF, $(2) output folder, $(3) corners
LAYOUT_FIGURES = python3 scripts/layout_figures.py $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
	--synth-netlist $(LAYOUT_SYNTH_NETLIST) --def $(1) --scan-twins "$(SCAN_TWINS)" --scan-exclude '$(SCAN_EXCLUDE)' \
	$(foreach corner,$(3),--clock-report $(corner)=$(2)/clock_$(corner).tsv) --out $(2)/layout_figures.txt

layout-figures:
	@$(call measure_inputs,$@,$(MEASURE_DEF) $(LAYOUT_SYNTH_NETLIST))
	@rm -rf $(LAYOUT_DIR) && mkdir -p $(LAYOUT_DIR)
	@start=$$(date +%s); \
	$(foreach corner,$(LAYOUT_CORNERS),$(call CLOCK_TIMER,$(corner),$(call LAYOUT_CORNER_LIBERTY,$(corner)),$(MEASURE_DEF),$(LAYOUT_DIR)) || \
		{ echo "layout-figures: FAIL, the $(corner) timer stopped (see $(LAYOUT_DIR)/clock_$(corner).log)"; exit 1; }; ) \
	$(call LAYOUT_FIGURES,$(MEASURE_DEF),$(LAYOUT_DIR),$(LAYOUT_CORNERS)); status=$$?; \
	echo "layout-figures: $$(( $$(date +%s) - start )) s"; exit $$status

# The victim buffer's clock pins taken off their net in a copy of the DEF must fail, at the slow corner.
layout-figures-fault:
	@$(call measure_inputs,$@,$(MEASURE_DEF))
	@rm -rf $(MEASURE_DIR)/layout-fault && mkdir -p $(MEASURE_DIR)/layout-fault
	@sed -f tests/cases/layout_figures_victim_clock_off.sed $(MEASURE_DEF) > $(MEASURE_DIR)/layout-fault/layout.def
	@! cmp -s $(MEASURE_DEF) $(MEASURE_DIR)/layout-fault/layout.def || \
		{ echo "layout-figures-fault: FAIL, the victim buffer's clock pins were not found"; exit 1; }
	@run=$(MEASURE_DIR)/layout-fault; \
	$(call CLOCK_TIMER,slow,$(MEASURE_SLOW_LIBERTY),$$run/layout.def,$$run) || \
		{ echo "layout-figures-fault: FAIL, the timer stopped (see $$run/clock_slow.log)"; exit 1; }; \
	if $(call LAYOUT_FIGURES,$$run/layout.def,$$run,slow) > $$run/run.log 2>&1; then \
		echo "layout-figures-fault: FAIL, the figures passed without the victim buffer's clock"; exit 1; fi; \
	if grep -q "FAIL slow: u_victim_buffer.u_data_ram.u_macro/A_CLK is not on a clock tree" $(MEASURE_DIR)/layout-fault/run.log && \
		[ $$(grep -c "^FAIL slow:" $(MEASURE_DIR)/layout-fault/run.log) -le 2 ]; then \
		echo "layout-figures-fault: PASS, the victim buffer's clock pin failed as expected"; \
	else echo "layout-figures-fault: FAIL, not the expected failure (see $(MEASURE_DIR)/layout-fault)"; exit 1; fi
