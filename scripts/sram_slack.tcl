# SRAM input timing of a routed database at one corner: the setup check at the slow corner or the
# hold check at the fast one, with the check's library time, its derated time and the worst slack of
# every SRAM. Environment: SRAM_CORNER (slow or fast), SRAM_DB, SRAM_SPEF, SRAM_SDC, SRAM_REPORT.

set corners [list $::env(SRAM_CORNER)]
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(SRAM_DB)
read_spef $::env(SRAM_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SRAM_SDC)
set delay [dict get {slow max fast min} $corners]
set check [dict get {max setup min hold} $delay]

set out [open $::env(SRAM_REPORT) w]
puts $out "corner,check,sram,endpoint,slack_ps"
set rams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $rams] != 4} {
  error "sram_slack: found [llength $rams] SRAMs, expected 4"
}
set worst {}
foreach ram $rams {
  set name [get_full_name $ram]
  set pins [get_pins -of_objects $ram -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "sram_slack: no $check path to $name"
  }
  set path {}
  foreach candidate $paths {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set slack [get_property $path slack]
  puts $out [format "%s,%s,%s,%s,%.2f" $corners $check $name [get_full_name [get_property $path endpoint]] $slack]
  if {$worst eq "" || $slack < [get_property $worst slack]} {
    set worst $path
  }
}
close $out

# The worst path in full, which shows the library time of the check and the derate on it
set endpoint [get_full_name [get_property $worst endpoint]]
puts "sram_slack: worst $check at $corners"
report_checks -to [get_pins $endpoint] -path_delay $delay -format full_clock_expanded -digits 2
puts "sram_slack: wrote $::env(SRAM_REPORT)"
