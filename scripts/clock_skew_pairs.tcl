# Clock skew by register pair

source flow/common.tcl
source flow/corner_session.tcl

# take the inputs from the environment
lassign [report_inputs CLOCK_SKEW ss clock_skew_pairs] routed corner tag report_file

# this corner alone, on its routed parasitics and the constraints of the built tree
open_routed_corner $routed $tag [file rootname $report_file].spef
puts "clock_skew_pairs: corner $tag, routed layout $routed"

set clocks {core_clk fabric_clk}
# The unit gates are the instances of the RTL's clock_gate wrapper; synthesis names the gates that
# it infers clockgate$_N.
set unit_gate_pattern {*cg_*.icg}
set report [list "# clock_skew_pairs, corner $tag, routed layout $routed" \
                "# clock latency at the pin in ps, early and late arrival with the derates"]

proc clock_of {pin} {
    lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc gate_kind {name} {
    expr {[string match $::unit_gate_pattern $name] ? "unit gate" : "inferred gate"}
}

# The cells that drive a clock pin, from the port on: name, cell, early and late arrival at the
# output, and the kind of gate or nothing. Buffers and clock gates pass the clock from the input
# that carries it.
proc clock_path {pin} {
    set stages {}
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $ports]} {
            return [linsert $stages 0 [list [get_full_name [lindex $ports 0]] port {*}[clock_arrivals [lindex $ports 0]] {}]]
        }
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} { fail "[get_full_name $net] on the clock of [get_full_name $pin] has [llength $drivers] drivers" }
        set driver [lindex $drivers 0]
        set inst [get_cells -of_objects $driver]
        set gate [expr {[get_property $inst is_clock_gate] ? [gate_kind [get_full_name $inst]] : ""}]
        set stages [linsert $stages 0 [list [get_full_name $inst] [get_property $inst ref_name] {*}[clock_arrivals $driver] $gate]]
        set filter [expr {$gate eq "" ? "direction == input" : "direction == input && is_clock == 1"}]
        set inputs [get_pins -of_objects $inst -filter $filter]
        if {[llength $inputs] != 1} { fail "[get_full_name $inst] on the clock of [get_full_name $pin] has [llength $inputs] inputs" }
        set net [get_nets -of_objects [lindex $inputs 0]]
    }
    fail "the clock of [get_full_name $pin] passes more than 64 cells"
}

# The gates that a clock pin lies behind: none, unit, inferred or both.
proc gating {stages} {
    set kinds [lsort -unique [lmap stage $stages { lindex [lindex $stage 4] 0 }]]
    set kinds [lsearch -all -inline -not -exact $kinds {}]
    if {![llength $kinds]} { return "ungated" }
    return "behind [join $kinds { and }] gate"
}

proc format_path {stages} {
    join [lmap stage $stages { format "%s (%s) %.1f/%.1f" {*}[lrange $stage 0 3] }] " > "
}

proc seconds_to_ps {value} { expr {$value * 1e12} }

# find the spread of the midway latency over each clock's flip-flops
# The sign-off command counts it the same way, with memories and clock gates left out.
set flops {}
foreach clock $clocks {
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_memory] || [get_property $inst is_clock_gate]} continue
        lassign [clock_arrivals $pin] early late
        lappend values [expr {($early + $late) / 2}]
        dict set flops [get_full_name $pin] $pin
    }
    if {![llength $values]} { fail "no flip-flop on $clock" }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    lappend report [format "sinks     %-10s %6d flip-flops, midway latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
                        $clock [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean $spread]
    puts [format "clock_skew_pairs: %s, %d flip-flops, midway latency spread %.1f ps, mean %.1f ps" $clock [llength $values] $spread $mean]
}

