# Scan flops in place of the plain ones

source flow/chip/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable, from its pad
set scan_en ""
foreach iterm [[[$block findBTerm SCAN_EN] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set scan_en [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$scan_en eq "" || $scan_en eq "NULL"} {
  error "no net behind the SCAN_EN pad"
}

# Each flop is rebuilt under its own name with the scan twin of its master,
# since the twin has two more pins and the master cannot simply be swapped.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} [[$inst getMaster] getName] -> only_q drive]} {
    lappend flops [list $inst sg13g2_sdfrbp${only_q}_$drive]
  }
}
foreach flop $flops {
  lassign $flop inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "no scan flop $scan_name"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
}

set left 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left plain flops left"
}
puts "scan swap: [llength $flops] flops"

source flow/chip/supplies.tcl
save_stage 2_2_scan_swap
