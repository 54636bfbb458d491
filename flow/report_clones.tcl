source flow/setup.tcl
source flow/report_stages.tcl
load_design $::env(PLACED_DB)
estimate_parasitics -placement

set clone_groups {s03_mu_copy s04_w_copy s09_amp_copy}

# Inputs of cells other than repeaters that a net reaches through repeaters.
proc logic_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [logic_loads [$output getNet]]
            }
        }
    }
    return $count
}

# REGISTERS OF EACH COPY
# The key is group and copy index, for example s04_w_copy 1.
set members {}
foreach pin [all_registers -output_pins] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {![regexp {u_fit_lane\.u_pipe\.(s\d\d_[a-z]+_copy)\[(\d+)\]\[(\d+)\][^/]*/Q$} $name -> group copy bit]} continue
    dict lappend members [list $group $copy] $pin
}
if {![dict size $members]} {
    error "clones: no register of $clone_groups found"
}
foreach group $clone_groups {
    if {![llength [dict filter $members script {key value} {expr {[lindex $key 0] eq $group}}]]} {
        error "clones: no register of $group found"
    }
}

# SLACK AND FANOUT
set report [open $out_dir/clones.rpt w]
puts $report [format "%-14s %4s %5s %10s %9s %9s %10s %10s" \
    group copy flops worst_ns q_max q_total logic_max logic_total]
foreach key [lsort [dict keys $members]] {
    lassign $key group copy
    set pins [dict get $members $key]
    set worst ""
    set q_max 0
    set q_total 0
    set logic_max 0
    set logic_total 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            error "clones: [get_full_name $pin] drives no net"
        }
        set direct [expr {[llength [$net getITerms]] - 1}]
        set logic [logic_loads $net]
        set q_max [expr {max($q_max, $direct)}]
        set logic_max [expr {max($logic_max, $logic)}]
        incr q_total $direct
        incr logic_total $logic
    }
    puts $report [format "%-14s %4d %5d %10.3f %9d %9d %10d %10d" \
        $group $copy [llength $pins] $worst $q_max $q_total $logic_max $logic_total]
}
close $report

# WORST PATHS
set paths [open $out_dir/clones.paths.rpt w]
close $paths
foreach key [lsort [dict keys $members]] {
    set cells [lmap pin [dict get $members $key] { $pin instance }]
    report_checks -from $cells -path_delay max -fields {fanout cap slew} -digits 3 \
        >> $out_dir/clones.paths.rpt
}

report_fit_stages $out_dir/fit_stages.rpt
