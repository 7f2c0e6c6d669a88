# Sign-off sets SIGNOFF_MODE to func, shift or bist. Without it the flow's own view
# leaves test_mode, scan_en and bist_en free, so that repair covers every mode at once.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCK
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 10.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE PINS
if {$mode eq "func" || $mode eq "bist"} {
  # test_mode is tied low outside scan test
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # the tester holds test_mode and scan_en high for the whole shift
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "func"} {
  # bist_en changes only while rst_n is low, so it is constant in functional operation
  set_case_analysis 0 [get_ports bist_en]
}
if {$mode eq "bist"} {
  # bist_en changes only while rst_n is low, so it is constant while the engines run
  set_case_analysis 1 [get_ports bist_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# PORT BUDGETS
# Every lane pin is registered on both sides. The top's register and wire take 6 ns of the
# cycle, which leaves the lane 4 ns. In shift every port gets 10 ns of the 40 ns test clock.
if {$mode eq "shift"} {
  set outside_ns 10.0
} else {
  set outside_ns 6.0
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $outside_ns $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $outside_ns [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
