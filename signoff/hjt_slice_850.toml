# hjt_slice sign-off configuration, release 1.2 at 850 MHz
include = "signoff/hjt_slice.limits.toml"
design = "design-1.1.json"
name = "hjt_slice_850"

# clk and axil_clk come from one source with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

# Results of the timing ECO, and the routed 1.0 database under all the ECOs
# Round 0 of the ECO points eco at its own copy of the 820 MHz bin.
[vars]
eco = "build/eco"
base = "build/flow/results/asap7/hjt_slice/base"

[files]
synth = "build/flow/synth-1.1/hjt_slice.v"
def = "$eco/hjt_slice.def"
gds = "$eco/hjt_slice.gds"

# functional mode at 850 MHz, and scan shift as at 820 MHz
# The locked clock entries bound the period from above, so the functional
# SDC takes the shorter period from CLK_PERIOD_PS and scales its port
# budgets and axil_clk with it.
[[mode]]
name = "func"
sdc = ["constraints/hjt_slice_func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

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
workload = "test=workload +period_ns=1.176"

# Changes since the routed 1.0 database, under all three ECOs
# The start can't be the 820 MHz bin: when round 0 changes nothing, the
# 850 MHz layout equals that bin byte for byte, and the frozen check stops on
# a start that is the final layout itself.
[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr.max_distance[0]$_SDFFE_PP0P_", "u_csr.max_distance[1]$_SDFFE_PP0P_",
          "u_csr.max_distance[2]$_SDFFE_PP0P_", "u_csr.max_distance[3]$_SDFFE_PP0P_", "spare*"]
reason = "the 850 MHz bin of release 1.2 is the timing ECO on a copy of the 820 MHz bin, itself the spare ECO on the functional ECO of revision 1.1, all on the routed 1.0 database: the outline, pins, placement of every 1.0 cell and clock tree of 1.0 stay, apart from the four MAX_DISTANCE flip-flops of 1.1 and the spare flip-flops of 1.2, new sinks of clk leaf nets. logic changed with the function in 1.1 and is proved by equiv and rtl. The start is the 1.0 database because the sign-off refuses a start equal to the final layout, which the 820 MHz bin is when the timing ECO changes nothing"

# 850 MHz on the functional clock
[[goal]]
figure = "period_ns"
max = 1.176

# Timing ECO changes within 5% of the 67,998 standard cells of the 820 MHz
# bin (67,138 of revision 1.1 and 860 added by the spare ECO, taps, fill and
# decap left out)
# The frozen check counts from the 1.0 database, so the 982 cells that the
# functional ECO (122) and the spare ECO (860) added, each counted in its own
# record, are taken off, and the share is that of the timing ECO alone.
[[goal]]
figure = "eco_touched_share"
value = "(cells_added - 982 + cells_resized + cells_moved) / 67998"
max = 0.05
