# Die outline and utilization check

source flow/common.tcl
set floorplan_def [expr {[info exists env(CHECK_FLOORPLAN)] ? $env(CHECK_FLOORPLAN) : "$stage_folder/floorplan.def"}]
set routed_def [expr {[info exists env(CHECK_ROUTED)] ? $env(CHECK_ROUTED) : "$stage_folder/detail_route.def"}]
# The taps that the layout holds differ from the floorplan's estimate, which moves the figure by
# about 0.1 points.
set utilization_tolerance 0.005
set faults 0
proc fault {message} {
    global faults
    puts "outline: FAIL $message"
    incr faults
}
proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
proc outline {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set corners {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        dict set corners $point 1
    }
    list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
        [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}] [dict size $corners]
}

read_views
read_def $floorplan_def
puts "outline: floorplan from $floorplan_def"

# cell and memory area as the floorplan sizes it, registers at the area of their scan twins
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan [scan_candidate $inst]
    if {$scan ne ""} { set master [$db findMaster $scan] }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}
lassign [outline $block] floorplan_width floorplan_height floorplan_core

# 3:2 limit of the floorplan formula
# The formula takes the core height h from 1.5 h^2 + m h = A, which alone gives a 3:2 die, rounds it
# by d (up to half a row r) to H = h + d and fits the width to A / H. The die then leaves 3:2 by
# d (2 H - d + 2 m / 3) / H, at most r / 2 (2 + (r / 2 + 2 m / 3) / H) at d = -r / 2, and the width's
# rounding to sites adds up to a third of a site: 0.290 um for the outlines of every release.
set core_height [ord::dbu_to_microns [[$block getCoreArea] dy]]
set height_tolerance [expr {$row_height / 2 * (2 + ($row_height / 2 + 2 * $core_margin / 3) / $core_height)
                            + $site_width / 3}]

# Drop the floorplan and read the routed layout into the same libraries.
odb::dbChip_destroy [$db getChip]
read_def $routed_def
puts "outline: routed layout from $routed_def"
set block [ord::get_db_block]
lassign [outline $block] width height core_area corners

# die shape
puts [format "outline: die %.3f x %.3f um, width:height %.4f, height %.3f um off two thirds of the width (limit %.3f)" \
          $width $height [expr {$width / $height}] [expr {$height - 2.0 * $width / 3}] $height_tolerance]
if {$corners != 4} { fault "the die outline has $corners corners" }
if {abs($height - 2.0 * $width / 3) > $height_tolerance + 1e-6} {
    fault [format "die %.3f x %.3f um is not 3:2" $width $height]
}
if {$width != $floorplan_width || $height != $floorplan_height || $core_area != $floorplan_core} {
    fault [format "die or core changed after the floorplan (die %.3f x %.3f um there)" $floorplan_width $floorplan_height]
}

# taps and final cells
set tap_area 0.0
set routed_cells 0.0
set routed_macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set routed_macros [expr {$routed_macros + [area $master]}]
    } elseif {$name eq $tap_cell} {
        set tap_area [expr {$tap_area + [area $master]}]
    } elseif {![regexp {^(FILLER|DECAP)} $name]} {
        set routed_cells [expr {$routed_cells + [area $master]}]
    }
}

# starting utilization, with the taps that the layout holds
set start [expr {($cell_area + $macro_area + $tap_area) / $floorplan_core}]
puts [format "outline: floorplan cells %.1f um2, memories %.1f um2, taps %.1f um2, core %.1f um2" \
          $cell_area $macro_area $tap_area $floorplan_core]
puts [format "outline: starting utilization %.2f%%, target %.0f%% +- %.1f points" \
          [expr {100 * $start}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($start - $utilization) > $utilization_tolerance} {
    fault [format "starting utilization %.2f%% is off %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
}
set final [expr {($routed_cells + $routed_macros + $tap_area) / $core_area}]
puts [format "outline: routed utilization %.2f%% (cells %.1f um2, memories and taps included, fillers left out)" \
          [expr {100 * $final}] $routed_cells]

if {$faults} {
    puts "outline: $faults faults"
    exit 1
}
puts "outline: passed"
