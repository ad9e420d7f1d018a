# hjt_slice synthesis

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out
puts "synth: $top into $out"

set_thread_count $::env(NUM_CORES)

# Read the slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Bar cells that layout or scan can't take
# DFFHQx4 has no scan twin. Plain flip-flops become SDFH after the floorplan,
# so no scan cell is mapped here. The thin xp cells crowd the pins on M1.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL, stored as written
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name every cell after its unit for the reports by unit
# Logic is still optimised across the unit borders.
set_keep_hierarchy -all -across
link_design

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Gate the clocks of wide register enables
# The bank queues hold most of the flip-flops, and a gate for each entry
# replaces its hold multiplexers. Scan moves every gate's SE onto scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Synthesize with stages for the equivalence check
puts "synth: synthesize"
synthesize -stages $out/stages

# Write the netlists
write_netlist -flat -paths $out/$top.v
write_reference $out/$top.ref.v
write_register_record -flat $out/registers.tsv

# Report
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
puts "synth: done"
