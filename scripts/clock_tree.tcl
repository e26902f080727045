# Mallorca-DUC clock tree budget

set insertion_budget 250.0
set skew_budget 25.0
set skew_aim 20.0
set port_budget 30.0
foreach name {SRAM_CLOCK_OFFSET SRAM_CLOCK_TOLERANCE DESIGN_NETLIST DESIGN_SPEF} {
  if {![info exists ::env($name)]} {
    puts "clock_tree: FAIL, $name is not set"
    exit 1
  }
}
set sram_offset [expr {-$::env(SRAM_CLOCK_OFFSET)}]
set sram_tolerance $::env(SRAM_CLOCK_TOLERANCE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Read the corner, the routed netlist and its parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(DESIGN_NETLIST)
link_design duc
read_spef $::env(DESIGN_SPEF)
set ::clock_tree_built 1
# Take the grade that DESIGN_SDC names, the 1.25 GHz one by default
if {[info exists ::env(DESIGN_SDC)]} {
  read_sdc $::env(DESIGN_SDC)
} else {
  read_sdc constraints/func_1g25.sdc
}
puts "clock_tree: $::env(DESIGN_NETLIST) with $::env(DESIGN_SPEF) at $corner"
puts "clock_tree: late arrival of the rising edge, 5% late derate, the sign-off's driver at the clock ports"

# Take the late arrival at every register and SRAM clock pin
report_checks -path_delay max -group_path_count 1 > /dev/null
proc arrivals {clock} {
  set registers {}
  set rams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock_tree: FAIL, no arrival at [get_full_name $pin]"
      exit 1
    }
    if {$master eq "fakeram_256x64"} {
      dict set rams [get_full_name $cell] $arrival
    } else {
      dict set registers [get_full_name $cell] $arrival
    }
  }
  return [list $registers $rams]
}

# Sum up the registers of a clock
proc spread {clock registers} {
  set values [dict values $registers]
  set count [llength $values]
  if {$count == 0} {
    puts "clock_tree: FAIL, no register of $clock found"
    exit 1
  }
  set order [lsort -real -stride 2 -index 1 $registers]
  lassign [lrange $order 0 1] earliest_name earliest
  lassign [lrange $order end-1 end] latest_name latest
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "clock_tree: %d registers of %s, arrival %.1f ps (%s) to %.1f ps (%s), mean %.1f ps" \
    $count $clock $earliest $earliest_name $latest $latest_name $mean]
  return [list $earliest $latest $mean]
}

lassign [arrivals clk] registers rams
lassign [spread clk $registers] earliest latest mean
set skew [expr {$latest - $earliest}]
lassign [arrivals reg_clk] port_registers port_rams
lassign [spread reg_clk $port_registers] port_earliest port_latest port_mean

# Place each SRAM clock pin against the registers' mean. The offset is stated at SS, where the
# tree is slowest, and shrinks with the cells' delay at FF.
set sram_misses 0
if {[dict size $rams] != 4} {
  puts "clock_tree: FAIL, found [dict size $rams] SRAM clock pins on clk, expected 4"
  exit 1
}
set insertion $latest
dict for {name arrival} $rams {
  set offset [expr {$arrival - $mean}]
  set verdict within
  if {$corner ne "SS"} {
    set verdict "reported, judged at SS"
  } elseif {abs($offset - $sram_offset) > $sram_tolerance} {
    set verdict outside
    incr sram_misses
  }
  puts [format "clock_tree: SRAM %s at %.1f ps, %+.1f ps from the mean, %s %+.0f +/- %.0f ps" \
    $name $arrival $offset $verdict $sram_offset $sram_tolerance]
  set insertion [expr {max($insertion, $arrival)}]
}
puts [format "clock_tree: insertion delay %.1f ps (budget %.0f), skew of clk over registers %.1f ps (budget %.0f, aim %.0f)" \
  $insertion $insertion_budget $skew $skew_budget $skew_aim]
puts [format "clock_tree: reg_clk insertion delay %.1f ps, skew %.1f ps" $port_latest [expr {$port_latest - $port_earliest}]]

