# Timing model of the routed block at one corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(FINAL_DEF)
read_spef $::env(SPEF_FILE)

# Read the constraints against the built clock trees
set ::clock_tree_built 1
source $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Write the model
# The library name carries the revision and the corner, while the cell keeps
# the block's own name in every file.
set corner $::env(CORNER)
set revision $::env(REVISION)
write_timing_model -library_name hjt_slice_${revision}_$corner -cell_name hjt_slice $::env(LIBERTY_FILE)
puts "views: timing model $::env(LIBERTY_FILE) of the $revision MHz revision at $corner"
