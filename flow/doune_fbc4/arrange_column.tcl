# Macro positions of doune_fbc4, arrangement "capture column": the capture
# buffers face each other across the estimator band in the middle of the
# hub column, the window over the stack and the accumulator under it, the
# residual SRAM in the north-west corner

set capture_a [lindex $captures 0]
set capture_b [lindex $captures 1]
set lane_width [width [lindex $lanes 0]]
set lane_height [height [lindex $lanes 0]]
set stack_height [expr {[llength $lanes] * $lane_height}]
set lane_x [up [expr {[width $capture_a] + $channel}] 0.48]
set launch_column [expr {$core_w - $lane_x - $lane_width}]
if {$launch_column < 25.0} {
  error "a launch column of $launch_column um leaves no rows beside TX_D"
}

# Window over the stack and accumulator under it, pins toward the stack
set window [lindex $window 0]
set accumulator [lindex $accumulator 0]
set window_y [expr {$core_h - [height $window]}]
place $window $lane_x $window_y R0 0
place $accumulator $lane_x 0 MX

set spare [expr {$window_y - [height $accumulator] - $stack_height}]
set stack_y [down [expr {[height $accumulator] + $spare / 2}] 3.78]
set symbol_band [expr {$window_y - $stack_y - $stack_height}]
foreach lane $lanes {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index]} {
    error "no lane index in [$lane getName]"
  }
  place $lane $lane_x [expr {$stack_y + $index * $lane_height}] R0
}

# Capture buffers a band apart at mid-height, B mirrored under A
set estimator_band 100.0
set middle [expr {$core_h / 2}]
set capture_a_y [up [expr {$middle + $estimator_band / 2}] 3.78]
set capture_b_y [down [expr {$middle - $estimator_band / 2 - [height $capture_b]}] 3.78]
place $capture_a 0 $capture_a_y R0
place $capture_b 0 $capture_b_y MX

# Residual SRAM in the north-west corner, pins south
set residual [lindex $residual 0]
place $residual 0 [down [expr {$core_h - [height $residual]}] 3.78] R0
