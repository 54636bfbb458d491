# Branches below the clock gates of a final layout at one corner on sign-off's extraction:
# for each gate, its registers, the buffer levels between the gate and the deepest
# register, the gate's clock arrival and its registers' mean and latest arrival. An
# arrival is taken midway between early and late, as make clock-arrivals takes it.
#   GATES_DEF GATES_SPEF GATES_SDC GATES_CORNER (slow, typ or fast)
set def_file $::env(GATES_DEF)
set spef_file $::env(GATES_SPEF)
set sdc_file $::env(GATES_SDC)
set corner $::env(GATES_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set cell_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $cell_corners $corner]} {
    error "gate branches: unknown corner '$corner', expected one of [dict keys $cell_corners]"
}
lassign [dict get $cell_corners $corner] cell_lib sram_corner
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set libs [list $kit/sg13g2_stdcell/lib/$cell_lib.lib]
foreach master $sram_masters {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach file [concat $lefs $libs [list $def_file $spef_file $sdc_file]] {
    if {![file readable $file]} { error "gate branches: missing input $file" }
}
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "gate branches: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Registers below a clock net, each as {levels arrival}, through buffers and inverters.
proc registers_below {net levels} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
            lappend found [list $levels [arrival $iterm]]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet] [expr {$levels + 1}]]
                }
            }
        } else {
            error "gate branches: clock net [$net getName] reaches [$inst getName] ($master)"
        }
    }
    return $found
}

set lines {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set registers [registers_below $net 0]
    if {![llength $registers]} continue
    set levels [tcl::mathfunc::max {*}[lmap entry $registers { lindex $entry 0 }]]
    set times [lmap entry $registers { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [list [llength $registers] [format "gate_branch %s %s registers %d levels %d gate %.3f mean %.3f latest %.3f" \
        $corner [$inst getName] [llength $registers] $levels [arrival [$inst findITerm CLK]] $mean \
        [tcl::mathfunc::max {*}$times]]]
}
if {![llength $lines]} { error "gate branches: no clock gate drives a register" }
foreach entry [lsort -integer -decreasing -index 0 $lines] { puts [lindex $entry 1] }
