set mode func
if {[info exists ::env(MOCO_MODE)]} {
  set mode $::env(MOCO_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name hclk -period 40.0 [get_ports hclk]
} else {
  create_clock -name clk -period 10.0 [get_ports clk]
  create_clock -name hclk -period 20.0 [get_ports hclk]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE PINS
# test_mode is static: low in functional and BIST operation, high in scan shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
# scan_en is held low outside scan shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
# bist_en only changes while rst_n is low, so it is constant within each mode.
set_case_analysis [expr {$mode eq "bist"}] [get_ports bist_en]
if {$mode eq "shift"} {
  # Both resets bypass their synchronizers in test_mode and are held inactive while the chains shift.
  set_case_analysis 1 [get_ports {rst_n hresetn}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports m_axis_out_t*]
if {$mode ne "shift"} {
  set_load 0.010 [get_ports s_axis_*_tready]
}

# PORT GROUPS
set stream_in [get_ports {s_axis_sample_tvalid s_axis_sample_tdata* s_axis_sample_tlast
                          s_axis_header_tvalid s_axis_header_tdata* s_axis_header_tlast}]
set stream_out [get_ports {s_axis_sample_tready s_axis_header_tready}]
set output_in [get_ports m_axis_out_tready]
set output_out [get_ports {m_axis_out_tvalid m_axis_out_tdata* m_axis_out_tlast m_axis_out_tuser}]
set ahb_in [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hreadyout hresp hrdata*}]
set core_misc_in [get_ports {rst_n bist_en test_mode scan_en scan_in[0] scan_in[1] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_misc_out [get_ports {bist_done bist_fail scan_out[0] scan_out[1] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set ahb_scan_in [get_ports {scan_in[2]}]
set ahb_scan_out [get_ports {scan_out[2]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ahb_edge [at_mean_arrival hclk]

if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -max 10.0 [concat $stream_in $output_in $core_misc_in]
  set_input_delay {*}$core_edge -min 0.0 [concat $stream_in $output_in $core_misc_in]
  set_output_delay {*}$core_edge -max 10.0 [concat $stream_out $output_out $core_misc_out]
  set_output_delay {*}$core_edge -min 0.0 [concat $stream_out $output_out $core_misc_out]
  set_input_delay {*}$ahb_edge -max 10.0 [concat $ahb_in $ahb_scan_in]
  set_input_delay {*}$ahb_edge -min 0.0 [concat $ahb_in $ahb_scan_in]
  set_output_delay {*}$ahb_edge -max 10.0 [concat $ahb_out $ahb_scan_out]
  set_output_delay {*}$ahb_edge -min 0.0 [concat $ahb_out $ahb_scan_out]
} else {
  set_input_delay {*}$core_edge -max 4.0 $stream_in
  set_input_delay {*}$core_edge -min 0.0 $stream_in
  set_output_delay {*}$core_edge -max 4.0 $stream_out
  set_output_delay {*}$core_edge -min 0.0 $stream_out

  set_input_delay {*}$core_edge -max 5.5 $output_in
  set_input_delay {*}$core_edge -min 0.0 $output_in
  set_output_delay {*}$core_edge -max 5.5 $output_out
  set_output_delay {*}$core_edge -min 0.0 $output_out

  set_input_delay {*}$ahb_edge -max 9.0 $ahb_in
  set_input_delay {*}$ahb_edge -min 0.0 $ahb_in
  set_output_delay {*}$ahb_edge -max 9.0 $ahb_out
  set_output_delay {*}$ahb_edge -min 0.0 $ahb_out

  set_input_delay {*}$core_edge -max 5.0 $core_misc_in
  set_input_delay {*}$core_edge -min 0.0 $core_misc_in
  set_output_delay {*}$core_edge -max 5.0 $core_misc_out
  set_output_delay {*}$core_edge -min 0.0 $core_misc_out
  set_input_delay {*}$ahb_edge -max 5.0 $ahb_scan_in
  set_input_delay {*}$ahb_edge -min 0.0 $ahb_scan_in
  set_output_delay {*}$ahb_edge -max 5.0 $ahb_scan_out
  set_output_delay {*}$ahb_edge -min 0.0 $ahb_scan_out

  # rst_n is asserted asynchronously and released through the core reset synchronizer, so it gets a bound and no hold check.
  # The bound ends at reset pins. Its other loads are the scan bypass muxes, whose rst_n input is deselected here.
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
  # Asynchronous assertion of rst_n has no hold requirement.
  set_false_path -hold -from [get_ports rst_n]
}

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Paths between them end in the bridge's two-flop synchronizers or in registers loaded from
# address, data and direction held stable while the request is high, so each is bounded by one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound for the hclk to clk direction of the bridge.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks is meaningless. The synchronizers and the four-phase handshake cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same for the hclk to clk direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
