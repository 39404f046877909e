# Timing of one mode on extracted parasitics

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
set ::clock_tree_built 1
set stage $::env(REPORT_STAGE)
load_stage $stage
read_corner_parasitics $stage
report_stage_timing $stage $::env(REPORT_MODE)
