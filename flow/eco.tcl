# Mallorca-DUC DAC format change on spare cells

source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
set eco_dir $::env(ECO_DIR)
read_db $out_dir/recovered.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
read_spef $out_dir/final.spef
expr {srand(1)}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Index the registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set name [lindex [split [string map {\\ ""} [$inst getName]] $] 0]
  dict set registers $name $inst
}
puts "eco: [dict size $registers] registers"

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Evaluate a net from register values through the cells' Liberty functions
set functions {}
proc cell_function {master pin} {
  global functions
  set key $master/$pin
  if {![dict exists $functions $key]} {
    set text [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    dict set functions $key [string map {* " && " + " || " ^ " ^ "} $text]
  }
  return [dict get $functions $key]
}

proc net_value {net} {
  global values cache
  set name [$net getName]
  if {[dict exists $cache $name]} {
    return [dict get $cache $name]
  }
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    error "eco: net $name has no cell driver"
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDFH* $master]} {
    set key [$inst getName]
    if {![dict exists $values $key]} {
      dict set values $key [expr {int(rand() * 2)}]
    }
    set value [expr {$pin eq "QN" ? ![dict get $values $key] : [dict get $values $key]}]
  } elseif {[string match TIELO* $master]} {
    set value 0
  } elseif {[string match TIEHI* $master]} {
    set value 1
  } else {
    set expression [cell_function $master $pin]
    foreach input [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]] {
      lappend substitutions $input [net_value [pin_net $inst $input]]
    }
    set value [expr [string map $substitutions $expression]]
  }
  dict set cache $name $value
  return $value
}

# Find the net among candidates that computes an expression of named registers' outputs.
# Vectors: one that makes it true, each single flip of that one, and random ones.
proc find_net {label expression true_values candidates {choice slack}} {
  global values cache registers
  set vectors [list $true_values]
  dict for {name value} $true_values {
    lappend vectors [dict replace $true_values $name [expr {!$value}]]
  }
  for {set index 0} {$index < 48} {incr index} {
    set vector {}
    dict for {name value} $true_values {
      dict set vector $name [expr {int(rand() * 2)}]
    }
    lappend vectors $vector
  }
  set matches {}
  foreach net $candidates {
    if {[driver $net] eq "NULL"} continue
    set matched 1
    foreach vector $vectors {
      set values {}
      dict for {name value} $vector {
        dict set values [[register $name] getName] $value
      }
      set cache {}
      set expected [expr [regsub -all {\{([^\}]+)\}} $expression {[dict get $vector {\1}]}]]
      if {[catch {net_value $net} got] || $got != $expected} {
        set matched 0
        break
      }
    }
    if {$matched} {
      lappend matches [list $net [net_slack $net]]
    }
  }
  if {![llength $matches]} {
    error "eco: no net computes $label"
  }

  # Tap the copy with the most setup slack, or the first, nearest one where asked
  if {$choice eq "slack"} {
    set matches [lsort -real -decreasing -index 1 $matches]
  }
  lassign [lindex $matches 0] net slack
  puts [format "eco: %s is net %s, setup slack %.1f ps (%d candidates)" $label [$net getName] $slack [llength $matches]]
  return $net
}

