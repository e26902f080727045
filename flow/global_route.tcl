# Mallorca-DUC global route

set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# Route signals on M2 to M7 and clocks from M4, keeping a share of each layer for the detailed router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair slew, setup and hold on the global routes, then route what changed. Repair slew and load
# with the test pins free, because the timer follows no edge through a net that the constraints hold
# constant, and the sign-off judges every net: an INVx1 ahead of ten inverters in the scan enable tree
# read 323 ps of slew there against a limit of 320 ps.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
read_constraints $::env(SDC_FILE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
  puts [format "global_route: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_clock_skew
report_design_area

write_db $out_dir/grt.odb
write_guides $out_dir/route.guide
puts "global_route: wrote $out_dir/grt.odb"
