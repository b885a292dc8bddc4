export DESIGN_NAME = upa
export DESIGN_NICKNAME = upa
export PLATFORM = ihp-sg13g2

UPA_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
UPA_FLOW := $(UPA_ROOT)/flow

# repeatable runs
export NUM_CORES = 8
export OR_SEED = 1

# sources, package first
UPA_RTL ?= $(UPA_ROOT)/rtl/upa_pkg.sv $(filter-out %/upa_pkg.sv,$(sort $(wildcard $(UPA_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(UPA_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(UPA_ROOT)/constraints/upa.sdc
export UPA_SDC = $(SDC_FILE)

# kit SRAMs, all eight instances use these five
UPA_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
UPA_SRAMS = \
  RM_IHPSG13_1P_256x64_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(UPA_SRAMS),$(UPA_SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(UPA_SRAMS),$(UPA_SRAM_DIR)/gds/$(sram).gds)

# corners: setup at slow, hold at both. The kit-library ECO gives the kit's own standard-cell
# directory in UPA_STDCELL_LIB_DIR.
export CORNERS = slow fast
UPA_STDCELL_LIB_DIR ?= $(PLATFORM_DIR)/lib
export SLOW_LIB_FILES = $(UPA_STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(UPA_SRAMS),$(UPA_SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(UPA_STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(UPA_SRAMS),$(UPA_SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(UPA_FLOW)/layer_rc.tcl

# synthesis
# units stay separate modules, so that the slot enable registers cloned per unit are not
# merged into one net across the die, and so that paths can be reported per transform stage
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# the area script maps for delay on this kit; the default one misses the period
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1
# the twiddle and window tables and the flop delay lines look like memories to Yosys but are
# meant as logic and flops; the largest, the window table, has 9,216 bits
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan, fixed at RTL freeze (commit 1c383b2): the frozen netlist's cells, flops at the
# area of their scan twins, and macros came to 1,867,972 um2, which fill 54% of a core of
# 1470.24 x 2351.16 um (aspect 1.599, on the site and row grid); the die adds a 20.16 um
# margin on every side. core_area.tcl reports what the netlist at hand fills of this core.
export UPA_UTILIZATION = 54
export UPA_ASPECT = 1.6
export UPA_CORE_MARGIN = 20.16
export CORE_AREA = 20.16 20.16 1490.40 2371.32
export DIE_AREA = 0 0 1510.56 2391.48
export PRE_FLOORPLAN_TCL = $(UPA_FLOW)/core_area.tcl
export POST_FLOORPLAN_TCL = $(UPA_FLOW)/scan_replace.tcl
export MAKE_TRACKS = $(UPA_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(UPA_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(UPA_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(UPA_FLOW)/tapcell.tcl

# power grid
export PDN_TCL = $(UPA_FLOW)/pdn.tcl

# pins by side, as glob patterns of port names
export PRE_IO_PLACEMENT_TCL = $(UPA_FLOW)/pins.tcl
export UPA_PINS_WEST = smp_* stb_* rst_n clk
export UPA_PINS_SOUTH = ahb_* hclk hresetn irq
export UPA_PINS_NORTH = test_mode scan_en scan_in_* scan_out_*
export UPA_PINS_EAST =
export UPA_PINS_NEAR_NORTH = smp_* stb_* rst_n
export UPA_PINS_MIDDLE = clk

# placement
export PLACE_DENSITY = 0.60
# setup margin on the transform's boundary registers while placing and repairing, so that their
# slacks end within the stage balance target of the highest (Clocking, Stage balance)
export UPA_BALANCE_MARGIN = 3.9
export UPA_BALANCE_CHAIN_SPACING = 25
export PRE_GLOBAL_PLACE_TCL = $(UPA_FLOW)/balance_margin.tcl
# Global-route estimates put a tenth of the nets at 0.87 times their extracted capacitance or
# less (runs/rc_correlation.rst), so the electrical repair keeps 15% in hand.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = $(UPA_FLOW)/global_connect.tcl
export POST_RESIZE_TCL = $(UPA_FLOW)/global_connect.tcl

# scan chains, stitched by location once the cells have their first places, so that the new
# ports are placed with the others. Timing-driven placement moves the flops again, and each
# chain is put in order once more before repair.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(UPA_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(UPA_FLOW)/scan_reorder.tcl
export UPA_SCAN_MAX_LENGTH = 1000

# clock tree: own trunk and stations, the builder's trees below the taps and gates
export PRE_CTS_TCL = $(UPA_FLOW)/clock_trunk.tcl
export UPA_CTS_BUFFER = sg13g2_buf_16
export UPA_CTS_PITCH = 400
export UPA_CTS_GATE_FANOUT = 4
export UPA_CTS_GATE_SPAN = 30
export UPA_CTS_HCLK_BUFFER = sg13g2_buf_8
export UPA_CTS_HCLK_SPAN = 80
export UPA_CTS_PAD_BUFFER = sg13g2_buf_8
export UPA_CTS_PAD_STEP = 0.107
export UPA_CTS_PAD_SLACK = 0.1
# CTS_ARGS stands in for CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so the kit's fanout limit of 8
# is repeated here; clock_trunk.tcl adds the nets to build
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 150 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 50 -buf_list $(UPA_CTS_BUFFER)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(UPA_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(UPA_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(UPA_FLOW)/global_route_done.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
