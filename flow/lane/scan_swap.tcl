# Scan flops
# Every flop becomes its sg13g2_sdfrbp* twin with the scan enable on scan_en.
# The twin has two more pins, so the master can't be swapped in place: a new
# instance takes the old one's nets and then its name. Scan data is wired
# when the chain is stitched after the first global placement.

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the lane has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} $master_name -> kind]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$kind]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*"]]
if {$left > 0} {
  error "$left flops have no scan twin"
}
puts "scan swap: $swapped flops"
