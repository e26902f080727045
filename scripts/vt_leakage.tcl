# Mallorca-DUC threshold mix and leakage

# Borrow the package path of tclsh when the timer starts without one
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

set slvt_most 35.0
set rvt_least 30.0
set corner $::env(CORNER)

# Read the corner's libraries and the routed netlist
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(DESIGN_NETLIST)
link_design duc
set ::clock_tree_built 1
# Take the grade that DESIGN_SDC names, the 1.25 GHz one by default
if {[info exists ::env(DESIGN_SDC)]} {
  read_sdc $::env(DESIGN_SDC)
} else {
  read_sdc constraints/func_1g25.sdc
}
puts "vt_leakage: $::env(DESIGN_NETLIST) at $corner"

# Count the standard cells of each threshold, taps and fill aside
set count [dict create R 0 L 0 SL 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr count $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $count]]
if {$total == 0} {
  puts "vt_leakage: FAIL, no standard cell found"
  exit 1
}
set share {}
foreach vt {R L SL} {
  dict set share $vt [expr {100.0 * [dict get $count $vt] / $total}]
}
puts [format "vt_leakage: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
  [dict get $share R] [dict get $share L] [dict get $share SL]]

# Sum the leakage, which needs no activity
sta::redirect_string_begin
report_power -format json
set power [json::json2dict [sta::redirect_string_end]]
set leakage [dict get $power Total leakage]
puts [format "vt_leakage: leakage at %s %.4f mW" $corner [expr {$leakage * 1e3}]]

# Judge the mix against the targets
if {[dict get $share SL] > $slvt_most || [dict get $share R] < $rvt_least} {
  puts [format "vt_leakage: FAIL, SLVT at most %.0f%% and RVT at least %.0f%% of cells" $slvt_most $rvt_least]
  exit 1
}
puts "vt_leakage: PASS"
