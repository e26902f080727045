# Mallorca-DUC power by group

# Borrow the package path of tclsh when the timer starts without one
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

foreach name {DESIGN_NETLIST DESIGN_SPEF} {
  if {![info exists ::env($name)]} {
    puts "power_groups: FAIL, $name is not set"
    exit 1
  }
}

# Read the typical corner, the routed netlist and its parasitics
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${stamp}.lib*]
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
puts "power_groups: $::env(DESIGN_NETLIST) with $::env(DESIGN_SPEF) at TT"

# Assume the timer's default activity: each data input toggles on a tenth of the cycles of its
# clock, and the registers carry it on. The clock pins see both edges every cycle.
set_power_activity -input -activity 0.1
puts "power_groups: input activity 0.1 a cycle, propagated through the logic"

# Split the power by group
sta::redirect_string_begin
report_power -format json -digits 6
set power [json::json2dict [sta::redirect_string_end]]
set total [dict get $power Total total]
if {![string is double -strict $total] || $total <= 0} {
  puts "power_groups: FAIL, no total power in the report"
  exit 1
}
foreach group {Clock Sequential Combinational Macro} {
  if {![dict exists $power $group]} {
    puts "power_groups: FAIL, no group $group in the report"
    exit 1
  }
  set figures [dict get $power $group]
  puts [format "power_groups: %-13s internal %7.3f mW, switching %7.3f mW, leakage %7.4f mW, total %7.3f mW, %4.1f%%" \
    $group [expr {[dict get $figures internal] * 1e3}] [expr {[dict get $figures switching] * 1e3}] \
    [expr {[dict get $figures leakage] * 1e3}] [expr {[dict get $figures total] * 1e3}] \
    [expr {100.0 * [dict get $figures total] / $total}]]
}
puts [format "power_groups: total %.3f mW" [expr {$total * 1e3}]]
