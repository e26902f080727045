# Mallorca-DUC synthesis

# Read the arguments: output folder, constraints, top, sources
lassign $argv out_dir sdc_file top
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count 8
puts "synth: $top from [llength $sources] files into $out_dir"

# Read the slow corner, RVT first so that it sets flops and clock buffers
foreach vt {R L SL} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${stamp}.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Read the layers and cell outlines
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Bar scan flops until the scan swap, the flop without a scan twin, and the slivers
set_dont_use {SDF* DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written for the register-level checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design and its constraints
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Aim at 85% of the period, leaving room for placement, scan and the clock tree
set_layout_estimate -figures {aim 0.85}

puts "synth: building"
synthesize -stages $out_dir/stages

# Write reports, the register record and the netlist
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
