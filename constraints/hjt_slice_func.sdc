# hjt_slice functional mode

# Core clock period (ps), which the 850 MHz revision sets in CLK_PERIOD_PS
if {[info exists ::CLK_PERIOD_PS]} {
    set clk_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 1219.5
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 36.6 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axil_clk
# axil_clk comes from the source of clk at half the rate with aligned rising
# edges, so both are created on the same time base and timed as related clocks.
set axil_period [expr {2 * $clk_period}]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]
set_clock_uncertainty -setup 73.2 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# Crossings between clk and axil_clk
# Add the 10 ps of skew allowed between the two clock ports to every crossing,
# both ways, for setup and hold. Chip integration must hold the port skew there.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 83.2
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 46.6
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 18
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 18

# Scan enable
# Hold scan_en at 0 because the functional mode never shifts. The tester
# changes it only while both clocks are stopped, so it needs no port budget.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# Build and probe streams
set stream_inputs [get_ports {build_valid build_data[*] probe_valid probe_data[*]}]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] [get_ports {build_ready probe_ready}]
set_output_delay {*}$core -min 0 [get_ports {build_ready probe_ready}]

# Match stream
set_input_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports match_ready]
set_input_delay {*}$core -min 0 [get_ports match_ready]
set_output_delay {*}$core -max [expr {0.45 * $clk_period}] [get_ports {match_valid match_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {match_valid match_data[*]}]

# AXI4-Lite slave
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*]
    s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axil -max [expr {0.55 * $axil_period}] $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max [expr {0.55 * $axil_period}] $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs

# Resets
# Each reset is a synchronous data input of its own clock. It goes straight
# into a register, so half the period is left to the chip's reset tree.
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axil -max [expr {0.50 * $axil_period}] [get_ports axil_rst_n]
set_input_delay {*}$axil -min 0 [get_ports axil_rst_n]

# Scan chain ports
# The chains' end flip-flops are functional registers, so scan_out moves in this
# mode too. The chain ports are budgeted like the streams, on the clock of each
# chain, to keep every endpoint constrained. The last chain runs on axil_clk.
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set axil_scan_in [get_ports "scan_in\[$last_chain\]"]
set axil_scan_out [get_ports "scan_out\[$last_chain\]"]
set_input_delay {*}$core -max [expr {0.40 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$axil -max [expr {0.40 * $axil_period}] $axil_scan_in
set_input_delay {*}$axil -min 0 $axil_scan_in
set_output_delay {*}$axil -max [expr {0.40 * $axil_period}] $axil_scan_out
set_output_delay {*}$axil -min 0 $axil_scan_out
