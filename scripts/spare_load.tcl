# Mallorca-DUC spare cells' leakage and clock load

foreach name {DESIGN_NETLIST CORNER} {
  if {![info exists ::env($name)]} {
    puts "spare_load: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)

# Read the corner and the netlist
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(DESIGN_NETLIST)
link_design duc
set ::clock_tree_built 1
# Take the grade that DESIGN_SDC names, the 1.25 GHz one by default
if {[info exists ::env(DESIGN_SDC)]} {
  read_sdc $::env(DESIGN_SDC)
} else {
  read_sdc constraints/func_1g25.sdc
}
puts "spare_load: $::env(DESIGN_NETLIST) at $corner"

# Add up the spare cells' leakage on the power check's basis, and the whole design's beside it
set spares [get_cells spare_*]
if {![llength $spares]} {
  puts "spare_load: FAIL, no spare cell"
  exit 1
}
sta::redirect_string_begin
report_power -instances $spares -digits 9
set table [sta::redirect_string_end]
set spare_leakage 0.0
set rows 0
foreach line [split $table "\n"] {
  if {[llength $line] == 5 && [string match spare_* [lindex $line 4]]} {
    set spare_leakage [expr {$spare_leakage + [lindex $line 2]}]
    incr rows
  }
}
if {$rows != [llength $spares]} {
  puts "spare_load: FAIL, read $rows of [llength $spares] spare cells' power"
  exit 1
}
sta::redirect_string_begin
report_power -digits 9
set total [sta::redirect_string_end]
regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $total -> design_leakage
set spare_leakage [expr {$spare_leakage * 1e6}]
set design_leakage [expr {$design_leakage * 1e6}]
puts [format "spare_load: %d spare cells, leakage %.3f uW at %s (%.2f%% of the design's %.1f uW)" \
  [llength $spares] $spare_leakage $corner [expr {100.0 * $spare_leakage / $design_leakage}] $design_leakage]

# Add up the clock pin capacitance of the spare flops
set flops [get_cells -quiet -filter "ref_name =~ SDFH*" spare_*]
set load 0.0
foreach flop $flops {
  set pin [lindex [get_lib_pins */[get_property $flop ref_name]/CLK] 0]
  set load [expr {$load + [get_property $pin capacitance]}]
}
puts [format "spare_load: %d spare flops load the clock tree with %.1f fF" [llength $flops] $load]
