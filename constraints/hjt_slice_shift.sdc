# hjt_slice scan shift mode

set shift_period 5000

# clk
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axil_clk
# The tester drives both clocks from one source in this mode, so they are
# created on the same time base and timed as related clocks.
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]
set_clock_uncertainty -setup 150 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# Crossings between clk and axil_clk
# Add the 10 ps of skew allowed between the two clock ports, as in func.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 160
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 160
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 18
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 18

# Scan enable
# Hold scan_en at 1 because this mode only shifts. It opens every clock gate
# and selects the scan input of every flip-flop.
set_case_analysis 1 [get_ports scan_en]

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
set budget [expr {0.40 * $shift_period}]

# Scan chain ports
# The last chain runs on axil_clk, the others on clk.
set last_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
    lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}

# Ports on clk
# The functional ports still reach outputs and macro pins while the chains
# shift, so every port keeps a budget on the clock of its own interface.
set core_inputs [concat [get_ports {rst_n build_valid build_data[*] probe_valid probe_data[*] match_ready}] $core_scan_in]
set core_outputs [concat [get_ports {build_ready probe_ready match_valid match_data[*]}] $core_scan_out]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on axil_clk
set axil_inputs [concat [get_ports {axil_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid
    s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*]
    s_axil_rready}] [get_ports "scan_in\[$last_chain\]"]]
set axil_outputs [concat [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}] [get_ports "scan_out\[$last_chain\]"]]
set_input_delay {*}$axil -max $budget $axil_inputs
set_input_delay {*}$axil -min 0 $axil_inputs
set_output_delay {*}$axil -max $budget $axil_outputs
set_output_delay {*}$axil -min 0 $axil_outputs
