include = ["signoff/mfp_top.limits.toml", "signoff/mfp_top$variant.power.toml", "signoff/mfp_top.bumps.toml"]
name = "mfp_top$variant"
design = "design.json"

# The functional power run is the default. With -D variant=-shift the power
# and IR runs take the shift workload, and only [power] differs.
[vars]
variant = ""

[files]
synth = "build/flow/results/asap7/mfp_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mfp_top/eco/6_final.odb"
gds = "build/flow/results/asap7/mfp_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mfp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfp_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mfp_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mfp_top.sdc"]

# The partition's own run of the same variant gives its power and its
# verdict for the levels check.
[[macro]]
name = "mfp_plane"
lef = "build/flow/views/mfp_plane.lef"
gds = "build/flow/results/asap7/mfp_plane/eco/6_final.gds"
report = "build/pd/signoff/mfp_plane$variant/report.json"
lib = { slow = "build/flow/views/mfp_plane_slow.lib", typical = "build/flow/views/mfp_plane_typical.lib", fast = "build/flow/views/mfp_plane_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# The power runs add power.macro_mw to the register file's Liberty power, so
# the Liberty read here is a build-time copy without internal and leakage
# power (make -f flow/flow.mk macro-libs). Its timing is the kit's.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]
lib = { slow = "build/pd/macro_libs/fakeregfile_64x64.lib", typical = "build/pd/macro_libs/fakeregfile_64x64.lib", fast = "build/pd/macro_libs/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and are stitched in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each taken by a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "asynchronous pin, two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
to = ["u_config_sync.u_request_sync.stage1"]
reason = "commit request, four-phase handshake from ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge"]
to = ["u_ring_node.u_acknowledge_sync.stage1"]
reason = "commit acknowledge, four-phase handshake from clk to ring_clk"

# Since the top's chains are stitched in clock order (flow/mfp_top/
# clock_plan.tcl), chains 4 and 5 start in the ring node, so outside the
# scan modes their scan ports count from ring_clk (constraints, scan
# ports), and each ends on a configuration-copy flop on clk. Outside the
# scan modes nothing samples scan_out.
[[crossing]]
scheme = "other"
from = ["u_config_sync.*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "scan outputs, read by the tester only in the scan modes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_bands", "u_ring_node.shadow_height", "u_ring_node.depth*", "u_ring_node.recip*", "u_ring_node.plane*"]
reason = "shadow set, frozen from commit to acknowledge and copied only while the synchronized request is high"

# Outside the scan modes scan_en is held low, and no partition scan flop
# takes what its scan_in carries.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_plane*.scan_in"]
modes = ["func", "bist"]
reason = "scan inputs, read by the partitions' scan flops only in the scan modes"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[62]", "m_axis_tdata[63]", "m_axis_tdata[94]", "m_axis_tdata[95]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "the upper two bits of each 32-bit pixel lane are zero (interface specification, Pixel formats)"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[92]", "s_axis_tdata[93]", "s_axis_tdata[94]", "s_axis_tdata[95]", "s_axis_tlast"]
reason = "s_axis_tdata[95:92] are zero, and rows are counted in beats, so s_axis_tlast is not used (interface specification, Pixel formats and Frame geometry)"

# test_clk also runs in the functional modes, where it only holds the
# Johnson counter clear.
[[timing.clock]]
name = ["test_clk"]
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.150]

# BIST status ports in the functional modes: half the clk period outside,
# like the output stream.
[[timing.port]]
name = ["bist_done", "bist_fail"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
