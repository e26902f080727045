# Mallorca-DUC spare cells

source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/global.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Cells of one cluster, all RVT, in the order they are laid out
set cluster_cells {
  flop_0 SDFHx1 flop_1 SDFHx1
  inv_small INVx1 inv_large INVx3 buf_small BUFx2 buf_large BUFx4
  nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  xor2 XOR2x1 xnor2 XNOR2x1 ao22 AO22x1 aoi22 AOI22x1 oai22 OAI22x1
  tie_0 TIELOx1 tie_1 TIELOx1
}
set cluster_rows 2

# Find the free-running clock, the scan enable and the row pitch
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Measure a cluster, laid out in rows of about equal width
set total_width 0
dict for {kind cell} $cluster_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spare_cells: no cell $cell"
  }
  dict set masters $kind $master
  incr total_width [$master getWidth]
}
set row_width [expr {int(ceil(double($total_width) / $cluster_rows))}]
set cluster_width [expr {$row_width + 2 * [[dict get $masters flop_0] getWidth]}]
set cluster_height [expr {$cluster_rows * $row_height}]

# Collect the areas that take no cluster: macros with their halos and the keep-out
set margin [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
set barred {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend barred [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend barred [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc box_is_free {x1 y1 x2 y2} {
  global barred core
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    return 0
  }
  foreach box $barred {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

# Lay the grid over the core so that every point of a cell is within half a diagonal of a cluster
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
puts "spare_cells: grid of $columns x $rows, pitch [format %.2f [expr {$pitch_x / $dbu}]] x [format %.2f [expr {$pitch_y / $dbu}]] um"

# Try the grid point first, then places ever farther off it, up to half a pitch each way
set offsets {}
set step_x [expr {$cluster_width / 2}]
set step_y [expr {4 * $row_height}]
for {set shift_x [expr {-int($pitch_x / 2 / $step_x) * $step_x}]} {$shift_x <= $pitch_x / 2} {incr shift_x $step_x} {
  for {set shift_y [expr {-int($pitch_y / 2 / $step_y) * $step_y}]} {$shift_y <= $pitch_y / 2} {incr shift_y $step_y} {
    lappend offsets [list $shift_x $shift_y [expr {hypot($shift_x, $shift_y)}]]
  }
}
set offsets [lsort -real -index 2 $offsets]

# Place a cluster at each grid point, or at the nearest place off a macro and the keep-out
set clusters 0
set held_cells {}
set held_nets {}
set dropped 0
set spare_count 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set center_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set center_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set found 0
    foreach offset $offsets {
      lassign $offset shift_x shift_y
      set x1 [expr {$center_x + $shift_x - $cluster_width / 2}]
      set y1 [expr {$center_y + $shift_y - $cluster_height / 2}]
      set y1 [expr {[$core yMin] + (($y1 - [$core yMin]) / $row_height) * $row_height}]
      if {[box_is_free $x1 $y1 [expr {$x1 + $cluster_width}] [expr {$y1 + $cluster_height}]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      puts "spare_cells: no room near grid point $column,$row"
      incr dropped
      continue
    }

    # Create the cells side by side, row by row
    set prefix "spare_${column}_${row}"
    set x $x1
    set y $y1
    set instances {}
    dict for {kind master} $masters {
      if {$x + [$master getWidth] > $x1 + $row_width + [[dict get $masters flop_0] getWidth]} {
        set x $x1
        incr y $row_height
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set instances $kind $inst
      incr x [$master getWidth]
      incr spare_count
    }

    # Tie every logic input low, half the cluster on each tie cell
    set tie_nets {}
    foreach tie {tie_0 tie_1} {
      set net [odb::dbNet_create $block ${prefix}_${tie}_low]
      [[dict get $instances $tie] findITerm L] connect $net
      lappend tie_nets $net
      lappend held_nets $net
    }
    set input_index 0
    dict for {kind inst} $instances {
      if {[string match tie_* $kind]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match flop_* $kind] && $pin ne "D"} continue
        $iterm connect [lindex $tie_nets [expr {$input_index % 2}]]
        incr input_index
      }
    }

    # Clock and scan enable the flops like every other flop; the stitch puts them on a chain
    foreach kind {flop_0 flop_1} {
      set inst [dict get $instances $kind]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable_net
    }

    dict for {kind inst} $instances {
      if {![string match flop_* $kind]} {
        lappend held_cells $inst
      }
    }
    incr clusters
  }
}
puts "spare_cells: $clusters clusters, $dropped grid points dropped, $spare_count spare cells"

# Connect the new cells to the supplies
global_connect

# Keep the logic cells, ties and tie nets from repair; flops stay free for the tree builder
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

write_db $out_dir/spares.odb
puts "spare_cells: wrote $out_dir/spares.odb"
