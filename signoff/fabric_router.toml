include = "signoff/fabric_router.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fabric_router.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fabric_router.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[extra_bench]]
top = "twin_tb"
files = ["tb/twin_tb.sv"]
inc = ["."]
plusargs = ["+test=crossing", "+test=release_skew_1", "+test=release_skew_2", "+test=release_skew_15", "+test=assert_skew", "+test=single_vc"]