# read the timer's own skew, as the flow's timing report gives it
set uncertainties {}
foreach clock $clocks {
    foreach check {setup hold} {
        with_output_to_variable text { report_clock_skew -$check -clock $clock -digits 1 }
        if {![regexp -line {^\s*([-0-9.]+) source latency (\S+)} $text -> launch launch_pin]
            || ![regexp -line {^\s*([-0-9.]+) target latency (\S+)} $text -> capture capture_pin]
            || ![regexp -line {^\s*([-0-9.]+) clock uncertainty} $text -> uncertainty]
            || ![regexp -line {^\s*([-0-9.]+) CRPR} $text -> crpr]
            || ![regexp -line "^\\s*(\[-0-9.\]+) $check skew" $text -> skew]} {
            fail "report_clock_skew -$check -clock $clock does not parse: $text"
        }
        dict set uncertainties $clock $check [expr {abs($uncertainty)}]
        lappend report [format "timer     %-10s %-5s skew %6.1f ps: launch %s %.1f, capture %s %.1f, uncertainty %.1f, CRPR %.1f" \
                            $clock $check $skew $launch_pin $launch $capture_pin [expr {-$capture}] $uncertainty $crpr]
        puts [format "clock_skew_pairs: %s %s skew %.1f ps, %s to %s" $clock $check $skew $launch_pin $capture_pin]
    }
}

# sort every clock pin by kind and gating
set kinds {}
set paths {}
set gates [get_cells -hierarchical -filter "is_clock_gate == 1"]
if {![llength [lsearch -all -inline [lmap gate $gates { get_full_name $gate }] $unit_gate_pattern]]} {
    fail "no clock gate matches $unit_gate_pattern"
}
set clock_pins {}
foreach gate $gates {
    set pins [get_pins -of_objects $gate -filter "direction == input && is_clock == 1"]
    if {[llength $pins] != 1} { fail "[get_full_name $gate] has [llength $pins] clock inputs" }
    dict set clock_pins [get_full_name [lindex $pins 0]] [list [lindex $pins 0] [gate_kind [get_full_name $gate]]]
}
foreach inst [get_cells -hierarchical -filter "is_memory == 1"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"] {
        dict set clock_pins [get_full_name $pin] [list $pin memory]
    }
}
dict for {name pin} $flops {
    dict set clock_pins $name [list $pin flip-flop]
}
dict for {name entry} $clock_pins {
    lassign $entry pin kind
    set stages [clock_path $pin]
    dict set paths $name $stages
    set group $kind
    if {$kind eq "flip-flop"} { set group "flip-flop, [gating $stages]" }
    set clock [lindex [clock_of $pin] 0]
    dict lappend kinds [list $clock $group] [clock_arrivals $pin]
}
foreach key [lsort [dict keys $kinds]] {
    set values [dict get $kinds $key]
    set early [lsort -real [lmap value $values { lindex $value 0 }]]
    set late [lsort -real [lmap value $values { lindex $value 1 }]]
    lappend report [format "pins      %-10s %-42s %6d, early %6.1f to %6.1f, late %6.1f to %6.1f" \
                        {*}$key [llength $values] [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
}
puts "clock_skew_pairs: [dict size $clock_pins] clock pins traced, [llength $gates] clock gates"

# pair every capture with the registers that launch into it
# A memory with two clocks checks each input against one of them, so the capture clock pin is taken
# from the input's worst path.
set captures {}
foreach inst [concat $gates [get_cells -hierarchical -filter "is_memory == 1"] [lmap pin [dict values $flops] { get_cells -of_objects $pin }]] {
    set clock_inputs [get_pins -of_objects $inst -filter "direction == input && is_clock == 1"]
    foreach pin [get_pins -of_objects $inst -filter "direction == input && is_clock == 0"] {
        if {[llength $clock_inputs] == 1} {
            set clock_pin [lindex $clock_inputs 0]
        } else {
            set found [find_timing_paths -to $pin -path_delay max]
            if {![llength $found]} continue
            set clock_pin [[[lindex $found 0] target_clk_path] pin]
        }
        dict lappend captures [get_full_name $clock_pin] $pin
    }
}
set pairs {}
set untimed {}
dict for {capture data_pins} $captures {
    lassign [dict get $clock_pins $capture] capture_pin capture_kind
    lassign [clock_arrivals $capture_pin] capture_early capture_late
    set capture_clock [clock_of $capture_pin]
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
        set launch [get_full_name $start]
        if {![dict exists $clock_pins $launch]} { fail "$launch launches into $capture and is no traced clock pin" }
        if {[clock_of $start] ne $capture_clock} continue
        lassign [dict get $clock_pins $launch] - launch_kind
        lassign [clock_arrivals $start] launch_early launch_late
        lappend pairs [list [expr {$launch_late - $capture_early}] [expr {$capture_late - $launch_early}] \
                           $launch $capture "$launch_kind to $capture_kind" $capture_clock]
    }
}
puts "clock_skew_pairs: [llength $pairs] launch and capture pairs"

# find the worst slack at each kind of capture
set ends {}
dict for {capture data_pins} $captures {
    lassign [dict get $clock_pins $capture] capture_pin capture_kind
    dict lappend ends [list [clock_of $capture_pin] $capture_kind] {*}$data_pins
}
foreach key [lsort [dict keys $ends]] {
    set line [format "ends      %-10s %-26s %6d data pins" {*}$key [llength [dict get $ends $key]]]
    foreach check {setup hold} delay {max min} {
        set ranked [lmap end [find_timing_paths -to [dict get $ends $key] -path_delay $delay -group_path_count 1] {
            list [seconds_to_ps [$end slack]] [get_full_name [$end pin]]
        }]
        if {![llength $ranked]} continue
        append line [format ", worst %s slack %.1f ps at %s" $check {*}[lindex [lsort -real -index 0 $ranked] 0]]
    }
    lappend report $line
}

# The timer's skew of one pair from its worst path, with uncertainty and CRPR. The setup skew is the
# launch's late latency less the capture's early one, the hold skew the launch's early latency less
# the capture's late one, so a positive skew costs setup slack and adds hold slack.
proc pair_skew {pair check} {
    lassign $pair - - launch capture
    set data_pins [dict get $::captures $capture]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -from [lindex [dict get $::clock_pins $launch] 0] -to $data_pins -path_delay $delay]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    list [seconds_to_ps [$end clk_skew]] [seconds_to_ps [expr {abs([$end check_crpr])}]] [get_full_name [$end pin]] \
        [seconds_to_ps [$end slack]]
}

