# Canceller lane constraints, mode from SIGNOFF_MODE (func, shift or capture)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift capture}} {
  error "SIGNOFF_MODE is $mode, not one of func, shift and capture"
}

# clk
# A speed grade sets its functional period in CLK_PERIOD_NS, which is 8.5 ns
# for every other lane.
set func_period 8.5
if {[info exists ::env(CLK_PERIOD_NS)]} {
  set func_period $::env(CLK_PERIOD_NS)
}
if {[info exists ::CLK_PERIOD_NS]} {
  set func_period $::CLK_PERIOD_NS
}
if {$mode eq "func"} {
  set period $func_period
} else {
  set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode and scan enable
# Both are straps for the length of a mode. test_mode reaches no register in
# the lane, and scan_en selects shift or capture at every scan flop and clock gate.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads
# The lane's views are written from this file with WRITE_VIEWS set, because a
# driving cell on clk would be counted into every arc of the timing model.
set data_inputs [get_ports {rst_n scan_in smp_in_* sum_in_* coef_req coef_we coef_addr* coef_wdata*}]
set data_outputs [all_outputs]
set write_views 0
if {[info exists ::env(WRITE_VIEWS)] && $::env(WRITE_VIEWS) ne "" && $::env(WRITE_VIEWS) ne "0"} {
  set write_views 1
}
if {!$write_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 $data_outputs

# Port budgets
# Every lane port except the test straps and rst_n meets a register right at
# the lane's west edge, and at the chip each of these nets runs from a
# register to a register within one clk period. We give the outside 60% of
# the period (5.1 ns at 8.5 ns) and keep 40% (3.4 ns) for the lane's own wire
# from pin to register, its clock-to-output and setup, which use about 1 ns.
# The chip then has 5.1 ns less the other end's own share for its wire, its
# repeaters and the skew between the levels. Hold is left to the chip, where
# the other end is known, so the least delay outside is taken as zero.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.6 * $period}]
set output_budget [expr {0.6 * $period}]

set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
