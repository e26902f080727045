# Mallorca-DUC timing at the slow corner

source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/placed.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

# List the worst setup paths, then the worst three in full, then hold
set report $out_dir/timing.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary -digits 1 > $report
report_checks -path_delay max -group_path_count 3 -path_group clk -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# Add the summary at the end
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set summary [format "summary\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f" $setup_wns $setup_tns $hold_wns]
set handle [open $report a]
puts $handle $summary
close $handle
puts "timing: [string map {\n {, }} $summary]"
