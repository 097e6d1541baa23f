# Floorplan: die, rows and tracks

source flow/common.tcl
read_views
read_verilog $netlist
link_design $top

# cell area once the registers are scan flip-flops
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set scan [scan_candidate $inst]
    if {$scan ne ""} {
        set master [$db findMaster $scan]
        incr scan_flops
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap [$db findMaster $tap_cell]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]]}]

# core and die at the target utilization
# The taps follow the core, so the size is worked out three times, counting a tap every two tap
# distances in each row and one at each row end.
set taps 0
for {set round 0} {$round < 3} {incr round} {
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    set height [expr {(-$core_margin + sqrt($core_margin ** 2 + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
    set height [expr {round($height / $row_height) * $row_height}]
    set width [expr {$core_area / $height}]
    set width [expr {round($width / $site_width) * $site_width}]
    set rows [expr {round($height / $row_height)}]
    set taps [expr {int($rows * (ceil($width / (2.0 * $tap_distance)) + 2))}]
}
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
puts [format "Floorplan: the netlist at %.0f%% gives a die of %.3f x %.3f um" [expr {100 * $utilization}] $die_width $die_height]

# the outline fixed at the RTL freeze, which a later netlist fills to another utilization
if {[info exists frozen_die]} {
    lassign $frozen_die die_width die_height
    set width [expr {$die_width - 2 * $core_margin}]
    set height [expr {$die_height - 2 * $core_margin}]
    set rows [expr {round($height / $row_height)}]
    set taps [expr {int($rows * (ceil($width / (2.0 * $tap_distance)) + 2))}]
    puts [format "Floorplan: die fixed at %.3f x %.3f um" $die_width $die_height]
}
set used [expr {($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]
puts [format "Floorplan: cells %.1f um2 (%d scan flip-flops), macros %.1f um2, about %d taps" \
          $cell_area $scan_flops $macro_area $taps]
puts [format "Floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
          $width $height $die_width $die_height [expr {100 * $used}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
