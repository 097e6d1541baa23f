# Hold buffers by stage, unit and kind of path

source flow/common.tcl

# The hold repairs name each buffer that they insert hold<n>. A buffer counts for the earliest stage
# from which every later database holds its name, so that a name which a later repair takes away and
# uses again elsewhere counts for the stage that used it again.
set buffer_pattern {^hold[0-9]+$}

# inputs
set routed $env(HOLD_BUFFERS_ROUTED)
set report_file $env(HOLD_BUFFERS_REPORT)
set list_file [file rootname $report_file].tsv
set stages [list scan_stitch placement $stage_folder/scan_stitch.odb \
                clock_tree "clock tree" $stage_folder/clock_tree.odb \
                global_route "global route" $stage_folder/global_route.odb \
                detail_route "detail route" $stage_folder/detail_route.odb]
if {[file normalize $routed] ne [file normalize $stage_folder/detail_route.odb]} {
    lappend stages hold_eco "hold ECO" $routed
}
foreach {stage label database} $stages {
    if {![file readable $database]} { fail "no $database, the $label database" }
}

# hold buffer names of every stage
set present {}
foreach {stage label database} $stages {
    read_db $database
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $buffer_pattern [$inst getName]]} { dict set names [$inst getName] 1 }
    }
    dict set present $stage $names
    puts "hold_buffers: $label, [dict size $names] hold buffers in $database"
    if {$stage ne [lindex $stages end-2]} { ord::clear }
}

# Stage of each buffer in the last database
set order [lreverse [dict keys $present]]
set first {}
dict for {name -} [dict get $present [lindex $order 0]] {
    set origin [lindex $order 0]
    foreach stage [lrange $order 1 end] {
        if {![dict exists $present $stage $name]} break
        set origin $stage
    }
    dict set first $name $origin
}

# names new at each stage
set inserted {}
set previous {}
foreach stage [dict keys $present] {
    set count 0
    dict for {name -} [dict get $present $stage] {
        if {[dict exists $previous $name]} continue
        incr count
    }
    dict set inserted $stage $count
    set previous [dict get $present $stage]
}

set block [ord::get_db_block]
set labels {}
foreach {stage label database} $stages { dict set labels $stage $label }

# cell classes of the kit
proc cell_class {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return memory }
    set name [$master getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} { return buffer }
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $name]} { return sequential }
    if {[regexp {^(TAPCELL|FILLER|TIE)} $name]} { return other }
    return logic
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# the unit of an instance or port name: a lane, the spare cells, else the first level of the hierarchy
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[string match spare_* $name]} { return spares }
    if {[regexp {^(lane\[[0-9]+\])\.} $name -> unit]} { return $unit }
    if {[regexp {^([^.]+)\.} $name -> unit]} { return $unit }
    return ""
}

# Sinks of a net: the pins behind it through buffers and inverters, each as a list of kind, pin and
# unit. A pin of combinational logic counts as a data pin, and takes the unit of the registers and
# memories that its cone reaches.
proc sinks {net depth} {
    set found {}
    if {$depth > 64} { fail "[$net getName]: buffer chain deeper than 64" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] ports] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set name "[$inst getName]/$pin"
        switch [cell_class $inst] {
            memory {
                lappend found [list memory $name [unit_of [$inst getName]]]
            }
            buffer {
                set next [output_net $inst]
                if {$next eq "NULL"} { fail "$name drives nothing" }
                lappend found {*}[sinks $next [expr {$depth + 1}]]
            }
            sequential {
                switch -glob [[$inst getMaster] getName]/$pin {
                    */SI { set kind scan }
                    */SE { set kind enable }
                    ICG*/ENA { set kind gate }
                    */D { set kind data }
                    default { fail "$name: no kind for a hold path into pin $pin" }
                }
                set unit [unit_of [$inst getName]]
                if {$unit eq "" && [string match ICG* [[$inst getMaster] getName]]} {
                    set unit [gated_unit $inst]
                }
                lappend found [list $kind $name $unit]
            }
            logic {
                lappend found [list logic $name {*}[cone_unit $inst]]
            }
            default {
                fail "$name: no kind for a hold path into a [[$inst getMaster] getName]"
            }
        }
    }
    return $found
}

# The unit of most registers and memories at the least depth of a cell's output cone, and whether
# the cone reaches a memory.
proc cone_unit {start} {
    set counts {}
    set memory 0
    set seen [dict create $start 1]
    set frontier [list $start]
    while {[llength $frontier]} {
        set next {}
        set level {}
        foreach inst $frontier {
            set net [output_net $inst]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { dict incr level ports }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $seen $load]} continue
                dict set seen $load 1
                switch [cell_class $load] {
                    memory {
                        set memory 1
                        dict incr level [unit_of [$load getName]]
                    }
                    sequential {
                        set unit [unit_of [$load getName]]
                        if {$unit eq "" && [string match ICG* [[$load getMaster] getName]]} { set unit [gated_unit $load] }
                        if {$unit ne ""} { dict incr level $unit }
                    }
                    buffer - logic { lappend next $load }
                }
            }
        }
        if {![dict size $counts]} { set counts $level }
        set frontier $next
    }
    return [list [majority $counts] $memory]
}

