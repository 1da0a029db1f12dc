# Port group threshold recovery
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common recover.tcl]
