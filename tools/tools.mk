# TOOL PATHS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# SYNTHESIS
# Slow-corner Liberty, standard cells first because the first file sets the units.
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export SYNTH_LIBERTY = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_slow_1p08V_125C.lib)
export SYNTH_LEF = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(cell).lef)
export SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
export SYNTH_CLOCK_GATE = sg13g2_slgcp_1

# Runs the synthesis script with the design's top, files, parameters and constraints in the environment.
# $(1) output folder, $(2) log file
synthesize = SYNTH_OUT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_PARAMETERS="$(RTL_PARAMETERS)" SYNTH_DEFINES="$(RTL_DEFINES)" SYNTH_SDC=$(SYNTH_SDC) \
	nice $(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(2) 2>&1

# PLACE AND ROUTE
# The flow's stages run on the router in place of the stock executable.
PNR_EXE := $(LAYPNR)
pnr_script = nice $(PNR_EXE) -exit -no_splash $(1)

# The hook after detailed routing sources this file, which holds the router's own commands.
export ROUTED_REPAIR_TCL = $(PROJECT_ROOT)/tools/hooks/routed_repair.tcl

# EQUIVALENCE
EQUIVALENCE_CLOCKS := clk cfg_clk jtag_tck
EQUIVALENCE_WALL_S := 1800
EQUIVALENCE_THREADS := 8
empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]

# The reference has x in the miss queue's pick, so an x of the RTL may take any value in the netlist.
# Clock gates stand for the enables that synthesis gated, as the hints ask. With three clocks glitches
# on clocks and resets go unchecked.
# scan_en is held low, so that the proof covers functional and capture behaviour in scan mode.
define equivalence_job
input_paths:
  - [in/reference.v, in/reference.v.boxes]
  - [in/$(DESIGN).v, in/reference.v.boxes]
verilog_design1_top: $(DESIGN)
verilog_design2_top: $(DESIGN)
liberty_files: $(call yaml_list,$(SYNTH_LIBERTY))
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(call yaml_list,$(EQUIVALENCE_CLOCKS))
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
hints: [in/hints]
threads: $(EQUIVALENCE_THREADS)
budget_wall_s: $(EQUIVALENCE_WALL_S)
report_json: report.json
log_file: check.log
endef

.PHONY: equivalence

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below. Only exit 0 is a proof: 2 is no answer.
equivalence: final
	$(file > $(BUILD_DIR)/eqcheck.yaml,$(equivalence_job))
	@work=$$(realpath $(BUILD_DIR))/eqcheck && \
	rm -rf $$work && mkdir -p $$work/in && cp $(BUILD_DIR)/eqcheck.yaml $$work/job.yaml && \
	cp -r $(SYNTH_DIR)/hints $$work/in/hints && \
	STAGE=$(RESULTS)/6_final NETLIST=$$work/whole.v EQUIVALENCE_NETLIST=$$work/in/$(DESIGN).v \
		$(call pnr_script,flow/write_netlist.tcl) > $$work/netlist.log 2>&1 && \
	nice $(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) \
		$(foreach assignment,$(RTL_PARAMETERS),-G $(assignment)) $(foreach define,$(RTL_DEFINES),-D $(define)) --remove-port scan_out \
		--threads $(EQUIVALENCE_THREADS) --findings $$work/in/reference.findings -o $$work/in/reference.v \
		$(RTL_FILES) > $$work/reference.log 2>&1 || { echo "eqcheck: inputs not written, see $$work"; exit 1; }; \
	cd $$work && nice $(EQCHECK) --config job.yaml > verdict.log 2>&1; status=$$?; \
	grep "Verdict:" verdict.log || echo "eqcheck: no verdict in $$work/verdict.log"; \
	test $$status -eq 0 || { echo "eqcheck: exit $$status, not proved"; exit 1; }

# BENCH
# The testbench also runs in the simulator, from a file list that puts the kit's cell and SRAM models first.
BENCH_DIR := build/bench$(VARIANT_SUFFIX)
BENCH_SEED ?= 1
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"] if c["port"] == "clk"][0])')
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_DEFINES = -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES))
BENCH_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_SRAMS := $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/verilog/$(cell).v)

.PHONY: bench engine-bench

