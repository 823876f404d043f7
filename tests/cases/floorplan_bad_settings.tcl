# floorplan settings that break the targets, for the expected failure of check_floorplan
source [file join [file dirname [info script]] ../../flow/settings.tcl]
set core_utilisation 0.60
set core_aspect 1.0
set signal_layers {M1 M9}
set macro_halo 0.0
