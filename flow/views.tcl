# Mallorca-DUC hand-off views

# Load one corner alone, so that its model keeps its own clock-to-output
set corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
read_db $out_dir/$::env(VIEW_SOURCE).odb
read_spef $out_dir/$::env(VIEW_PARASITICS)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
puts "views: $corners corner, $::env(VIEW_SDC)"

# Write one grade's constraints in a session of their own
if {$::env(VIEW_WRITE) eq "sdc"} {
  write_sdc $view_dir/written_$::env(VIEW_GRADE).sdc
  puts "views: wrote $view_dir/written_$::env(VIEW_GRADE).sdc"
  exit
}

# Record the mean register clock arrival of the corner
set suffix [dict get {slow ss fast ff} $corners]
set arrival_file [open $view_dir/arrival_$suffix.txt w]
foreach clock {clk reg_clk} {
  puts $arrival_file [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $arrival_file

# Write the timing model of the corner
write_timing_model -corner $corners -library_name duc_$suffix $view_dir/written_$suffix.lib
puts "views: wrote $view_dir/written_$suffix.lib"

# Write the abstract once
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/written.lef
  puts "views: wrote $view_dir/written.lef"
}
