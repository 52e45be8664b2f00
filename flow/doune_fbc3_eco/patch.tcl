# Patch of a routed chip on its spare cells, in metal alone

source flow/chip/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_build $::env(ECO3_BUILD)
file mkdir $eco_build

# Loads of one net, the kit's fanout limit. A patch of a placed chip for
# its proof alone sets ECO_MAX_FANOUT, because its clock nets have no
# leaves before the tree is built.
set max_fanout 8
if {[info exists ::env(ECO_MAX_FANOUT)]} {
  set max_fanout $::env(ECO_MAX_FANOUT)
}

# Patch lines, each a Tcl list
set patch_file [open $::env(ECO3_SPARES)]
set patch {}
foreach line [split [read $patch_file] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend patch $line
  }
}
close $patch_file

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center [$iterm getInst]]
  }
  return [list $x $y]
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [master_of [$iterm getInst]]]} {
      return 1
    }
  }
  return 0
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] ([master_of $inst]) has no pin $pin"
  }
  return $iterm
}

proc pad_net {port pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "patch: no port $port in the database"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad] && [$inst findITerm $pin] ne "NULL"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "patch: no pad pin $pin behind port $port"
}

# Net that a patch reference names: a new net, a routed net, the net on a
# routed pin, or the core-side net of a pad
proc patch_net {ref} {
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    new - net {
      set net [$block findNet $name]
    }
    pin {
      set net [[find_iterm [find_inst $name] $pin] getNet]
    }
    port {
      set net [pad_net $name $pin]
    }
    default {
      error "patch: unknown reference $ref"
    }
  }
  if {$net eq "NULL"} {
    error "patch: no net for $ref"
  }
  return $net
}

# Nets of a buffer tree from its root, with their polarity against the root
proc tree_nets {root} {
  set nets {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    lappend nets $entry
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_\d+$} [master_of $inst] -> kind]} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend pending [list $out [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $nets
}

# Net of the nearest sink pin of a tree that has room for one more load:
# the leaf net of the nearest register for a clock, its net for a reset or
# a scan enable. Returns the net, the sink and its distance.
proc sink_net {root xy pin} {
  global max_fanout
  set sinks {}
  foreach entry [tree_nets $root] {
    lassign $entry net inverted
    if {$inverted} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin &&
          [regexp {^sg13g2_s?dfrbp} [master_of [$iterm getInst]]]} {
        lappend sinks [list [distance $xy [pin_xy $iterm]] $iterm $net]
      }
    }
  }
  foreach sink [lsort -integer -index 0 $sinks] {
    lassign $sink gap iterm net
    if {[load_count $net] < $max_fanout} {
      return [list $net [$iterm getInst] $gap]
    }
  }
  error "patch: no net below [$root getName] with a $pin sink and room for another load"
}

# A routed data net, or the nearest net of its buffer tree with room
proc data_net {root xy} {
  global max_fanout
  if {[load_count $root] < $max_fanout} {
    return $root
  }
  set best ""
  foreach entry [tree_nets $root] {
    lassign $entry net inverted
    if {$inverted || [load_count $net] >= $max_fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      set gap [distance $xy [pin_xy $iterm]]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "patch: net [$root getName] has $max_fanout loads and no buffer of it has room"
  }
  return $best
}

# Nets whose pins change, for the route stage
array set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    set touched([$net getName]) 1
  }
}

# Cells as they stand, to show at the end that none was added, removed or moved
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# The spares, their ties and the delay lines are dont_touch. They are
# released for the edit and held again at the end.
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

# New nets
set added_nets {}
foreach line $patch {
  if {[lindex $line 0] eq "net"} {
    set name [lindex $line 1]
    if {[odb::dbNet_create $block $name] eq "NULL"} {
      error "patch: net $name exists already"
    }
    lappend added_nets $name
    touch [$block findNet $name]
  }
}

# Spares
# A spare is free while every input is on a tie net and its output is open.
# Its inputs leave their ties for the patch's nets. Clock, reset and scan
# pins of the flops are hooked up below.
set used_spares {}
set hookups {}
set flops {}
set mapped_distance {}
foreach line $patch {
  lassign $line kind name master_name pins cell gap
  if {$kind ne "spare"} {
    continue
  }
  set inst [find_inst $name]
  if {[master_of $inst] ne $master_name} {
    error "patch: spare $name is a [master_of $inst], not a $master_name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net eq "NULL"} {
      error "patch: spare $name is not free, its pin [[$iterm getMTerm] getName] is open"
    }
    if {[$iterm isInputSignal] && ![is_tie_net $net]} {
      error "patch: spare $name is not free, its pin [[$iterm getMTerm] getName] is on [$net getName]"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      error "patch: spare $name is not free, its output drives [$net getName]"
    }
  }
  set is_flop [regexp {^sg13g2_s?dfrbp} $master_name]
  if {$is_flop} {
    dict set flops $name {}
  }
  set xy [center $inst]
  foreach {pin ref} $pins {
    set iterm [find_iterm $inst $pin]
    if {$is_flop && $pin in {CLK RESET_B}} {
      dict set flops $name $pin $ref
      continue
    }
    set net [patch_net $ref]
    if {[lindex $ref 0] ne "new" && [$iterm isInputSignal]} {
      set root $net
      set net [data_net $root $xy]
      if {$net ne $root} {
        lappend hookups [format "%s %s on %s, a buffered copy of %s, which is full" $name $pin [$net getName] \
          [$root getName]]
      }
    }
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  lappend used_spares $inst
  dict set mapped_distance $name [list $cell $gap]
}

