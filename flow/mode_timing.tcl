# Timing of one mode on extracted parasitics

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
set ::clock_tree_built 1
set stage $::env(REPORT_STAGE)
load_stage $stage
read_corner_parasitics $stage
report_stage_timing $stage $::env(REPORT_MODE)

# A mode whose setup or hold misses at either corner stops the flow
lassign [corner_slack slow max] setup_slow
lassign [corner_slack fast max] setup_fast
lassign [corner_slack slow min] hold_slow
lassign [corner_slack fast min] hold_fast
foreach {name slack} [list "setup slow" $setup_slow "setup fast" $setup_fast "hold slow" $hold_slow "hold fast" $hold_fast] {
    if {$slack eq "" || $slack < 0.0} {
        stage_fail "$::env(REPORT_MODE) $name slack is [expr {$slack eq "" ? "not found" : $slack}] ns after $stage"
    }
}
puts "$stage: $::env(REPORT_MODE) setup and hold met at both corners"
