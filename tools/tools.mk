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
	SYNTH_PARAMETERS="$(RTL_PARAMETERS)" SYNTH_SDC=$(SYNTH_SDC) \
	nice $(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(2) 2>&1

# PLACE AND ROUTE
# The flow's stages run on the router in place of the stock executable.
PNR_EXE := $(LAYPNR)
pnr_script = nice $(PNR_EXE) -exit -no_splash $(1)
