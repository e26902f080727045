# Mallorca-DUC global placement

source $::env(FLOW_DIR)/kit.tcl
set out_dir $::env(BUILD_DIR)
read_db $out_dir/scan.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# Place against timing, with the pins fixed at the floorplan
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out_dir/global.odb
puts "global_place: wrote $out_dir/global.odb"