bench:
	@test -n "$(BENCH_RUNS)" || { echo "$(DESIGN_JSON) lists no bench runs"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_DEFINES) +incdir+tb $(foreach model,$(BENCH_MODELS),"-v $(model)") \
		$(BENCH_SRAMS) $(BENCH_FILES) > $(BENCH_DIR)/bench.f
	@failed=0; for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$(echo $$run | tr -d + | tr = -).log; \
		nice $(POPPY) sim -f $(BENCH_DIR)/bench.f --top asyut_l2_tb --seed $(BENCH_SEED) --threads 4 \
			$$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
		last=$$(grep -v '^-' $$log | grep . | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "PASS $$run"; else echo "FAIL $$run (exit $$status, see $$log)"; failed=1; fi; \
	done; exit $$failed

# ENGINE TESTBENCH IN FOUR STATES
# The sign-off configuration runs this bench in Verilator. Its files and runs are read from there, so that
# both simulators run the same list.
ENGINE_DIR = build/engine$(VARIANT_SUFFIX)
# A run with several plusargs has its spaces as @ in the list, so that the loop takes it as one word.
ENGINE_BENCH = $(shell python3 -c 'import tomllib; print(" ".join(item.replace(" ", "@") for item in [b for b in tomllib.load(open("signoff/asyut_l2_common.toml", "rb"))["extra_bench"] if b["top"] == "asyut_engine_tb"][0]["$(1)"]))')

engine-bench:
	@test -n "$(call ENGINE_BENCH,plusargs)" || { echo "engine-bench: no runs in the sign-off configuration"; exit 1; }
	@mkdir -p $(ENGINE_DIR)
	@printf '%s\n' $(BENCH_DEFINES) +incdir+tb $(foreach folder,$(call ENGINE_BENCH,inc),+incdir+$(folder)) \
		$(foreach model,$(BENCH_MODELS),"-v $(model)") $(BENCH_SRAMS) $(RTL_FILES) $(call ENGINE_BENCH,files) \
		> $(ENGINE_DIR)/engine.f
	@failed=0; for entry in $(call ENGINE_BENCH,plusargs); do \
		run=$$(echo $$entry | tr @ ' '); log=$(ENGINE_DIR)/$$(echo $$entry | tr -d + | tr =@ --).log; \
		nice $(POPPY) sim -f $(ENGINE_DIR)/engine.f --top asyut_engine_tb --seed $(BENCH_SEED) --threads 4 \
			$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
		last=$$(grep -v '^-' $$log | grep . | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "PASS $$run"; else echo "FAIL $$run (exit $$status, see $$log)"; failed=1; fi; \
	done; exit $$failed

# NETLIST SIMULATION
# The netlist runs in four states from x, with the kit's cell models and their specify blocks off.
NETSIM_THREADS := 4

# $(1) file list, $(2) include folders, $(3) SRAM models, $(4) netlist and testbench files
netsim_file_list = printf '%s\n' -DFUNCTIONAL $(foreach folder,$(2),+incdir+$(folder)) \
	$(foreach model,$(BENCH_MODELS),"-v $(model)") $(3) $(4) > $(1)

# $(1) file list, $(2) testbench top, $(3) log file
netsim_run = nice $(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(NETSIM_THREADS) -nospecify > $(3) 2>&1

# ACTIVITY SIMULATION
# One bench run on a netlist, which writes the SAIF activity of the design's nets from a start time in ns.
# With an end time in ns the run stops there. Both times are given to Poppy in ticks, which are the
# bench's precision of 1 ps. The status file reads "finish" or "timeout" with the time the run ended.
# $(1) file list, $(2) testbench top, $(3) plusargs, $(4) activity file, $(5) start ns, $(6) log, $(7) end ns
activity_run = nice $(POPPY) sim -f $(1) --top $(2) --seed $(BENCH_SEED) --threads $(NETSIM_THREADS) -nospecify \
	$(3) --activity $(4) --activity-scope $(2).dut --activity-from $$(( $(5) * 1000 )) \
	$(if $(7),-timeout $$(( $(7) * 1000 ))) --status $(6).status --status-ended > $(6) 2>&1

# $(1) log: true if the run reached its own $finish, or stopped at its end time
activity_finished = grep -q "^finish " $(1).status
activity_stopped = grep -q "^timeout " $(1).status

# PORT COMPARISON
# Every bench run on the RTL of this checkout and on that of PORT_BASE, each with a bound monitor that
# writes every output of the block at each core clock edge where one changed. The traces must be equal.
PORT_BASE ?= 6fe3b3d
PORT_DIR ?= build/port-compare$(VARIANT_SUFFIX)
PORT_RTL ?= rtl

.PHONY: port-compare port-compare-fault

port-compare:
	@test -n "$(BENCH_RUNS)" || { echo "port-compare: FAIL, $(DESIGN_JSON) lists no bench runs"; exit 1; }
	@rm -rf $(PORT_DIR) && mkdir -p $(PORT_DIR)/base $(PORT_DIR)/new
	@git archive $(PORT_BASE) rtl | tar -x -C $(PORT_DIR)/base
	@cp -r $(PORT_RTL) $(PORT_DIR)/new/rtl
	@for side in base new; do \
		printf '%s\n' $(BENCH_DEFINES) +incdir+tb $(foreach model,$(BENCH_MODELS),"-v $(model)") $(BENCH_SRAMS) \
			$(addprefix $(PORT_DIR)/$$side/,$(filter rtl/%,$(BENCH_FILES))) $(filter-out rtl/%,$(BENCH_FILES)) \
			tests/trace/asyut_port_trace.sv > $(PORT_DIR)/$$side/bench.f; \
	done
	@failed=0; for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr -d + | tr = - | tr , _); \
		for side in base new; do \
			nice $(POPPY) sim -f $(PORT_DIR)/$$side/bench.f --top asyut_l2_tb --seed $(BENCH_SEED) --threads 4 \
				$$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD) +port_trace=$(PORT_DIR)/$$side/$$name.trace \
				> $(PORT_DIR)/$$side/$$name.log 2>&1; \
		done; \
		lines=$$(wc -l < $(PORT_DIR)/base/$$name.trace); \
		if [ $$lines -gt 0 ] && cmp -s $(PORT_DIR)/base/$$name.trace $(PORT_DIR)/new/$$name.trace; then \
			echo "SAME $$run ($$lines changes)"; \
		else \
			echo "DIFFERENT $$run: $$(diff $(PORT_DIR)/base/$$name.trace $(PORT_DIR)/new/$$name.trace | head -1)"; failed=1; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "port-compare: PASS against $(PORT_BASE)"; else echo "port-compare: FAIL against $(PORT_BASE)"; exit 1; fi

# The memory interface's gate without the miss engines' term must change the traces.
port-compare-fault:
	@rm -rf $(PORT_DIR)-fault && mkdir -p $(PORT_DIR)-fault
	@cp -r rtl $(PORT_DIR)-fault/rtl
	@sed -f tests/cases/port_compare_memory_gate.sed rtl/asyut_clock_control.sv > $(PORT_DIR)-fault/rtl/asyut_clock_control.sv
	@! cmp -s rtl/asyut_clock_control.sv $(PORT_DIR)-fault/rtl/asyut_clock_control.sv || \
		{ echo "port-compare-fault: FAIL, the fault case changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory port-compare PORT_RTL=$(PORT_DIR)-fault/rtl PORT_DIR=$(PORT_DIR)-fault/run; then \
		echo "port-compare-fault: FAIL, the late memory gate passed"; exit 1; \
	else echo "port-compare-fault: PASS (the fault is found)"; fi

# GATING BENCH
# The gating testbench takes its files, include folders and runs from its block in the sign-off
# configuration, and adds the gating contract and the case monitor, which that block leaves out. The main bench runs again with the gating contract and case monitor bound in, and
# prints the cases each run reaches. Each fault copy listed in tests/cases/gating_faults.txt runs both, and
# must fail a run where the list says caught and fail none where it says passes. A run that ends
# without the bench's verdict, as when the copy does not build, makes the copy fail.
GATING_DIR ?= build/gating$(VARIANT_SUFFIX)
GATING_RTL ?= rtl
GATING_CONFIG = signoff/$(DESIGN)_common.toml
GATING_BOUND := tests/gating/asyut_gating_pkg.sv tests/gating/asyut_gate_contract.sv tests/gating/asyut_gating_cases.sv

# $(1) Python expression over the block b
gating_block = python3 -c 'import tomllib; b = [b for b in tomllib.load(open("$(GATING_CONFIG)", "rb"))["extra_bench"] \
	if b["top"] == "asyut_gating_tb"][0]; print(" ".join($(1)))'
GATING_FILES = $(shell $(call gating_block,b["files"]))
GATING_INC = $(shell $(call gating_block,b["inc"]))
GATING_RUNS = $(shell $(call gating_block,r.replace(" ", ",") for r in b["plusargs"]))
GATING_DESIGN = $(patsubst rtl/%,$(GATING_RTL)/%,$(filter rtl/%,$(BENCH_FILES)))

# $(1) folder: writes gating.f for the gating bench and main.f for the main bench with the contract
gating_file_lists = mkdir -p $(1) && \
	printf '%s\n' $(BENCH_DEFINES) $(foreach folder,$(GATING_INC),+incdir+$(folder)) $(foreach model,$(BENCH_MODELS),"-v $(model)") \
		$(BENCH_SRAMS) $(GATING_DESIGN) $(GATING_FILES) $(filter-out $(GATING_FILES),$(GATING_BOUND)) > $(1)/gating.f && \
	printf '%s\n' $(BENCH_DEFINES) +incdir+tb $(foreach model,$(BENCH_MODELS),"-v $(model)") \
		$(BENCH_SRAMS) $(GATING_DESIGN) $(filter-out rtl/%,$(BENCH_FILES)) $(GATING_BOUND) > $(1)/main.f

# $(1) file list, $(2) top, $(3) run with commas for spaces, $(4) log, $(5) more plusargs
gating_run = nice $(POPPY) sim -f $(1) --top $(2) --seed $(BENCH_SEED) --threads 4 $$(echo $(3) | tr , ' ') \
	+period_ns=$(BENCH_PERIOD) $(5) < /dev/null > $(4) 2>&1

.PHONY: gating-bench gating-reach gating-faults

gating-bench:
	@test -n "$(GATING_RUNS)" || { echo "gating-bench: FAIL, $(GATING_CONFIG) has no asyut_gating_tb block"; exit 1; }
	@$(call gating_file_lists,$(GATING_DIR))
	@failed=0; for run in $(GATING_RUNS); do \
		log=$(GATING_DIR)/$$(echo $$run | tr -d + | tr = - | tr , _).log; \
		$(call gating_run,$(GATING_DIR)/gating.f,asyut_gating_tb,$$run,$$log); status=$$?; \
		last=$$(grep -v '^-' $$log | grep . | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "PASS gating $$run"; else echo "FAIL gating $$run (exit $$status, see $$log)"; failed=1; fi; \
	done; exit $$failed

# The case report comes after the pass line here, from the monitor's final block.
gating-reach:
	@test -n "$(BENCH_RUNS)" || { echo "gating-reach: FAIL, $(DESIGN_JSON) lists no bench runs"; exit 1; }
	@$(call gating_file_lists,$(GATING_DIR))
	@failed=0; for run in $(BENCH_RUNS); do \
		log=$(GATING_DIR)/main-$$(echo $$run | tr -d + | tr = - | tr , _).log; \
		$(call gating_run,$(GATING_DIR)/main.f,asyut_l2_tb,$$run,$$log,+gating_report_at_end); status=$$?; \
		if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log \
			&& grep -q "^CONTRACT violations: 0$$" $$log; then \
			echo "PASS main $$run, $$(grep -c '^CASE .*: [1-9]' $$log) cases reached"; \
		else echo "FAIL main $$run (exit $$status, see $$log)"; failed=1; fi; \
	done; \
	grep -h "^CASE" $(GATING_DIR)/main-*.log | sed 's/: \([0-9]*\)$$/\t\1/' \
		| awk -F'\t' '{ count[$$1] += $$2 } END { for (name in count) if (count[name] == 0) print "NOT REACHED " name }' \
		| sed 's/^NOT REACHED CASE /NOT REACHED /' | sort; \
	exit $$failed

gating-faults:
	@rm -rf $(GATING_DIR)/faults && mkdir -p $(GATING_DIR)/faults
	@failed=0; while read name file expected; do \
		dir=$(GATING_DIR)/faults/$$name; mkdir -p $$dir && cp -r rtl $$dir/rtl; \
		sed -f tests/cases/gating_$$name.sed $$file > $$dir/$$file; \
		if cmp -s $$file $$dir/$$file; then echo "FAIL $$name: the script changed nothing in $$file"; failed=1; continue; fi; \
		$(MAKE) --no-print-directory -k gating-bench gating-reach GATING_RTL=$$dir/rtl GATING_DIR=$$dir \
			< /dev/null > $$dir/make.log 2>&1; \
		silent=$$(for log in $$dir/*.log; do [ $$log = $$dir/make.log ] || grep -q "BENCH PASS\|BENCH FAIL" $$log || echo $$log; done | wc -l); \
		if [ $$silent -gt 0 ]; then echo "FAIL $$name: $$silent runs ended without a verdict (see $$dir/make.log)"; failed=1; continue; fi; \
		passed=$$(grep -c "^PASS " $$dir/make.log); runs_failed=$$(grep -c "^FAIL " $$dir/make.log); \
		if [ $$expected = caught ] && [ $$runs_failed -gt 0 ]; then echo "PASS $$name: caught by $$runs_failed runs"; \
		elif [ $$expected = passes ] && [ $$runs_failed -eq 0 ] && [ $$passed -eq $(words $(GATING_RUNS) $(BENCH_RUNS)) ]; then \
			echo "PASS $$name: all $$passed runs pass"; \
		else echo "FAIL $$name: $$passed runs passed and $$runs_failed failed, expected $$expected (see $$dir/make.log)"; failed=1; fi; \
	done < tests/cases/gating_faults.txt; exit $$failed
