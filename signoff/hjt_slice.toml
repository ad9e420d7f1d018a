# hjt_slice sign-off configuration, release 1.5 at 820 MHz
include = "signoff/hjt_slice.limits.toml"
design = "design-1.5.json"

# clk and axil_clk come from one source with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

# The metal-only ECO of revision 1.5 on the 820 MHz bin of release 1.3, and
# the synthesis of the revision 1.5 RTL that it is compared with
[vars]
eco = "build/eco-1.5"
base = "build/flow/results/asap7/hjt_slice/base"

[files]
synth = "build/flow/synth-1.5/hjt_slice.v"
def = "$eco/hjt_slice.def"
gds = "$eco/hjt_slice.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/hjt_slice_func.sdc"]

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

[power]
mode = "func"
workload = "test=workload"

# Faults of MAX_DISTANCE, WRITE_ERROR, ID and the outputs in core reset, planted in the revision 1.5 copy
[[fault]]
name = "max_distance_or"
build = "make --no-print-directory rev-1.5 && patch -p1 -d build/rev1.5 < tests/faults/rev1.5/max_distance_or.patch"
fails = "bench"

[[fault]]
name = "max_distance_lowest_bank"
build = "make --no-print-directory rev-1.5 && patch -p1 -d build/rev1.5 < tests/faults/rev1.5/max_distance_lowest_bank.patch"
fails = "bench"

[[fault]]
name = "max_distance_clear"
build = "make --no-print-directory rev-1.5 && patch -p1 -d build/rev1.5 < tests/faults/rev1.5/max_distance_clear.patch"
fails = "bench"

[[fault]]
name = "read_only_write_okay"
build = "make --no-print-directory rev-1.5 && patch -p1 -d build/rev1.5 < tests/faults/rev1.5/read_only_write_okay.patch"
fails = "bench"

[[fault]]
name = "write_error_cleared_by_clear"
build = "make --no-print-directory rev-1.5 && patch -p1 -d build/rev1.5 < tests/faults/rev1.5/write_error_cleared_by_clear.patch"
fails = "bench"

[[fault]]
name = "write_error_on_seed_write"
build = "make --no-print-directory rev-1.5 && patch -p1 -d build/rev1.5 < tests/faults/rev1.5/write_error_on_seed_write.patch"
fails = "bench"

[[fault]]
name = "id_minor_one"
build = "make --no-print-directory rev-1.5 && patch -p1 -d build/rev1.5 < tests/faults/rev1.5/id_minor_one.patch"
fails = "bench"

[[fault]]
name = "stream_ready_not_held"
build = "make --no-print-directory rev-1.5 && patch -p1 -d build/rev1.5 < tests/faults/rev1.5/stream_ready_not_held.patch"
fails = "bench"

[[fault]]
name = "match_valid_not_held"
build = "make --no-print-directory rev-1.5 && patch -p1 -d build/rev1.5 < tests/faults/rev1.5/match_valid_not_held.patch"
fails = "bench"

# Committed abstract and timing models, against those of make views
[[rebuilt]]
committed = "views/820/*.lef"
built = "build/views/820/*.lef"

[[rebuilt]]
committed = "views/820/*.lib"
built = "build/views/820/*.lib"

# Base layers of release 1.2
[frozen]
start = "build/eco-1.2/hjt_slice.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the 820 MHz bin of release 1.5 is the metal-only ECOs of revisions 1.3 and 1.5 on the 820 MHz bin of release 1.2: every cell, fill and decap of 1.2 stays where it is, with the outline, pins and clock tree. logic is not kept, since the function changed in 1.3 and 1.5, and the equiv and rtl checks prove the new netlist against revision 1.5"

# The project's hold bar of 10 ps at every corner and mode
[[goal]]
figure = "hold_slack_ns"
min = 0.010
