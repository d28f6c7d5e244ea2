MFP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MFP_FLOW := $(MFP_ROOT)/flow
MFP_VIEWS ?= $(MFP_ROOT)/build/flow/views
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = mfp_top
export DESIGN_NICKNAME = mfp_top

# libraries
# LVT first: flops and clock buffers come from the first flavour named. With
# SLVT allowed, ABC mapped 41% of the top's cells to it, over the 32% limit,
# and the top meets 1 GHz without it.
# mfp_plane comes from the partition's own flow, one view for each corner.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(MFP_VIEWS)/mfp_plane.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib $(MFP_VIEWS)/mfp_plane_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib $(MFP_VIEWS)/mfp_plane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib $(MFP_VIEWS)/mfp_plane_fast.lib
# The partition's layout comes from its own flow; the register files and
# the partition's SRAMs ship without one.
export ADDITIONAL_GDS = $(MFP_ROOT)/build/flow/results/asap7/mfp_plane/eco/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# synthesis
# mfp_plane takes its ports from its Liberty view and stays a black box.
export VERILOG_FILES = $(sort $(wildcard $(MFP_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(MFP_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(MFP_ROOT)/constraints/mfp_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export DIE_AREA = 0 0 460.5 307
export CORE_AREA = 2.16 2.16 458.298 304.83
export MACRO_PLACEMENT_TCL = $(MFP_FLOW)/mfp_top/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(MFP_FLOW)/scan_replace.tcl
# mfp_sync calls its second stage sync_out after synthesis; the Johnson
# counter makes the shift clocks
export MFP_SCAN_EXCLUDE = *_sync/stage1* *_sync/sync_out* u_test_ctrl/johnson_q*
export PDN_TCL = $(MFP_FLOW)/mfp_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
# The west column holds ingress, depth-to-weight, broadcast, ring node and
# commit logic, about 3,400 um2. In a column 25 um wide, global placement
# at 0.70 with routability inflation (27%) diverged and left the broadcast
# in the east column, 300 um from the west partitions; the column is now
# 40 um wide.
export PLACE_DENSITY = 0.70
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(MFP_FLOW)/repair_place.tcl
# Broadcast nets to the far partitions left routing at 525 ps of slew at SS
# against 320 (run 011). Repair aims 20% under the limit.
export SLEW_MARGIN = 20

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(MFP_FLOW)/mfp_top/global_place.tcl
export MFP_SCAN_CHAINS = 6
export MFP_SCAN_BAND = 4.32

# clock tree and repair
# The tree builder would put the register files on its macro tree with the
# partitions. They hang one buffer above the register leaves instead, which
# keeps their input hold small without taking much from the setup margin of
# the sequencer's write paths.
export PRE_CTS_TCL = $(MFP_FLOW)/mfp_top/pre_cts.tcl
export MFP_EARLY_CLOCK_PINS = fakeregfile_64x64/wclk fakeregfile_64x64/rclk
export MFP_EARLY_CLOCK_LEVELS = 1
export MFP_EARLY_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export MFP_CLOCK_REACH_UM = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MFP_FLOW)/mfp_top/post_cts.tcl
export MFP_VIEWS
export MFP_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
# one BUFx4 of a chain of BUFx4, at the slow corner, read on the routed top
# of run 013 (25.0 to 25.9 ps)
export MFP_BALANCE_STEP_PS = 25
# port registers over 20 ps ahead of the register mean are delayed
export MFP_PORT_EARLY_PS = 20
export MFP_PIN_REPEATER = BUFx12f_ASAP7_75t_L
export MFP_PIN_REPEATER_UM = 40
export MFP_SDC_FILE = $(SDC_FILE)
# At 20 ps the margin took the hold buffers to 14% of the cell area, most
# of them on scan hops (run 013).
export HOLD_SLACK_MARGIN = 10
# Sign-off at SS read the video inputs' paths 7.6 and 9.2 ps short of the
# clock after a flow that repaired setup to zero (run 015). Setup repair,
# and hold repair's check that its buffers keep setup, aim 10 ps higher.
export SETUP_SLACK_MARGIN = 10

# route and final
export POST_GLOBAL_ROUTE_TCL = $(MFP_FLOW)/mfp_top/post_grt.tcl
export PRE_FINAL_REPORT_TCL = $(MFP_FLOW)/final_rc.tcl

# reports
# With the clock multiplexers on the tree, report_checks on the propagated
# clocks did not end in 15 minutes at global route (run 011). Timing is read
# with the project's own reports and by sign-off instead.
export SKIP_REPORT_METRICS = 1
