# Global placement completion

# Stitch the scan chains first, so that no spare flop joins a chain
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
