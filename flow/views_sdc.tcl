# Stand-alone constraints of one mode

set design zabrze_scd
set mode $::env(VIEWS_MODE)
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
set source_sdc $::env(VIEWS_SOURCE_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(VIEWS_THREADS)

proc views_fail {message} {
    puts "views: FAIL $message"
    exit 1
}

foreach input [list $database $source_sdc $views_dir/${design}_slow.spef $views_dir/${design}_fast.spef] {
    if {![file exists $input]} {
        views_fail "$input does not exist"
    }
}

# Load both corners with their parasitics
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
puts "views: $mode mode, reading $database"
read_db $database

# Read each SPEF with another divider
# The database reader takes the slash inside flat instance names as a divider. The copy is named
# for the mode, since the sessions of both modes ran side by side under make -j 2 and one read the
# other's half-written copy (STA-1670, run views_preview_53dcc4b).
foreach corner {slow fast} {
    set spef $views_dir/${design}_$corner.spef
    set copy $check_dir/${mode}_$corner.spef
    exec sed {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef > $copy
    sta::set_path_divider |
    read_spef -corner $corner $copy
    sta::set_path_divider /
    file delete $copy
}

# Resolve the port budgets on the built tree
# The committed constraints place the port delays at the mean clock arrival through a procedure of
# the sign-off tool. Written out here, each delay names its reference register pin, so the file
# needs nothing beyond the netlist.
set ::clock_tree_built 1
tee -variable sdc_log [list read_sdc $source_sdc]
if {[regexp {WARNING|ERROR} $sdc_log]} {
    views_fail "$source_sdc did not read cleanly"
}
set sdc $views_dir/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc
puts "views: wrote $sdc"

# Record the slack for the read-back check
set file [open $check_dir/${mode}_flow.txt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "none" : [format %.4f [get_property $path slack]]}]
        puts $file "$corner $delay $slack"
        puts "views: $mode $corner $delay slack $slack"
    }
}
close $file
