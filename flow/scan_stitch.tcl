# Mallorca-DUC scan stitch

source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/spares.odb

set block [ord::get_db_block]

# Find the driver of a net as an instance pin, or the port name
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

# Trace a pin back through buffers, inverters and clock gates to a port or a flop
proc trace_back {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {none {}}
    }
    lassign [net_driver $net] kind driver
    if {$kind ne "pin"} {
      return [list $kind $driver]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return [list inst $inst]
    }
  }
}

# Sort the scan flops by the clock port that reaches them
set flops {}
set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [trace_back [$inst findITerm CLK]] kind root
  if {$kind ne "port"} {
    error "scan_stitch: [$inst getName] has no clock port behind it"
  }
  dict lappend flops $root $inst
  dict set domain [$inst getName] $root
}
dict for {root members} $flops {
  puts "scan_stitch: [llength $members] scan flops on $root"
}

# Mark first synchronizer stages, whose data come from a flop of the other clock
set first_stage {}
dict for {root members} $flops {
  foreach inst $members {
    lassign [trace_back [$inst findITerm D]] kind source
    if {$kind eq "inst" && [dict exists $domain [$source getName]] \
        && [dict get $domain [$source getName]] ne $root} {
      dict set first_stage [$inst getName] 1
    }
  }
}
puts "scan_stitch: [dict size $first_stage] synchronizer first stages"

# Order one chain as a U, up the west half of its column and down the east half
proc u_order {members} {
  set placed [lmap inst $members { list $inst {*}[$inst getLocation] }]
  set by_x [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# Cut the core clock's flops into columns of equal count, one chain each
set chain_count $::env(SCAN_CORE_CHAINS)
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk] { list $inst {*}[$inst getLocation] }]]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $chain_count}]
  set last [expr {($chain + 1) * [llength $core_flops] / $chain_count - 1}]
  lappend chains [u_order [lmap entry [lrange $core_flops $first $last] { lindex $entry 0 }]]
}
lappend chains [u_order [dict get $flops reg_clk]]

# Free the scan outputs from the tie cells that hold them low
proc remove_dangling {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  lassign [net_driver $net] kind driver
  odb::dbNet_destroy $net
  if {$kind ne "pin"} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dangling $input
  }
}

# Stitch each chain from its scan input to its scan output
set chain 0
foreach members $chains {

  # Keep a synchronizer's first stage off the end of the chain
  if {[dict exists $first_stage [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

  # Link scan input, flops and scan output
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $previous
  remove_dangling $tied
  puts "scan_stitch: chain $chain has [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr chain
}

write_db $out_dir/stitched.odb
puts "scan_stitch: wrote $out_dir/stitched.odb"
