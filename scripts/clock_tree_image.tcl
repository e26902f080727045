# Mallorca-DUC clock tree dump

set clock_port clk
set sram_master fakeram_256x64
set sram_count 4

proc fail {message} {
  puts "clock_tree_image: FAIL, $message"
  exit 1
}

proc microns {value} {
  format %.3f [expr {$value / 1000.0}]
}

# Write one CSV row, quoting the fields that need it
proc write_row {channel fields} {
  set quoted {}
  foreach field $fields {
    if {[regexp {[",]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  puts $channel [join $quoted ,]
}

proc write_box {channel kind name box} {
  write_row $channel [list $kind "" $name "" "" "" "" "" "" "" \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Check the inputs
if {![info exists ::env(DESIGN_DEF)] || ![info exists ::env(CLOCK_TREE_CSV)]} {
  fail "set DESIGN_DEF to the routed DEF or ODB and CLOCK_TREE_CSV to the table to write"
}
set design $::env(DESIGN_DEF)
set table $::env(CLOCK_TREE_CSV)
if {![file readable $design]} {
  fail "cannot read $design"
}

# Read the routed design. The router's .odb files can carry a newer schema than openroad reads, so the
# routed DEF is the usual input.
puts "clock_tree_image: reading $design"
if {[file extension $design] eq ".odb"} {
  if {[catch {read_db $design} message]} {
    fail "cannot read $design ($message), give the routed DEF instead"
  }
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $platform/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/$sram_master.lef
  if {[catch {read_def $design} message]} {
    fail "cannot read $design ($message)"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no block"
}
puts "clock_tree_image: block [$block getName] with [llength [$block getInsts]] instances"

# Find the clock port and its net
set port [$block findBTerm $clock_port]
if {$port eq "NULL"} {
  fail "no port $clock_port in $design"
}
set root_net [$port getNet]
if {$root_net eq "NULL" || [llength [$root_net getITerms]] == 0} {
  fail "port $clock_port drives no net with loads in $design"
}
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# Trace the tree level by level, through buffers, inverters and clock gates
set tree {}
set sinks {}
set level 1
set queue [list $root_net $clock_port]
set seen [dict create [$root_net getName] 1]
while {[llength $queue] > 0} {
  set next {}
  foreach {net driver} $queue {
    set fanout [expr {[llength [$net getITerms]] - ($driver eq $clock_port ? 0 : 1)}]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
        dict set tree [$inst getName] [list $inst $kind $level $driver [$net getName] $fanout]
        foreach output [$inst getITerms] {
          set output_net [$output getNet]
          if {![$output isOutputSignal] || $output_net eq "NULL" || [dict exists $seen [$output_net getName]]} continue
          dict set seen [$output_net getName] 1
          lappend next $output_net [$inst getName]
        }
      } elseif {$master eq $sram_master && $pin eq "clk"} {
        lappend sinks [list $inst sram $level $driver [$net getName] $fanout $load]
      } elseif {$pin eq "CLK"} {
        lappend sinks [list $inst register $level $driver [$net getName] $fanout $load]
      } else {
        puts "clock_tree_image: warning, $clock_port reaches pin $pin of [$inst getName] ($master)"
        lappend sinks [list $inst other $level $driver [$net getName] $fanout $load]
      }
    }
  }
  set queue $next
  incr level
}
set levels [expr {$level - 2}]

# Count the sinks and mark the drivers of registers and SRAMs
set counts [dict create register 0 sram 0 other 0]
set drives [dict create]
foreach sink $sinks {
  lassign $sink inst kind level driver
  dict incr counts $kind
  dict lappend drives $driver $kind
}
set registers [dict get $counts register]
set srams [dict get $counts sram]
puts "clock_tree_image: [dict size $tree] tree cells in $levels levels, $registers registers, $srams SRAMs"
if {$registers == 0} {
  fail "$clock_port reaches no register clock pin"
}
if {$srams != $sram_count} {
  fail "$clock_port reaches $srams $sram_master clock pins, not $sram_count"
}

# Write the die, the core and the keep-out in the south-east corner
file mkdir [file dirname $table]
set channel [open $table w]
write_row $channel {kind role name master level x y driver net fanout xmin ymin xmax ymax}
set die [$block getDieArea]
write_box $channel die [$block getName] $die
write_box $channel core [$block getName] [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    write_box $channel keepout "" $box
  }
}

# Write the port
write_row $channel [list port "" $clock_port "" 0 [microns $port_x] [microns $port_y] "" [$root_net getName] \
  [llength [$root_net getITerms]] "" "" "" ""]

# Call a tree cell a leaf when it drives registers, an SRAM driver when it drives SRAMs alone
set roles [dict create trunk 0 leaf 0 sram 0]
dict for {name cell} $tree {
  lassign $cell inst kind level driver net fanout
  set loads [expr {[dict exists $drives $name] ? [dict get $drives $name] : {}}]
  if {"register" in $loads || "other" in $loads} {
    set role leaf
  } elseif {"sram" in $loads} {
    set role sram
  } else {
    set role trunk
  }
  dict incr roles $role
  set box [$inst getBBox]
  write_row $channel [list $kind $role $name [[$inst getMaster] getName] $level \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    $driver $net $fanout "" "" "" ""]
}
foreach sink $sinks {
  lassign $sink inst kind level driver net fanout load
  set box [$inst getBBox]
  lassign [$load getAvgXY] found x y
  if {!$found} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  write_row $channel [list $kind "" [$inst getName] [[$inst getMaster] getName] $level [microns $x] [microns $y] \
    $driver $net $fanout [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $channel
puts "clock_tree_image: [dict get $roles trunk] trunk cells, [dict get $roles leaf] leaf drivers,\
  [dict get $roles sram] SRAM drivers without registers"
puts "clock_tree_image: wrote $table"
