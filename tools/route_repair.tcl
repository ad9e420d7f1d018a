# Hold repair on routed wires

# Hold is repaired after the clock tree and after global routing on estimated
# wires, which miss the extracted delays by up to 12 ps on single ends (run
# grid-1, fast corner). Ends just above the margin on those estimates then
# reached sign-off with 3.9 ps. The last repair runs here, on the extracted
# wires of the routed design, and routes its cells at once.

# Read the constraints against the routed trees
# Port budgets are taken again from the mean register latency of the routed
# trees, as sign-off takes them.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# Repair hold on extracted parasitics
define_process_corner -ext_model_index 0 X
repair_routed_timing -skip_design -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Report the slack on extracted wires
report_worst_slack -max
report_worst_slack -min
