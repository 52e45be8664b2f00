# Lanes and SRAMs of doune_fbc10, placed from the data flow

source flow/chip/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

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

# The residual symbol is two banks of 512 words, and the accumulator two
# two-port halves, C.i and C.q, behind one wrapper.
set lanes [find_macros $::env(CHIP_LANE) *]
set residual [find_macros RM_IHPSG13_1P_512x32* *symsync*]
set window [find_macros RM_IHPSG13_1P_256x64* *symsync*]
set captures [find_macros RM_IHPSG13_1P_256x64* *estimator*]
set accumulator [find_macros RM_IHPSG13_2P_64x32* *estimator*]
foreach {role count} [list residual 2 window 1 captures 2 accumulator 2] {
  if {[llength [set $role]] != $count} {
    error "expected $count $role SRAM, found [llength [set $role]]"
  }
}
if {[llength $lanes] == 0} {
  error "no lanes"
}
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 7} {
  error "expected 7 SRAMs outside the lanes, found [llength $srams]"
}

proc width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Positions are kept on whole sites across and whole rows up from the core's
# corner. The lanes above lane 0 stand on its top edge instead, since a
# lane's height need not be a whole number of rows.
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

# Read data that no logic takes
# The capture buffers are 64 bits wide for words of 52, and synthesis keeps
# a net without loads on each bit left over. Those pins are left open, so
# that every read bit still on a net meets its register at the pins.
set open_bits 0
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $iterm disconnect
      odb::dbNet_destroy $net
      incr open_bits
    }
  }
}
puts "SRAM outputs left open: $open_bits"

# Positions of the arrangement that the chip's settings name
set channel 40.0
source $::env(CHIP_MACRO_PLAN)

# Checks: every macro in the core, on the manufacturing grid, and either
# abutting another lane or at least a channel away from every other macro
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed [concat $lanes $srams]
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
puts [format "estimator band %.1f um, symbol timing band %.1f um, hub column %.1f um, launch column %.1f um" \
  $estimator_band $symbol_band $hub_column $launch_column]

save_stage 2_3_macros
