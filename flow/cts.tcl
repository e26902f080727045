# Mallorca-DUC clock tree

set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/placed.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take each SRAM's clock gate off the clock for now. The tree builder would give the macros a tree of
# their own and clock them far ahead of their registers. Every macro must be clocked through a gate of
# its own, which drives that pin alone.
set rams {}
set ram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  if {[llength [[$pin getNet] getITerms]] != 2} {
    error "cts: the gate of [$inst getName] drives more than the macro's clock pin"
  }
  lappend rams $inst
  lappend ram_gates $gate
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength $rams] SRAM clock gates held off the tree"

# Size every bank's clock gate up to drive its own tree. Behind an ICGx1 the tree builder adds a
# buffer stage that no free branch has, and balances the whole tree against it, which cost a trial
# tree some 18 ps of insertion delay. An SRAM's gate keeps the ICGx1, as it drives only its driver.
set gate_cell [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $ram_gates $inst] >= 0} continue
  $inst swapMaster $gate_cell
}

# Build both trees, the gated branches balanced with the free ones. The leaves drive about 14 fF
# each, and a BUFx12f there takes about 10% off the clock power of a BUFx16f for some 11 ps of insertion delay.
set clock_buffers [lmap size $::env(CTS_BUFFER_SIZES) { string cat BUFx${size}_ASAP7_75t_$::env(CTS_BUFFER_VT) }]
set leaf_buffer BUFx$::env(CTS_LEAF_BUFFER_SIZE)_ASAP7_75t_$::env(CTS_BUFFER_VT)
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -sink_clustering_buffer $leaf_buffer \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -apply_ndr half {*}$::env(CTS_TOOL_ARGS)

# Hold the spare flops from repair now that they are clocked. They must stay RVT for a later ECO, and
# the setup repair swapped the last flop of a chain, which drives a scan output, to LVT.
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Keep the root where the tree builder centres it on the sinks, but no further from the clock pin on
# the south edge than the middle of the core. Moving it to the middle from the south lengthened the
# wire from the clock port and cost a trial tree some 4 ps of insertion delay. A root 12 um north of
# the middle cost the gated tree of release 2.1 some 7 ps, in the port wire and the southern branches.
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
lassign [$root getLocation] x y
set middle [expr {round(($::env(CORE_MARGIN) + $::env(CORE_HEIGHT) / 2.0) * [$block getDbUnitsPerMicron])}]
if {$y > $middle} {
  $root setLocation $x $middle
  detailed_placement
  lassign [$root getLocation] x y
}
puts [format "cts: root %s at %.1f %.1f um" [$root getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

# Find the free-running part of the tree of clk, ahead of every clock gate, with each net's depth
# below the clock port
set free_nets {}
set pending [list [[$block findBTerm clk] getNet] 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net depth]
  lappend free_nets $net $depth
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    }
  }
}
puts "cts: [expr {[llength $free_nets] / 2}] nets on the free-running tree of clk"

# Time the tree on its estimated wires
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
# Aim the SRAM clock pins later than the stated offset. Their taps lie up to 120 um away, and routed,
# such a pin came out from 4 ps later to 17 ps earlier, against the registers, than this estimate
# put it in three trial layouts.
set target [expr {$mean - $::env(SRAM_CLOCK_AIM)}]
puts [format "cts: registers of clk at %.1f ps on average, SRAM clock pins aimed at %.1f ps" $mean $target]

# Estimate the SRAMs' own leaves on M5 as well. The timer takes them for signal nets, and the
# platform's signal estimate put the pins 7 to 15 ps later than this one, so routed they came out
# early.
set_wire_rc -signal -layer M5

