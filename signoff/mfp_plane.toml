include = ["signoff/mfp_plane.limits.toml", "signoff/mfp_plane$variant.power.toml"]
name = "mfp_plane$variant"
design = "designs/mfp_plane.json"

# The functional power run is the default. With -D variant=-shift the power
# and IR runs take the shift workload, and only [power] differs.
[vars]
variant = ""

[files]
synth = "build/flow/results/asap7/mfp_plane/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mfp_plane/eco/6_final.odb"
gds = "build/flow/results/asap7/mfp_plane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mfp_plane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfp_plane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mfp_plane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mfp_plane.sdc"]

# Both ends of every boundary path are registers, and the top may use 55% of
# the period outside the partition.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The power runs add power.macro_mw to the macro's Liberty power, so the
# Liberty read here is a build-time copy without internal and leakage power
# (make -f flow/flow.mk macro-libs). Its timing is the kit's.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]
lib = { slow = "build/pd/macro_libs/fakeram_256x64.lib", typical = "build/pd/macro_libs/fakeram_256x64.lib", fast = "build/pd/macro_libs/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and are stitched in the layout"
