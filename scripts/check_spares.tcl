# Spare cell check of the routed layout

source flow/common.tcl
set routed_def [expr {[info exists env(CHECK_ROUTED)] ? $env(CHECK_ROUTED) : "$stage_folder/detail_route.def"}]
set state [expr {[info exists env(CHECK_SPARE_STATE)] && $env(CHECK_SPARE_STATE) ne "" ? $env(CHECK_SPARE_STATE) : "base"}]
if {[info exists env(SPARE_TABLE)] && $env(SPARE_TABLE) ne ""} { set spare_table $env(SPARE_TABLE) }
if {$state ni {base metal}} { fail "CHECK_SPARE_STATE is base or metal, not $state" }
if {![info exists spare_table] || ![info exists spare_mix] || ![info exists spare_tie]} {
    fail "the settings hold no spare plan (spare_table, spare_mix, spare_tie)"
}
read_lefs
read_def $routed_def
puts "spares: routed layout from $routed_def, $state layers"
puts "spares: clusters from $spare_table"

set db [ord::get_db]
set block [ord::get_db_block]
set row [ord::microns_to_dbu $row_height]
set faults 0
proc fault {message} {
    global faults
    puts "spares: FAIL $message"
    incr faults
}
proc microns {value} { format %.3f [ord::dbu_to_microns $value] }
proc place {inst} {
    lassign [$inst getLocation] x y
    return "([microns $x], [microns $y]) [$inst getOrient]"
}

# cluster table
set clusters {}
set table [open $spare_table]
set line_number 0
while {[gets $table line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    lassign $fields cluster domain x y
    if {[llength $fields] != 4 || ![regexp {^spare_\d+$} $cluster]
            || ![string is double -strict $x] || ![string is double -strict $y]} {
        fail "$spare_table, line $line_number: can't read '$line'"
    }
    if {[dict exists $clusters $cluster]} { fail "$spare_table: $cluster appears twice" }
    dict set clusters $cluster [list $domain [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}
close $table
if {[dict size $clusters] == 0} { fail "$spare_table holds no clusters" }

# rows by height, with their orientation
set row_orient {}
foreach row_object [$block getRows] {
    dict set row_orient [[$row_object getBBox] yMin] [$row_object getOrient]
}

# planned cells of each cluster, packed as the spares stage lays them
# Ties and flops fill the upper row from the west edge, and the gates the lower row, in the order
# of the mix.
proc width {master_name} {
    global db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name in the views" }
    return [$master getWidth]
}
set kinds {}
foreach {kind master tie} $spare_mix {
    if {$tie ni {tie0 tie1}} { fail "spare_mix: $kind takes $tie, not tie0 or tie1" }
    lappend kinds $kind
}
set planned {}
dict for {cluster entry} $clusters {
    lassign $entry domain x y
    set upper_x $x
    set lower_x $x
    foreach tie {tie0 tie1} {
        dict set planned ${cluster}_$tie [list $cluster $tie $spare_tie {} $upper_x [expr {$y + $row}]]
        incr upper_x [width $spare_tie]
    }
    foreach {kind master tie} $spare_mix {
        if {[string match flop* $kind]} {
            dict set planned ${cluster}_$kind [list $cluster $kind $master $tie $upper_x [expr {$y + $row}]]
            incr upper_x [width $master]
        } else {
            dict set planned ${cluster}_$kind [list $cluster $kind $master $tie $lower_x $y]
            incr lower_x [width $master]
        }
    }
}

# spare cells in the layout
set found {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![dict exists $planned $name]} {
        fault "$name ([[$inst getMaster] getName]) at [place $inst] is no cell of the table's clusters and mix"
        continue
    }
    dict set found $name $inst
}

# a net's driver: a cell output or a block input
proc driven {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} { return 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return 1 }
    }
    return 0
}
proc signal_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend terms $iterm }
    }
    return $terms
}
proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "open" : [$net getName]}]
}

