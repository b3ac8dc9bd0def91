# NETLIST SIMULATIONS
NETLIST ?= $(RESULTS)/6_final.v
NETSIM_DIR := build/netsim$(VARIANT_SUFFIX)
NETSIM_BENCH := tests/netlist
NETSIM_SRAMS ?= $(BENCH_SRAMS)
NETSIM_TAP := tb/asyut_jtag_driver.sv
NETSIM_PORTS := $(NETSIM_BENCH)/asyut_l2_ports.svh $(NETSIM_BENCH)/functional_clocks.svh

SCAN_FLUSH_DIR ?= $(NETSIM_DIR)/scan-flush
RESET_XCHECK_DIR ?= $(NETSIM_DIR)/reset-xcheck
BIST_NETLIST_DIR ?= $(NETSIM_DIR)/bist-netlist
SCAN_FLUSH_FILES = $(NETLIST) $(NETSIM_TAP) $(NETSIM_BENCH)/scan_flush_tb.sv
RESET_XCHECK_FILES = $(NETLIST) $(NETSIM_TAP) $(NETSIM_BENCH)/reset_xcheck_tb.sv
BIST_NETLIST_FILES = $(NETLIST) $(NETSIM_TAP) $(NETSIM_BENCH)/macro_march_count.sv $(NETSIM_BENCH)/bist_netlist_tb.sv

# $(1) target
netsim_netlist_present = test -s $(NETLIST) || { echo "$(1): FAIL, no netlist at $(NETLIST)"; exit 1; }

# Passes only on exit 0, the pass line in the log and no FAIL anywhere in it.
# $(1) target, $(2) log, $(3) pass line
netsim_verdict = if [ $$status -eq 0 ] && grep -q "^$(3)" $(2) && ! grep -q "FAIL" $(2); then \
	echo "$(1): PASS in $$(( $$(date +%s) - start )) s on $(NETLIST)"; \
	else echo "$(1): FAIL (exit $$status, see $(2))"; exit 1; fi

# A fault copy that sed leaves unchanged would prove nothing.
# $(1) target, $(2) original, $(3) copy
netsim_fault_changed = ! cmp -s $(2) $(3) || { echo "$(1): FAIL, the fault case changed nothing in $(2)"; exit 1; }

.PHONY: netsim netsim-faults scan-flush scan-flush-fault reset-xcheck reset-xcheck-fault bist-netlist bist-netlist-fault

netsim: scan-flush reset-xcheck bist-netlist

netsim-faults: scan-flush-fault reset-xcheck-fault bist-netlist-fault

# SCAN FLUSH
# The chain lengths are traced from the netlist, and the shift must deliver each chain's marker after
# exactly that many clocks.
scan-flush:
	@$(call netsim_netlist_present,$@)
	@rm -rf $(SCAN_FLUSH_DIR) && mkdir -p $(SCAN_FLUSH_DIR)
	@start=$$(date +%s); \
	python3 $(NETSIM_BENCH)/scan_chains.py $(NETLIST) --include $(SCAN_FLUSH_DIR)/chains.svh \
		> $(SCAN_FLUSH_DIR)/chains.txt 2>&1; traced=$$?; \
	cat $(SCAN_FLUSH_DIR)/chains.txt; \
	$(call netsim_file_list,$(SCAN_FLUSH_DIR)/sim.f,$(NETSIM_BENCH) $(SCAN_FLUSH_DIR),$(NETSIM_SRAMS),$(SCAN_FLUSH_FILES)); \
	$(call netsim_run,$(SCAN_FLUSH_DIR)/sim.f,scan_flush_tb,$(SCAN_FLUSH_DIR)/sim.log); status=$$?; \
	grep -E "chain [0-9]+: traced|SCAN FLUSH" $(SCAN_FLUSH_DIR)/sim.log; \
	if [ $$traced -ne 0 ]; then echo "scan-flush: chain trace failed"; status=1; fi; \
	$(call netsim_verdict,scan-flush,$(SCAN_FLUSH_DIR)/sim.log,SCAN FLUSH PASS)

# One scan input tied low near the head of a chain: the trace and the shift must both fail on it. The
# chain that holds the flop depends on the stitching, so the case takes the one the trace names.
scan-flush-fault:
	@$(call netsim_netlist_present,$@)
	@mkdir -p $(NETSIM_DIR)/scan-flush-fault
	@sed -f tests/cases/scan_flush_broken_link.sed $(NETLIST) > $(NETSIM_DIR)/scan-flush-fault/netlist.v
	@$(call netsim_fault_changed,$@,$(NETLIST),$(NETSIM_DIR)/scan-flush-fault/netlist.v)
	@if $(MAKE) --no-print-directory scan-flush NETLIST=$(NETSIM_DIR)/scan-flush-fault/netlist.v \
		SCAN_FLUSH_DIR=$(NETSIM_DIR)/scan-flush-fault/run; then \
		echo "scan-flush-fault: FAIL, the broken chain passed"; exit 1; fi; \
	run=$(NETSIM_DIR)/scan-flush-fault/run; \
	broken=$$(grep -c "^chain [0-9]*: BROKEN" $$run/chains.txt); \
	if [ "$$broken" -eq 1 ] && grep -q "SCAN FLUSH FAIL: 1 of 8 chains" $$run/sim.log; then \
		echo "scan-flush-fault: PASS, $$(grep "^chain [0-9]*: BROKEN" $$run/chains.txt | cut -d: -f1) failed as expected"; \
	else echo "scan-flush-fault: FAIL, not the expected failure (see $$run)"; exit 1; fi

