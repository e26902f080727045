# Mallorca-DUC floorplan

source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# Count the area, each flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.1f um2 with %d flops at scan area, macros %.1f um2" $cell_area $flop_count $macro_area]

# Size the core at the target utilization and aspect, unless the outline is frozen
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
  set core_height [expr {$core_area / $core_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Lay out die, core, rows, tracks and routing layers
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the coefficient SRAMs, first pair north, second south, back to back
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort $rams]
if {[llength $rams] != 4} {
  error "floorplan: found [llength $rams] fakeram_256x64 instances, expected 4"
}
set ram_master [$db findMaster fakeram_256x64]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set west_x [expr {$margin + round($::env(MACRO_WEST_GAP) / $site_width) * $site_width}]
set east_x [expr {$west_x + $ram_width}]

# Snap each pair onto the M4 tracks, which its pins must meet to be routed.
# The north pair then stands up to one track pitch below the top of the core.
set track_offset 0.012
set track_pitch 0.048
set pin_box [[$ram_master findMTerm clk] getBBox]
set pin_middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set north_y [expr {floor(($margin + $core_height - $ram_height + $pin_middle - $track_offset) / $track_pitch) \
  * $track_pitch - $pin_middle + $track_offset}]
set south_y [expr {ceil(($margin + $pin_middle - $track_offset) / $track_pitch - 1e-6) * $track_pitch - $pin_middle + $track_offset}]
set north_y [expr {round($north_y * $dbu) / double($dbu)}]
set south_y [expr {round($south_y * $dbu) / double($dbu)}]
foreach name $rams x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
    orient {R0 MY R0 MY} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "floorplan: $name at $x $y $orient"
}

# Check each SRAM lies in the core, on the manufacturing grid, clear of the others
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set boxes {}
foreach name $rams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "floorplan: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "floorplan: $name has orientation [$inst getOrient]"
  }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] \
        && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      error "floorplan: $name overlaps another SRAM"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Block the monitor keep-out for cells and for M1 to M5
set keepout $::env(KEEPOUT_SIZE)
set keepout_box [list [expr {$die_width - $keepout}] 0 $die_width $keepout]
create_blockage -region $keepout_box
lassign [lmap value $keepout_box { expr {round($value * $dbu)} }] x1 y1 x2 y2
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Cut the rows out of the keep-out
set keepout_left [expr {round(($die_width - $keepout) * $dbu)}]
set keepout_top [expr {round($keepout * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_left} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set name [$row getName]
  set sites [expr {($keepout_left - [lindex $origin 0]) / $site_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_dbu
}

# Cut rows round the SRAMs, then add end caps and taps
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, M5 straps and the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -pitch $::env(M5_STRAP_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Widen the V6 and V8 cut pitch beyond the via rules, as the DRC deck asks.
# Keep the stacks from M5 to M8 to eight rows of cuts, because their M6 pads may be at most 0.64 um tall.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 supply stripes to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Fix every pin where release 2.0 has it, so that the top level swaps the block in its footprint.
# The file holds release 2.0's pins, which were placed by edge: band A above band B on the west
# edge, the DAC bus on the east edge from sample 0 beside the keep-out, the register port on the
# north edge east of the SRAMs, and the clock, resets and test pins on the south edge.
source $::env(FLOW_DIR)/pins.tcl

# Check the grid and the macros
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "floorplan: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $out_dir/floorplan.odb
puts "floorplan: wrote $out_dir/floorplan.odb"
