# Scan chains of doune_fbc, stitched by location

source flow/chip/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chains 4

# Core-side net of a pad, found from its port
proc pad_net {port pin} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [list $inst [[$inst findITerm $pin] getNet]]
    }
  }
  error "no pad on $port"
}

# Net on a pin, made if the pin has none
proc pin_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

set test_mode [lindex [pad_net TEST_MODE p2c] 1]

# Lanes head chains 0 and up, each as one segment of the length of its own
# chain, which is every flop of its netlist.
set lane_source [read [open $::env(LANE_NETLIST)]]
set lane_length [regexp -all {\msg13g2_s?dfrbpq?_\d\M} $lane_source]
if {$lane_length == 0} {
  error "no flops in the lane netlist"
}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CHIP_LANE) &&
      [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    lappend lanes [list $index $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] > $chains} {
  error "more lanes than chains"
}

# Top flops in a serpentine of 60 um columns from west to east, so that
# consecutive flops are neighbours and the chains run towards TX_D.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set column [expr {int($x / ([$block getDbUnitsPerMicron] * 60))}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $column $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set top_count [llength $flops]
set total [expr {$top_count + [llength $lanes] * $lane_length}]

# Lengths balanced over the chains, the lanes counted in
set start 0
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {($total * ($chain + 1)) / $chains - ($total * $chain) / $chains}]
  lassign [pad_net "RX_D\[$chain\]" p2c] rx_pad previous
  set segments {}
  if {$chain < [llength $lanes]} {
    set lane [lindex $lanes $chain 1]
    set scan_in [$lane findITerm scan_in]
    if {[$scan_in getNet] ne $previous} {
      $scan_in disconnect
      $scan_in connect $previous
    }
    set previous [pin_net [$lane findITerm scan_out] "scan_lane_out_$chain"]
    set target [expr {$target - $lane_length}]
    if {$target < 0} {
      error "a lane segment of $lane_length flops is longer than chain $chain's share"
    }
    lappend segments "[$lane getName] ($lane_length)"
  }
  if {$chain == $chains - 1} {
    set target [expr {$top_count - $start}]
  }
  set members [lrange $flops $start [expr {$start + $target - 1}]]
  incr start $target

  # No chain ends on a synchronizer's first stage, whose output must reach
  # nothing but the second stage.
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [string match *sync_stage1* [[lindex $members $last 2] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $members $last]
  set members [lreplace $members $last $last]
  lappend members $tail

  set index 0
  foreach member $members {
    set flop [lindex $member 2]
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [pin_net [$flop findITerm Q] "scan_${chain}_$index"]
    incr index
  }
  lappend segments "[llength $members] top flops"

  # Chain end onto TX_D
  # Where synthesis kept the tied-off scan_out bit as a net, the chain end
  # takes over its loads. Where it folded the bit into the gating of TX_D, a
  # multiplexer at the pad's input passes the chain end while TEST_MODE is
  # high, behind the output delay line.
  set tied ""
  foreach net [$block getNets] {
    if {[regexp "(^|\\.)scan_out\\\\?\\\[$chain\\\\?\\\]\$" [$net getName]]} {
      set tied $net
    }
  }
  if {$tied ne ""} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $previous
      } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set end_point "net [$tied getName]"
  } else {
    lassign [pad_net "TX_D\[$chain\]" c2p] tx_pad data
    set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] "scan_out_mux_$chain"]
    set mux_out [odb::dbNet_create $block "scan_out_pad_$chain"]
    set pad_in [$tx_pad findITerm c2p]
    $pad_in disconnect
    $pad_in connect $mux_out
    [$mux findITerm A0] connect $data
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode
    [$mux findITerm X] connect $mux_out
    set end_point "multiplexer [$mux getName]"
  }

  lappend report [format "chain %d: %5d flops, %s, RX_D\[%d\] to TX_D\[%d\] by the %s, ends on %s" \
    $chain [expr {[llength $members] + ($chain < [llength $lanes] ? $lane_length : 0)}] \
    [join $segments " + "] $chain $chain $end_point [[lindex $members end 2] getName]]
}
puts [join $report \n]

source flow/chip/supplies.tcl
save_stage 3_2_scan_stitch
