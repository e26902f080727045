# Mallorca-DUC fill and final database

set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# Fill every gap in the rows
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER*} $out_dir/final.v
puts "final: wrote $out_dir/final.odb, final.def and final.v"

# Extract the wires and time them at both corners, reading the parasitics back for the timer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef $out_dir/final.spef
set report $out_dir/final_timing.txt
report_checks -path_delay max -group_path_count 10 -format summary -digits 1 > $report
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format summary -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
foreach corner $corners {
  puts [format "final: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "final: setup TNS %.1f ps" [total_negative_slack -max]]
report_design_area
