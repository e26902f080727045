# Mallorca-DUC ECO'd database

set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_def $::env(ECO_DEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# Stop on a cell off its row or over another
check_placement -verbose

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog -remove_cells {FILLER*} $out_dir/eco.v
puts "eco_final: wrote $out_dir/eco.odb, eco.def and eco.v"

# Extract the wires and time them at both corners, reading the parasitics back for the timer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
set report $out_dir/eco_timing.txt
report_checks -path_delay max -group_path_count 10 -format summary -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format summary -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $corners {
  puts [format "eco_final: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "eco_final: setup TNS %.1f ps" [total_negative_slack -max]]
report_design_area
