# Workload power of a layout stage before detailed routing
#
# The activity is the pin activity that a sign-off power check wrote for the
# workload run. Pins that the stage's database does not have (repair buffers
# added later, renamed nets) take the activity that the timer propagates from
# their inputs, so the count of matched pins is printed with the figures.
# A routed stage can take extracted parasitics (SPEF) instead of the placement
# estimate, and the net activity of one instance of a simulation (SAIF, with
# ACTIVITY_SCOPE) instead of sign-off's pins.

set ::env(CORNER) typ
source flow/common/read_kit.tcl
if {[info exists ::env(LANE_LEF)] && $::env(LANE_LEF) ne ""} {
  read_lef $::env(LANE_LEF)
  read_liberty $::env(LANE_LIB)
}

read_db $::env(STAGE_ODB)
set ::env(SIGNOFF_MODE) func
set stage_has_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$stage_has_tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage_has_tree} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $kit_platform/setRC.tcl
  source flow/common/layers.tcl
  estimate_parasitics -placement
}

# Workload activity
# Each line of the file gives a pin's transitions per second and its duty.
# Register names carry the kind of flop that synthesis made of them, which a
# clock gate in place of an enable changes, so names are compared without it.
proc activity_key {name} {
  regsub -all {\$_[A-Z0-9]+(_[A-Z0-9]+)*_} $name {} key
  return $key
}

set activity [dict create]
set annotated 0
set pins 0
if {[string match *.saif $::env(ACTIVITY)]} {
  # SAIF as the simulator writes it, one net a line inside nested INSTANCE
  # blocks. Only the nets of the instance whose dotted path is ACTIVITY_SCOPE,
  # or ends in it, are read, and each pin takes the activity of its net.
  set scope $::env(ACTIVITY_SCOPE)
  set path {}
  set file [open $::env(ACTIVITY)]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION (\d+)} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(\w+)} $line -> step unit]} {
      set seconds [expr {$step * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> instance]} {
      lappend path [string map {\\ {}} $instance]
    } elseif {$line in {(SAIFILE (NET}} {
      lappend path {}
    } elseif {$line eq ")" && [llength $path] > 0} {
      set path [lrange $path 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)} $line -> net high toggles]} {
      set here .[join [lsearch -all -inline -not -exact $path {}] .]
      if {[string range $here end-[string length $scope] end] eq ".$scope"} {
        dict set activity [string map {\\ {}} $net] [list [expr {double($toggles) / ($duration * $seconds)}] \
          [expr {double($high) / $duration}]]
      }
    }
  }
  close $file
  if {[dict size $activity] == 0} {
    error "no net of $scope in $::env(ACTIVITY)"
  }
  foreach port [all_inputs] {
    incr pins
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
  foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set net_pins [get_pins -quiet -of_objects $net]
    incr pins [llength $net_pins]
    if {[dict exists $activity $name] && [llength $net_pins] > 0} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $net_pins -density [expr {$density * 1e-9}] -duty $duty
      incr annotated [llength $net_pins]
    }
  }
} else {
  set file [open $::env(ACTIVITY)]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
      dict set activity [activity_key [subst -nocommands -novariables $name]] [list $density $duty]
    }
  }
  close $file

  foreach {objects kind} [list [all_inputs] -input_ports [get_pins -hierarchical *] -pins] {
    foreach object $objects {
      incr pins
      set name [activity_key [string map {\\ {} / .} [get_full_name $object]]]
      if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity $kind $object -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
      }
    }
  }
}
puts [format "ESTIMATE pins %d annotated %d of %d in the activity file" $pins $annotated [dict size $activity]]

report_power -digits 4
