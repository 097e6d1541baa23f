# Channel check of the routed layout

source flow/common.tcl
set routed_def [expr {[info exists env(CHECK_ROUTED)] ? $env(CHECK_ROUTED) : "$stage_folder/detail_route.def"}]
read_lefs
read_def $routed_def
puts "channels: routed layout from $routed_def"

set block [ord::get_db_block]
set faults 0
proc fault {message} {
    global faults
    puts "channels: FAIL $message"
    incr faults
}
proc microns {value} { format %.3f [ord::dbu_to_microns $value] }

# channels between the power memories
# The routed layout holds no blockages, so each channel is taken again as the placement blockage
# was drawn: the gap between two neighbouring power memories, from their bottom edge to the core's
# top.
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp {^(power_ram[0-2])\.macro$} $name -> wrapper]} {
        dict set memories $wrapper [$inst getBBox]
    }
}
foreach wrapper {power_ram0 power_ram1 power_ram2} {
    if {![dict exists $memories $wrapper]} { fault "memory $wrapper.macro is missing" }
}
set channels {}
foreach {left right} {power_ram0 power_ram1 power_ram1 power_ram2} {
    if {![dict exists $memories $left] || ![dict exists $memories $right]} continue
    set left_box [dict get $memories $left]
    set right_box [dict get $memories $right]
    set box [list [$left_box xMax] [expr {min([$left_box yMin], [$right_box yMin])}] [$right_box xMin] [$core yMax]]
    if {[lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} {
        fault "no channel between $left and $right"
        continue
    }
    dict set channels "$left-$right" $box
}

# what may stand in a channel
# The memory clock gates sit beside the clock pins they drive, and only those of power_ram0 and
# power_ram1 face the channels. The clock tree and the timing repair also put a few buffers there,
# which the soft blockages admit as the placement rule does, so they pass and are named.
set memory_gates {}
foreach wrapper {power_ram0 power_ram1} {
    foreach gate {read_gate write_gate} { lappend memory_gates $wrapper.$gate.icg }
}
set kinds {
    "memory clock gates" "the gates of the memory clock pins, beside the pins"
    "pin buffers" "buffers and inverters on memory pins"
    "hold buffers" "the hold repair"
    "clock buffers" "the clock tree, buffers as the placement rule allows"
    "other buffers" "the timing repair, buffers as the placement rule allows"
    "tie cells" "constant memory inputs such as the write masks"
    "fillers and taps" "row fill and well taps"
}
proc on_memory_pin {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
proc kind {inst} {
    global memory_gates
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} { return "fillers and taps" }
    if {[regexp {^TIE(HI|LO)} $master]} { return "tie cells" }
    if {$name in $memory_gates && [string match ICG* $master]} { return "memory clock gates" }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    if {[regexp {^hold[0-9]+$} $name]} { return "hold buffers" }
    if {[on_memory_pin $inst]} { return "pin buffers" }
    if {[on_clock_net $inst]} { return "clock buffers" }
    return "other buffers"
}

# cells in each channel, by kind
dict for {channel box} $channels {
    lassign $box x0 y0 x1 y1
    puts "channels: $channel x [microns $x0] to [microns $x1] um, y [microns $y0] to [microns $y1] um"
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] >= $x1 || [$cell xMax] <= $x0 || [$cell yMin] >= $y1 || [$cell yMax] <= $y0} continue
        set kind [kind $inst]
        if {$kind eq ""} {
            fault "[string map {\\ {}} [$inst getName]] ([[$inst getMaster] getName]) stands in the channel $channel"
            continue
        }
        dict lappend found $kind [string map {\\ {}} [$inst getName]]
    }
    foreach {kind reason} $kinds {
        if {![dict exists $found $kind]} continue
        set names [lsort [dict get $found $kind]]
        set line [format "channels:   %-18s %5d  %s" $kind [llength $names] $reason]
        # name the gates and every buffer but the many of the hold repair
        if {$kind ni {"hold buffers" "tie cells" "fillers and taps"}} { append line " ([join $names {, }])" }
        puts $line
    }
}

if {[dict size $channels] != 2} { fault "[dict size $channels] channels found, 2 planned" }
if {$faults} {
    puts "channels: $faults faults"
    exit 1
}
puts "channels: passed"
