# Read-back of the hand-off LEF against the routed DEF

source flow/common.tcl
set def_file $env(READBACK_DEF)
set lef_file $env(READBACK_LEF)
foreach file [list $def_file $lef_file] {
    if {![file exists $file]} { fail "$file is missing" }
}

# read the routed layout
read_views
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]

# read the abstract as a parent does
read_lef $lef_file
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { fail "$lef_file has no macro $top" }
if {[$master getType] ne "BLOCK"} { fail "$top is of class [$master getType], not BLOCK" }

# compare the size
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro $width x $height um, die $die_width x $die_height um"
}
if {[$die xMin] != 0 || [$die yMin] != 0} { fail "the die does not start at the origin" }
puts "readback lef: macro $top, class BLOCK, $width x $height um, as the die"

# Compare the shapes of a pin, one line a shape: layer and box in database units.
proc shapes {boxes} {
    lsort [lmap box $boxes {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

# compare the pins
set checked 0
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { fail "$name is in the DEF but not in the LEF" }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fail "$name is [$mterm getIoType] in the LEF and [$bterm getIoType] in the DEF"
    }
    if {[$mterm getSigType] ne [$bterm getSigType]} {
        fail "$name is of use [$mterm getSigType] in the LEF and [$bterm getSigType] in the DEF"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    set def_shapes [shapes $boxes]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    set lef_shapes [shapes $boxes]
    if {$def_shapes ne $lef_shapes} {
        fail "$name has shapes [lrange $lef_shapes 0 1] in the LEF, [lrange $def_shapes 0 1] in the DEF"
    }
    foreach shape $lef_shapes { dict incr layers "[lindex $shape 0] [$mterm getSigType]" }
    incr checked
}
set extra [expr {[llength [$master getMTerms]] - $checked}]
if {$extra} { fail "the LEF has $extra pins that the DEF lacks" }
set summary [lmap {key count} $layers { format "%s %d" $key $count }]
puts "readback lef: $checked pins as in the DEF, each with its direction, use, layer and shapes"
puts "readback lef: pin shapes by layer and use: [join [lsort $summary] {, }]"

# check the obstructions
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die dx] && [$box yMax] == [$die dy]} {
        lappend blocked $layer
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} { fail "$layer is not blocked over the whole die" }
}
puts "readback lef: obstructions over the whole die on [join $blocked {, }]"
