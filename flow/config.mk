# DESIGN
export DESIGN_NAME = asyut_l2
export DESIGN_NICKNAME = asyut_l2
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# MACROS
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(MACRO_LEF_DIR)/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/platform/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/platform/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/hooks/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hooks/macro_place.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/hooks/post_pdn.tcl
export REMOVE_ABC_BUFFERS = 0

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/post_global_place.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1

# CLOCK TREE
# Port budgets follow the tree, so the constraints are read again after it and repair runs in the hook.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/hooks/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/hooks/post_cts.tcl
export CLOCK_TREE_SDC = $(PROJECT_ROOT)/constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_size 8 -repair_clock_nets -max_skew 0.15
# The advance is tuned on placement estimates, which do not match extraction on the macros' short
# branches: an aim of 0.5 ns gave up to 0.83 ns extracted, and the present aim of 0.25 ns gave 0.17 to
# 0.43 ns, short of the plan's 0.5 ns.
export MACRO_CLOCK_ADVANCE = 0.25
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hooks/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hooks/post_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
