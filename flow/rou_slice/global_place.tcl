# Scan stitching, then the spare islands, after global placement
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