# Rank the pairs by the timer's skew. The latency difference bounds the skew from above once the
# uncertainty is added, so the search stops where no pair left can enter the list.
proc worst_pairs {pairs check count uncertainty} {
    set index [expr {$check eq "setup" ? 0 : 1}]
    set found {}
    foreach pair [lsort -real -decreasing -index $index $pairs] {
        set bound [expr {[lindex $pair $index] + $uncertainty}]
        if {[llength $found] >= $count && $bound < [lindex $found $count-1 0]} break
        set skew [pair_skew $pair $check]
        if {![llength $skew]} {
            dict set ::untimed [lrange $pair 2 3] $check 1
            continue
        }
        lassign $skew value crpr pin slack
        set cost [expr {$check eq "setup" ? $value : -$value}]
        lappend found [list $cost $value $crpr $pin $slack {*}$pair]
        set found [lrange [lsort -real -decreasing -index 0 $found] 0 $count-1]
    }
    return $found
}

proc pair_line {label check entry} {
    lassign $entry - value crpr pin slack setup hold launch capture kind clock
    set side [expr {$check eq "setup" ? 1 : 0}]
    set launch_latency [lindex [clock_arrivals [lindex [dict get $::clock_pins $launch] 0]] $side]
    set capture_latency [lindex [clock_arrivals [lindex [dict get $::clock_pins $capture] 0]] [expr {1 - $side}]]
    format "%-10s %-10s %-5s %6.1f ps  %-26s launch %6.1f %s  capture %6.1f %s (%s)  CRPR %.1f  slack %.1f" \
        $label $clock $check $value $kind $launch_latency $launch $capture_latency $capture [lindex [split $pin /] end] \
        $crpr $slack
}

