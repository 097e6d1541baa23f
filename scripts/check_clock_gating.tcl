# Clock gating check

source flow/common.tcl
set routed_def [expr {[info exists env(CHECK_ROUTED)] ? $env(CHECK_ROUTED) : "$stage_folder/detail_route.def"}]
set specification [expr {[info exists env(CHECK_SPECIFICATION)] ? $env(CHECK_SPECIFICATION) : "doc/specification.rst"}]
set section "Clocks, resets and modes"
set table_title "Registers that stay ungated"
# The unit gates are the instances of the RTL's clock_gate wrapper, named cg_<unit> with its cell icg.
set unit_gate_pattern {*cg_*.icg}
set faults 0
proc fault {message} {
    global faults
    puts "clock_gating: FAIL $message"
    incr faults
}
proc stop {message} {
    puts "clock_gating: FAIL $message"
    exit 1
}

# Registers are named as in the RTL, without the escapes, the bit indices and the suffix that
# synthesis appends after a dollar sign.
proc register_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    return $name
}

# Units are the top-level instances, with the numbered memory wrappers taken together.
proc unit_of {name} {
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} { return "(top)" }
    regsub {^(.*_ram)[0-9]+$} $unit {\1} unit
    return $unit
}

# read the floor and the table of ungated registers
if {![file readable $specification]} { stop "no specification at $specification" }
set file [open $specification]
set lines [split [read $file] \n]
close $file
set start -1
set end [llength $lines]
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines $index+1]
    set underline [regexp {^([-=~^"'])\1+$} $next]
    if {$start < 0} {
        if {$line eq $section && $underline} { set start [expr {$index + 2}] }
    } elseif {$line ne "" && $underline} {
        set end $index
        break
    }
}
if {$start < 0} { stop "no section \"$section\" in $specification" }
set body [lrange $lines $start $end-1]

set floors [regexp -all -inline -nocase {at least ([0-9]+(?:\.[0-9]+)?)% of the registers} [join $body " "]]
if {[llength $floors] != 2} {
    stop "\"$section\" must state the floor once as \"at least N% of the registers\", found [expr {[llength $floors] / 2}]"
}
set floor [expr {[lindex $floors 1] / 100.0}]

set rows {}
set position [lsearch -exact $body ".. list-table:: $table_title"]
if {$position < 0} { stop "no table \"$table_title\" in \"$section\"" }
set header_rows 0
foreach line [lrange $body $position+1 end] {
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^   :header-rows: ([0-9]+)$} $line -> header_rows]} continue
    if {[regexp {^   :[a-z-]+:} $line]} continue
    if {[regexp {^   \* - (.*)$} $line -> text]} {
        lappend rows [list $text]
    } elseif {[regexp {^     - (.*)$} $line -> text] && [llength $rows]} {
        set row [lindex $rows end]
        lset rows end [linsert $row end $text]
    } elseif {[regexp {^       (\S.*)$} $line -> text] && [llength $rows]} {
        set row [lindex $rows end]
        lset rows end [lreplace $row end end "[lindex $row end] $text"]
    } elseif {[regexp {^\S} $line]} {
        break
    } else {
        stop "unparsed line in \"$table_title\": $line"
    }
}
if {$header_rows != 1 || [lindex $rows 0] ne {Registers Clock Reason}} {
    stop "\"$table_title\" must have the one header row Registers, Clock, Reason"
}