# Clock each SRAM from a tap of the free tree through its gate and a driver of its own. An ICGx1
# cannot drive the macro pin, which loads a leaf as much as some 50 registers, so the gate drives a
# buffer sized for the pin. Take the tap whose arrival puts the pin the stated offset ahead of the
# registers through gate and driver.
set sram_buffers [lmap size $::env(SRAM_CLOCK_BUFFER_SIZES) { string cat BUFx${size}_ASAP7_75t_$::env(CTS_BUFFER_VT) }]
set tap_reach [expr {$::env(SRAM_TAP_REACH) * 1000}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set index 0
foreach ram $rams gate $ram_gates {
  set pin [$ram findITerm clk]
  set gated_net [$pin getNet]
  lassign [$pin getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_buffers 0]] clkbuf_sram_${index}_clk]
  set net [odb::dbNet_create $block clknet_sram_${index}_clk]
  $net setSigType CLOCK
  $gated_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Rank the taps in reach by their arrival plus the gate, the driver and the wire
  set taps {}
  foreach {tap depth} $free_nets {
    set driver [$tap getFirstOutput]
    if {$depth ni $::env(SRAM_TAP_DEPTH) || $driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $tap_reach} continue
    set arrival [get_property [get_pins [$driver getName /]] arrival_max_rise]
    set estimate [expr {$arrival + $::env(SRAM_STAGE_ESTIMATE) + $::env(SRAM_WIRE_ESTIMATE) * $distance / 1000.0}]
    lappend taps [list $tap $x $y [expr {abs($estimate - $target)}]]
  }
  set taps [lrange [lsort -real -index 3 $taps] 0 5]
  if {[llength $taps] == 0} {
    error "cts: no tap at depth $::env(SRAM_TAP_DEPTH) within $::env(SRAM_TAP_REACH) um of [$ram getName]"
  }

  # Try each tap with each driver size, gate and driver side by side a fifth of the way from the
  # tap's driver to the pin, then the three best halfway and four fifths of the way
  set trials {}
  foreach entry $taps {
    lassign $entry tap x y
    foreach cell $sram_buffers {
      lappend trials [list $tap $x $y $cell 0.2]
    }
  }
  set results {}
  foreach pass {1 2} {
    foreach trial $trials {
      lassign $trial tap x y cell share
      set gate_x [expr {round($x + ($pin_x - $x) * $share)}]
      set gate_y [expr {round($y + ($pin_y - $y) * $share)}]
      $gate setLocation $gate_x $gate_y
      $gate setPlacementStatus PLACED
      $buffer setLocation [expr {$gate_x + 6 * $site_width}] $gate_y
      $buffer setPlacementStatus PLACED
      set input [$gate findITerm CLK]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $tap
      replace_cell [$buffer getName] $cell
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$pin getName /]] arrival_max_rise]
      puts [format "cts: %s from %s by %s at %.1f of the way arrives at %.1f ps" [$ram getName] \
        [$tap getName] $cell $share $arrival]
      lappend results [list $tap $x $y $cell $share [expr {abs($arrival - $target)}] $gate_x $gate_y $arrival]
    }
    set results [lsort -real -index 5 $results]
    set trials {}
    foreach result [lrange $results 0 2] {
      lassign $result tap x y cell
      lappend trials [list $tap $x $y $cell 0.5] [list $tap $x $y $cell 0.8]
    }
  }
  lassign [lindex $results 0] tap x y cell share miss gate_x gate_y arrival
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $tap
  $gate setLocation $gate_x $gate_y
  $buffer setLocation [expr {$gate_x + 6 * $site_width}] $gate_y
  replace_cell [$buffer getName] $cell
  puts [format "cts: %s through %s and %s from %s, %.1f ps, %+.1f ps from the registers' mean" \
    [$ram getName] [$gate getName] $cell [$tap getName] $arrival [expr {$arrival - $mean}]]
  foreach object [list $gate $buffer $gated_net $net] {
    $object setDoNotTouch 1
  }
  incr index
}

# Restore the platform's estimate of signal wires
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Route the whole trunk of both trees at double spacing, with the rule that the tree builder gives
# its upper levels. Trunk nets are long and each carries the edge of a whole branch, so coupling on
# them would move many registers at once. Leaf nets keep the default rule, because they are short
# and reach the register pins through the crowded lower layers.
set trunk_rule [$block findNonDefaultRule CTS_NDR_0]
if {$trunk_rule eq "NULL"} {
  error "cts: the tree builder made no non-default rule"
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set loads 0
  set clock_cells 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set clock_cells 0
    }
  }
  if {$loads > 0 && $clock_cells} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "cts: $trunk_nets more trunk nets at double spacing"

# Time the whole tree: propagated clocks and port budgets from the mean arrival
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair slew and load with the test pins free, as after the global route, then setup, then hold at
# both corners with margin
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner $corners {
  puts [format "cts: %s corner, setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_clock_skew
report_design_area

write_db $out_dir/cts.odb
puts "cts: wrote $out_dir/cts.odb"
