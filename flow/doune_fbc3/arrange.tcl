# Macro positions of doune_fbc3: three lanes stacked east of the residual
# SRAM, the product window beside that SRAM, and the height that the stack
# leaves shared between the symbol-timing and estimator bands

# South row: capture A in the hub column's corner and capture B east of it,
# mirrored so that their pins face north into the estimator band
set capture_a [lindex $captures 0]
set capture_b [lindex $captures 1]
place $capture_a 0 0 MX
place $capture_b [up [expr {[width $capture_a] + $channel}] 0.48] 0 MX

# North row: the residual SRAM in the hub column's corner, the product
# window beside it over the stack, both with their pins facing south
# The stack rises past the residual SRAM, so the gap between them is the
# only way from the hub into the symbol-timing band below Metal5. A 40 um
# gap was the chip's tightest area at global route (102%) and sent
# symbol timing's wires round the SRAM through the core ring's gap. The gap
# stays under one and a half channels, so that it keeps its soft blockage.
set residual [lindex $residual 0]
set window [lindex $window 0]
set north_y [expr {$core_h - [height $residual]}]
set window_y [expr {$core_h - [height $window]}]
set residual_gap 59.5
set lane_x [up [expr {[width $residual] + $residual_gap}] 0.48]
place $residual 0 $north_y R0 0
place $window $lane_x $window_y R0 0

# Lane stack under the window, lane 0 at the bottom, pins on the west edge
# The two bands share what the stack leaves. A symbol-timing band of 60 um
# pushed the metric's sums east of the window and its comparison 1,000 um
# long (-4.5 ns at placement). The lanes stand on whole rows.
set lane_width [width [lindex $lanes 0]]
set lane_height [height [lindex $lanes 0]]
set stack_height [expr {[llength $lanes] * $lane_height}]
set spare [expr {$window_y - $stack_height - $channel - [height [lindex $accumulator 0]] \
  - [height $capture_a]}]
set stack_y [down [expr {$window_y - $spare / 2 - $stack_height}] 3.78]
set symbol_band [expr {$window_y - $stack_y - $stack_height}]
if {$lane_x + $lane_width > $core_w} {
  error "the lanes overrun the core's east edge"
}
foreach lane $lanes {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index]} {
    error "no lane index in [$lane getName]"
  }
  place $lane $lane_x [expr {$stack_y + $index * $lane_height}] R0
}

# Accumulator a channel under the stack, its pins facing south into the
# estimator band over the capture buffers
set accumulator [lindex $accumulator 0]
set accumulator_y [down [expr {$stack_y - $channel - [height $accumulator]}] 3.78]
place $accumulator $lane_x $accumulator_y R0
set estimator_band [expr {$accumulator_y - [height $capture_a]}]
if {$estimator_band < $channel || $symbol_band < $channel} {
  error "bands of $estimator_band and $symbol_band um leave no room for logic"
}
