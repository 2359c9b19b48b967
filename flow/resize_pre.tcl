# BEFORE THE FIRST REPAIR
source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] readout_strip.tcl]
