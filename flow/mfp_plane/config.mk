MFP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MFP_FLOW := $(MFP_ROOT)/flow
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = mfp_plane
export DESIGN_NICKNAME = mfp_plane

# libraries
# LVT first: flops and clock buffers come from the first flavour named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# for the typical timing view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# synthesis
MFP_PLANE_RTL ?= $(sort $(wildcard $(MFP_ROOT)/rtl/plane/*.sv))
export VERILOG_FILES = $(MFP_ROOT)/rtl/common/mfp_clock_gate.sv \
                       $(MFP_ROOT)/rtl/common/mfp_sram_256x64.sv \
                       $(MFP_ROOT)/rtl/common/mfp_sync.sv \
                       $(MFP_PLANE_RTL)
export SDC_FILE = $(MFP_ROOT)/constraints/mfp_plane.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock adder map and the ABC pass inside synth leave the multipliers
# slow at 1 GHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export DIE_AREA = 0 0 150.984 133.92
export CORE_AREA = 2.16 2.16 148.824 131.76
export FOOTPRINT_TCL = $(MFP_FLOW)/mfp_plane/pins.tcl
export MACRO_PLACEMENT_TCL = $(MFP_FLOW)/mfp_plane/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(MFP_FLOW)/scan_replace.tcl
# mfp_sync calls its second stage sync_out after synthesis
export MFP_SCAN_EXCLUDE = *_sync/stage1* *_sync/sync_out*
export PDN_TCL = $(MFP_FLOW)/mfp_plane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(MFP_FLOW)/repair_place.tcl
# The flow repairs slew at the slow corner, where the limit is also 320 ps,
# but the fast corner's pin capacitances are larger: a BUFx10 with 40 loads
# read 314 ps at SS and 328 ps at FF (run 011). Repair aims 15% under.
export SLEW_MARGIN = 15

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(MFP_FLOW)/scan_stitch.tcl
export MFP_SCAN_CHAINS = 10
export MFP_SCAN_BAND = 4.32

# clock tree and repair
# The SRAMs are clocked two buffers above the register leaves, about 130 ps
# early at FF, which covers their 50 ps input hold without padding.
export PRE_CTS_TCL = $(MFP_FLOW)/pre_cts.tcl
export MFP_EARLY_CLOCK_PINS = fakeram_256x64/clk
export MFP_EARLY_CLOCK_LEVELS = 2
export MFP_EARLY_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export MFP_CLOCK_REACH_UM = 40
export MFP_CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
# Leaf clusters of 30 um keep the routed leaf wires of the sparse gated
# branches short enough for the 60 ps clock slew limit at TT.
export CTS_CLUSTER_DIAMETER = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MFP_FLOW)/post_cts.tcl
export MFP_SDC_FILE = $(SDC_FILE)
# Sign-off read hold 10 ps under the flow's margin of 12 (run 009), and hold
# inside the partition reads a few ps worse again in flat timing. A margin of
# 18 doubled the hold buffers to 8.8% of the cell area (run 011).
export HOLD_SLACK_MARGIN = 15

# route and final
export PRE_FINAL_REPORT_TCL = $(MFP_FLOW)/final_rc.tcl
