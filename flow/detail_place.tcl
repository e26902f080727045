# Mallorca-DUC detailed placement

source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/stitched.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Buffer the ports, then repair slew and load, scan enable included
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
global_connect

# Legalize and improve the placement
detailed_placement
improve_placement
check_placement -verbose

# Stop on unconstrained endpoints
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "detail_place: the constraints leave gaps"
}

# Stop on supply pins off the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "detail_place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $out_dir/placed.odb
write_def $out_dir/placed.def
write_verilog $out_dir/placed.v
puts "detail_place: wrote $out_dir/placed.odb, placed.def and placed.v"
