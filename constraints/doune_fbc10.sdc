# Doune-FBC 10 MHz profile chip constraints, mode from SIGNOFF_MODE (func, shift or capture)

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
set test_mode [expr {$mode ne "func"}]

# clk
if {$test_mode} {
  set clk_period 40.0
} else {
  set clk_period 8.5
}
create_clock -name clk -period $clk_period [get_ports CLK]

# rx_clk
# The fastest RX_CLK that drift allows at 11.2 MSps (nominal 89.29 ns), ten
# clk cycles. Registers use both edges.
set rx_period 85.0
create_clock -name rx_clk -period $rx_period [get_ports RX_CLK]

# sck
create_clock -name sck -period 100.0 [get_ports SCK]

# tx_clk
# TX_CLK is RX_CLK forwarded behind the test clock multiplexer, so in test
# mode it carries clk.
if {$test_mode} {
  create_generated_clock -name tx_clk -source [get_ports CLK] -master_clock clk -divide_by 1 [get_ports TX_CLK]
} else {
  create_generated_clock -name tx_clk -source [get_ports RX_CLK] -master_clock rx_clk -divide_by 1 [get_ports TX_CLK]
}

set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode and scan enable
# Both pins are straps for the length of a mode. TEST_MODE turns the clock
# multiplexers to clk and bypasses the reset synchronizers, and SCAN_EN
# selects shift or capture at every scan flop and clock gate.
set_case_analysis $test_mode [get_ports TEST_MODE]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports SCAN_EN]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {TX_D[*] TX_CLK MISO IRQ LOCK}]

# Port budgets
# Every signal port is a pad, so its delays count from the clock's edge at
# the pin, as the transceiver and the SPI master see it. We give no
# reference pin here, since one would move the budget by the clock's insertion
# delay.
set rx_data [get_ports {RX_D[*]}]
set tx_data [get_ports {TX_D[*]}]
set spi_inputs [get_ports {MOSI CS_N}]
set spi_output [get_ports MISO]

# Converter interface at 11.2 MSps: RX_D changes 5 to 20 ns after each
# RX_CLK edge, which leaves 22.5 ns of setup at the next one. TX_D must meet
# the transceiver's 20 ns setup and 5 ns hold at each TX_CLK edge, so it
# may change only between 5 and 22.5 ns after an edge.
set rx_input_max 20.0
set rx_input_min 5.0
set tx_setup 20.0
set tx_hold 5.0

if {!$test_mode} {
  # Receive bus, I at the rising edge and Q at the falling one
  set_input_delay -clock rx_clk -max $rx_input_max $rx_data
  set_input_delay -clock rx_clk -min $rx_input_min $rx_data
  set_input_delay -clock rx_clk -clock_fall -max $rx_input_max -add_delay $rx_data
  set_input_delay -clock rx_clk -clock_fall -min $rx_input_min -add_delay $rx_data

  # Transmit bus, against the forwarded clock at TX_CLK
  set_output_delay -clock tx_clk -max $tx_setup $tx_data
  set_output_delay -clock tx_clk -min [expr {-$tx_hold}] $tx_data
  set_output_delay -clock tx_clk -clock_fall -max $tx_setup -add_delay $tx_data
  set_output_delay -clock tx_clk -clock_fall -min [expr {-$tx_hold}] -add_delay $tx_data

  # SPI, MOSI and CS_N launched by the master on the falling edge and
  # sampled on the rising one, MISO launched on the falling edge. The low
  # CS_N clears the frame registers, so its rise toward the first SCK edge is
  # timed as recovery.
  set_input_delay -clock sck -clock_fall -max 35.0 $spi_inputs
  set_input_delay -clock sck -clock_fall -min 0.0 $spi_inputs
  set_output_delay -clock sck -max 35.0 $spi_output
  set_output_delay -clock sck -min 0.0 $spi_output
} else {
  # Tester, inputs 5 to 10 ns after the CLK edge and outputs strobed 10 ns
  # before the next one. Chain k enters on RX_D[k] and leaves on TX_D[k].
  set tester_inputs [get_ports {RX_D[*] MOSI CS_N}]
  set tester_outputs [get_ports {TX_D[*] MISO}]
  set_input_delay -clock clk -max 10.0 $tester_inputs
  set_input_delay -clock clk -min 5.0 $tester_inputs
  set_output_delay -clock clk -max 10.0 $tester_outputs
  set_output_delay -clock clk -min 0.0 $tester_outputs
}

# Asynchronous pins
# RST_N asserts at once everywhere and is released through the reset
# synchronizers, or straight from the tester in test mode. A bound of one
# clk period keeps its net short without tying it to a clock edge.
set_max_delay -ignore_clock_latency -from [get_ports RST_N] $clk_period
set_false_path -hold -from [get_ports RST_N]

# IRQ and LOCK are levels that the host reads long after they change, so
# 20 ns only keeps their nets and pads from running slow.
set_max_delay -ignore_clock_latency -to [get_ports {IRQ LOCK}] 20.0
set_false_path -hold -to [get_ports {IRQ LOCK}]

# Clock crossings
# Every crossing is a two-stage synchronizer or data held steady until one
# has passed, so the paths are bounded rather than timed. One clk period
# keeps the bits of a Gray pointer within one cycle of each other, and the
# held words within the time that their qualifier takes to cross.
if {!$test_mode} {
  # receive FIFO write pointer and entries, overrun and underrun toggles
  set_max_delay -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk] $clk_period
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]

  # receive FIFO read pointer, transmit FIFO count and slots, datapath reset
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk] $clk_period
  set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]

  # SPI request toggle and its held command, address and data
  set_max_delay -ignore_clock_latency -from [get_clocks sck] -to [get_clocks clk] $clk_period
  set_false_path -hold -from [get_clocks sck] -to [get_clocks clk]

  # register read data, held from the request until the frame shifts it out
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sck] $clk_period
  set_false_path -hold -from [get_clocks clk] -to [get_clocks sck]

  # RX_D[3:0] also enter the four scan chains, which SCAN_EN holds off in
  # operation. These paths keep 10 ns past the receive bus's own input delay
  # instead of the one-period crossing bound, which no scan input can meet
  # from a port that changes 20 ns after RX_CLK.
  set_max_delay -ignore_clock_latency -from [get_ports {RX_D[0] RX_D[1] RX_D[2] RX_D[3]}] -to [get_clocks clk] \
    [expr {$rx_input_max + 10.0}]
}
