read_db $::env(EXTRACT_DB)
set rc [dict get {slow max typical nom fast min} $::env(EXTRACT_CORNER)]
set spef [file rootname $::env(EXTRACT_DB)]_$::env(EXTRACT_CORNER).spef
source [file join [file dirname [info script]] extract_spef.tcl]
