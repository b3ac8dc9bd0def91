# HAND-OFF VIEWS
# The views are written from the routed layout in the flow's results and never start a flow stage. Each
# is made again when the content of its inputs changes, which its stamp under STAMP_DIR records.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_STAMPS := $(STAMP_DIR)/handoff
HANDOFF_STAGE := $(RESULTS)/6_final
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist
HANDOFF_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# The kit characterizes the fast cells at -40 C and the fast macros at -55 C.
HANDOFF_CELL_CORNER_slow := slow_1p08V_125C
HANDOFF_CELL_CORNER_typ := typ_1p20V_25C
HANDOFF_CELL_CORNER_fast := fast_1p32V_m40C
HANDOFF_MACRO_CORNER_slow := slow_1p08V_125C
HANDOFF_MACRO_CORNER_typ := typ_1p20V_25C
HANDOFF_MACRO_CORNER_fast := fast_1p32V_m55C

# $(1) corner: the Liberty files of that corner alone
handoff_liberty = $(KIT_LIB)/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(1)).lib \
	$(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_$(HANDOFF_MACRO_CORNER_$(1)).lib)
# $(1) corner: the file stem of that corner's views
handoff_corner_view = $(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_CELL_CORNER_$(1))

# $(1) target, $(2) files that must exist
handoff_inputs = for file in $(2); do test -s $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done
# $(1) target, $(2) log, $(3) views that the session must have written
handoff_outputs = for file in $(3); do test -s $$file || { echo "$(1): FAIL, $$file was not written, see $(2)"; exit 1; }; done

.PHONY: handoff handoff-variant handoff-views handoff-check handoff-check-fault handoff-gds handoff-layout \
	$(foreach corner,$(HANDOFF_CORNERS),handoff-corner-$(corner)) $(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(mode))

# Both configurations' views, each in its own build folder
handoff:
	@for variant in $(VARIANTS); do $(MAKE) --no-print-directory handoff-variant VARIANT=$$variant || exit 1; done

handoff-variant: final
	$(MAKE) handoff-views handoff-check

handoff-views: handoff-gds handoff-layout $(foreach corner,$(HANDOFF_CORNERS),handoff-corner-$(corner)) \
	$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(mode))

# GDS
# The flow's GDS already holds the SRAM layouts, so it is handed off as it is.
handoff-gds:
	@$(call handoff_inputs,$@,$(HANDOFF_STAGE).gds)
	@view=$(HANDOFF_DIR)/$(DESIGN).gds; \
	if $(STAMP) fresh $(HANDOFF_STAMPS)/gds --output $$view $(HANDOFF_STAGE).gds; then \
		echo "$@: up to date"; \
	else \
		rm -f $(HANDOFF_STAMPS)/gds && mkdir -p $(HANDOFF_DIR) && start=$$(date +%s) && \
		cp $(HANDOFF_STAGE).gds $$view && \
		$(STAMP) save $(HANDOFF_STAMPS)/gds $(HANDOFF_STAGE).gds && \
		echo "$@: $$view in $$(( $$(date +%s) - start )) s"; \
	fi

# ABSTRACT AND NETLISTS
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).pg.v
HANDOFF_LAYOUT_INPUTS := --value "$(PNR_EXE) $(HANDOFF_FILL_CELLS)" $(HANDOFF_STAGE).odb flow/handoff_layout.tcl

handoff-layout:
	@$(call handoff_inputs,$@,$(HANDOFF_STAGE).odb)
	@if $(STAMP) fresh $(HANDOFF_STAMPS)/layout $(foreach view,$(HANDOFF_LAYOUT_VIEWS),--output $(view)) \
		$(HANDOFF_LAYOUT_INPUTS); then \
		echo "$@: up to date"; \
	else \
		rm -f $(HANDOFF_STAMPS)/layout $(HANDOFF_LAYOUT_VIEWS) && mkdir -p $(HANDOFF_WORK) && start=$$(date +%s); \
		log=$(HANDOFF_WORK)/layout.log; \
		STAGE=$(HANDOFF_STAGE) LEF=$(HANDOFF_DIR)/$(DESIGN).lef NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
			PG_NETLIST=$(HANDOFF_DIR)/$(DESIGN).pg.v FILL_CELLS="$(HANDOFF_FILL_CELLS)" \
			$(call pnr_script,-threads $(HANDOFF_THREADS) flow/handoff_layout.tcl) > $$log 2>&1 || \
			{ echo "$@: FAIL, the session stopped, see $$log"; exit 1; }; \
		$(call handoff_outputs,$@,$$log,$(HANDOFF_LAYOUT_VIEWS)); \
		$(STAMP) save $(HANDOFF_STAMPS)/layout $(HANDOFF_LAYOUT_INPUTS) && \
		echo "$@: LEF and netlists in $$(( $$(date +%s) - start )) s"; \
	fi

# TIMING VIEWS AND PARASITICS
# One session for each corner, with that corner's Liberty and extraction alone. With several corners
# loaded, the fast model would take the slow corner's clock-to-output.
handoff_corner_inputs = --value "$(PNR_EXE) $(DESIGN) $(HANDOFF_CELL_CORNER_$(1))" $(HANDOFF_STAGE).odb \
	$(CORNER_RULES_DIR)/$(1).rules $(call handoff_liberty,$(1)) flow/handoff_corner.tcl $(CONSTRAINTS) $(HANDOFF_SDC_HELPER)

