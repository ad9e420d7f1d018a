# hjt_slice sign-off configuration, release 1.5 at 1 GHz
include = "signoff/hjt_slice.limits.toml"
design = "design-1.5.json"
name = "hjt_slice_1000"

# clk and axil_clk come from one source with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

# The metal-only ECO of revision 1.5 on the 1 GHz bin of release 1.4, which
# timing ECO rounds made on a copy of the 820 MHz bin of release 1.3. Each
# round of that ECO points eco at its own folder.
[vars]
eco = "build/eco-1.5-1000"
base = "build/flow/results/asap7/hjt_slice/base"

[files]
synth = "build/flow/synth-1.5/hjt_slice.v"
def = "$eco/hjt_slice.def"
gds = "$eco/hjt_slice.gds"

# functional mode at 1 GHz, and scan shift as at 820 MHz
# The locked clock entries bound the period from above, so the functional
# SDC takes the shorter period from CLK_PERIOD_PS and scales its port
# budgets and axil_clk with it. The ECO's make targets read the period of
# the rounds from this line.
[[mode]]
name = "func"
sdc = ["constraints/hjt_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/hjt_slice_shift.sdc"]

# Port budgets that the specification's limits leave open
# Each reset is a synchronous data input of its own clock and goes straight
# into a register, so half the period is left to the chip's reset tree.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "axil_rst_n"
modes = ["func"]
input_pct = [0, 50]

# scan_en is held by case analysis in func; the scan ports are quiet there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift, at 5 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Port bits that the interface fixes
[[allow]]
what = "unread_input"
names = ["build_data[59]", "build_data[60]", "build_data[61]", "build_data[62]", "build_data[63]",
         "probe_data[59]", "probe_data[60]", "probe_data[61]", "probe_data[62]", "probe_data[63]",
         "s_axil_awprot[0]", "s_axil_awprot[1]", "s_axil_awprot[2]", "s_axil_arprot[0]", "s_axil_arprot[1]", "s_axil_arprot[2]"]
reason = "bits 63:59 of build_data and probe_data are zero by the interface, and AXI4-Lite protection is ignored"

[[allow]]
what = "constant_output"
names = ["match_data[54]", "match_data[55]", "match_data[56]", "match_data[57]", "match_data[58]", "match_data[59]", "match_data[60]", "match_data[61]", "match_data[62]",
         "match_data[118]", "match_data[119]", "match_data[120]", "match_data[121]", "match_data[122]", "match_data[123]", "match_data[124]", "match_data[125]", "match_data[126]",
         "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "bits 62:54 of each match half are zero by the interface, and the slave answers only OKAY or SLVERR"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out low"

# The workload runs clk at this revision's period, as the power check asks
[power]
mode = "func"
workload = "test=workload +period_ns=1.0"

# Committed abstract and timing models, against those of make views
[[rebuilt]]
committed = "views/1000/*.lef"
built = "build/views/1000/*.lef"

[[rebuilt]]
committed = "views/1000/*.lib"
built = "build/views/1000/*.lib"

# Start: the 820 MHz bin of release 1.5
# Both bins take the same metal-only change of revision 1.5, so they differ
# by the rounds alone. The rounds size, swap, buffer, clone and move cells,
# so placement and base layers are not kept; registers stay, and so does the
# clock tree. Nothing routes above M7, so the layers above it are held.
[frozen]
start = "build/eco-1.5/hjt_slice.def"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the 1 GHz bin of release 1.5 is the metal-only ECO of revision 1.5 on the 1 GHz bin of release 1.4, which timing ECO rounds made on a copy of the 820 MHz bin of release 1.3. The 820 MHz bin of release 1.5 takes the same change, so the two differ by the rounds alone: sizing, Vt swaps, buffers, clones and moves of logic cells, with every register, pin, the outline and the clock tree kept, and the layers above M7 unrouted by any round or change"

# 1 GHz on the functional clock
[[goal]]
figure = "period_ns"
max = 1.0

# Changes within 5% of the 67,998 standard cells of the 820 MHz bin of
# release 1.5, counted from that bin (taps, fill and decap left out)
[[goal]]
figure = "eco_touched_share"
value = "(cells_added + cells_resized + cells_moved) / 67998"
max = 0.05

# The project's hold bar of 10 ps at every corner and mode
[[goal]]
figure = "hold_slack_ns"
min = 0.010