# Routed endpoints that take the new logic
set reconnected {}
foreach line $patch {
  lassign $line kind name pin ref
  if {$kind ni {connect disconnect}} {
    continue
  }
  set iterm [find_iterm [find_inst $name] $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  if {$kind eq "connect"} {
    set net [patch_net $ref]
    $iterm connect $net
    touch $net
  }
  lappend reconnected "$name/$pin"
}

# Cells that the new logic leaves without loads keep their places.
set dead_cells {}
foreach line $patch {
  if {[lindex $line 0] eq "dead"} {
    lappend dead_cells [[find_inst [lindex $line 1]] getName]
  }
}

proc hook {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Clocks and resets of the new flops
# A flop joins the leaf net of the nearest register that its patch clock
# reaches through buffers alone, so a gated register stays behind its own
# gate and a free-running one off every gate. The reset is found the same
# way below the patch's reset net.
dict for {name pins} $flops {
  set inst [find_inst $name]
  foreach pin {CLK RESET_B} {
    if {![dict exists $pins $pin]} {
      error "patch: the patch gives spare flop $name no $pin"
    }
    set iterm [find_iterm $inst $pin]
    lassign [sink_net [patch_net [dict get $pins $pin]] [pin_xy $iterm] $pin] net neighbour gap
    hook $iterm $net
    lappend hookups [format "%s %s on %s beside %s, %.1f um away, %d loads" $name $pin [$net getName] \
      [$neighbour getName] [microns $gap] [load_count $net]]
  }
  set iterm [find_iterm $inst SCE]
  lassign [sink_net [pad_net SCAN_EN p2c] [pin_xy $iterm] SCE] net neighbour gap
  hook $iterm $net
  lappend hookups [format "%s SCE on %s beside %s, %.1f um away, %d loads" $name [$net getName] \
    [$neighbour getName] [microns $gap] [load_count $net]]
}

# Scan chains
# Chain k enters on RX_D[k], runs through lane k where there is one, then
# through the top flops, each SCD fed from the previous Q, possibly through
# hold buffers.
set chains 4
set lane_master $::env(CHIP_LANE)
set lane_source [read [open $::env(LANE_NETLIST)]]
set lane_length [regexp -all {\msg13g2_s?dfrbpq?_\d\M} $lane_source]

proc scan_next {net} {
  global lane_master
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "scan_in" && $master eq $lane_master)} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate4sd\d|inv)_} $master] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return ""
}

proc scan_chain {chain} {
  global lane_master
  set members {}
  set net [pad_net "RX_D\[$chain\]" p2c]
  while {[llength $members] < 100000} {
    set scan_in [scan_next $net]
    if {$scan_in eq ""} {
      return $members
    }
    lappend members $scan_in
    set inst [$scan_in getInst]
    set net [[$inst findITerm [expr {[master_of $inst] eq $lane_master ? "scan_out" : "Q"}]] getNet]
    if {$net eq "NULL"} {
      return $members
    }
  }
  error "patch: scan chain $chain does not end"
}

proc chain_length {members} {
  global lane_master lane_length
  set length 0
  foreach scan_in $members {
    incr length [expr {[master_of [$scan_in getInst]] eq $lane_master ? $lane_length : 1}]
  }
  return $length
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_members($chain) [scan_chain $chain]
  set length_before($chain) [chain_length $chain_members($chain)]
}

# Each new flop, in name order, joins the shortest chain at that point that
# has a link for it, so that the four chains stay within a flop or two of
# each other. Among chains of equal length it takes the link that adds the
# least wire. The flop before it on the chain must run on the same clock
# tree, so that no
# shift path crosses between a gated and a free-running leaf, where the
# gate's delay would eat the hold margin. A link never starts on a
# synchronizer's first stage, whose output may reach nothing but its second
# stage, and never ends a chain.
proc clock_root {inst} {
  set net [[find_iterm $inst CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [master_of $driver]]} {
      return [$net getName]
    }
    set net [[find_iterm $driver A] getNet]
  }
  return ""
}

