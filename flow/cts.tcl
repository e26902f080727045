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

# Take the SRAM clock pins off the clock for now.
# The tree builder would give the macros a tree of their own and clock them far ahead of their registers.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set pin [$inst findITerm clk]
  lappend rams $inst
  set ram_clock [$pin getNet]
  $pin disconnect
}
puts "cts: [llength $rams] SRAM clock pins held off the tree"

# Note the registers that share the SRAMs' clock net, ahead of any gate
set free_registers {}
foreach iterm [$ram_clock getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend free_registers $inst
  }
}
puts "cts: [llength $free_registers] registers on [$ram_clock getName] with the SRAMs"

# Build both trees, the gated branches balanced with the free ones
set clock_buffers [lmap size $::env(CTS_BUFFER_SIZES) { string cat BUFx${size}_ASAP7_75t_$::env(CTS_BUFFER_VT) }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels {*}$::env(CTS_TOOL_ARGS)

# Move the root of the core clock to the middle of the core, on a site, for the detailed placement to legalize
set core [$block getCoreArea]
set site_width 54
set row_height 270
set middle_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) / 2 / $site_width) * $site_width}]
set middle_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / 2 / $row_height) * $row_height}]
set root [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
lassign [$root getLocation] x y
$root setLocation $middle_x $middle_y
puts [format "cts: root %s moved from %.1f %.1f to %.1f %.1f um" [$root getName] \
  [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$middle_x / 1000.0}] [expr {$middle_y / 1000.0}]]

# Hang each SRAM on the leaf net of the nearest free-running register
foreach ram $rams {
  set pin [$ram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach inst $free_registers {
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$here < $best_distance} {
      set best_distance $here
      set best $net
    }
  }
  $pin connect $best
  puts [format "cts: [$ram getName] clock on [$best getName], %.1f um away" [expr {$best_distance / 1000.0}]]
}

# Time the tree: propagated clocks and port budgets from the mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners with margin
repair_design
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
