# Extraction of a routed stage

source [file join [file dirname [info script]] common.tcl]

read_physical_libraries
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
load_stage $stage
set stage_dir $flow_build/$stage

# Restore the cut resistances of the kit
# The wire estimates write a tenth of them into the database.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules and write one file a corner
# The database is not written again, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
dict for {corner scale} $corner_cap_scale {
    set input [open $stage_dir/$design.spef r]
    set output [open $stage_dir/${design}_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
            set line "*C_UNIT $scale PF"
            incr scaled
        }
        puts $output $line
    }
    close $input
    close $output
    if {$scaled != 1} {
        stage_fail "expected one *C_UNIT 1 PF line in $stage_dir/$design.spef, found $scaled"
    }
}
read_corner_parasitics $stage

# Report setup, hold and the profile loop
report_stage_timing $stage extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow > $stage_dir/extracted_electrical.rpt
report_clock_skew -scenes slow -digits 3 > $stage_dir/extracted_skew_slow.rpt
