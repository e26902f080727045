# Mallorca-DUC detailed route

set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# Route on the global guides, M1 only to reach pins
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Repair timing on the extracted wires, where the tool offers a step for it
if {$::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
  detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
foreach corner $corners {
  puts [format "detail_route: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Count what is left: router markers and antennas
set markers 0
if {[file exists $out_dir/route_drc.rpt]} {
  set handle [open $out_dir/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "detail_route: $markers router markers"
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/route.odb
puts "detail_route: wrote $out_dir/route.odb"
