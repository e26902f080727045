# Port timing of the block or of its hand-off model

set corner $::env(PORT_CORNER)
set view_dir $::env(VIEW_DIR)
set side $::env(PORT_SIDE)

# Read the flat routed block with its parasitics
if {$side eq "flat"} {
  set corners [list $corner]
  source $::env(FLOW_DIR)/kit.tcl
  read_db $::env(BLOCK_DB)
  read_spef $::env(BLOCK_SPEF)
} else {
  # Read the abstract and the model into a top level that brings every port out
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design duc_top
}
read_sdc $::env(VIEW_SDC)
puts "port_timing: $side at $corner, [llength [get_cells *]] cells"

# Write the slack of each port's worst path to each clock, with the early clock arrival at its capturing register
set out [open $::env(PORT_TIMING) w]
set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort [get_ports *]] {
  set name [get_full_name $port]
  if {$name in $clocks || $name in {VDD VSS}} continue
  set direction [get_property $port direction]
  foreach {delay check} {max setup min hold} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay]
    }
    if {![llength $paths]} {
      puts $out "$name,$direction,$check,,none,"
    }
    foreach path $paths {
      set latency 0.0
      if {$direction eq "input"} {
        set clock [get_full_name [get_property $path endpoint_clock]]
        set latency [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]
      } else {
        set clock [get_full_name [get_property $path startpoint_clock]]
      }
      puts $out [format "%s,%s,%s,%s,%.2f,%.2f" $name $direction $check $clock [get_property $path slack] $latency]
    }
  }
}
close $out
puts "port_timing: wrote $::env(PORT_TIMING)"