# the unit of most flip-flops behind a clock gate
proc gated_unit {gate} {
    set counts {}
    set nets [list [output_net $gate]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[cell_class $load] eq "buffer"} {
                lappend nets [output_net $load]
            } elseif {[set unit [unit_of [$load getName]]] ne ""} {
                dict incr counts $unit
            }
        }
    }
    return [majority $counts]
}

proc majority {counts} {
    set best ""
    foreach unit [lsort [dict keys $counts]] {
        if {$best eq "" || [dict get $counts $unit] > [dict get $counts $best]} { set best $unit }
    }
    return $best
}

# the first cell before a buffer that is not a buffer or inverter, or the port
proc source_of {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [input_net $inst]
        if {$net eq "NULL"} { return "-" }
        foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "-" }
        set inst [$driver getInst]
        if {[cell_class $inst] ne "buffer"} { return "[cell_class $inst] [$inst getName]/[[$driver getMTerm] getName]" }
    }
    return "-"
}

# Kind of path from the sinks: a scan hop when every sink is a scan input, into memories when some
# sink is a memory pin, else functional. A flip-flop whose scan input and D pin share a net counts
# as functional, since its functional path needs the buffer in any case.
proc path_kind {found} {
    set kinds [lsort -unique [lmap sink $found {lindex $sink 0}]]
    if {$kinds eq "scan"} { return "scan hop" }
    if {"memory" in $kinds} { return "into memories" }
    return functional
}

# classify every buffer
set kinds {"scan hop" functional "into memories"}
set rows {}
set spread 0
set through_logic 0
set scan_too 0
set listing [list "# generated by scripts/hold_buffers.tcl from $routed" \
                 [join {buffer cell stage kind unit sinks sink_kinds first_sink source cone_memory} \t]]
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
    lassign $inst name inst
    if {![regexp $buffer_pattern $name]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} { fail "$name drives no net" }
    set found [sinks $net 0]
    if {![llength $found]} { fail "$name reaches no sink" }
    set kind [path_kind $found]
    if {$kind eq "functional" && "scan" in [lmap sink $found {lindex $sink 0}]} { incr scan_too }
    set units {}
    foreach sink $found {
        if {[lindex $sink 2] eq ""} { fail "$name: no unit for its sink [lindex $sink 1]" }
        dict incr units [lindex $sink 2]
    }
    if {[dict size $units] > 1} { incr spread }
    set cone_memory 0
    foreach sink $found {
        if {$kind eq "functional" && [lindex $sink 3] eq "1"} { set cone_memory 1 }
    }
    incr through_logic $cone_memory
    set unit [majority $units]
    set stage [dict get $first $name]
    lappend rows [list [dict get $labels $stage] $kind $unit]
    lappend listing [join [list $name [[$inst getMaster] getName] $stage $kind $unit [llength $found] \
                          [join [lsort -unique [lmap sink $found {lindex $sink 0}]] ,] [lindex $found 0 1] \
                          [source_of $inst] $cone_memory] \t]
}
# table of counts by one field and kind
proc table {title field values} {
    global rows kinds
    set lines [list [format "%-20s %9s %11s %14s %7s" $title {*}$kinds total]]
    set totals {}
    foreach value $values {
        set counts {}
        foreach row $rows {
            if {[lindex $row $field] ne $value} continue
            dict incr counts [lindex $row 1]
            dict incr totals [lindex $row 1]
        }
        set line [format "%-20s" $value]
        set sum 0
        foreach kind $kinds {
            set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            append line [format " %[string length $kind]d" $count]
            incr sum $count
        }
        lappend lines [format "%s %7d" $line $sum]
    }
    set line [format "%-20s" total]
    set sum 0
    foreach kind $kinds {
        set count [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
        append line [format " %[string length $kind]d" $count]
        incr sum $count
    }
    lappend lines [format "%s %7d" $line $sum]
    return $lines
}

set report [list "# hold buffers (cells named hold<n>) of $routed, generated by scripts/hold_buffers.tcl" \
                "# stage: the earliest stage from which every later database holds the name" \
                "# kind: scan hop if every sink behind the buffer's chain is a scan input, into memories if" \
                "# some sink is a memory pin, else functional; unit: that of most sinks, a logic pin taking" \
                "# the unit of most registers and memories in its cone" ""]
lappend report {*}[table stage 0 [dict values $labels]] ""
lappend report {*}[table unit 2 [lsort -dictionary -unique [lmap row $rows {lindex $row 2}]]] ""
lappend report [format "%-20s %9s %9s" stage "new names" "kept"]
foreach stage [dict keys $present] {
    set label [dict get $labels $stage]
    set kept [llength [lsearch -all -exact [lmap row $rows {lindex $row 0}] $label]]
    lappend report [format "%-20s %9d %9d" $label [dict get $inserted $stage] $kept]
}
lappend report "" "buffers whose sinks lie in more than one unit: $spread" \
    "functional buffers whose sinks' logic reaches a memory input: $through_logic" \
    "functional buffers that also drive a scan input: $scan_too"

set out [open $list_file w]
puts $out [join $listing \n]
close $out
set out [open $report_file w]
puts $out [join $report \n]
close $out
foreach line $report { puts "hold_buffers: $line" }
