set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$master.lef
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
foreach file [list $::env(CHECK_DEF) $::env(SLEW_SDC) $::env(SLEW_SPEF)] {
    if {![file readable $file]} {
        error "reset slew: missing input $file"
    }
}
read_db $::env(CHECK_DEF)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# WORST TRANSITION BY DRIVER CELL
# At the slow corner on the given extraction, over the input pins of every reset-tree net.
set worst [dict create]
set nets 0
foreach net [get_nets -quiet reset*_tree_*] {
    set cell [get_property [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]] ref_name]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {![dict exists $worst $cell] || $slew > [lindex [dict get $worst $cell] 0]} {
            dict set worst $cell [list $slew [get_full_name $net] [get_full_name $pin]]
        }
    }
    incr nets
}
if {$nets == 0} {
    error "reset slew: no reset-tree net"
}
dict for {cell entry} $worst {
    lassign $entry slew net pin
    puts [format "slew %-14s %.3f ns at %s (%s)" $cell $slew $pin $net]
}
puts "reset slew: $nets nets at the slow corner"
