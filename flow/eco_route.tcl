# Mallorca-DUC ECO route

set start [clock milliseconds]
proc progress {message} {
  puts [format "eco_route: %6.1f s, %s" [expr {([clock milliseconds] - $::start) / 1000.0}] $message]
}

# Read the edited design
source $::env(FLOW_DIR)/kit.tcl
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
progress "read $::env(ECO_DEF), $cell_count cells"

# Read the changed nets and drop their wiring
set changed [dict create]
set handle [open $::env(ECO_NETS)]
foreach name [split [read $handle] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: changed net $name is not in the design"
  }
  if {[$net isSpecial]} {
    error "eco_route: changed net $name is a special net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set changed $name $net
}
close $handle
progress "[dict size $changed] changed nets"

# Block the extra spacing of non-default rules
# The router reads no non-default rule on special wiring, so each rule path of a held net gets a
# blockage grown by the rule's extra spacing. Tapered paths near pins keep the default spacing.
proc block_rule_box {layer x1 y1 x2 y2} {
  set grow 0
  if {[dict exists $::extra_spacing [$layer getName]]} {
    set grow [dict get $::extra_spacing [$layer getName]]
  }
  if {$grow == 0} {
    return
  }
  set blockage [odb::dbObstruction_create $::block $layer \
    [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  lappend ::rule_blockages $blockage
}

set decoder [odb::dbWireDecoder]
set rule_blockages {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set extra_spacing [dict create]
  set rule_width [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set rule_width [$layer getName] [$layer getWidth]
  }
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    dict set extra_spacing [$layer getName] [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    dict set rule_width [$layer getName] [$layer_rule getWidth]
  }

  # Walk rule paths, tapers left out
  $decoder begin [$net getWire]
  set on_rule 0
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set on_rule 0
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set on_rule 1
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set layer [$decoder getLayer]
      set half [expr {[dict get $rule_width [$layer getName]] / 2}]
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$on_rule && $point ne ""} {
        lassign $point last_x last_y last_extension
        if {$y == $last_y} {
          set left [expr {min($x - $extension, $last_x - $last_extension)}]
          set right [expr {max($x + $extension, $last_x + $last_extension)}]
          block_rule_box $layer $left [expr {$y - $half}] $right [expr {$y + $half}]
        } else {
          set bottom [expr {min($y - $extension, $last_y - $last_extension)}]
          set top [expr {max($y + $extension, $last_y + $last_extension)}]
          block_rule_box $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top
        }
      }
      set point [list $x $y $extension]
    } elseif {$on_rule && $opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $point x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [dict exists $extra_spacing [$layer getName]]} {
          block_rule_box $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      }
      set point [list $x $y [expr {[dict get $rule_width [[$decoder getLayer] getName]] / 2}]]
    } elseif {$on_rule && $opcode == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x1 y1 x2 y2
      lassign $point x y
      block_rule_box [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
  }
}
progress "[llength $rule_blockages] blockages around the wires of nets with a non-default rule"

# Hold every other net as special wiring
# The router moves the regular wires of other nets to make way, FIXED ones too, but never special
# wiring. Each shape is copied as drawn, with its width, end extension, patches and vias.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
progress "held $held nets as special wiring, $held_shapes shapes"

# Stop on other unwired nets
if {[llength $open_nets] > 0} {
  error "eco_route: [llength $open_nets] nets outside the list have no wiring, such as [lindex $open_nets 0]"
}

# Route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -verbose
progress "global route done"

# Route in detail
set drc_report [file rootname $::env(ECO_ROUTED_DEF)]_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
progress "detailed route done"

# Count router violations on changed nets
# The rule blockages overlap their own nets, so the router's total also counts violations between
# held wiring and blockages, which never reach the output.
set markers 0
set changed_markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach sources [regexp -all -inline -line {^\s*srcs:.*$} [read $handle]] {
    incr markers
    foreach source [regexp -all -inline {net:\S+} $sources] {
      if {[dict exists $changed [string range $source 4 end]]} {
        incr changed_markers
        break
      }
    }
  }
  close $handle
}
puts "eco_route: router reports $markers violations, $changed_markers of them on changed nets"

# Check again without the blockages
foreach obstruction $rule_blockages {
  odb::dbObstruction_destroy $obstruction
}
set check_report [file rootname $::env(ECO_ROUTED_DEF)]_check.rpt
drt::check_drc -output_file $check_report
set handle [open $check_report]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco_route: $violations violations in the routed design without the rule blockages"

# Check antennas on changed nets
set antennas 0
dict for {name net} $changed {
  incr antennas [check_antennas -net $name]
}
puts "eco_route: $antennas antenna violations on changed nets"

# Check wiring and cell count
set unrouted {}
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "eco_route: [llength $unrouted] changed nets left unrouted"
foreach name $unrouted {
  puts "eco_route: $name has no wiring"
}
set cells_after [llength [$block getInsts]]
if {$cells_after != $cell_count} {
  puts "eco_route: the router changed the cell count from $cell_count to $cells_after"
}

write_def $::env(ECO_ROUTED_DEF)
progress "wrote $::env(ECO_ROUTED_DEF)"

if {$changed_markers > 0 || $violations > 0 || $antennas > 0 || [llength $unrouted] > 0
    || $cells_after != $cell_count} {
  puts "eco_route: FAILED"
  exit 1
}
