# Mallorca-DUC leakage basis

# Borrow the package path of tclsh when the timer starts without one
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

proc fail {message} {
  puts "leakage_basis: FAIL, $message"
  exit 1
}

proc number {value what} {
  if {![string is double -strict $value]} {
    fail "no figure for $what (read \"$value\")"
  }
  return $value
}

if {![info exists ::env(CORNER)]} {
  fail "CORNER is not set"
}
set corner $::env(CORNER)
set cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
  NAND2xp33_ASAP7_75t_R INVx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R}
if {[info exists ::env(LEAKAGE_CELLS)]} {
  set cells $::env(LEAKAGE_CELLS)
}
if {[info exists ::env(DESIGN_NETLIST)] && ![file exists $::env(DESIGN_NETLIST)]} {
  fail "no netlist $::env(DESIGN_NETLIST)"
}

# Read the corner's libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set path [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib*]
    if {[llength $path] != 1} {
      fail "no $group ${vt}VT library at $corner"
    }
    read_liberty $path
    lappend libraries $path
  }
}
puts "leakage_basis: read [llength $libraries] libraries at $corner"

# Collect the leakage groups of every cell
set scales {1pW 1e-12 1nW 1e-9 1uW 1e-6 1mW 1e-3}
set leakage [dict create]
foreach path $libraries {
  set channel [open $path rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $path]} {
    set text [zlib gunzip $text]
  }
  if {![regexp {leakage_power_unit : "(\w+)"} $text -> unit] || ![dict exists $scales $unit]} {
    fail "no leakage unit in $path"
  }
  set scale [dict get $scales $unit]
  set start [string first "\n  cell (" $text]
  while {$start >= 0} {
    set next [string first "\n  cell (" $text [expr {$start + 1}]]
    set end [string first "\n    pin (" $text $start]
    if {$end < 0 || ($next >= 0 && $end > $next)} {
      set end $next
    }
    set head [string range $text $start $end]
    regexp {cell \((\w+)\)} $head -> cell
    set groups {}
    foreach group [regexp -all -inline {leakage_power \(\) \{[^\}]*\}} $head] {
      if {![regexp {value : ([^;]+);} $group -> value] || ![regexp {related_pg_pin : (\w+);} $group -> pg_pin]} {
        fail "unreadable leakage group of $cell in $path"
      }
      set when ""
      regexp {when : "([^"]*)"} $group -> when
      lappend groups [list $pg_pin $when [expr {[number $value "$cell leakage"] * $scale}]]
    }
    set cell_leakage none
    if {[regexp {cell_leakage_power : ([^;]+);} $head -> value]} {
      set cell_leakage [expr {[number $value "$cell cell_leakage_power"] * $scale}]
    }
    dict set leakage $cell [list $cell_leakage $groups]
    set start $next
  }
}
puts "leakage_basis: [dict size $leakage] cells with leakage groups"

# Average the states of each supply pin
# ASAP7 cells carry no cell_leakage_power, and their unconditional group equals this mean.
proc state_mean {cell pg_pin} {
  set sum 0.0
  set count 0
  foreach group [lindex [dict get $::leakage $cell] 1] {
    lassign $group pin when value
    if {$pin eq $pg_pin && $when ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    fail "$cell has no $pg_pin states"
  }
  return [list $count [expr {$sum / $count}]]
}

proc liberty_leakage {cell} {
  expr {[lindex [state_mean $cell VDD] 1] + [lindex [state_mean $cell VSS] 1]}
}

# Build one instance of each cell
foreach cell $cells {
  if {![dict exists $leakage $cell] || [get_lib_cells -quiet */$cell] eq ""} {
    fail "no cell $cell in the libraries at $corner"
  }
}
set netlist [file tempfile netlist_path leakage_probe.v]
set ports {}
set body {}
foreach cell $cells {
  set connections {}
  foreach port [get_lib_pins -of_objects [get_lib_cells */$cell]] {
    set pin [get_property $port name]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    lappend ports "$direction ${cell}_$pin"
    lappend connections ".$pin\(${cell}_$pin\)"
  }
  lappend body "  $cell u_$cell ([join $connections {, }]);"
}
puts $netlist "module leakage_probe ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
  puts $netlist "  [join $port { }];"
}
puts $netlist "[join $body \n]\nendmodule"
close $netlist
read_verilog $netlist_path
file delete $netlist_path
link_design leakage_probe

# Take the timer's figure for each instance
sta::redirect_string_begin
report_power -instances [get_cells *] -format json -digits 6
set timer [dict create]
foreach entry [json::json2dict [sta::redirect_string_end]] {
  dict set timer [dict get $entry name] [number [dict get $entry leakage] "[dict get $entry name] in the timer"]
}

# Weigh the VDD states by their pins' duties as the timer does
proc state_rule {cell instance} {
  lassign [dict get $::leakage $cell] cell_leakage groups
  set sum 0.0
  set covered 0.0
  foreach group $groups {
    lassign $group pg_pin when value
    if {$pg_pin ne "VDD" || $when eq ""} continue
    set duty 1.0
    foreach literal [split [string map {( {} ) {} { } {}} $when] *] {
      if {![regexp {^(!?)(\w+)$} $literal -> invert pin]} {
        fail "cannot read the state \"$when\" of $cell"
      }
      set pin_duty [number [lindex [get_property [get_pins -quiet $instance/$pin] activity] 1] "duty of $instance/$pin"]
      set duty [expr {$duty * ($invert eq "!" ? 1.0 - $pin_duty : $pin_duty)}]
    }
    set sum [expr {$sum + $value * $duty}]
    if {$value > 0.0} {
      set covered [expr {$covered + $duty}]
    }
  }
  if {$cell_leakage ne "none"} {
    set sum [expr {$sum + $cell_leakage * (1.0 - $covered)}]
  }
  return $sum
}

