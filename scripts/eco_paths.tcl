# Mallorca-DUC slack of the ECO's paths

foreach name {DESIGN_NETLIST DESIGN_SPEF CORNER} {
  if {![info exists ::env($name)]} {
    puts "eco_paths: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set setup_target [expr {[info exists ::env(SETUP_TARGET)] ? $::env(SETUP_TARGET) : 10.0}]
set hold_target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 5.0}]

# Read the corner, the ECO'd netlist and its parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(DESIGN_NETLIST)
link_design duc
read_spef $::env(DESIGN_SPEF)
set ::clock_tree_built 1
# Take the grade that DESIGN_SDC names, the 1.25 GHz one by default
if {[info exists ::env(DESIGN_SDC)]} {
  read_sdc $::env(DESIGN_SDC)
} else {
  read_sdc constraints/func_1g25.sdc
}
puts "eco_paths: $::env(DESIGN_NETLIST) with $::env(DESIGN_SPEF) at $corner, functional mode"

# Find the spare cells that the ECO rewired: any input off the tie cells
set used {}
foreach cell [get_cells spare_*] {
  set tied 1
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {$port in {CLK SE SI}} continue
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || ![string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      set tied 0
    }
  }
  if {!$tied} {
    lappend used $cell
  }
}

# Add the spare flops that the ECO named after their registers
if {[info exists ::env(ECO_SPARES)]} {
  set list [open $::env(ECO_SPARES)]
  foreach line [split [read $list] "\n"] {
    if {[llength $line] == 2} {
      set cell [get_cells -quiet [lindex $line 1]]
      if {![llength $cell]} {
        puts "eco_paths: FAIL, no cell [lindex $line 1]"
        exit 1
      }
      lappend used $cell
    }
  }
  close $list
}
if {![llength $used]} {
  puts "eco_paths: FAIL, no spare cell is rewired"
  exit 1
}

# Report the worst setup and hold path through each one's output
set worst_setup 1e9
set worst_hold 1e9
foreach cell $used {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set setup_path [find_timing_paths -through $output -path_delay max]
  set hold_path [find_timing_paths -through $output -path_delay min]
  if {![llength $setup_path]} {
    puts "eco_paths: FAIL, no timed path through [get_full_name $output]"
    exit 1
  }

  # Take the worst path of every path group through the pin. A crossing into the core has no hold
  # check, since the constraints bound it with a maximum delay alone.
  set setup_path [lindex [lsort -real -index 0 [lmap path $setup_path { list [get_property $path slack] $path }]] 0 1]
  set setup [expr {[get_property $setup_path slack] * 1.0}]
  set worst_setup [expr {min($worst_setup, $setup)}]
  if {[llength $hold_path]} {
    set hold_path [lindex [lsort -real -index 0 [lmap path $hold_path { list [get_property $path slack] $path }]] 0 1]
    set hold [expr {[get_property $hold_path slack] * 1.0}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    set hold_text [format "hold %6.1f ps to %s" $hold [get_full_name [get_property $hold_path endpoint]]]
  } else {
    set hold_text "no hold check (a crossing)"
  }
  puts [format "eco_paths: %-24s %-20s setup %7.1f ps to %-44s %s" \
    [get_full_name $cell] [get_property $cell ref_name] $setup \
    [get_full_name [get_property $setup_path endpoint]] $hold_text]
}

# Hold the new paths to the ECO's margins at this corner
puts [format "eco_paths: %d rewired spare cells, worst setup %.1f ps, worst hold %.1f ps at %s" \
  [llength $used] $worst_setup $worst_hold $corner]
set failed 0
if {$corner eq "SS" && $worst_setup < $setup_target} {
  puts "eco_paths: FAIL, setup under $setup_target ps"
  set failed 1
}
if {$corner eq "FF" && $worst_hold < $hold_target} {
  puts "eco_paths: FAIL, hold under $hold_target ps"
  set failed 1
}
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "eco_paths: FAIL, a new path misses"
  set failed 1
}
puts "eco_paths: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
