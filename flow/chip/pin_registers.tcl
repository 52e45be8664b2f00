# Read registers at the SRAM pins and TX_D launch registers at their pads
#
# Each SRAM read bit goes into its register in the rows just in front of
# its pin, and the two DDR launch registers of each TX_D bit stand at the
# core's east edge level with their pad. They are placed and fixed before
# the first global placement, which then places the rest around them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 480
set row_height 3780
set register_shift_limit [expr {12 * $dbu}]

# Free room in the rows, one list of taken spans for each row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [$row getName]]
}
array set taken {}

proc fits {row_name x width} {
  global taken
  if {![info exists taken($row_name)]} {
    return 1
  }
  foreach span $taken($row_name) {
    lassign $span x0 x1
    if {$x < $x1 && $x + $width > $x0} {
      return 0
    }
  }
  return 1
}

# Nearest free spot to x in one row, on the site grid, or none within limit
proc free_spot {row x width limit} {
  global site_width
  lassign $row row_x0 row_y row_x1 orient name
  set x [expr {$row_x0 + round(double($x - $row_x0) / $site_width) * $site_width}]
  for {set step 0} {$step * $site_width <= $limit} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      if {$candidate >= $row_x0 && $candidate + $width <= $row_x1 && [fits $name $candidate $width]} {
        return $candidate
      }
    }
  }
  return ""
}

proc put {inst row x} {
  global taken
  lassign $row row_x0 row_y row_x1 orient name
  set width [[$inst getMaster] getWidth]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend taken($name) [list $x [expr {$x + $width}]]
}

# Rows on one side of an edge, nearest first
proc rows_beside {edge_y facing x0 x1} {
  global rows row_height
  set found {}
  foreach row $rows {
    lassign $row row_x0 row_y row_x1
    if {$row_x1 <= $x0 || $row_x0 >= $x1} {
      continue
    }
    if {$facing eq "south" && $row_y + $row_height <= $edge_y} {
      lappend found [list [expr {$edge_y - $row_y - $row_height}] $row]
    } elseif {$facing eq "north" && $row_y >= $edge_y} {
      lappend found [list [expr {$row_y - $edge_y}] $row]
    }
  }
  set ordered {}
  foreach item [lsort -real -index 0 $found] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

proc register_on {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# SRAM read registers
# A pin on the bottom edge faces south unless the macro is mirrored.
set sram_count 0
set farthest 0.0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set facing north
    set edge_y [$box yMax]
  } else {
    set facing south
    set edge_y [$box yMin]
  }
  set reads {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set register [register_on $net]
    if {$register eq ""} {
      error "[$macro getName]/[[$iterm getMTerm] getName] drives no register's D"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend reads [list $pin_x $register]
  }
  set candidates [rows_beside $edge_y $facing [expr {[$box xMin] - 20 * $dbu}] [expr {[$box xMax] + 20 * $dbu}]]
  foreach read [lsort -integer -index 0 $reads] {
    lassign $read pin_x register
    set width [[$register getMaster] getWidth]
    set placed 0
    foreach row $candidates {
      set x [free_spot $row [expr {$pin_x - $width / 2}] $width $register_shift_limit]
      if {$x ne ""} {
        put $register $row $x
        set row_y [lindex $row 1]
        set distance [expr {(abs($x + $width / 2 - $pin_x) + abs($row_y + $row_height / 2 - $edge_y)) / double($dbu)}]
        set farthest [expr {max($farthest, $distance)}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no room in front of [$macro getName] for [$register getName]"
    }
  }
  puts [format "read registers: %-45s %2d bits, pins facing %s" [$macro getName] [llength $reads] $facing]
  incr sram_count
}
puts [format "read registers of %d SRAMs at most %.1f um from their pins" $sram_count $farthest]

# TX_D launch registers
# The east rows end at the core's east edge, nearest the pads.
set core [$block getCoreArea]
set launch_count 0
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_core\.u_tx_if\.out_[fr]\[\d+\])(\$.*)?$} $plain -> name]} {
    set launch($name) $inst
  }
}
for {set bit 0} {$bit < 12} {incr bit} {
  set pad_net [[$block findBTerm "TX_D\[$bit\]"] getNet]
  set pad ""
  foreach iterm [$pad_net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "no pad on TX_D\[$bit\]"
  }
  set pad_y [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2}]
  foreach name [list "u_core.u_tx_if.out_f\[$bit\]" "u_core.u_tx_if.out_r\[$bit\]"] {
    if {![info exists launch($name)]} {
      error "no register $name"
    }
    set register $launch($name)
    set width [[$register getMaster] getWidth]
    set nearest {}
    foreach row $rows {
      lassign $row row_x0 row_y row_x1
      if {$row_x1 == [$core xMax]} {
        lappend nearest [list [expr {abs($row_y + $row_height / 2 - $pad_y)}] $row]
      }
    }
    set placed 0
    foreach item [lsort -integer -index 0 $nearest] {
      set row [lindex $item 1]
      set x [free_spot $row [expr {[$core xMax] - $width}] $width [expr {40 * $dbu}]]
      if {$x ne ""} {
        put $register $row $x
        set placed 1
        incr launch_count
        break
      }
    }
    if {!$placed} {
      error "no room at the east edge for $name"
    }
  }
}
puts "launch registers: $launch_count at the east edge beside their TX_D pads"
