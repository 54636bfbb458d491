# INPUTS
set def_file $::env(SKEW_DEF)
set spef_file $::env(SKEW_SPEF)
set corner $::env(SKEW_CORNER)
set sdc_file $::env(SKEW_SDC)
set groups $::env(SKEW_GROUPS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $cell_corners $corner]} {
    error "skew paths: unknown corner '$corner', expected one of [dict keys $cell_corners]"
}
lassign [dict get $cell_corners $corner] cell_lib sram_corner
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set libs [list $kit/sg13g2_stdcell/lib/$cell_lib.lib]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach file [concat $lefs $libs [list $def_file $spef_file $sdc_file]] {
    if {![file readable $file]} { error "skew paths: missing input $file" }
}

# LAYOUT AND ONE CORNER
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PATHS INTO AND OUT OF EACH GROUP
# A group is a pattern of register names. Each line gives the group's clock arrival range
# and the worst setup and hold slack of the paths that end at it and that start from it.
proc worst {direction delay pins} {
    set paths [find_timing_paths -$direction $pins -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { return "none" }
    format %.3f [get_property [lindex $paths 0] slack]
}
# ENDS OF THE SPREAD
# The functional clk registers with the earliest and the latest clock arrival (midway
# between early and late, as make clock-arrivals takes it, spare flops left out) add
# their register arrays as groups, so the ends are looked at on every layout.
set spare_pattern {^spare_[0-9]+_sdfrbpq_1_[0-9]+$}
set ends {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[regexp $spare_pattern $inst]} continue
    if {![string match sg13g2_* [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "skew paths: no clock arrival at [get_full_name $pin]"
    }
    lappend ends [list [expr {($early + $late) / 2.0}] $inst]
}
if {[llength $ends] < 2} { error "skew paths: fewer than two functional clk registers" }
set ends [lsort -real -index 0 $ends]
foreach {end item} [list earliest [lindex $ends 0] latest [lindex $ends end]] {
    lassign $item value inst
    # The array is the name up to its last hierarchy step's index or cell suffix.
    if {![regexp {^(.*\.)?([^.\[$]+)} $inst -> scope name]} {
        error "skew paths: cannot take an array name from $inst"
    }
    set pattern "$scope$name*"
    puts [format "skew_paths_end %s %s %s %.3f group %s" $corner $end $inst $value $pattern]
    if {$pattern ni $groups} { lappend groups $pattern }
}

foreach pattern $groups {
    set clock_pins [get_pins -quiet $pattern/CLK]
    if {![llength $clock_pins]} { error "skew paths: no register matches $pattern" }
    set arrivals [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
    set arrivals [lsort -real $arrivals]
    set data_pins [get_pins -quiet $pattern/D]
    set out_pins [get_pins -quiet $pattern/Q]
    puts [format "skew_paths %s %s registers %d clock %.3f to %.3f setup_in %s setup_out %s hold_in %s hold_out %s" \
        $corner $pattern [llength $clock_pins] [lindex $arrivals 0] [lindex $arrivals end] \
        [worst to max $data_pins] [worst from max $out_pins] [worst to min $data_pins] [worst from min $out_pins]]
}