# Setup slack at a net's driver, at the slow corner on the routed parasitics
proc net_slack {net} {
  set pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == output"]
  if {[llength $pin] != 1} {
    return -1e9
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# Collect the nets in the fan-in of a pin, a few cells deep
proc fan_in {net depth} {
  set nets [list $net]
  set frontier [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $frontier {
      set iterm [driver $current]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [lsearch -exact $nets [$input getNet]] < 0} {
          lappend nets [$input getNet]
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Collect a register's output and the buffer and inverter tree below it
proc output_tree {inst} {
  set nets [list [pin_net $inst QN]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$load getMaster] getName]]} continue
      set output [[$load findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# Order candidate nets by their nearest pin to a place
proc nearest_first {nets place} {
  set ranked {}
  foreach net $nets {
    set best ""
    foreach iterm [$net getITerms] {
      set gap [distance [location [$iterm getInst]] $place]
      if {$best eq "" || $gap < $best} {
        set best $gap
      }
    }
    lappend ranked [list $net $best]
  }
  return [lmap entry [lsort -integer -index 1 $ranked] { lindex $entry 0 }]
}

# Name the register outputs that the change reads
set address_zero {}
foreach bit {3 4 5 6 7 8 9 10 11 12 13 14 15} {
  dict set address_zero bridge.request_address\[$bit\] 0
}
set access_true {core_port.u_request_sync.data_out 1 core_port.acknowledge 0 loader.window_read_first 0 \
  loader.window_read_second 0 core_reset_pipeline.reset 0}

# Find the CONTROL write enable and its complement beside the enables of bits 2:0
set control_inputs {}
foreach bit {0 1 2} {
  lappend control_inputs {*}[fan_in [pin_net [register registers.control\[$bit\]] D] 2]
}
set control_inputs [lsort -unique $control_inputs]
set write_true [dict merge $access_true $address_zero {bridge.request_address[2] 1 bridge.request_write 1}]
set write_expression "\{bridge.request_address\[2\]\} && \{bridge.request_write\}"
foreach name [dict keys $access_true] {
  append write_expression [expr {[dict get $access_true $name] ? " && \{$name\}" : " && !\{$name\}"}]
}
foreach name [dict keys $address_zero] {
  append write_expression " && !\{$name\}"
}
set write_enable [find_net "CONTROL write enable" $write_expression $write_true $control_inputs]
set write_enable_n [find_net "CONTROL write enable, inverted" "!($write_expression)" $write_true $control_inputs]

# Find the inverted update strobe beside the band enables. The strobe itself starts the FIR's swap, one of
# the block's critical paths, so the change loads only the inverted net ahead of it and inverts it again.
set band_inputs [concat [fan_in [pin_net [register updates.band_enable\[0\]] D] 2] \
  [fan_in [pin_net [register updates.band_enable\[1\]] D] 2]]
set strobe_true {capture.input_strobe 1 core_reset_pipeline.reset 0}
set strobe_n [find_net "update strobe, inverted" "!(\{capture.input_strobe\} && !\{core_reset_pipeline.reset\})" \
  $strobe_true $band_inputs]

# Find the CONTROL read decode in the write enable's fan-in
set decode_inputs [fan_in $write_enable 4]
set upper_zero {}
foreach bit {10 11 12 13 14 15} {
  dict set upper_zero bridge.request_address\[$bit\] 0
}
set lower_zero {}
foreach bit {3 4 5 6 7 8 9} {
  dict set lower_zero bridge.request_address\[$bit\] 0
}
set upper_expression "\{bridge.request_address\[2\]\}"
foreach name [dict keys $upper_zero] {
  append upper_expression " && !\{$name\}"
}
set lower_expression [join [lmap name [dict keys $lower_zero] { string cat "!\{" $name "\}" }] " && "]
set decode_upper [find_net "CONTROL decode, address bits 15:10 and 2" $upper_expression \
  [dict merge $upper_zero {bridge.request_address[2] 1}] $decode_inputs]
set decode_lower [find_net "CONTROL decode, address bits 9:3" $lower_expression $lower_zero $decode_inputs]

# Take the read data, write data, resets and DAC sign bits straight from their registers
set read_register [register core_port.acknowledge_read_data\[3\]]
set read_data [pin_net $read_register D]
set write_data_n [pin_net [register bridge.request_write_data\[3\]] QN]
set core_reset [register core_reset_pipeline.reset]
set port_reset [register port_reset_pipeline.reset]
set dac_registers {}
foreach word {0 1 2 3 4 5 6 7} {
  lappend dac_registers [register dac.dac_data\[[expr {16 * $word + 15}]\]]
}

# Collect the free spare cells by kind
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+_(\w+)$} [$inst getName] -> kind] || [string match tie_* $kind]} continue
  set kind [regsub {_\d$} $kind ""]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin ne "D"} continue
    set source [driver [$iterm getNet]]
    if {$source eq "NULL" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "eco: [llength $insts] free spare $kind"
}

# Take the nearest free spare of a kind; a flop must not end a chain, where it could not be a synchronizer
set used {}
proc take_spare {kind place label} {
  global free used
  set best ""
  foreach inst [dict get $free $kind] {
    if {$kind eq "flop" && [llength [[pin_net $inst QN] getBTerms]] > 0} continue
    set gap [distance [location $inst] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind for $label"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  lappend used [list $best $label]
  return $best
}

proc take_spare_of {kinds place label} {
  global free
  set best ""
  foreach kind $kinds {
    foreach inst [dict get $free $kind] {
      set gap [distance [location $inst] $place]
      if {$best eq "" || $gap < $best_gap} {
        set best_kind $kind
        set best_gap $gap
        set best $inst
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare of $kinds for $label"
  }
  return [take_spare $best_kind [location $best] $label]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [location $inst] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Record every net whose pins change, so that the router takes it
set changed {}
proc touch {net} {
  global changed
  if {[lsearch -exact $changed $net] < 0} {
    lappend changed $net
  }
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach object [list $inst $net $old] {
    if {$object ne "NULL"} {
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  puts "eco: [$inst getName]/$pin to [$net getName]"
}

proc output_net {inst pin} {
  global block
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block "[$inst getName]_[string tolower $pin]"]
    [$inst findITerm $pin] connect $net
  }
  touch $net
  return $net
}

# Synchronize the port reset into the core domain. The scan flop has only an inverted output, so an
# inverter between the stages keeps each stage at the level of its RTL register.
set port_reset_tree [output_tree $port_reset]
set sync_first [take_spare flop [location $port_reset] "port reset synchronizer, first stage"]
if {[catch {find_net "port reset" "\{port_reset_pipeline.reset\}" {port_reset_pipeline.reset 1} \
    [nearest_first $port_reset_tree [location $sync_first]] nearest} port_reset_level]} {
  set inverter [take_spare inv_small [location $sync_first] "port reset, inverted"]
  hook $inverter A [pin_net $port_reset QN]
  set port_reset_level [output_net $inverter Y]
}
hook $sync_first D $port_reset_level
set sync_second [take_spare flop [location $sync_first] "port reset synchronizer, second stage"]
set stage_inverter [take_spare inv_small [location $sync_second] "port reset synchronizer, between the stages"]
hook $stage_inverter A [output_net $sync_first QN]
hook $sync_second D [output_net $stage_inverter Y]
set sync_second_n [output_net $sync_second QN]

# Clear while both resets are asserted: NOR of the inverted levels
set clear_gate [take_spare nor2 [location $sync_second] "format clear"]
set core_reset_n [find_net "core reset, inverted" "!\{core_reset_pipeline.reset\}" {core_reset_pipeline.reset 1} \
  [output_tree $core_reset]]
hook $clear_gate A $core_reset_n
hook $clear_gate B $sync_second_n
set format_clear [output_net $clear_gate Y]

# Written bit: load bit 3 of the write data on a CONTROL write, clear on both resets
set written [take_spare flop [centroid [list [[driver $write_enable] getInst] $read_register]] "DAC_FORMAT written"]
set written_n [output_net $written QN]
set write_mux [take_spare ao22 [location $written] "DAC_FORMAT write select"]
hook $write_mux A1 $write_enable
hook $write_mux A2 $write_data_n
hook $write_mux B1 $write_enable_n
hook $write_mux B2 $written_n
set write_gate [take_spare nor2 [location $written] "DAC_FORMAT write clear"]
hook $write_gate A [output_net $write_mux Y]
hook $write_gate B $format_clear
hook $written D [output_net $write_gate Y]

# Read back bit 3 of CONTROL. The access request's own net lies on the read data's critical path, so the
# term takes the access-done enable of the read data register, buffered and far from critical, with no
# second window read. With the CONTROL decode true no window write can be done, so that is exactly a
# register access.
set done_expression "(\{core_port.u_request_sync.data_out\} && !\{core_port.acknowledge\}\
  && !\{loader.window_read_first\} && !\{loader.window_read_second\} && !\{core_reset_pipeline.reset\}\
  && (!(\{bridge.request_address\[13\]\} && !\{bridge.request_address\[14\]\} && !\{bridge.request_address\[15\]\})\
  || (!\{loader.load_stage\[0\]\} && !\{loader.load_stage\[1\]\} && \{bridge.request_write\})))\
  || \{loader.window_read_second\}"
set done_true [dict merge $access_true {bridge.request_address[13] 0 bridge.request_address[14] 0 \
  bridge.request_address[15] 0 loader.load_stage[0] 0 loader.load_stage[1] 0 bridge.request_write 0}]
set access_done [find_net "access done" $done_expression $done_true [fan_in $read_data 3]]
set second_read_n [find_net "no second window read" "!\{loader.window_read_second\}" {loader.window_read_second 1} \
  [output_tree [register loader.window_read_second]]]

set decode_gate [take_spare nand2 [location $read_register] "CONTROL read decode"]
hook $decode_gate A $decode_upper
hook $decode_gate B $decode_lower
set read_gate [take_spare nor2 [location $decode_gate] "CONTROL read bit 3"]
hook $read_gate A [output_net $decode_gate Y]
hook $read_gate B $written_n
set register_gate [take_spare and2 [centroid [list [[driver $access_done] getInst] [[driver $second_read_n] getInst]]] \
  "register access done"]
hook $register_gate A $access_done
hook $register_gate B $second_read_n
set access_gate [take_spare and2 [location $read_register] "CONTROL read access"]
hook $access_gate A [output_net $register_gate Y]
hook $access_gate B [output_net $read_gate Y]
set merge_gate [take_spare or2 [location $read_register] "CONTROL read merge"]
hook $merge_gate A $read_data
hook $merge_gate B [output_net $access_gate Y]
hook $read_register D [output_net $merge_gate Y]

# Format in effect: load the written bit at the update strobe, clear on both resets. It sits beside the
# strobe, and its output runs to the DAC registers, where a full cycle is free.
set active [take_spare flop [location [[driver $strobe_n] getInst]] "DAC_FORMAT in effect"]
set active_n [output_net $active QN]
set strobe_inverter [take_spare inv_small [location $active] "update strobe, again inverted"]
hook $strobe_inverter A $strobe_n
set load_mux [take_spare ao22 [location $active] "DAC_FORMAT load select"]
hook $load_mux A1 [output_net $strobe_inverter Y]
hook $load_mux A2 $written_n
hook $load_mux B1 $strobe_n
hook $load_mux B2 $active_n
set load_gate [take_spare nor2 [location $active] "DAC_FORMAT load clear"]
hook $load_gate A [output_net $load_mux Y]
hook $load_gate B $format_clear
hook $active D [output_net $load_gate Y]

# Flip the sign bit of each DAC word in offset binary, with the nearer of a spare XNOR of the inverted
# format or a spare XOR of the format. The format's flop drives the long way east through a spare
# buffer, and a spare buffer and inverter there drive the gates along the edge.
set format_buffer [take_spare buf_large [location $active] "DAC_FORMAT toward the east edge"]
hook $format_buffer A $active_n
set format_east [output_net $format_buffer Y]
set sign_drivers {}
foreach dac $dac_registers {
  set data [pin_net $dac D]
  set flip [take_spare_of {xnor2 xor2} [location $dac] "sign of [$dac getName]"]
  set kind [expr {[string match *xnor2 [$flip getName]] ? "xnor2" : "xor2"}]
  if {![dict exists $sign_drivers $kind]} {
    set driver_kind [dict get {xnor2 buf_large xor2 inv_large} $kind]
    set sign_driver [take_spare $driver_kind [centroid $dac_registers] "DAC_FORMAT to the sign bits, $kind"]
    hook $sign_driver A $format_east
    dict set sign_drivers $kind [output_net $sign_driver Y]
  }
  hook $flip A $data
  hook $flip B [dict get $sign_drivers $kind]
  hook $dac D [output_net $flip Y]
}

# Give the spare flops the names of the registers that they now are in the reference netlist, so that
# the equivalence and RTL checks pair them. Their cells and places stay.
set reference [read [open $::env(ECO_REFERENCE)]]
set spare_list [open $eco_dir/eco_spares.txt w]
foreach {inst register} [list $sync_first port_reset_core_sync.stage_first $sync_second port_reset_core_sync.data_out \
    $written registers.dac_format $active updates.offset_binary] {
  set found [regexp -inline -all "\\\\([string map {. \\.} $register]\\\$\[^ \]*) " $reference]
  if {[llength $found] != 2} {
    error "eco: the reference netlist has no single register $register"
  }
  set name [lindex $found 1]
  set spare [$inst getName]
  $inst setDoNotTouch 0
  if {![$inst rename $name]} {
    error "eco: cannot name $spare $name"
  }
  puts $spare_list "$spare $name"
  puts "eco: $spare is now $name"
}
close $spare_list

# Log the spares used with the distance to the farthest cell that each of their signal pins meets,
# scan chain neighbours and the clock tree aside
puts "eco: [llength $used] spare cells used"
foreach entry $used {
  lassign $entry inst label
  set reach 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || $pin in {CLK SE SI VDD VSS}} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst || [[$other getMTerm] getName] eq "SI"} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      set reach [expr {max($reach, [distance [location $inst] [location [$other getInst]]])}]
    }
  }
  puts [format "eco: used %s (%s) for %s, farthest pin %.1f um" [$inst getName] [[$inst getMaster] getName] \
    $label [expr {double($reach) / $dbu}]]
}

# Keep the spares from repair again, drop the changed nets' wires and list them for the router
foreach entry $used {
  [lindex $entry 0] setDoNotTouch 1
}
set list [open $eco_dir/eco_nets.txt w]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list [$net getName]
  puts "eco: net [$net getName] changed, [llength [$net getITerms]] pins"
}
close $list
puts "eco: [llength $changed] nets changed"

write_def $eco_dir/eco_edit.def
write_verilog -remove_cells {FILLER*} $eco_dir/eco_edit.v
puts "eco: wrote $eco_dir/eco_edit.def and eco_nets.txt"
