# SRAM clock pins on the built tree
# An SRAM's read leaves about 1.3 ns for skew and wire, so no SRAM may be
# clocked later than its output registers. Each SRAM's clock pin is taken
# off before the tree is built and hung afterwards on a tree net that
# reaches it at least sram_clock_margin ahead of its earliest output
# register. The margin covers the estimate against extraction.

set sram_clock_margin 0.05

# A chip may also bound how far ahead an SRAM is clocked (sram_clock_lead,
# ns). Nets within that lead and 400 um are then tried first, so that the
# SRAM is not hung on an early trunk because the leaves beside it are full.
set sram_clock_lead ""

# Registers behind a net, through at most depth buffers or inverters
proc sram_output_registers {net depth} {
  set registers {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*dfrbp* $master]} {
      lappend registers $inst
    } elseif {$depth > 1 && [regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[sram_output_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc sram_pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# The net driven by the first gate above a chain of clock buffers
proc sram_tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc sram_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sram_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Before the tree: clock pins off, read registers found
proc sram_clocks_detach {srams} {
  global sram_root sram_registers
  foreach sram $srams {
    set name [$sram getName]
    set sram_registers($name) {}
    foreach iterm [$sram getITerms] {
      if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sram_registers($name) {*}[sram_output_registers [$iterm getNet] 4]
      }
    }
    set sram_registers($name) [lsort -unique $sram_registers($name)]
    if {[llength $sram_registers($name)] == 0} {
      error "no output register found for $name"
    }
    set clock_pin [$sram findITerm A_CLK]
    set sram_root($name) [$clock_pin getNet]
    $clock_pin disconnect
  }
}

proc sram_earliest_register {name} {
  global sram_registers
  set earliest ""
  foreach register $sram_registers($name) {
    set arrival [sram_pin_arrival [$register findITerm CLK]]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# After the tree: each SRAM on the nearest buffered net of its own clock
# that has room under the kit's fanout limit of 8 and arrives early enough,
# checked again with the SRAM's pin on it
proc sram_clocks_attach {srams} {
  global sram_root sram_clock_margin sram_clock_lead
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    set driver [sram_net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    lappend nets $net
  }
  foreach sram $srams {
    set name [$sram getName]
    set clock_pin [$sram findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set earliest [sram_earliest_register $name]
    set candidates {}
    foreach net $nets {
      if {[sram_net_loads $net] >= 8 || [sram_tree_root $net] ne $sram_root($name)} {
        continue
      }
      set driver [sram_net_driver $net]
      set arrival [sram_pin_arrival $driver]
      if {$arrival > $earliest - $sram_clock_margin} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      lappend candidates [list $net [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $arrival]
    }
    set ordered [lrange [lsort -real -index 1 $candidates] 0 9]
    if {$sram_clock_lead ne ""} {
      set near {}
      foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate net distance driver_arrival
        if {$driver_arrival >= $earliest - $sram_clock_lead && $distance <= 400000} {
          lappend near $candidate
        }
      }
      set ordered [concat [lrange $near 0 9] $ordered]
    }
    set placed 0
    foreach candidate $ordered {
      lassign $candidate net distance driver_arrival
      $clock_pin connect $net
      estimate_parasitics -placement
      set arrival [sram_pin_arrival $clock_pin]
      set earliest [sram_earliest_register $name]
      if {$arrival <= $earliest - $sram_clock_margin} {
        puts [format "SRAM %s on %s, %.0f um from its driver, A_CLK at %.3f ns, output registers from %.3f ns" \
          $name [$net getName] [expr {$distance / 1000.0}] $arrival $earliest]
        set placed 1
        break
      }
      $clock_pin disconnect
    }
    if {!$placed} {
      error "no clock net of $name reaches it $sram_clock_margin ns before its output registers ($earliest ns)"
    }
  }
}

# Delay cells in SRAM clocks
# Where no leaf near an SRAM arrives late enough, the attach step leaves the
# SRAM further ahead of its output registers than the lead, and the early
# clock costs hold at its inputs. A chip may then put a short chain of delay
# cells between the net and the clock pin. The first chain of the list that
# brings the pin within the lead and still sram_clock_margin ahead is kept.
set sram_clock_delay_chains {
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
  {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
}

proc sram_clocks_delay {srams} {
  global sram_clock_margin sram_clock_lead sram_clock_delay_chains
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach sram $srams {
    set name [$sram getName]
    set clock_pin [$sram findITerm A_CLK]
    set earliest [sram_earliest_register $name]
    set arrival [sram_pin_arrival $clock_pin]
    if {$sram_clock_lead eq "" || $arrival >= $earliest - $sram_clock_lead} {
      continue
    }
    set net [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set side [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
    set kept ""
    foreach chain $sram_clock_delay_chains {
      set cells {}
      set nets {}
      set from $net
      set step 0
      foreach cell $chain {
        set inst [odb::dbInst_create $block [$db findMaster $cell] "sram_clock_delay_${count}_$step"]
        set to [odb::dbNet_create $block "sram_clock_delayed_${count}_$step"]
        $to setSigType CLOCK
        [$inst findITerm A] connect $from
        [$inst findITerm X] connect $to
        $inst setLocation [expr {$pin_x - (2 + 5 * $step) * $dbu}] [expr {$pin_y + $side * 8 * $dbu}]
        $inst setPlacementStatus PLACED
        lappend cells $inst
        lappend nets $to
        set from $to
        incr step
      }
      $clock_pin disconnect
      $clock_pin connect $from
      estimate_parasitics -placement
      set delayed_arrival [sram_pin_arrival $clock_pin]
      set earliest [sram_earliest_register $name]
      puts [format "SRAM %s behind %s: A_CLK at %.3f ns, output registers from %.3f ns" \
        $name [join $chain " and "] $delayed_arrival $earliest]
      if {$delayed_arrival >= $earliest - $sram_clock_lead && $delayed_arrival <= $earliest - $sram_clock_margin} {
        set kept $chain
        foreach inst $cells {
          set_dont_touch [get_cells [$inst getName]]
        }
        break
      }
      $clock_pin disconnect
      foreach inst $cells {
        odb::dbInst_destroy $inst
      }
      foreach to $nets {
        odb::dbNet_destroy $to
      }
      $clock_pin connect $net
    }
    if {$kept eq ""} {
      estimate_parasitics -placement
      puts [format "SRAM %s stays %.3f ns ahead of its output registers: no delay chain lands within the lead" \
        $name [expr {$earliest - $arrival}]]
    } else {
      puts [format "SRAM %s kept behind %s, %.3f ns ahead of its output registers (%.3f ns without)" \
        $name [join $kept " and "] [expr {$earliest - $delayed_arrival}] [expr {$earliest - $arrival}]]
    }
    incr count
  }
}