$(foreach corner,$(HANDOFF_CORNERS),handoff-corner-$(corner)): handoff-corner-%: $(CORNER_RULES_DIR)/%.rules
	@$(call handoff_inputs,$@,$(HANDOFF_STAGE).odb $(call handoff_liberty,$*))
	@views="$(call handoff_corner_view,$*).lib $(call handoff_corner_view,$*).spef"; \
	if $(STAMP) fresh $(HANDOFF_STAMPS)/corner_$* $(foreach suffix,lib spef,--output $(call handoff_corner_view,$*).$(suffix)) \
		$(call handoff_corner_inputs,$*); then \
		echo "$@: up to date"; \
	else \
		rm -f $(HANDOFF_STAMPS)/corner_$* $$views && mkdir -p $(HANDOFF_WORK)/$* && start=$$(date +%s); \
		log=$(HANDOFF_WORK)/$*/corner.log; \
		STAGE=$(HANDOFF_STAGE) PROJECT_ROOT=$(PROJECT_ROOT) DESIGN=$(DESIGN) CORNER=$(HANDOFF_CELL_CORNER_$*) \
			CORNER_LIBS="$(call handoff_liberty,$*)" CORNER_RULES=$(CORNER_RULES_DIR)/$*.rules \
			WORK_DIR=$(HANDOFF_WORK)/$* LIBERTY=$(call handoff_corner_view,$*).lib SPEF=$(call handoff_corner_view,$*).spef \
			$(call pnr_script,-threads $(HANDOFF_THREADS) flow/handoff_corner.tcl) > $$log 2>&1 || \
			{ echo "$@: FAIL, the session stopped, see $$log"; exit 1; }; \
		$(call handoff_outputs,$@,$$log,$$views); \
		$(STAMP) save $(HANDOFF_STAMPS)/corner_$* $(call handoff_corner_inputs,$*) && \
		echo "$@: Liberty and SPEF in $$(( $$(date +%s) - start )) s"; \
	fi

# CONSTRAINTS
# Each mode's constraints are read on the slow corner's parasitics, so that the port budgets take the
# reference pins that the tree gives them, and written out whole.
handoff_sdc_inputs = --value "$(PNR_EXE) $(1)" $(HANDOFF_STAGE).odb $(call handoff_corner_view,slow).spef \
	$(call handoff_liberty,slow) flow/handoff_mode.tcl $(CONSTRAINTS) $(HANDOFF_SDC_HELPER)

$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(mode)): handoff-sdc-%: handoff-corner-slow
	@view=$(HANDOFF_DIR)/$(DESIGN)_$*.sdc; \
	if $(STAMP) fresh $(HANDOFF_STAMPS)/sdc_$* --output $$view $(call handoff_sdc_inputs,$*); then \
		echo "$@: up to date"; \
	else \
		rm -f $(HANDOFF_STAMPS)/sdc_$* $$view && mkdir -p $(HANDOFF_WORK)/$* && start=$$(date +%s); \
		log=$(HANDOFF_WORK)/$*/sdc.log; \
		STAGE=$(HANDOFF_STAGE) PROJECT_ROOT=$(PROJECT_ROOT) MODE=$* CORNER_LIBS="$(call handoff_liberty,slow)" \
			CORNER_SPEF=$(call handoff_corner_view,slow).spef SDC=$$view \
			$(call pnr_script,-threads $(HANDOFF_THREADS) flow/handoff_mode.tcl) > $$log 2>&1 || \
			{ echo "$@: FAIL, the session stopped, see $$log"; exit 1; }; \
		$(call handoff_outputs,$@,$$log,$$view); \
		$(STAMP) save $(HANDOFF_STAMPS)/sdc_$* $(call handoff_sdc_inputs,$*) && \
		echo "$@: $$view in $$(( $$(date +%s) - start )) s"; \
	fi

# VIEW CHECK
# The LEF's pins, each Liberty cell's pins and the netlist's ports must agree by name and direction.
HANDOFF_CHECK = python3 scripts/check_handoff.py --top $(DESIGN) --netlist $(HANDOFF_DIR)/$(DESIGN).v \
	--pg-netlist $(HANDOFF_DIR)/$(DESIGN).pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_CELL_CORNER_$(corner))=$(call handoff_corner_view,$(corner)).lib \
		--view $(call handoff_corner_view,$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),--view $(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) --view $(HANDOFF_DIR)/$(DESIGN).gds

handoff-check: | $(filter handoff-views,$(MAKECMDGOALS))
	$(HANDOFF_CHECK) --lef $(HANDOFF_DIR)/$(DESIGN).lef

# VIEW CHECK ON A BAD INPUT
# One pin is taken out of a copy of the LEF, and the check must refuse it.
handoff-check-fault: | $(filter handoff-views,$(MAKECMDGOALS))
	@mkdir -p $(HANDOFF_WORK)/fault
	sed -f tests/cases/handoff_lef_pin_removed.sed $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_WORK)/fault/$(DESIGN).lef
	! $(HANDOFF_CHECK) --lef $(HANDOFF_WORK)/fault/$(DESIGN).lef > $(HANDOFF_WORK)/fault/check.log
	grep "pin jtag_tdo is in the netlist but not in the LEF" $(HANDOFF_WORK)/fault/check.log
