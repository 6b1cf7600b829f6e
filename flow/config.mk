# Honshu-SHD layout settings

# design
export DESIGN_NAME     = honshu_shd
export DESIGN_NICKNAME = honshu_shd
export PLATFORM        = asap7
export FLOW_DIR        := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# libraries: LVT first, so flip-flops and clock buffers are LVT
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# wire parasitics, with the clock on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)setrc.tcl

# floorplan: a 1.6:1 core at 54% of cells and SRAMs
# The outline was sized at RTL freeze from the synthesized area at 54% and a
# height of 0.625 times the width, with 2 um margins, and is fixed since.
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT_RATIO = 0.625
export DIE_AREA           = 0 0 246.312 155.445
export CORE_AREA          = 2.052 2.160 244.296 153.360
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_CHANNEL_SHARE = 0.4
export MACRO_HALO_SHARE    = 0.015
export MACRO_STACK_GAP_ROWS = 1
export SRAM_BANK_LEVEL     = g_bank
export TAPCELL_TCL        = $(FLOW_DIR)tapcell.tcl
export PDN_TCL            = $(FLOW_DIR)pdn.tcl
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)keep_revision.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export SCAN_EXCLUDE       = u_reset_sync.*

# pins by edge
export PINS_WEST  = rec_* cb_* res_*
export PINS_EAST  = col_*
export PINS_SOUTH = ahb_* clk rst_n hclk hresetn scan_en test_mode scan_in* scan_out*
export PIN_CLOCK  = clk
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl
# pins of release 1.0, generated from its abstract
export PIN_PLAN = $(FLOW_DIR)pin_plan.tcl

# routing layers
# The router's own M1 wires break the kit's V0 rule (V0.M1.AUX.3) at some cell pins, so signals are routed from M2,
# as on the stock platform, and reach the cells' M1 pins through V1.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)pre_global_place.tcl
export DONT_BUFFER_PORTS    = 1
export PLACE_FENCES ?=
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl
export SCAN_CHAINS      = 16
export SCAN_HCLK_CHAINS = 1
export SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_R

# spare modules, in um: a grid over the standard-cell area, and every control flip-flop within reach of a module of
# its clock domain
export SPARE_VT            = L
export SPARE_GATES         = NAND2x1 2 NOR2x1 2 INVx2 2 BUFx2 1 AO22x1 1 OAI21x1 1 XOR2x1 2 OR4x1 1
export SPARE_PITCH         = 32
export SPARE_PLAN_REACH    = 15
export SPARE_MACRO_GAP     = 2
export SPARE_HCLK_MODULES  = 4
export SPARE_HCLK_FLOPS    = 2
# what the report holds the built layout to
export SPARE_REACH         = 20
export SPARE_TIE_REACH     = 3
export SPARE_TIE_FANOUT    = 14
export SPARE_MAX_AREA_PCT  = 2
export SPARE_CONTROL       = u_regs.* u_front_end.u_record_queue.* u_front_end.u_residual_buffer.* u_front_end.g_decoder*.u_decoder.* u_back_end.u_codebook.* u_back_end.u_sequencer.* u_back_end.u_color_queue.*
export SPARE_CONTROL_EXCLUDE = u_front_end.g_decoder*.u_decoder.g_store* u_front_end.g_decoder*.u_decoder.*_data*

# clock tree, with timing repaired against the built tree at both corners
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)pre_global_route.tcl

# routed repair, in ps
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN  = 10

# fill and final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_report.tcl
