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

# Place each bank's clock gate at the centre of the pins that it clocks, so that the tree below it
# stays short and the leaves that it stops lie beside it. An SRAM's gate goes beside the macro's clock
# pin for now; the clock tree moves it to its tap. The gate of a band path clocks over a thousand
# registers through a deep tree of its own, so it stays where global placement put it, near the root,
# to avoid lengthening every branch of the tree that is balanced against it.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > 512} continue
  set sinks 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    incr sinks
    incr sum_x $x
    incr sum_y $y
  }
  if {$sinks == 0} {
    error "detail_place: clock gate [$inst getName] clocks nothing"
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  $inst setLocation $x $y
  puts [format "detail_place: gate %s at the centre of %d pins, moved %.1f um" [$inst getName] $sinks \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]]
}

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
