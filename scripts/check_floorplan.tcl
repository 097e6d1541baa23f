# Floorplan and scan check

source flow/common.tcl
set def [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "$stage_folder/detail_place.def"}]
read_lefs
read_def $def
puts "Checking $def"

set block [ord::get_db_block]
set faults 0
proc fault {message} {
    global faults
    puts "FAIL: $message"
    incr faults
}
proc microns {value} { ord::dbu_to_microns $value }
set core [$block getCoreArea]
set die [$block getDieArea]

# die and utilization
set die_ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, ratio %.3f" [microns [$die dx]] [microns [$die dy]] $die_ratio]
if {abs($die_ratio - $die_aspect) > 0.01 * $die_aspect} { fault "die ratio $die_ratio, not $die_aspect" }
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set used [expr {$area / (double([$core dx]) * [$core dy])}]
puts [format "utilization %.1f%%" [expr {100 * $used}]]
# Placement repair adds buffers to the starting utilization, up to the allowance here.
if {$used < $utilization - 0.005 || $used > $utilization + 0.06} {
    fault [format "utilization %.1f%% is off the target of %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
}

# memories: orientation and the side their pins face
set west_facing {R0 MX}
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*)[./]macro$} $name -> wrapper] || ![dict exists $macro_orientation $wrapper]} {
        fault "memory $name is not in the plan"
        continue
    }
    dict set memories $wrapper $inst
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fault "$wrapper is turned by 90 degrees ($orient)"
    } elseif {($orient in $west_facing) != ([dict get $macro_orientation $wrapper] in $west_facing)} {
        fault "$wrapper faces its pins the wrong way ($orient)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$wrapper is not fixed" }
}

if {[dict size $memories] != [dict size $macro_orientation]} {
    fault "[dict size $memories] memories found, [dict size $macro_orientation] planned"
}

# keep-outs: only buffers and taps in the channels
set channels 0
foreach blockage [$block getBlockages] {
    incr channels
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(BUF|INV|HB|TAPCELL)} $master]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
            fault "[$inst getName] ($master) sits in a channel"
        }
    }
}
if {$channels < 2} { fault "$channels channel blockages, 2 planned" }

# pins on their edges and layers
set channel_left 0
set channel_right 0
if {[dict exists $memories estimate_ram0] && [dict exists $memories estimate_ram1]} {
    set channel_left [[[dict get $memories estimate_ram0] getBBox] xMax]
    set channel_right [[[dict get $memories estimate_ram1] getBBox] xMin]
}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set edge [port_edge $name]
    if {$edge eq ""} {
        fault "port $name has no edge"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pins
            set layer [[$box getTechLayer] getName]
            set expected [expr {$edge in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
            if {$layer ne $expected} { fault "$name is on $layer, not $expected" }
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                            [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
            if {$side ne $edge} { fault "$name is on the $side edge, not the $edge" }
            if {$edge eq "north" && ([$box xMin] < $channel_left || [$box xMax] > $channel_right)} {
                fault "$name is not over the estimate channel"
            }
        }
    }
}
puts "$pins pins checked"

# supply: rails on M1 and M2, straps on M8 and M9 only, M9 the block pins
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} { dict incr layers [[$wire getTechLayer] getName] }
        }
    }
    foreach layer [dict keys $layers] {
        if {$layer ni {M1 M2 M8 M9}} { fault "$net has straps on $layer" }
    }
    foreach layer {M1 M2 M8 M9} {
        if {![dict exists $layers $layer]} { fault "$net has nothing on $layer" }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} { fault "$net pin on [[$box getTechLayer] getName]" }
            }
        }
    }
}
# signal wires, once routed
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
            fault "[$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

# scan: swapped registers, and chains once stitched
set flops 0
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    # Count spare flip-flops apart, since they stay off the chains until a metal change uses them.
    if {[string match spare_* [$inst getName]] && [string match SDFH* $master]} {
        incr spare_flops
    } elseif {[string match SDFH* $master]} {
        incr flops
    } elseif {[string match DFF* $master]} {
        lappend plain [$inst getName]
    }
}
foreach name $plain {
    set exempt 0
    foreach pattern $scan_exempt {
        if {[string match $pattern $name]} { set exempt 1 }
    }
    if {!$exempt} { fault "$name is no scan flip-flop" }
}
# list the flip-flops that stay out of the chains
foreach name [lsort $plain] {
    puts "out of the scan chains: [string map {\\ {}} $name]"
}

# Follow each chain from its scan input through buffers and inverters, and hold it to 300 flip-flops
# on one clock.
proc next_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    if {[llength [next_loads $net]] == 0} continue
    incr chains
    set length 0
    set clocks {}
    while {$net ne "NULL"} {
        set loads [next_loads $net]
        if {[llength $loads] != 1} break
        set flop [lindex $loads 0]
        incr length
        dict set clocks [clock_root [[$flop findITerm CLK] getNet]] 1
        set net [[$flop findITerm QN] getNet]
        if {$length > 100000} break
    }
    if {$length > 300} { fault "[$bterm getName] chain holds $length flip-flops" }
    if {[dict size $clocks] > 1} { fault "[$bterm getName] chain runs on [dict keys $clocks]" }
}
puts "$flops scan flip-flops, [llength $plain] synchronizer flip-flops, $chains chains stitched"
if {$spare_flops} { puts "$spare_flops spare flip-flops out of the scan chains" }

if {$faults} {
    puts "floorplan check: $faults faults"
    exit 1
}
puts "floorplan check: passed"
