source flow/lib/open.tcl
source flow/lib/expect.tcl

proc step {name command} {
    if {[catch {uplevel 1 $command} message]} {
        puts "FAIL  $name: $message"
        exit 1
    }
}

proc examples {names} {
    expr {[llength $names] ? ", such as [join [lrange $names 0 2] {, }]" : ""}
}

# INPUTS
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : ""}]
set reports [expr {[info exists ::env(CLOCK_REPORTS)] ? $::env(CLOCK_REPORTS) : "$out/reports"}]
set constraints [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $func_sdc}]
set database $out/6_final.odb
set parasitics $out/6_final.spef

expect {$corner in {ss tt ff}} "corner '$corner' is one of ss, tt and ff"
foreach file [list $database $parasitics $constraints] {
    expect {[file isfile $file] && [file readable $file]} "$file can be read"
}
if {$failures > 0} {
    end_checks
}
file mkdir $reports
set table $reports/clock_figures_$corner.csv
file delete $table

# LIBRARIES AND DATABASE
# One corner a session, because OpenSTA mixes the arrivals of several loaded corners.
step "libraries at $corner" {read_libraries [string toupper $corner]}
step "database $database" {read_db $database}

# CONSTRAINTS
# The clock ports lose their driving cell in a copy of the constraints, as for the timing views,
# so that the arrivals are the insertion delays that the views carry.
set source [open $constraints]
set text [read $source]
close $source
set count [regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
expect {$count == 1} "one driving cell on all inputs in $constraints"
if {$failures > 0} {
    end_checks
}
set copy $reports/clock_figures_$corner.sdc
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
step "constraints $copy" {read_sdc $copy}

# The views' clock-tree arcs carry no on-chip variation, and the chip applies its own, so the
# figures are taken without the constraints' derates.
step "derates removed" {unset_timing_derate}

# PARASITICS
step "parasitics $parasitics" {read_spef $parasitics}
# The dummy loads of the tree and a few tie cells drive no load and have no wire to extract,
# so an unannotated driver fails only when its net reaches another pin.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set found {}
set listed {}
set loaded {}
set unparsed {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number section]} {
        dict set found $section $number
        dict set listed $section 0
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name] && [llength [set pin [get_pins -quiet $name]]] == 1} {
        dict incr listed $section
        set net [get_nets -quiet -of_objects $pin]
        if {$section ne "unannotated" || ($net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1)} {
            lappend loaded $name
        }
    } elseif {[string trim $line] ne ""} {
        lappend unparsed $line
    }
}
set summary [join [lmap {kind number} $found {string cat $number " " $kind}] ", "]
expect {[dict size $found] == 2 && $found eq $listed && [llength $unparsed] == 0} \
    "annotation report read ($summary drivers, [llength $unparsed] lines unparsed[examples $unparsed])"
expect {[llength $loaded] == 0} "parasitics on every driver with a load ([llength $loaded] without[examples $loaded])"

# SINKS AND ARRIVALS
# Clock gates and the dummy loads that the tree builder hangs on its nets (clkload) carry no
# timing check, so they are no sinks.
set clocks {clk_core clk_cfg}
set rows {}
set counted 0
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        expect 0 "$clock is defined in the constraints"
        continue
    }
    set sinks [all_registers -clock $clock -clock_pins]
    set rising [all_registers -clock $clock -rise_clock $clock -clock_pins]
    expect {[llength $sinks] > 0} "$clock reaches [llength $sinks] sinks"
    expect {[llength $rising] == [llength $sinks]} "every sink of $clock is clocked on its rising edge"
    incr counted [llength $sinks]

    set arrivals {}
    set missing {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        set pin_clocks [lmap object [get_property $pin clocks] {get_name $object}]
        if {$pin_clocks ne [list $clock] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend missing [get_full_name $pin]
            continue
        }
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros ? "macros" : "registers"}]
        dict lappend arrivals $kind $arrival
    }
    expect {[llength $missing] == 0} \
        "an arrival of $clock alone at every sink ([llength $missing] without[examples $missing])"
    expect {[dict exists $arrivals registers]} "$clock reaches registers"

    foreach kind {registers macros} {
        if {![dict exists $arrivals $kind]} {
            continue
        }
        set values [dict get $arrivals $kind]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [format "%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" \
            $clock $corner $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}

# SINKS OF NEITHER CLOCK
set total [llength [all_registers -clock_pins]]
expect {$counted == $total} "$counted of $total register and macro clock pins are sinks of $clocks"

# FIGURES
end_checks
set output [open $table.tmp w]
puts $output "clock,corner,kind,sinks,min_ps,mean_ps,max_ps,skew_ps"
puts $output [join $rows \n]
close $output
file rename -force $table.tmp $table
puts [join $rows \n]
