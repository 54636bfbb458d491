# INPUTS
set def_file $::env(ECO_DEF)
set spef_file $::env(ECO_SPEF)
set corner $::env(ECO_CORNER)
set changes_file $::env(ECO_CHANGES)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $cell_corners $corner]} {
    error "eco paths: unknown corner '$corner', expected one of [dict keys $cell_corners]"
}
lassign [dict get $cell_corners $corner] cell_lib sram_corner
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set libs [list $kit/sg13g2_stdcell/lib/$cell_lib.lib]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach file [concat $lefs $libs [list $def_file $spef_file $changes_file constraints/func.sdc]] {
    if {![file readable $file]} { error "eco paths: missing input $file" }
}

# LAYOUT AND ONE CORNER
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# SPARE CELLS OF THE CHANGE
# The ECO's change report lists each spare cell that it used with its output net.
set used {}
set handle [open $changes_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+(spare_\S+)\s+(sg13g2_\S+)\s+(\S+)$} $line -> inst master net]} {
        lappend used $inst
    }
}
close $handle
if {![llength $used]} {
    error "eco paths: no spare cell in $changes_file"
}
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]

# ENDPOINTS
# Every register input that a net of the change reaches.
set endpoints {}
foreach net [get_nets *eco_*] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![string match */D [get_full_name $pin]]} continue
        lappend endpoints $pin
    }
}
puts [format "eco paths: corner %s, %d spare cells, %d register inputs behind the change" \
    $corner [llength $used] [llength $endpoints]]
puts [format "%-60s %10s %10s" "register input" "setup (ns)" "hold (ns)"]
foreach name [lsort -unique [lmap pin $endpoints { get_full_name $pin }]] {
    set pin [get_pins $name]
    puts [format "%-60s %10.3f %10.3f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
}

# WORST PATHS THROUGH THE CHANGE
report_checks -path_delay max -through $outputs -format full_clock_expanded -fields {fanout cap slew} -digits 3
report_checks -path_delay min -through $outputs -format full_clock_expanded -fields {fanout cap slew} -digits 3
