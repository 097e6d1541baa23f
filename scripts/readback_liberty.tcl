# Read-back of the hand-off Liberty view at SS

source flow/common.tcl
set folder $env(READBACK_DIR)
set liberty_file $env(READBACK_LIBERTY)
set def_file $env(READBACK_DEF)
set ports_file $folder/ports_func.txt
foreach file [list $liberty_file $def_file $ports_file] {
    if {![file exists $file]} { fail "$file is missing" }
}

# The Liberty margin of an edge may differ from the netlist's port slack without the credit for the
# clock path that launch and capture share by this much, in ps, since the view interpolates its
# tables at other slews. The view cannot hold that credit, which counts from a reference pin inside
# the block, so it is given apart: the view is pessimistic by it.
set model_tolerance 5.0

# take the budgets and slack of the netlist's functional run
set in [open $ports_file]
set ports [read $in]
close $in
set clocks [dict get $ports clocks]
set groups [dict get $ports groups]
set unused [dict get $ports unused]
set derates [dict get $ports derates]

# read the kit's SS cells, for the port drivers, and the view
read_libraries
read_liberty $liberty_file
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} { fail "$liberty_file holds no single cell $top" }
set library [lindex [split [get_full_name $cell] /] 0]
puts "readback liberty: cell $top of library $library"

# read the ports of the routed DEF
set directions {}
set in [open $def_file]
set inside 0
while {[gets $in line] >= 0} {
    if {[regexp {^PINS } $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^END PINS} $line]} break
    if {[regexp {^\s*- (\S+) .*\+ DIRECTION (\S+)} $line -> name direction]} {
        if {![regexp {\+ USE (POWER|GROUND)} $line]} { dict set directions $name [string tolower $direction] }
    }
}
close $in
if {![dict size $directions]} { fail "$def_file has no pins" }

