source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] .. scan scan_stitch.tcl]

# port buffers, placement buffers and chain buffers onto the supplies
global_connect