# Find the registers behind the west inputs and ahead of the DAC bus
set edge_registers {}
foreach path [find_timing_paths -from [get_ports {band_* frame_strobe}] -group_path_count 1000 -endpoint_path_count 1] {
  lappend edge_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -to [get_ports dac_*] -group_path_count 1000 -endpoint_path_count 1] {
  lappend edge_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set edge_registers [lsort -unique $edge_registers]

# Hold their arrival to the mean
set furthest 0.0
set furthest_name ""
foreach name $edge_registers {
  if {![dict exists $registers $name]} continue
  set offset [expr {[dict get $registers $name] - $mean}]
  if {abs($offset) > abs($furthest)} {
    set furthest $offset
    set furthest_name $name
  }
}
puts [format "clock_tree: %d port registers, furthest %+.1f ps from the mean (%s), target %.0f" \
  [llength $edge_registers] $furthest $furthest_name $port_budget]

# Follow each SRAM clock pin back to its gate: a driver of its own, then a gate that drives that
# driver alone
set sram_gates {}
foreach ram [dict keys $rams] {
  set pin [get_pins -of_objects [get_cells $ram] -filter "lib_pin_name == clk"]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set driver_master [get_property $driver ref_name]
  set driver_input [get_pins -of_objects $driver -filter "direction == input"]
  set gate_pin [get_pins -quiet -of_objects [get_nets -of_objects $driver_input] -filter "direction == output"]
  set gate [get_cells -quiet -of_objects $gate_pin]
  set gate_master [expr {[llength $gate] == 1 ? [get_property $gate ref_name] : ""}]
  set gate_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $gate_pin] -filter "direction == input"]]
  set gate_name [expr {[llength $gate] == 1 ? [get_full_name $gate] : "none"}]
  if {![string match BUF* $driver_master] || ![string match ICG* $gate_master] || $gate_loads != 1 || \
      [dict exists $sram_gates $gate_name]} {
    puts "clock_tree: FAIL, SRAM $ram is driven by [get_full_name $driver] ($driver_master), not by a driver of\
      its own behind a gate of its own (gate $gate_name, $gate_loads loads)"
    exit 1
  }
  dict set sram_gates $gate_name $ram
  puts "clock_tree: SRAM $ram clocked through gate $gate_name and driver [get_full_name $driver] ($driver_master)"
}

# Walk both trees from their ports through buffers, inverters and clock gates, and count the gates
# ahead of each cell
set clock_cells {}
set gates_ahead {}
set gate_chains {}
set pending [list {*}[get_nets {clk reg_clk}]]
if {[llength $pending] != 2} {
  puts "clock_tree: FAIL, the nets of the clock ports are missing"
  exit 1
}
set pending [list [lindex $pending 0] 0 [lindex $pending 1] 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net ahead]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} continue
    if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name]} continue
    dict set clock_cells $name $master
    set below $ahead
    if {[string match ICG* $master]} {
      if {$ahead > 0} {
        lappend gate_chains $name
      }
      incr below
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    foreach output_net [get_nets -quiet -of_objects $outputs] {
      lappend pending $output_net $below
    }
  }
}
set gate_count [llength [lsearch -all -regexp [dict values $clock_cells] {^ICG}]]
puts [format "clock_tree: %d clock gates on the trees, %d of them at SRAMs, %d behind another gate" \
  $gate_count [dict size $sram_gates] [llength $gate_chains]]
foreach ram_gate [dict keys $sram_gates] {
  if {![dict exists $clock_cells $ram_gate]} {
    puts "clock_tree: FAIL, the gate $ram_gate of an SRAM is not on the tree of clk"
    exit 1
  }
}
set by_vt [dict create R 0 L 0 SL 0]
set slvt_cells {}
dict for {name master} $clock_cells {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    puts "clock_tree: FAIL, unknown threshold of $name ($master)"
    exit 1
  }
  dict incr by_vt $vt
  if {$vt eq "SL"} {
    lappend slvt_cells $name
  }
}
puts [format "clock_tree: %d cells drive clock nets, RVT %d, LVT %d, SLVT %d" [dict size $clock_cells] \
  [dict get $by_vt R] [dict get $by_vt L] [dict get $by_vt SL]]

# Judge the budgets
set misses {}
if {$insertion > $insertion_budget} {
  lappend misses "insertion delay"
}
if {$skew > $skew_budget} {
  lappend misses "skew"
}
if {abs($furthest) > $port_budget} {
  lappend misses "port registers"
}
if {$sram_misses > 0} {
  lappend misses "SRAM offset"
}
if {[llength $slvt_cells] > 0} {
  lappend misses "SLVT clock cells"
}
if {[llength $gate_chains] > 0} {
  lappend misses "gates behind gates ([join $gate_chains {, }])"
}
if {[llength $misses] > 0} {
  puts "clock_tree: FAIL, over budget: [join $misses {, }]"
  exit 1
}
puts "clock_tree: PASS"
