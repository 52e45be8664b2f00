# Workload power of a layout stage before detailed routing
#
# The activity is the pin activity that a sign-off power check wrote for the
# workload run. Pins that the stage's database does not have (repair buffers
# added later, renamed nets) take the activity that the timer propagates from
# their inputs, so the count of matched pins is printed with the figures.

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

source $kit_platform/setRC.tcl
source flow/common/layers.tcl
estimate_parasitics -placement

# Workload activity
# Each line of the file gives a pin's transitions per second and its duty.
# Register names carry the kind of flop that synthesis made of them, which a
# clock gate in place of an enable changes, so names are compared without it.
proc activity_key {name} {
  regsub -all {\$_[A-Z0-9]+(_[A-Z0-9]+)*_} $name {} key
  return $key
}

set activity [dict create]
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}} $line -> name density duty]} {
    dict set activity [activity_key [subst -nocommands -novariables $name]] [list $density $duty]
  }
}
close $file

set annotated 0
set pins 0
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
puts [format "ESTIMATE pins %d annotated %d of %d in the activity file" $pins $annotated [dict size $activity]]

report_power -digits 4