set new_flops {}
foreach name [lsort [dict keys $flops]] {
  lappend new_flops [find_inst $name]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length_now($chain) $length_before($chain)
}
set scan_report {}
foreach flop $new_flops {
  set root [clock_root $flop]
  set best ""
  foreach shortest [lsort -integer -unique [lmap chain [array names length_now] {set length_now($chain)}]] {
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$length_now($chain) != $shortest} {
      continue
    }
    set members $chain_members($chain)
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [[lindex $members [expr {$index - 1}]] getInst]
      set next [[lindex $members $index] getInst]
      if {[master_of $previous] eq $lane_master || [master_of $next] eq $lane_master ||
          [string match *sync_stage1* [$previous getName]] || [clock_root $previous] ne $root} {
        continue
      }
      set cost [expr {[distance [center $previous] [center $flop]] + [distance [center $flop] [center $next]]
        - [distance [center $previous] [center $next]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index $previous]
      }
    }
  }
  if {$best ne ""} {
    break
  }
  }
  if {$best eq ""} {
    error "patch: no chain link on the clock of [$flop getName]"
  }
  lassign $best cost chain index previous
  set next_in [lindex $chain_members($chain) $index]
  set scan_net [$next_in getNet]
  $next_in disconnect
  touch $scan_net
  hook [find_iterm $flop SCD] $scan_net
  set scan_net [[find_iterm $flop Q] getNet]
  if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block "[$flop getName]_scan"]
    [find_iterm $flop Q] connect $scan_net
    lappend added_nets [$scan_net getName]
  }
  $next_in connect $scan_net
  touch $scan_net
  set chain_members($chain) [linsert $chain_members($chain) $index [find_iterm $flop SCD]]
  incr length_now($chain)
  lappend scan_report [format "chain %d: %s between %s and %s on clock %s, %.1f um more wire" $chain \
    [$flop getName] [$previous getName] [[$next_in getInst] getName] $root [microns $cost]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length_after($chain) [chain_length [scan_chain $chain]]
  lappend scan_report "chain $chain: $length_before($chain) flops before, $length_after($chain) after"
}

# Checks
# Every input of a used spare must have left its tie, every touched net
# must keep to the fanout limit and have one driver, and the cells must be
# those of 1.4 in their places.
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [is_tie_net [$iterm getNet]])} {
      error "patch: spare [$inst getName] still has its pin [[$iterm getMTerm] getName] tied"
    }
  }
}
set widest 0
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "patch: net $name has $drivers drivers"
  }
  if {[load_count $net] > $max_fanout} {
    error "patch: net $name has [load_count $net] loads"
  }
  set widest [expr {max($widest, [load_count $net])}]
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]} {
    error "patch: cell $name was added"
  }
  if {$start_place($name) ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "patch: [llength $moved] cells changed master or place: [lrange $moved 0 4]"
}
if {[llength [$block getInsts]] != [array size start_place]} {
  error "patch: [expr {[array size start_place] - [llength [$block getInsts]]}] cells were removed"
}

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Ties left without loads keep their places.
set idle_ties {}
foreach name [array names touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [is_tie_net $net] && [load_count $net] == 0} {
    lappend idle_ties $name
  }
}

# Lists and summary
set touched_names [lsort [array names touched]]
set channel [open $eco_build/2_patch_nets.txt w]
foreach name $touched_names {
  puts $channel $name
}
close $channel

set summary [open $eco_build/2_patch_summary.txt w]
proc say {text} {
  global summary
  puts $text
  puts $summary $text
}

array set by_master {}
array set by_cluster {}
foreach inst $used_spares {
  incr by_master([master_of $inst])
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  lappend by_cluster($cluster) [regsub {^spare_\d+_} [$inst getName] ""]
}
say "spares used: [llength $used_spares], cells added 0, removed 0, moved 0"
say ""
say [format "%-24s %5s" master used]
foreach master [lsort [array names by_master]] {
  say [format "%-24s %5d" $master $by_master($master)]
}
say ""
say [format "%-8s %5s  %s" cluster cells spares]
foreach cluster [lsort [array names by_cluster]] {
  say [format "%-8s %5d  %s" spare_$cluster [llength $by_cluster($cluster)] [join [lsort $by_cluster($cluster)] " "]]
}
say ""
say [format "%-30s %-44s %8s" spare "patch cell" "um"]
set largest 0
foreach name [lsort [dict keys $mapped_distance]] {
  lassign [dict get $mapped_distance $name] cell gap
  say [format "%-30s %-44s %8.1f" $name $cell $gap]
  set largest [expr {max($largest, $gap)}]
}
say [format "largest distance from a spare to the centre of its pins: %.1f um" $largest]
say ""
foreach line $hookups {
  say $line
}
say ""
foreach line $scan_report {
  say $line
}
say ""
say "routed pins that take new logic: [join $reconnected {, }]"
say "cells left without loads, in place: [expr {[llength $dead_cells] ? [join $dead_cells {, }] : {none}}]"
say "ties left without loads, in place: [expr {[llength $idle_ties] ? [join [lsort $idle_ties] {, }] : {none}}]"
say "nets touched: [llength $touched_names] ([llength $added_nets] new), widest $widest loads"
set kept_nets [lmap name $touched_names {expr {$name in $added_nets ? [continue] : $name}}]
say "nets of $::env(ECO3_BASE_NAME) touched ([llength $kept_nets]):"
for {set index 0} {$index < [llength $kept_nets]} {incr index 6} {
  say "  [join [lrange $kept_nets $index [expr {$index + 5}]] { }]"
}
close $summary

# Patched database, its DEF and its netlist for the equivalence check
write_db $eco_build/2_patch.odb
write_def $eco_build/2_patch.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $eco_build/2_patch.v
