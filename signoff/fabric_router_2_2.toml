include = "signoff/fabric_router.limits.toml"
name = "fabric_router-2.2"
design = "design.json"
# The timing checks ended 56 minutes into a whole run on one machine, and
# their one-thread audit passed the 60-minute time-out on a slower one:
# allow 160 minutes
patience = 8

[files]
synth = "build/r22/synth/fabric_router.v"
def = "build/r22/results/6_final.def"
gds = "build/r22/results/6_final.gds"

[frozen]
start = "build/r30/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is revision 3 laid out afresh at 900 MHz on the L die of releases 2.1 and 3.0: the chip takes any of these parts' abstracts, so ports, pins, their order and the outline stay as release 3.0 has them, which are release 2.1's"

[[mode]]
name = "func"
sdc = ["constraints/fabric_router.sdc"]
vars = { MODE = "func", CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/fabric_router.sdc"]
vars = { MODE = "shift", CLK_PERIOD_PS = "1111" }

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

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register of the map has bits above 15, and the interface specifies that unlisted bits read 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is taken on htrans[1] alone (NONSEQ and SEQ alike), and no register of the map has write bits above 7"

[[extra_bench]]
top = "twin_tb"
files = ["tb/twin_tb.sv"]
inc = ["."]
plusargs = ["+test=crossing", "+test=release_skew_1", "+test=release_skew_2", "+test=release_skew_15", "+test=assert_skew", "+test=single_vc", "+test=twin_loop", "+test=twin_lock"]
