# repair_timing's own legalization pushes new buffers out of the strip
# regions, so they are put back into their groups and legalized again
source [file join [file dirname [info script]] region_members.tcl]
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] place.tcl]