# compare every port and its direction
set pins {}
foreach pin [get_lib_pins -quiet $library/$top/*] {
    dict set pins [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $directions {
    if {![dict exists $pins $name]} { fail "$name is in the DEF but not in the view" }
    if {[dict get $pins $name] ne $direction} {
        fail "$name is [dict get $pins $name] in the view and $direction in the DEF"
    }
}
if {[dict size $pins] != [dict size $directions]} {
    fail "the view has [dict size $pins] signal pins, the DEF [dict size $directions]"
}
puts "readback liberty: [dict size $pins] pins, each in the DEF with the same direction"

# list the arcs by pin, with role and related clock
set arcs {}
set touched {}
foreach set [$cell timing_arc_sets] {
    set from [get_name [$set from]]
    set to [get_name [$set to]]
    dict lappend arcs $to "[$set role] $from"
    dict set touched $from 1
    dict set touched $to 1
}
set counts {}
dict for {pin roles} $arcs {
    foreach role [lsort -unique [lmap role $roles { lrange $role 0 end-1 }]] { dict incr counts $role }
}
puts "readback liberty: pins by the role of their arcs: [join [lmap {role count} $counts { format "%s %d" $role $count }] {, }]"

# Every port of an edge needs its checks or its clock-to-output arc on the edge's clock. Only the
# inputs that drive nothing and the test controls, which are held at 0, may have no arc at all.
dict for {group entry} $groups {
    set clock [dict get $entry clock]
    if {[dict get $entry direction] eq "input"} {
        set needed [list "setup $clock" "hold $clock"]
    } else {
        set needed [list "Reg Clk to Q $clock"]
    }
    foreach name [dict get $entry ports] {
        set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        foreach role $needed {
            if {$role ni $roles} { fail "$name of the $group has no $role arc" }
        }
    }
}
set bare {}
dict for {name direction} $pins {
    if {[dict exists $touched $name]} continue
    lappend bare $name
    if {$direction eq "input" && $name ni $unused && $name ni {scan_en scan_mode}} { fail "input $name has no arc" }
}
puts "readback liberty: every edge port has its checks or its clock-to-output arc"
puts "readback liberty: [llength $bare] pins without an arc: [join $bare {, }]"

# Place the block alone in a wrapper, as a parent sees it, with its ports driven and loaded as at
# sign-off.
set buses {}
foreach name [dict keys $pins] {
    if {[regexp {^(\S+)\[(\d+)\]$} $name -> base bit]} {
        if {![dict exists $buses $base] || $bit > [dict get $buses $base]} { dict set buses $base $bit }
    } else {
        dict set buses $name -1
    }
}
set wrapper $folder/liberty_wrapper.v
set out [open $wrapper w]
puts $out "module readback_top ("
puts $out "  [join [dict keys $buses] ",\n  "]"
puts $out ");"
dict for {base high} $buses {
    set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
    set direction [dict get $pins [expr {$high < 0 ? $base : "$base\[0\]"}]]
    puts $out "  $direction $range$base;"
}
puts $out "  $top block ("
puts $out "    [join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] ",\n    "]"
puts $out "  );"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design readback_top

# constrain the functional mode
# The clocks must be propagated, as in a parent with built trees. With ideal clocks the view leaves
# out its own clock insertion, and every port moves by about 190 ps. The view carries no on-chip
# variation, so the sign-off derates are set on it here. The budgets count from the clock arrival at
# the netlist's reference pin: the late arrival launches and the early one captures.
dict for {clock values} $clocks {
    create_clock -name $clock -period [dict get $values period] [get_ports $clock]
    set_clock_uncertainty -setup [dict get $values setup] [get_clocks $clock]
    set_clock_uncertainty -hold [dict get $values hold] [get_clocks $clock]
}
set_propagated_clock [all_clocks]
dict for {side value} $derates {
    set_timing_derate -$side $value
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
dict for {group entry} $groups {
    set clock [dict get $entry clock]
    set budget [dict get $entry budget]
    set early [dict get $clocks $clock early]
    set late [dict get $clocks $clock late]
    set group_ports [get_ports [dict get $entry ports]]
    if {[dict get $entry direction] eq "input"} {
        set_input_delay -clock $clock -max [expr {$late + $budget}] $group_ports
        set_input_delay -clock $clock -min $early $group_ports
    } else {
        set_output_delay -clock $clock -max [expr {$budget - $early}] $group_ports
        set_output_delay -clock $clock -min [expr {-$late}] $group_ports
    }
}

# report the margin by edge
# The block needs what is left of the period after the budget, the uncertainty and the margin.
set rows {}
set failures {}
dict for {group entry} $groups {
    set clock [dict get $entry clock]
    set period [dict get $clocks $clock period]
    set uncertainty [dict get $clocks $clock setup]
    set budget [dict get $entry budget]
    set setup 1e9
    set hold 1e9
    foreach port [get_ports [dict get $entry ports]] {
        set setup [expr {min($setup, [get_property $port slack_max])}]
        set hold [expr {min($hold, [get_property $port slack_min])}]
    }
    set needs [expr {$period - $uncertainty - $budget - $setup}]
    foreach key {setup hold plain_setup plain_hold} {
        if {![dict exists $entry $key]} { fail "$ports_file gives the $group no $key slack" }
    }
    set flat_setup [dict get $entry plain_setup]
    set flat_hold [dict get $entry plain_hold]
    set credit_setup [expr {[dict get $entry setup] - $flat_setup}]
    set credit_hold [expr {[dict get $entry hold] - $flat_hold}]
    lappend rows [format "%-15s %-10s %7.0f %7.1f %8.1f %8.1f %7.1f %8.1f %8.1f %7.1f" $group $clock $budget $needs \
                      $setup $flat_setup $credit_setup $hold $flat_hold $credit_hold]
    if {$setup < 0 || $hold < 0} { lappend failures "the $group miss their budget by the view" }
    foreach {name view flat} [list setup $setup $flat_setup hold $hold $flat_hold] {
        if {abs($view - $flat) > $model_tolerance} {
            lappend failures [format "the %s' %s margin %.1f ps is not within %.0f ps of the netlist's %.1f ps" \
                                  $group $name $view $model_tolerance $flat]
        }
    }
}
puts "readback liberty: port timing at SS against the budgets, in ps; netlist without the shared clock path's credit, and the credit"
puts [format "readback liberty: %-15s %-10s %7s %7s %8s %8s %7s %8s %8s %7s" edge clock budget needs setup netlist credit hold netlist credit]
foreach row $rows { puts "readback liberty: $row" }
foreach failure $failures { puts "ERROR: $failure" }
if {[llength $failures]} { exit 1 }
puts "readback liberty: every edge meets its budget by the view, within $model_tolerance ps of the netlist"
