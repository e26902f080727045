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

# List the gating checks, setup and hold at the enable of every clock gate
set handle [open $report a]
puts $handle "gating checks: gate, setup slack, hold slack (ps)"
set gating_worst 1e9
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == ENA"]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set gating_worst [expr {min($gating_worst, $setup, $hold)}]
  puts $handle [format "%-50s %8.1f %8.1f" [$inst getName] $setup $hold]
}
close $handle

# Add the summary at the end
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set summary [format "summary\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\ngating_worst_ps %.1f" \
  $setup_wns $setup_tns $hold_wns $gating_worst]
set handle [open $report a]
puts $handle $summary
close $handle
puts "timing: [string map {\n {, }} $summary]"
