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
# The key is group and copy index, for example s04_w_copy 1. Synthesis and repair use
# both Q and Q_N, so a register's slack and fanout count both outputs.
set members {}
set outputs {}
foreach pin [all_registers -output_pins] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {![regexp {^(.*u_fit_lane\.u_pipe\.(s\d\d_[a-z]+_copy)\[(\d+)\]\[\d+\][^/]*)/Q(_N)?$} $name -> flop group copy]} continue
    if {![dict exists $outputs $flop]} { dict lappend members [list $group $copy] $flop }
    dict lappend outputs $flop $pin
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
    group copy flops worst_ns out_max out_total logic_max logic_total]
foreach key [lsort [dict keys $members]] {
    lassign $key group copy
    set flops [dict get $members $key]
    set worst ""
    set out_max 0
    set out_total 0
    set logic_max 0
    set logic_total 0
    foreach flop $flops {
        set direct 0
        set logic 0
        set connected 0
        foreach pin [dict get $outputs $flop] {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} continue
            set connected 1
            set slack [get_property $pin slack_max]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            incr direct [expr {[llength [$net getITerms]] - 1}]
            incr logic [logic_loads $net]
        }
        if {!$connected} {
            error "clones: $flop drives no net"
        }
        set out_max [expr {max($out_max, $direct)}]
        set logic_max [expr {max($logic_max, $logic)}]
        incr out_total $direct
        incr logic_total $logic
    }
    puts $report [format "%-14s %4d %5d %10.3f %9d %9d %10d %10d" \
        $group $copy [llength $flops] $worst $out_max $out_total $logic_max $logic_total]
}
close $report

# VALID REGISTERS
# The pipe has no flush register. Each stage's valid bit enables the next stage's clock
# gate, so its loads should stay a handful of cells.
set valid_report [open $out_dir/valid.rpt w]
puts $valid_report [format "%-16s %10s %9s %10s" register worst_ns out loads]
set valid_count 0
foreach pin [all_registers -output_pins] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {![regexp {u_fit_lane\.u_pipe\.(s\d\d_(raw_)?valid)[^/]*/Q(_N)?$} $name -> register]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    incr valid_count
    puts $valid_report [format "%-16s %10.3f %9d %10d" $register [get_property $pin slack_max] \
        [expr {[llength [$net getITerms]] - 1}] [logic_loads $net]]
}
close $valid_report
if {!$valid_count} {
    error "clones: no valid register of the fit pipe found"
}

# WORST PATHS
set paths [open $out_dir/clones.paths.rpt w]
close $paths
foreach key [lsort [dict keys $members]] {
    set cells [lmap flop [dict get $members $key] { [lindex [dict get $outputs $flop] 0] instance }]
    report_checks -from $cells -path_delay max -fields {fanout cap slew} -digits 3 \
        >> $out_dir/clones.paths.rpt
}

report_fit_stages $out_dir/fit_stages.rpt
