# Mallorca-DUC leakage recovery

set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# Read the routed parasitics at each corner
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}

# Count the standard cells of each threshold, taps and fill aside
proc vt_mix {} {
  set count [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr count $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $count]]
  return [format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" \
    [expr {100.0 * [dict get $count R] / $total}] [expr {100.0 * [dict get $count L] / $total}] \
    [expr {100.0 * [dict get $count SL] / $total}] $total]
}

proc report_round {label} {
  puts [format "recover: %s, setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %s" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] [vt_mix]]
}

report_round "before"
set slew_before [sta::max_slew_violation_count]
set capacitance_before [sta::max_capacitance_violation_count]

# Find the cells that may move up a threshold. Cells that drive clock nets stay as they are: an LVT
# leaf swapped to RVT moves some 30 registers by about 10 ps at SS while the data paths behind them
# still pass the guards, and a swapped trunk cell moves whole branches and the insertion delay.
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [string match FILLER* $master]} continue
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {!$clock_driver} {
    lappend candidates [$inst getName]
  }
}
puts "recover: [llength $candidates] LVT and SLVT cells off the clock tree"

# Worst setup and hold slack at the outputs of the named cells, over both corners
proc output_slacks {names} {
  set slacks [dict create]
  foreach pin [get_pins -of_objects [get_cells $names] -filter "direction == output"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || $setup > 1e6} {
      set setup 1e6
    }
    if {![string is double -strict $hold] || $hold > 1e6} {
      set hold 1e6
    }
    if {[dict exists $slacks $name]} {
      lassign [dict get $slacks $name] worst_setup worst_hold
      set setup [expr {min($setup, $worst_setup)}]
      set hold [expr {min($hold, $worst_hold)}]
    }
    dict set slacks $name [list $setup $hold]
  }
  return $slacks
}

# Margins on the flow's own timing, which read 3 ps under sign-off's setup slack on the routed design
set setup_margin 10.0
set hold_margin 5.0

# Move cells up one threshold a round, the most slack first, and take back every swap that left a
# cell under a margin. A cell taken back keeps its threshold from then on.
array set held {}
foreach guard {200 150 110 80 60 45 35 28 22 18 15 12} {
  set slacks [output_slacks $candidates]
  set order {}
  foreach name $candidates {
    if {[dict exists $slacks $name]} {
      lappend order [list $name [lindex [dict get $slacks $name] 0]]
    }
  }
  set order [lsort -real -decreasing -index 1 $order]
  set swapped [dict create]
  foreach entry $order {
    lassign $entry name setup
    if {$setup < $guard} break
    set master [get_property [get_cells $name] ref_name]
    regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt
    set next $stem[dict get {SL L L R} $vt]
    if {[llength [get_lib_cells -quiet $next]] == 0} {
      set held($name) 1
      continue
    }
    replace_cell $name $next
    dict set swapped $name $master
  }

  # Take back the swaps on paths under a margin
  set taken_back 0
  if {[dict size $swapped] > 0} {
    dict for {name setup_hold} [output_slacks [dict keys $swapped]] {
      lassign $setup_hold setup hold
      if {$setup < $setup_margin || $hold < $hold_margin} {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        set held($name) 1
        incr taken_back
      }
    }
  }

  # Take back the whole round if a limit still fails
  if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin
      || [sta::max_slew_violation_count] > $slew_before
      || [sta::max_capacitance_violation_count] > $capacitance_before} {
    dict for {name master} $swapped {
      replace_cell $name $master
      set held($name) 1
    }
    puts "recover: guard $guard ps, round taken back"
    set swapped [dict create]
  }

  # Keep the cells that can still move up
  set candidates [lmap name $candidates {
    if {[info exists held($name)] || [string match *_R [get_property [get_cells $name] ref_name]]} continue
    set name
  }]
  report_round [format "guard %d ps, %d swapped, %d taken back, %d left" $guard [dict size $swapped] \
    $taken_back [llength $candidates]]
}

# Report the limits after recovery
puts [format "recover: slew violations %d before, %d after; capacitance violations %d before, %d after" \
  $slew_before [sta::max_slew_violation_count] $capacitance_before [sta::max_capacitance_violation_count]]
set report $out_dir/recovered_timing.txt
report_checks -path_delay max -group_path_count 10 -format summary -digits 1 > $report
report_checks -path_delay max -path_group clk -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format summary -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
foreach corner $corners {
  puts [format "recover: %s corner, setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Write the recovered database, whose wires are those of the final one
write_db $out_dir/recovered.odb
write_def $out_dir/recovered.def
write_verilog -remove_cells {FILLER*} $out_dir/recovered.v
puts "recover: wrote $out_dir/recovered.odb, recovered.def and recovered.v"
