# Mallorca-DUC functional constraints, 1.125 GHz speed grade

# Core clock
create_clock -name clk -period 888.89 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 6666.7 [get_ports reg_clk]
set_clock_uncertainty -setup 200 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagated clocks behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs carry twice the derate of the cells, and its setup
# and hold checks 10% more time than the view gives. A -cell_delay derate leaves the checks as they are.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Hold scan and test controls at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# West edge
set west_inputs [get_ports {band_* frame_strobe}]
set_input_delay {*}$core_edge -max 400 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs

# East edge
set_output_delay {*}$core_edge -max 445 [get_ports {dac_*}]
set_output_delay {*}$core_edge -min 0 [get_ports {dac_*}]

# North edge
set north_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_edge -max 3300 $north_inputs
set_input_delay {*}$register_edge -min 0 $north_inputs
set north_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_edge -max 3300 $north_outputs
set_output_delay {*}$register_edge -min 0 $north_outputs

# Scan ports, chain 16 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 400 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 445 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$register_edge -max 3300 [get_ports {scan_in[16]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_edge -max 3300 [get_ports {scan_out[16]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[16]}]

# Resets
# Both resets are asserted asynchronously into their reset synchronizers, so each gets a bound in place of a clocked budget.
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_n reg_rst_n}]
# Release is retimed by the synchronizers, so no hold check applies at their first stages.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register bridge
# The request level enters a two-flop synchronizer, and address, write flag and write data are held until the acknowledge returns, so these paths need only a bound of one core period.
set_max_delay -ignore_clock_latency 888.89 -from [get_clocks reg_clk] -to [get_clocks clk]
# The acknowledge level enters a two-flop synchronizer, and read data is held until the request falls, so these paths need only a bound of one core period.
set_max_delay -ignore_clock_latency 888.89 -from [get_clocks clk] -to [get_clocks reg_clk]
# Synchronized and held signals have no hold relation across the two clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
