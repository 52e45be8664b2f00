# Commands of the router's own, for the metal-only ECO of doune_fbc3

# Opens, dead ends and rings of wire, found by metal alone, one a line in
# the file as "KIND NET LAYER (X, Y)"
proc report_wiring_faults {file} {
  tee -file $file -quiet {check_wiring -verbose}
}