# each cluster and its cells
set used_cells 0
set used_clusters 0
set spare_area 0
set cluster_boxes {}
dict for {cluster entry} $clusters {
    lassign $entry domain x y
    set names [lmap kind [concat tie0 tie1 $kinds] { string cat ${cluster}_$kind }]
    set present {}
    foreach name $names {
        if {[dict exists $found $name]} { lappend present $name }
    }
    if {[llength $present] == 0} {
        fault "cluster $cluster at ([microns $x], [microns $y]) is missing, none of its [llength $names] cells is in the layout"
        continue
    }
    puts "spares: $cluster $domain at ([microns $x], [microns $y]) um, [llength $present] of [llength $names] cells"
    set used_here 0
    set left {}
    set bottom {}
    set right {}
    set top {}
    foreach name $names {
        lassign [dict get $planned $name] - kind master tie plan_x plan_y
        if {![dict exists $found $name]} {
            fault "$name ($master) of cluster $cluster is missing"
            continue
        }
        set inst [dict get $found $name]
        set actual [[$inst getMaster] getName]
        set box [$inst getBBox]
        lappend left [$box xMin]
        lappend bottom [$box yMin]
        lappend right [$box xMax]
        lappend top [$box yMax]
        set spare_area [expr {$spare_area + [$box getDX] * [$box getDY]}]

        # master, place and status
        if {$actual ne $master} { fault "$name is $actual, its mix gives $master" }
        lassign [$inst getLocation] inst_x inst_y
        set orient [expr {[dict exists $row_orient $plan_y] ? [dict get $row_orient $plan_y] : "?"}]
        if {$inst_x != $plan_x || $inst_y != $plan_y || [$inst getOrient] ne $orient} {
            fault "$name moved, at [place $inst], planned ([microns $plan_x], [microns $plan_y]) $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault "$name is [$inst getPlacementStatus], not fixed"
        }

        # tie cells: each output on its own tie net
        if {$tie eq ""} {
            set outputs [signal_terms $inst OUTPUT]
            set net [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
            if {$net eq "NULL" || [$net getName] ne "${name}_net"} {
                fault "$name drives [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}], not its tie net ${name}_net"
                puts "spares:   $name $actual [place $inst] tie, drives nothing"
                continue
            }
            set loads 0
            set strangers {}
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                incr loads
                set load [[$iterm getInst] getName]
                if {![string match ${cluster}_* $load]} { lappend strangers "$load/[[$iterm getMTerm] getName]" }
            }
            if {[llength [$net getBTerms]]} { lappend strangers {*}[lmap bterm [$net getBTerms] { $bterm getName }] }
            set line "spares:   $name $actual [place $inst] tie, $loads inputs"
            if {[llength $strangers]} {
                if {$state eq "base"} {
                    fault "tie net ${name}_net reaches [join $strangers {, }] outside its cluster"
                } else {
                    append line ", used by [join $strangers {, }]"
                }
            }
            puts $line
            continue
        }

        # spare gates and flops: inputs on their tie net, outputs open, unless used in metal
        set tie_net ${cluster}_${tie}_net
        set off_tie {}
        set floating {}
        foreach iterm [signal_terms $inst INPUT] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend floating "$pin floats, on no net"
                continue
            }
            if {[$net getName] ne $tie_net} { lappend off_tie $iterm }
            if {![driven $net]} { lappend floating "$pin floats on [$net getName], which has no driver" }
        }
        set outputs_connected {}
        foreach iterm [signal_terms $inst OUTPUT] {
            if {[$iterm getNet] ne "NULL"} { lappend outputs_connected $iterm }
        }
        foreach problem $floating { fault "$name input $problem" }
        set used [expr {[llength $off_tie] || [llength $outputs_connected]}]
        if {!$used} {
            puts "spares:   $name $actual [place $inst] tied, open"
            continue
        }
        set nets [lmap iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            string cat [[$iterm getMTerm] getName]=[net_name $iterm]
        }]
        if {$state eq "base"} {
            foreach iterm $off_tie {
                fault "$name input [[$iterm getMTerm] getName] is on [net_name $iterm], not its tie net $tie_net"
            }
            foreach iterm $outputs_connected {
                fault "$name output [[$iterm getMTerm] getName] is connected to [net_name $iterm] in the base"
            }
        }
        puts "spares:   $name $actual [place $inst] used, [join $nets {, }]"
        incr used_cells
        incr used_here
    }
    if {$used_here} { incr used_clusters }
    if {[llength $left]} {
        set center_x [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2.0}]
        set center_y [expr {([tcl::mathfunc::min {*}$bottom] + [tcl::mathfunc::max {*}$top]) / 2.0}]
        lappend cluster_boxes [list $cluster $center_x $center_y]
    }
}

# largest distance from a flip-flop to its nearest cluster, centre to centre, over the block and
# by unit
set farthest {}
set unit_farthest {}
set flops 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        set cell_area [expr {$cell_area + [$box getDX] * [$box getDY]}]
    }
    if {![regexp {^(DFF|SDFH)} $master] || ![llength $cluster_boxes]} continue
    incr flops
    set flop_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set flop_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest {}
    foreach entry $cluster_boxes {
        lassign $entry cluster center_x center_y
        set distance [expr {abs($flop_x - $center_x) + abs($flop_y - $center_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $cluster] }
    }
    set flop [string map {\\ {}} [$inst getName]]
    set record [list {*}$nearest $flop $flop_x $flop_y]
    if {$farthest eq "" || [lindex $nearest 0] > [lindex $farthest 0]} { set farthest $record }
    set unit [lindex [split $flop .] 0]
    if {![dict exists $unit_farthest $unit] || [lindex $nearest 0] > [lindex [dict get $unit_farthest $unit] 0]} {
        dict set unit_farthest $unit $record
    }
}
set dbu [$block getDbUnitsPerMicron]
proc distance_line {label record} {
    global dbu
    lassign $record distance cluster flop flop_x flop_y
    format "%s %.2f um, %s at (%.3f, %.3f) to %s" $label [expr {$distance / $dbu}] $flop \
        [expr {$flop_x / $dbu}] [expr {$flop_y / $dbu}] $cluster
}
if {$flops == 0} {
    fault "no flip-flop in $routed_def"
} elseif {$farthest ne ""} {
    foreach unit [lsort [dict keys $unit_farthest]] {
        puts "spares: [distance_line "  farthest of $unit" [dict get $unit_farthest $unit]]"
    }
    puts "spares: [distance_line "largest distance from a flip-flop to its nearest cluster" $farthest] ($flops flip-flops)"
}

# totals
set dbu_area [expr {double($dbu) ** 2}]
puts [format "spares: %d clusters, %d spare cells, %.2f um2, %.2f%% of the %.1f um2 of other standard cells" \
    [llength $cluster_boxes] [dict size $found] [expr {$spare_area / $dbu_area}] \
    [expr {$cell_area ? 100.0 * $spare_area / $cell_area : 0}] [expr {$cell_area / $dbu_area}]]
if {$state eq "metal"} {
    puts "spares: $used_cells cells used, in $used_clusters of [llength $cluster_boxes] clusters"
} elseif {$used_cells} {
    fault "$used_cells spare cells are connected in the base"
}

if {$faults} {
    puts "spares: $faults faults"
    exit 1
}
puts "spares: passed"
