# Worst paths of a stage by unit and cause

source flow/common.tcl
source flow/corner_session.tcl

# inputs
set database $env(STAGE_PATHS_DATABASE)
set corner $env(STAGE_PATHS_CORNER)
set check $env(STAGE_PATHS_CHECK)
set report_file $env(STAGE_PATHS_REPORT)
set constraints constraints/$env(STAGE_PATHS_MODE).sdc
foreach file [list $database $constraints] {
    if {![file readable $file]} { fail "no $file" }
}
if {$check ni {setup hold}} { fail "check $check is neither setup nor hold" }
set path_delay [expr {$check eq "setup" ? "max" : "min"}]

# one corner, with routed parasitics where there are routes and placement estimates elsewhere
read_corner_libraries [corner_tag $corner]
read_db $database
set routed [[ord::get_db_block] designIsRouted]
if {$routed} {
    read_routed_parasitics [file rootname $report_file].spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# Before the trees are built the clocks stay ideal, as in the placement stages, since a propagated
# clock would cross the unbuffered clock nets.
set tree_built [expr {[llength [[[ord::get_db_block] findNet core_clk] getITerms]] < 100}]
if {$tree_built} {
    read_corner_constraints
} else {
    set ::clock_tree_built 0
    with_output_to_variable messages { read_sdc $constraints }
    puts -nonewline $messages
    if {[regexp {WARNING STA-} $messages]} { fail "$constraints: a constraint matches nothing or does nothing" }
}

# the unit of a pin: a lane's instance, else the first level of the hierarchy
proc unit_of {name} {
    if {[regexp {^(lane\[[0-9]+\]\.[^.]+)\.} $name -> unit]} { return $unit }
    if {[regexp {^([^./]+)\.} $name -> unit]} { return $unit }
    return top
}

# cells, cell and wire delay, Vt mix and cause of one path
proc path_summary {path_end} {
    set points [get_property $path_end points]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set vt {SL 0 L 0 R 0}
    set memory 0
    set previous {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set master ""
        set libcell [[$pin instance] liberty_cell]
        if {$libcell ne "NULL" && $libcell ne ""} { set master [$libcell name] }
        set is_cell [expr {$master ne ""}]
        if {$previous ne ""} {
            if {$is_cell && [get_property $pin direction] eq "output"} {
                set cell_delay [expr {$cell_delay + $arrival - $previous}]
                incr cells
                if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr vt $flavour }
            } else {
                set wire_delay [expr {$wire_delay + $arrival - $previous}]
            }
        }
        if {[string match fake* $master]} { set memory 1 }
        set previous $arrival
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set causes {}
    if {[llength [get_ports -quiet $start]]} { lappend causes "input port" }
    if {[llength [get_ports -quiet $end]]} { lappend causes "output port" }
    if {[string match */ENA $end] || [string match */GATE $end]} { lappend causes "clock gate enable" }
    if {$memory} { lappend causes "memory" }
    if {$start eq "core_rst_n"} { lappend causes "reset" }
    if {![llength $causes]} { lappend causes "logic" }
    list $cells $cell_delay $wire_delay [dict get $vt SL] [dict get $vt L] [dict get $vt R] [join $causes ", "] $start $end
}

# every end point, worst first, or those that STAGE_PATHS_TO names, each on a line of its own
set to {}
set each_end 0
if {[info exists env(STAGE_PATHS_TO)] && $env(STAGE_PATHS_TO) ne ""} {
    set pins [get_pins -quiet $env(STAGE_PATHS_TO)]
    if {![llength $pins]} { fail "$env(STAGE_PATHS_TO) matches no pin" }
    set to [list -to $pins]
    set each_end 1
}
set ends [find_timing_paths -path_delay $path_delay {*}$to -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {$each_end && [llength $ends] != [llength $pins]} { fail "[llength $pins] pins named, [llength $ends] timed" }
set below_zero 0
set below_30 0
set worst_of {}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack < 0} { incr below_zero }
    if {$slack < -30} { incr below_30 }
    set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
    if {$each_end} { set unit [get_full_name [get_property $path_end endpoint]] }
    if {![dict exists $worst_of $unit]} { dict set worst_of $unit $path_end }
}

# report
set out [open $report_file w]
puts $out "# $check at $corner, mode $env(STAGE_PATHS_MODE), [file tail $database], [expr {$routed ? "extracted" : "placement estimate"}], [expr {$tree_built ? "propagated" : "ideal"}] clocks"
puts $out [format "end points %d, below 0 ps %d, below -30 ps %d" [llength $ends] $below_zero $below_30]
puts $out [format "%-30s %8s %5s %7s %7s %11s  %-20s %s" unit "slack" cells "cell" wire "SL/L/R" cause "start -> end"]
dict for {unit path_end} $worst_of {
    lassign [path_summary $path_end] cells cell_delay wire_delay slvt lvt rvt cause start end
    puts $out [format "%-30s %8.1f %5d %7.1f %7.1f %11s  %-20s %s -> %s" $unit [get_property $path_end slack] \
                   $cells $cell_delay $wire_delay "$slvt/$lvt/$rvt" $cause $start $end]
}
close $out
puts "stage_paths: [llength $ends] end points, $below_zero below 0 ps, $below_30 below -30 ps, report in $report_file"
