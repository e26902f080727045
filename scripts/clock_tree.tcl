# Mallorca-DUC clock tree budget

set insertion_budget 250.0
set skew_budget 25.0
set port_budget 30.0

# Read the slow corner, the routed netlist and its parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(DESIGN_NETLIST)
link_design duc
read_spef $::env(DESIGN_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "clock_tree: $::env(DESIGN_NETLIST) with $::env(DESIGN_SPEF) at SS"

# Take the late arrival of clk at every register and SRAM
report_checks -path_delay max -group_path_count 1 > /dev/null
set arrival {}
set sinks [all_registers -clock clk -clock_pins]
set sinks [concat $sinks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]]
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict set arrival [get_full_name $cell] [get_property $pin arrival_max_rise]
}
set values [dict values $arrival]
set count [llength $values]
if {$count == 0} {
  puts "clock_tree: FAIL, no register of clk found"
  exit 1
}
set order [lsort -real -stride 2 -index 1 $arrival]
lassign [lrange $order 0 1] earliest_name earliest
lassign [lrange $order end-1 end] latest_name latest
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
set skew [expr {$latest - $earliest}]
puts [format "clock_tree: %d sinks of clk, arrival %.1f ps (%s) to %.1f ps (%s), mean %.1f ps" \
  $count $earliest $earliest_name $latest $latest_name $mean]
puts [format "clock_tree: insertion delay %.1f ps (budget %.0f), skew %.1f ps (budget %.0f)" \
  $latest $insertion_budget $skew $skew_budget]

# Find the registers behind the west inputs and ahead of the DAC bus
set port_registers {}
foreach path [find_timing_paths -from [get_ports {band_* frame_strobe}] -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [get_ports dac_*] -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers [lsort -unique $port_registers]

# Hold their arrival to the mean
set furthest 0.0
set furthest_name ""
foreach name $port_registers {
  if {![dict exists $arrival $name]} continue
  set offset [expr {[dict get $arrival $name] - $mean}]
  if {abs($offset) > abs($furthest)} {
    set furthest $offset
    set furthest_name $name
  }
}
puts [format "clock_tree: %d port registers, furthest %+.1f ps from the mean (%s), target %.0f" \
  [llength $port_registers] $furthest $furthest_name $port_budget]

# Judge the budgets
set misses {}
if {$latest > $insertion_budget} {
  lappend misses "insertion delay"
}
if {$skew > $skew_budget} {
  lappend misses "skew"
}
if {abs($furthest) > $port_budget} {
  lappend misses "port registers"
}
if {[llength $misses] > 0} {
  puts "clock_tree: FAIL, over budget: [join $misses {, }]"
  exit 1
}
puts "clock_tree: PASS"
