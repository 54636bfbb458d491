# Worst setup slack of the fit engine by pipeline stage. Its registers carry the stage in
# their names (s07_acc and so on), so endpoints are grouped by that number.
proc report_fit_stages {file} {
    set worst {}
    set count {}
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {![regexp {u_fit_lane.*\ms(\d\d)_[^/]*/D$} $name -> stage]} continue
        set slack [get_property $pin slack_max]
        set key [scan $stage %d]
        dict incr count $key
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
    set report [open $file w]
    puts $report [format "%-6s %10s %10s" stage endpoints worst_ns]
    foreach key [lsort -integer [dict keys $worst]] {
        puts $report [format "s%02d    %10d %10.3f" $key [dict get $count $key] [dict get $worst $key]]
    }
    close $report
    if {![dict size $worst]} {
        puts "fit stages: no endpoint of the fit engine found"
    }
}
