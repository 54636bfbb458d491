source flow/queries.tcl
set db_file $::env(POWER_DB)
set spef $::env(POWER_SPEF)
set sdc_file $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)
set table_file $::env(POWER_TABLE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# INPUTS
# The activity is the per-pin toggle rate and static probability of the sign-off workload,
# simulated on the same final netlist.
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set missing {}
foreach file [concat $lefs $libs [list $db_file $spef $sdc_file $activity]] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
    error "power: missing input [join $missing {, }]"
}

# LAYOUT AT TYPICAL
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

# ACTIVITY
# Each line of the file gives a pin or port by its flat name, its toggles per second and
# the share of time it is high. Time here is in ns.
set rates [dict create]
set stream [open $activity]
while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set rates [string map {\\ {}} $name] [list $density $duty]
    }
}
close $stream
if {[dict size $rates] == 0} {
    error "power: no activity line in $activity"
}
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[get_property $pin direction] eq "input"} { incr pins }
    if {![dict exists $rates $name]} continue
    lassign [dict get $rates $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    if {[get_property $pin direction] eq "input"} { incr annotated }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || ![dict exists $rates $name]} continue
    lassign [dict get $rates $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
puts [format "activity %d of %d input pins annotated" $annotated $pins]
if {$annotated < 0.95 * $pins} {
    error "power: only $annotated of $pins input pins carry the workload's activity"
}

# TOTALS
report_power -digits 6

# EACH INSTANCE
report_power -instances [get_cells *] -digits 6 -format json > $table_file
puts "power: table written"