# RESET X CHECK
reset-xcheck:
	@$(call netsim_netlist_present,$@)
	@rm -rf $(RESET_XCHECK_DIR) && mkdir -p $(RESET_XCHECK_DIR)
	@start=$$(date +%s); \
	$(call netsim_file_list,$(RESET_XCHECK_DIR)/sim.f,$(NETSIM_BENCH),$(NETSIM_SRAMS),$(RESET_XCHECK_FILES)); \
	$(call netsim_run,$(RESET_XCHECK_DIR)/sim.f,reset_xcheck_tb,$(RESET_XCHECK_DIR)/sim.log); status=$$?; \
	grep -E "released:|PASS|FAIL|data outputs" $(RESET_XCHECK_DIR)/sim.log; \
	$(call netsim_verdict,reset-xcheck,$(RESET_XCHECK_DIR)/sim.log,RESET XCHECK PASS)

# The ckpt_lost register with its reset pin tied off: it holds its own value, so it stays unknown.
reset-xcheck-fault:
	@$(call netsim_netlist_present,$@)
	@mkdir -p $(NETSIM_DIR)/reset-xcheck-fault
	@sed -f tests/cases/reset_xcheck_lost_unreset.sed $(NETLIST) > $(NETSIM_DIR)/reset-xcheck-fault/netlist.v
	@$(call netsim_fault_changed,$@,$(NETLIST),$(NETSIM_DIR)/reset-xcheck-fault/netlist.v)
	@if $(MAKE) --no-print-directory reset-xcheck NETLIST=$(NETSIM_DIR)/reset-xcheck-fault/netlist.v \
		RESET_XCHECK_DIR=$(NETSIM_DIR)/reset-xcheck-fault/run; then \
		echo "reset-xcheck-fault: FAIL, the unreset register passed"; exit 1; fi; \
	run=$(NETSIM_DIR)/reset-xcheck-fault/run; \
	if grep -q "ckpt_lost unknown in" $$run/sim.log && grep -q "RESET XCHECK FAIL: 1 checks" $$run/sim.log; then \
		echo "reset-xcheck-fault: PASS, ckpt_lost failed as expected"; \
	else echo "reset-xcheck-fault: FAIL, not the expected failure (see $$run)"; exit 1; fi

# MEMORY BIST THROUGH THE TAP
bist-netlist:
	@$(call netsim_netlist_present,$@)
	@rm -rf $(BIST_NETLIST_DIR) && mkdir -p $(BIST_NETLIST_DIR)
	@start=$$(date +%s); \
	$(call netsim_file_list,$(BIST_NETLIST_DIR)/sim.f,$(NETSIM_BENCH),$(NETSIM_SRAMS),$(BIST_NETLIST_FILES)); \
	$(call netsim_run,$(BIST_NETLIST_DIR)/sim.f,bist_netlist_tb,$(BIST_NETLIST_DIR)/sim.log); status=$$?; \
	grep -E "BIST|macros counted" $(BIST_NETLIST_DIR)/sim.log; \
	$(call netsim_verdict,bist-netlist,$(BIST_NETLIST_DIR)/sim.log,BIST NETLIST PASS)

# The code macros' model with read bit 3 stuck at 1: the run must fail with exactly the eight code
# macros in the fail map (bits 5b+2 and 5b+4 of each bank b, 0A5294).
BIST_FAULT_DIR := $(NETSIM_DIR)/bist-netlist-fault
BIST_FAULT_MODEL := RM_IHPSG13_1P_512x16_c2_bm_bist.v

bist-netlist-fault:
	@$(call netsim_netlist_present,$@)
	@mkdir -p $(BIST_FAULT_DIR)
	@sed -f tests/cases/bist_stuck_code_bit.sed $(SRAM_VIEWS)/verilog/$(BIST_FAULT_MODEL) > $(BIST_FAULT_DIR)/$(BIST_FAULT_MODEL)
	@$(call netsim_fault_changed,$@,$(SRAM_VIEWS)/verilog/$(BIST_FAULT_MODEL),$(BIST_FAULT_DIR)/$(BIST_FAULT_MODEL))
	@if $(MAKE) --no-print-directory bist-netlist BIST_NETLIST_DIR=$(BIST_FAULT_DIR)/run \
		NETSIM_SRAMS="$(subst $(SRAM_VIEWS)/verilog/$(BIST_FAULT_MODEL),$(BIST_FAULT_DIR)/$(BIST_FAULT_MODEL),$(BENCH_SRAMS))"; then \
		echo "bist-netlist-fault: FAIL, the stuck bit passed"; exit 1; fi; \
	run=$(BIST_FAULT_DIR)/run; \
	if grep -q "passed 0, refused 0, done 1, running 0, fail map 0a5294" $$run/sim.log; then \
		echo "bist-netlist-fault: PASS, the eight code macros failed as expected"; \
	else echo "bist-netlist-fault: FAIL, not the expected failure (see $$run)"; exit 1; fi
