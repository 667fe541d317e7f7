# The unit of a pin is its instance path without the lane index, down to the unit's own module
# (g_slice[3].u_slice.u_rotator_x.acc -> slice.rotator_x). Ports and top-level registers are
# named after themselves, without the wrapper instance that holds the release's top in a derivative.
proc path_unit {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return "port [regsub {\[\d+\]$} $name {}]"
    }
    set names [split [regsub -all {\\} $name {}] .]
    if {[info exists ::top_wrapper] && [lindex $names 0] eq $::top_wrapper} {
        set names [lrange $names 1 end]
    }
    set parts {}
    foreach part $names {
        if {[string match u_* $part]} {
            lappend parts [string range $part 2 end]
        } elseif {![string match g_* $part]} {
            break
        }
    }
    set parts [lrange $parts 0 1]
    if {[llength $parts] == 0} {
        return top
    }
    return [join $parts .]
}

# Worst path to every endpoint under the slack limit (ps), grouped by start and end unit, with
# the logic depth.
proc report_path_groups {file_name {slack_limit 0}} {
    set groups {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set cells {}
        foreach pin [[$path_end path] pins] {
            if {![$pin is_top_level_port]} {
                dict set cells [get_full_name [$pin instance]] 1
            }
            if {$pin eq $start} {
                break
            }
        }
        set pins [list $start $end]
        set key [list [path_unit $start] [path_unit $end]]
        set slack [sta::time_sta_ui [$path_end slack]]
        set levels [expr {[dict size $cells] - 1}]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 0.0 $slack $levels [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
        }
        lassign [dict get $groups $key] count total worst depth start end
        incr count
        set total [expr {$total + $slack}]
        if {$slack < $worst} {
            lassign [list $slack $levels [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]] worst depth start end
        }
        dict set groups $key [list $count $total $worst $depth $start $end]
    }
    set rows {}
    dict for {key value} $groups {
        lappend rows [concat $key $value]
    }
    set report [open $file_name w]
    puts $report [format "%-22s %-22s %9s %10s %9s %6s  %s" from to endpoints tns_ps wns_ps levels "worst path"]
    foreach row [lsort -real -index 4 $rows] {
        lassign $row from to count total worst depth start end
        puts $report [format "%-22s %-22s %9d %10.1f %9.1f %6d  %s -> %s" $from $to $count $total $worst $depth $start $end]
    }
    close $report
}