# list the worst pairs of each kind and of each clock
set pair_count 20
set shown {}
foreach clock $clocks {
    set clock_pairs [lsearch -all -inline -exact -index 5 $pairs $clock]
    set by_kind {}
    foreach pair $clock_pairs { dict lappend by_kind [lindex $pair 4] $pair }
    foreach kind [lsort [dict keys $by_kind]] {
        set members [dict get $by_kind $kind]
        lappend report [format "kind       %-10s %-26s %7d pairs" $clock $kind [llength $members]]
        foreach check {setup hold} {
            set worst [lindex [worst_pairs $members $check 1 [dict get $uncertainties $clock $check]] 0]
            if {![llength $worst]} continue
            lappend report [pair_line worst $check $worst]
            lappend shown [lindex $worst 7] [lindex $worst 8]
            puts [format "clock_skew_pairs: %s, %s, %d pairs, worst %s skew %.1f ps" $clock $kind [llength $members] $check [lindex $worst 1]]
        }
    }
    set rank 0
    foreach entry [worst_pairs $clock_pairs setup $pair_count [dict get $uncertainties $clock setup]] {
        lappend report [pair_line "pair [incr rank]" setup $entry]
        if {$rank <= 3} { lappend shown [lindex $entry 7] [lindex $entry 8] }
    }
}
if {[dict size $untimed]} {
    lappend report "# [dict size $untimed] pairs have no timed path of their check between them and were passed over"
}

# print the clock path of every pin named above
foreach name [lsort -unique $shown] {
    lappend report "clockpath $name: [format_path [dict get $paths $name]]"
}

# list the worst setup and hold paths with the clock latency at both ends
# The launch latency is the late arrival at the launching clock pin for setup and the early one
# for hold, the capture latency the other, and the timer's CRPR is taken off their difference. The
# midway column compares the latencies without the derates.
proc launch_pin {start} {
    if {[get_property $start is_port]} { return {} }
    set inst [get_cells -of_objects $start]
    set pins [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $pins] != 1} { fail "[get_full_name $inst] has [llength $pins] register clock pins" }
    return [lindex $pins 0]
}

proc midway {pin} {
    lassign [clock_arrivals $pin] early late
    expr {($early + $late) / 2}
}

lappend report "# path: slack, launch and capture latency, CRPR, skew and what it does to the slack, midway difference"
set path_count 10
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ranked [lmap end [find_timing_paths -path_delay $delay -group_path_count $path_count -sort_by_slack] { list [$end slack] $end }]
    set ranked [lrange [lsort -real -index 0 $ranked] 0 $path_count-1]
    if {[llength $ranked] < $path_count} { fail "only [llength $ranked] $check paths found" }
    set rank 0
    foreach end [lmap entry $ranked { lindex $entry 1 }] {
        set start [get_property $end startpoint]
        set finish [get_full_name [get_property $end endpoint]]
        set slack [seconds_to_ps [$end slack]]
        set capture [seconds_to_ps [$end target_clk_delay]]
        set crpr [seconds_to_ps [expr {abs([$end check_crpr])}]]
        set pin [launch_pin $start]
        incr rank
        if {$pin eq ""} {
            lappend report [format "path %-5s %2d %6.1f ps  input %s, capture %.1f  to %s" $check $rank $slack \
                                [get_full_name $start] $capture $finish]
            continue
        }
        lassign [clock_arrivals $pin] launch_early launch_late
        if {$check eq "setup"} {
            set launch $launch_late
            set skew [expr {$launch - $capture - $crpr}]
            set effect [expr {$skew > 0 ? "costs" : "helps"}]
        } else {
            set launch $launch_early
            set skew [expr {$launch - $capture + $crpr}]
            set effect [expr {$skew > 0 ? "helps" : "costs"}]
        }
        set difference [expr {[midway $pin] - [midway [[$end target_clk_path] pin]]}]
        lappend report [format "path %-5s %2d %6.1f ps  launch %6.1f  capture %6.1f  CRPR %5.1f  skew %6.1f %-5s  midway %6.1f  %s to %s" \
                            $check $rank $slack $launch $capture $crpr $skew $effect $difference [get_full_name $start] $finish]
        if {$rank == 1} {
            puts [format "clock_skew_pairs: worst %s path %.1f ps, skew %.1f ps %s it" $check $slack $skew $effect]
        }
    }
}

# Write the report only when every part was found.
set out [open $report_file w]
puts $out [join $report \n]
close $out
puts "clock_skew_pairs: written $report_file"
