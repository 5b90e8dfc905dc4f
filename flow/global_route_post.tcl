# After global routing and its repairs: the trunk guides lifted to M6 and M7, then the trunk nets routed
# alone
source [file join [file dirname [info script]] trunk_guides.tcl]
source [file join [file dirname [info script]] trunk_route.tcl]