# Compare the Liberty, the rule and the timer
set mismatches {}
foreach cell $cells {
  set instance u_$cell
  lassign [state_mean $cell VDD] vdd_count vdd_mean
  lassign [state_mean $cell VSS] vss_count vss_mean
  set liberty [liberty_leakage $cell]
  set rule [state_rule $cell $instance]
  set figure [dict get $timer $instance]
  set cell_leakage [lindex [dict get $leakage $cell] 0]
  if {$cell_leakage ne "none"} {
    set cell_leakage [format "%.1f pW" [expr {$cell_leakage * 1e12}]]
  }
  puts [format "leakage_basis: %s cell_leakage_power %s, VDD %d states %.1f pW, VSS %d states %.1f pW, both pins %.1f pW, timer %.1f pW, state rule %.1f pW, timer/Liberty %.3f" \
    $cell $cell_leakage $vdd_count [expr {$vdd_mean * 1e12}] $vss_count [expr {$vss_mean * 1e12}] \
    [expr {$liberty * 1e12}] [expr {$figure * 1e12}] [expr {$rule * 1e12}] [expr {$figure / $liberty}]]
  if {abs($figure - $rule) > 1e-3 * $rule + 1e-15} {
    lappend mismatches $cell
  }
}
if {[llength $mismatches]} {
  fail "the timer does not follow the state rule for [join $mismatches {, }]"
}

# Sum the clock tree and the standard cells of a netlist
if {[info exists ::env(DESIGN_NETLIST)]} {
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_verilog $::env(DESIGN_NETLIST)
  link_design duc

  # Read the constraints because the clocks and the case analysis set the duties
  set ::clock_tree_built 1
  # Take the grade that DESIGN_SDC names, the 1.25 GHz one by default
  if {[info exists ::env(DESIGN_SDC)]} {
    read_sdc $::env(DESIGN_SDC)
  } else {
    read_sdc constraints/func_1g25.sdc
  }
  puts "leakage_basis: $::env(DESIGN_NETLIST) at $corner"

  # Trace every cell that drives a clock net from the clock ports
  set tree [dict create]
  set frontier [get_nets {clk reg_clk}]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set instance [get_cells -of_objects $pin]
        if {[dict exists $tree [get_full_name $instance]]} continue
        set outputs [get_pins -quiet -of_objects $instance -filter "direction==output"]
        if {[llength $outputs] == 0 || [get_property [lindex $outputs 0] clocks] eq ""} continue
        dict set tree [get_full_name $instance] $instance
        foreach output $outputs {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set frontier $next
  }
  set buffers [llength [lsearch -all -regexp [dict keys $tree] {^(clkbuf_|clkload)}]]
  puts "leakage_basis: clock tree of [dict size $tree] cells, $buffers of them clkbuf_* or clkload*"

  sta::redirect_string_begin
  report_power -instances [dict values $tree] -format json -digits 6
  set entries [json::json2dict [sta::redirect_string_end]]
  if {[llength $entries] != [dict size $tree]} {
    fail "the timer reported [llength $entries] of [dict size $tree] clock tree cells"
  }
  set tree_timer 0.0
  foreach entry $entries {
    set tree_timer [expr {$tree_timer + [number [dict get $entry leakage] [dict get $entry name]]}]
  }
  set tree_liberty 0.0
  foreach instance [dict values $tree] {
    set tree_liberty [expr {$tree_liberty + [liberty_leakage [get_property $instance ref_name]]}]
  }

  # Keep the SRAMs, taps and fill out of the standard cells
  sta::redirect_string_begin
  report_power -format json -digits 6
  set power [json::json2dict [sta::redirect_string_end]]
  set cells_timer [expr {[number [dict get $power Total leakage] "total leakage"] - [number [dict get $power Macro leakage] "macro leakage"]}]
  set cells_liberty 0.0
  foreach instance [get_cells -hierarchical *] {
    set master [get_property $instance ref_name]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || $master eq "fakeram_256x64"} continue
    if {![dict exists $leakage $master]} {
      fail "no leakage groups for $master"
    }
    set cells_liberty [expr {$cells_liberty + [liberty_leakage $master]}]
  }
  puts [format "leakage_basis: clock tree, timer %.2f uW, Liberty %.2f uW" [expr {$tree_timer * 1e6}] [expr {$tree_liberty * 1e6}]]
  puts [format "leakage_basis: standard cells, timer %.2f uW, Liberty %.2f uW" [expr {$cells_timer * 1e6}] [expr {$cells_liberty * 1e6}]]
}

puts "leakage_basis: PASS, the timer weighs each VDD state by the product of its pin duties, as if the output were independent of the inputs, and drops the unconditional and VSS groups"
puts [format "leakage_basis: at %s it gives %.2f of the Liberty's leakage for %s" $corner \
  [expr {[dict get $timer u_[lindex $cells 0]] / [liberty_leakage [lindex $cells 0]]}] [lindex $cells 0]]
