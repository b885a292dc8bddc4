source [file join [file dirname [info script]] sram_capture.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