# check the patterns, clocks and reason of each row
read_views
read_def $routed_def
puts "clock_gating: routed layout from $routed_def"
set block [ord::get_db_block]
set groups {}
foreach row [lrange $rows 1 end] {
    if {[llength $row] != 3} { stop "row of \"$table_title\" has [llength $row] cells, not 3: $row" }
    lassign $row registers clocks reason
    set patterns {}
    foreach item [split $registers ,] {
        if {![regexp {^\s*``([^`\s]+)``\s*$} $item -> pattern]} { stop "unparsed register pattern \"$item\"" }
        lappend patterns $pattern
    }
    set ports {}
    foreach item [split $clocks ,] {
        if {![regexp {^\s*(?:``)?([A-Za-z_][A-Za-z0-9_]*)(?:``)?\s*$} $item -> port]} { stop "unparsed clock \"$item\"" }
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { stop "clock $port of \"$registers\" is no input port" }
        lappend ports $port
    }
    if {[string trim $reason] eq ""} { stop "no reason for \"$registers\"" }
    lappend groups [dict create patterns $patterns ports $ports count 0]
}
if {[llength $groups] == 0} { stop "\"$table_title\" lists no registers" }
puts [format "clock_gating: floor %.1f%%, %d groups of ungated registers, from %s (%s)" \
          [expr {100 * $floor}] [llength $groups] $specification $section]

# Follow a clock net back to its port through buffers, inverters and clock gates. The result
# holds the port, the gates passed and an error, if the path can't be followed.
set traced {}
proc constant_of {net depth} {
    if {$net eq "NULL" || $depth > 32} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match TIEHI* $name]} { return 1 }
    if {[string match TIELO* $name]} { return 0 }
    if {![regexp {^(BUF|HB|INV|CKINV)} $name]} { return "" }
    set value [constant_of [[[$driver getInst] findITerm A] getNet] [expr {$depth + 1}]]
    if {$value ne "" && [regexp {^(INV|CKINV)} $name]} { set value [expr {!$value}] }
    return $value
}
proc trace_clock {net depth} {
    global traced
    if {$net eq "NULL"} { return {port "" gates {} open {} error "clock pin on no net"} }
    set key [$net getName]
    if {[dict exists $traced $key]} { return [dict get $traced $key] }
    if {$depth > 64} { return [list port "" gates {} open {} error "clock path through [string map {\\ {}} $key] loops"] }
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend ports [$bterm getName] }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    set count [expr {[llength $ports] + [llength $drivers]}]
    if {$count != 1} {
        set result [list port "" gates {} open {} error "net [string map {\\ {}} $key] has $count drivers"]
    } elseif {[llength $ports]} {
        set result [list port [lindex $ports 0] gates {} open {} error ""]
    } else {
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && [[$driver getMTerm] getName] eq "GCLK"} {
            set result [trace_clock [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
            set enable [constant_of [[$inst findITerm ENA] getNet] 0]
            set test [constant_of [[$inst findITerm SE] getNet] 0]
            if {$enable eq "1" || $test eq "1"} {
                dict lappend result open [$inst getName]
            } else {
                dict lappend result gates [$inst getName]
            }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && [$inst findITerm A] ne "NULL"} {
            set result [trace_clock [[$inst findITerm A] getNet] [expr {$depth + 1}]]
        } else {
            set result [list port "" gates {} open {} \
                error "clock passes through [string map {\\ {}} [$inst getName]] ($master)"]
        }
    }
    dict set traced $key $result
    return $result
}

# sort the instances into registers, clock gates and memories
set masters {}
set registers {}
set latches 0
set memories {}
set clock_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set found 0
        foreach iterm [$inst getITerms] {
            if {[regexp -nocase {clk$} [[$iterm getMTerm] getName]]} {
                lappend memories $iterm
                incr found
            }
        }
        if {!$found} { fault "memory [string map {\\ {}} [$inst getName]] ($name) has no clock pin" }
        continue
    }
    if {![dict exists $masters $name]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} { lappend pins [$mterm getName] }
        }
        dict set masters $name $pins
    }
    set pins [dict get $masters $name]
    if {[llength $pins] == 0} continue
    if {[string match ICG* $name]} {
        lappend clock_gates [$inst getName]
    } elseif {[llength $pins] != 1} {
        fault "[string map {\\ {}} [$inst getName]] ($name) has [llength $pins] clock pins"
    } else {
        lappend registers [$inst findITerm [lindex $pins 0]]
        if {[regexp {^(DHL|DLL)} $name]} { incr latches }
    }
}
if {[llength $registers] == 0} { stop "no registers in $routed_def" }
puts [format "clock_gating: %d registers (%d flip-flops, %d latches), %d clock gates, %d memory clock pins" \
          [llength $registers] [expr {[llength $registers] - $latches}] $latches [llength $clock_gates] [llength $memories]]

# trace every register and count it by unit and clock, as registers, gated and behind a unit gate
set units {}
proc count {unit column} {
    upvar units units
    set counts [dict get $units $unit]
    lset counts $column [expr {[lindex $counts $column] + 1}]
    dict set units $unit $counts
}
set ungated {}
set opened {}
set spare_flops 0
foreach iterm $registers {
    set inst [$iterm getInst]
    # Leave out spare flip-flops whose clock is tied off, since they hold no state until a metal
    # change clocks them.
    if {[string match spare_* [$inst getName]] && [constant_of [$iterm getNet] 0] ne ""} {
        incr spare_flops
        continue
    }
    set result [trace_clock [$iterm getNet] 0]
    set name [register_name $inst]
    set unit [list [unit_of $name] [dict get $result port]]
    if {![dict exists $units $unit]} { dict set units $unit {0 0 0} }
    count $unit 0
    foreach gate [dict get $result open] { dict set opened $gate 1 }
    if {[dict get $result error] ne ""} {
        fault "[string map {\\ {}} [$inst getName]]: [dict get $result error]"
        continue
    }
    set gates [dict get $result gates]
    if {[llength $gates]} {
        count $unit 1
        foreach gate $gates {
            if {[string match $unit_gate_pattern [string map {\\ {}} $gate]]} {
                count $unit 2
                break
            }
        }
    } else {
        dict lappend ungated $unit [list $name [dict get $result port] [string map {\\ {}} [$inst getName]]]
    }
}
if {$spare_flops} { puts "clock_gating: $spare_flops spare flip-flops with their clock tied off, left out" }
foreach gate [dict keys $opened] {
    fault "clock gate [string map {\\ {}} $gate] has an enable tied to 1 and gates nothing"
}

# Memory clock gates, in a part that has them (memory_clock_gates in its settings)
# Each memory clock pin is counted beside the registers. It is gated only when it hangs alone on the
# output of a clock gate whose clock comes from core_clk and whose test enable is scan_en.
set memory_clock core_clk
set memory_test_enable scan_en
proc port_through_buffers {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [$inst findITerm A] eq "NULL"} {
            return [string map {\\ {}} [$inst getName]]
        }
        if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc memory_gate_fault {iterm} {
    global memory_clock memory_test_enable
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "is on no net" }
    set drivers {}
    set loads 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers $other
        } elseif {$other ne $iterm} {
            incr loads
        }
    }
    set net_name [string map {\\ {}} [$net getName]]
    if {[llength [$net getBTerms]]} { return "is on $net_name, a port's net, not behind a clock gate" }
    if {[llength $drivers] != 1} { return "is on $net_name, which has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    set name [string map {\\ {}} [$gate getName]]
    if {![string match ICG* $master] || [[$driver getMTerm] getName] ne "GCLK"} {
        return "is driven by $name ($master), not by a clock gate"
    }
    if {$loads} { return "shares the output of $name with $loads other pins" }
    set clock [trace_clock [[$gate findITerm CLK] getNet] 0]
    if {[dict get $clock error] ne ""} { return "is behind $name, whose clock [dict get $clock error]" }
    if {[dict get $clock port] ne $memory_clock} {
        return "is behind $name, whose clock comes from [dict get $clock port], not $memory_clock"
    }
    set test [port_through_buffers [[$gate findITerm SE] getNet]]
    if {$test ne $memory_test_enable} {
        return "is behind $name, whose test enable comes from [expr {$test eq "" ? "nothing" : $test}], not $memory_test_enable"
    }
    set enable [constant_of [[$gate findITerm ENA] getNet] 0]
    if {$enable ne ""} { return "is behind $name, whose enable is tied to $enable" }
    return ""
}
set memory_pins 0
set memory_gated 0
if {[info exists memory_clock_gates]} {
    foreach iterm $memories {
        set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        incr memory_pins
        set problem [memory_gate_fault $iterm]
        if {$problem ne ""} {
            fault "memory clock pin $pin $problem"
            continue
        }
        incr memory_gated
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        puts "clock_gating: memory clock pin $pin behind [string map {\\ {}} [$gate getName]]"
    }
    if {$memory_pins == 0} { stop "no memory clock pins in $routed_def, which has memory clock gates" }
}

# report by unit
puts [format "clock_gating: %-20s %-10s %9s %7s %8s %10s" unit clock registers gated share "unit gate"]
set total 0
set gated 0
foreach unit [lsort -index 0 [dict keys $units]] {
    lassign [dict get $units $unit] count unit_gated behind_unit_gate
    incr total $count
    incr gated $unit_gated
    set clock [expr {[lindex $unit 1] eq "" ? "?" : [lindex $unit 1]}]
    puts [format "clock_gating: %-20s %-10s %9d %7d %7.2f%% %10d" [lindex $unit 0] $clock $count $unit_gated \
              [expr {100.0 * $unit_gated / $count}] $behind_unit_gate]
}
if {[info exists memory_clock_gates]} {
    incr total $memory_pins
    incr gated $memory_gated
    puts [format "clock_gating: %-20s %-10s %9d %7d %7.2f%% %10d" "memory clock pins" $memory_clock $memory_pins \
              $memory_gated [expr {100.0 * $memory_gated / $memory_pins}] 0]
}
set share [expr {double($gated) / $total}]
puts [format "clock_gating: %-20s %-10s %9d %7d %7.2f%%" total "" $total $gated [expr {100 * $share}]]

# trace the memories' clocks, counted above only where they have gates of their own
set memory_ports {}
foreach iterm $memories {
    set result [trace_clock [$iterm getNet] 0]
    set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[dict get $result error] ne ""} {
        fault "$pin: [dict get $result error]"
    } elseif {[llength [dict get $result gates]]} {
        dict lappend memory_ports "gated from [dict get $result port]" $pin
    } else {
        dict lappend memory_ports "ungated on [dict get $result port]" $pin
    }
}
dict for {kind pins} $memory_ports {
    set instances [lsort -unique [lmap pin $pins { lindex [split $pin /] 0 }]]
    puts "clock_gating: memories [llength $instances] with [llength $pins] clock pins $kind,\
          [expr {[info exists memory_clock_gates] ? "counted" : "not counted"}]"
}

# hold the ungated registers to the table
foreach unit [lsort [dict keys $ungated]] {
    set listed 0
    foreach register [dict get $ungated $unit] {
        lassign $register name port instance
        set found 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {$port ni [dict get $group ports]} continue
            foreach pattern [dict get $group patterns] {
                if {[string match $pattern $name]} { set found 1 }
            }
            if {$found} {
                dict incr group count
                lset groups $index $group
                break
            }
        }
        if {$found} continue
        incr listed
        if {$listed <= 20} {
            fault "$instance on $port is ungated and not listed"
        }
    }
    if {$listed > 20} {
        fault "[lindex $unit 0] has [expr {$listed - 20}] more ungated registers on [lindex $unit 1] that are not listed"
    }
}
foreach group $groups {
    set label "[join [dict get $group patterns] {, }] on [join [dict get $group ports] {, }]"
    puts [format "clock_gating: listed ungated %5d %s" [dict get $group count] $label]
    if {[dict get $group count] == 0} { fault "listed group $label holds no ungated register" }
}

# hold the share to the floor
if {$share < $floor} {
    fault [format "gated share %.2f%% is below the floor of %.1f%%" [expr {100 * $share}] [expr {100 * $floor}]]
}
if {$faults} {
    puts "clock_gating: $faults faults"
    exit 1
}
puts "clock_gating: passed"
