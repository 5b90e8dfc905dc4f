# Netlist of a database for the scan shift simulation

read_db $::env(SCAN_ODB)

# Apply a planted defect when one is given
if {$::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# Leave out cells without signal pins, as the final netlist of the flow does
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap term [$master getMTerms] {$term getSigType}]
    if {[lsearch -exact $types SIGNAL] < 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(SCAN_VERILOG)
