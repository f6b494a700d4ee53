# After the power grid

source [file join [file dirname [info script]] corridor.tcl]
source [file join [file dirname [info script]] bumps.tcl]
