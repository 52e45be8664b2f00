# Read word registers at the SRAM pins
# The registers are placed in the rows just in front of the SRAM's pin edge
# and fixed before the first global placement. The rows there lie under the
# soft blockage of the pin mouth, which keeps other cells out. The search
# from each read pin also looks through a few gates, so that a register held
# by an enable is found as well.

set read_shift_limit 40.0
set read_distance_limit 100.0

proc read_register {net depth} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      if {[[$load getMTerm] getName] eq "D"} {
        return $inst
      }
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set register [read_register [$output getNet] [expr {$depth - 1}]]
        if {$register ne ""} {
          return $register
        }
      }
    }
  }
  return ""
}

set sram_inst [$block findInst $sram_name]
set pin_edge [[$sram_inst getBBox] yMin]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# Rows below the pin edge and under the SRAM, nearest first
set read_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $pin_edge && [$box xMax] > [[$sram_inst getBBox] xMin]} {
    lappend read_rows [list [expr {$pin_edge - [$box yMax]}] [$row getName] [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  }
}
set read_rows [lsort -integer -index 0 $read_rows]

# Bits in the order of their pins along the edge
set reads {}
foreach iterm [$sram_inst getITerms] {
  if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set register [read_register [$iterm getNet] 4]
  if {$register eq ""} {
    error "$sram_name/[[$iterm getMTerm] getName] reaches no register"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend reads [list $pin_x $register]
}

array set taken {}
set farthest 0.0
foreach read [lsort -integer -index 0 $reads] {
  lassign $read pin_x register
  set width [[$register getMaster] getWidth]
  set placed 0
  foreach row $read_rows {
    lassign $row gap row_name row_x0 row_y row_x1 orient
    if {![info exists taken($row_name)]} {
      set taken($row_name) {}
    }
    set x [expr {$row_x0 + round(double($pin_x - $width / 2 - $row_x0) / $site) * $site}]
    for {set step 0} {!$placed && $step * $site <= $read_shift_limit * $dbu} {incr step} {
      foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        set free 1
        foreach span $taken($row_name) {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          $register setOrient $orient
          $register setLocation $candidate $row_y
          $register setPlacementStatus FIRM
          lappend taken($row_name) [list $candidate [expr {$candidate + $width}]]
          set distance [expr {(abs($candidate + $width / 2 - $pin_x) + $gap + $row_step / 2) / double($dbu)}]
          set farthest [expr {max($farthest, $distance)}]
          set placed 1
          break
        }
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "no room in front of $sram_name for [$register getName]"
  }
}

puts [format "read registers: %d bits of %s, at most %.1f um from their pins" [llength $reads] $sram_name $farthest]
if {$farthest > $read_distance_limit} {
  error "a read register lies [format %.1f $farthest] um from its pin, over $read_distance_limit um"
}
