# Lanes and SRAMs, placed from the data flow

source flow/chip/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

set channel 40.0
set lane_x 375.0

# Roles by master and instance name
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set lanes [find_macros fbc_lane *]
set residual [find_macros RM_IHPSG13_1P_512x32* *symsync*]
set window [find_macros RM_IHPSG13_1P_64x64* *symsync*]
set captures [find_macros RM_IHPSG13_1P_256x48* *estimator*]
set accumulator [find_macros RM_IHPSG13_1P_64x64* *estimator*]
foreach {role count} [list residual 1 window 1 captures 2 accumulator 1] {
  if {[llength [set $role]] != $count} {
    error "expected $count $role SRAM, found [llength [set $role]]"
  }
}
if {[llength $lanes] == 0} {
  error "no lanes"
}

proc width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Positions are kept on whole sites across and whole rows up from the core's
# corner. The lanes above lane 0 stand on its top edge instead, since a
# lane's height is no whole number of rows.
proc place {inst x y orient {on_rows 1}} {
  global core_x0 core_y0 dbu
  set x [expr {round($x / 0.48) * 0.48}]
  if {$on_rows} {
    set y [expr {round($y / 3.78) * 3.78}]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round(($core_x0 + $x) * $dbu)}] [expr {round(($core_y0 + $y) * $dbu)}]
  $inst setPlacementStatus FIRM
}
proc up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# North row: residual over the west column, product window over the stack,
# both flush with the north edge and their pins facing south, so off the rows
set residual [lindex $residual 0]
set window [lindex $window 0]
set north_y [expr {$core_h - [height $residual]}]
place $residual 0 $north_y R0 0
place $window [down [expr {$core_w - [width $window]}] 0.48] \
  [expr {$core_h - [height $window]}] R0 0

# Lane stack, lane 0 at the bottom, pins on the west edge
# The lanes abut, because every lane pin is on the west edge and a channel
# between them would carry no wire.
set lane_width [width [lindex $lanes 0]]
set lane_height [height [lindex $lanes 0]]

# South rows: capture buffers on the edge with their pins facing north,
# the accumulator under the stack with its pins facing south
set capture_a [lindex $captures 0]
set capture_b [lindex $captures 1]
set b_x [down [expr {$core_w - [width $capture_b]}] 0.48]
set a_x [down [expr {$b_x - $channel - [width $capture_a]}] 0.48]
if {$a_x < 0} {
  error "the capture buffers overrun the core's west edge"
}
place $capture_a $a_x 0 MX
place $capture_b $b_x 0 MX

# The height left over is shared evenly between the estimator band, above
# the capture buffers, and the symbol timing band, under the window.
set accumulator [lindex $accumulator 0]
set stack_height [expr {[llength $lanes] * $lane_height}]
set spare [expr {$core_h - [height $window] - [height $capture_a] - [height $accumulator] \
  - $channel - $stack_height}]
set accumulator_y [up [expr {[height $capture_a] + $spare / 2}] 3.78]
set stack_y [up [expr {$accumulator_y + [height $accumulator] + $channel}] 3.78]
set estimator_band [expr {$accumulator_y - [height $capture_a]}]
set symbol_band [expr {$core_h - [height $window] - $stack_y - $stack_height}]
if {$estimator_band < $channel || $symbol_band < $channel} {
  error "bands of $estimator_band and $symbol_band um leave no room for logic"
}

# The stack starts at the west column's edge when it stays a channel below
# the residual SRAM, and a channel east of that SRAM when it must rise past
# its lower edge.
if {$stack_y + $stack_height + $channel > $north_y} {
  set lane_x [expr {max($lane_x, [width $residual] + $channel)}]
}
set lane_x [up $lane_x 0.48]
if {$lane_x + $lane_width > $core_w} {
  error "the lanes overrun the core's east edge"
}
place $accumulator $lane_x $accumulator_y R0
foreach lane $lanes {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$lane getName] -> index]} {
    error "no lane index in [$lane getName]"
  }
  place $lane $lane_x [expr {$stack_y + $index * $lane_height}] R0 [expr {$index == 0}]
}

# Checks: every macro in the core, on the manufacturing grid, and either
# abutting another lane or at least a channel away from every other macro
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed [concat $lanes [list $residual $window $capture_a $capture_b $accumulator]]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
}
set soft_channels {}
foreach first $placed {
  foreach second $placed {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) / double($dbu)}]
    set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) / double($dbu)}]
    set gap [expr {max($gap_x, $gap_y)}]
    set both_lanes [expr {[lsearch $lanes $first] >= 0 && [lsearch $lanes $second] >= 0}]
    if {$gap < 0 || ($gap < $channel - 0.01 && !($both_lanes && $gap == 0))} {
      error "[$first getName] and [$second getName] are $gap um apart"
    }
    # A channel of under one and a half widths gets a soft blockage, so the
    # placer leaves its mouth to the wires that enter it.
    if {$gap >= $channel - 0.01 && $gap < 1.5 * $channel} {
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      if {$gap_x > 0} {
        lassign [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a xMin], [$b xMin])}]] x0 x1
      } else {
        lassign [list [expr {min([$a yMax], [$b yMax])}] [expr {max([$a yMin], [$b yMin])}]] y0 y1
      }
      if {$x1 > $x0 && $y1 > $y0} {
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
        lappend soft_channels "[$first getName]/[$second getName]"
      }
    }
  }
}

# Rows under the macros go, with a row's height of margin above and below
# and five sites beside them. The SRAMs' n-well reaches their edge and a
# cell's n-well stands 0.24 um out of its own, so four sites would leave
# 1.68 um of p-well between them, under the kit's 1.8 um (NW.b1).
cut_rows -halo_width_x 2.4 -halo_width_y 3.78

foreach inst $placed {
  set box [$inst getBBox]
  puts [format "macro %-45s %-4s x %8.2f to %8.2f  y %8.2f to %8.2f (core)" [$inst getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu) - $core_x0}] \
    [expr {[$box xMax] / double($dbu) - $core_x0}] [expr {[$box yMin] / double($dbu) - $core_y0}] \
    [expr {[$box yMax] / double($dbu) - $core_y0}]]
}
puts "soft blockages: [llength $soft_channels] channels"
puts [format "estimator band %.1f um, symbol timing band %.1f um" $estimator_band $symbol_band]

save_stage 2_3_macros
