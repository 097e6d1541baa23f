# Threshold voltage mix check

source flow/common.tcl
set routed_def [expr {[info exists env(CHECK_ROUTED)] ? $env(CHECK_ROUTED) : "$stage_folder/detail_route.def"}]
set slvt_limit 0.35

read_views
read_def $routed_def
puts "vt: routed layout from $routed_def"

# count standard cells by Vt
# Taps and fillers are left out, because they carry no logic and the fillers alone outnumber the
# logic cells several times over, which would hide an SLVT excess.
set counts {L 0 R 0 SL 0}
set physical {}
set other {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr physical $name
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        dict incr other $name
    }
}
foreach name [lsort [dict keys $physical]] {
    puts [format "vt: left out %7d %s, physical only with no logic" [dict get $physical $name] $name]
}
puts [format "vt: left out %7d memories, no standard cells" $macros]

set cells [tcl::mathop::+ {*}[dict values $counts] {*}[dict values $other]]
if {$cells == 0} {
    puts "vt: FAIL no standard cells in $routed_def"
    exit 1
}
foreach {vt label} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $vt]
    puts [format "vt: %-5s %7d cells, %5.1f%%" $label $count [expr {100.0 * $count / $cells}]]
}
dict for {name count} $other {
    puts [format "vt: %-5s %7d cells of %s, no Vt suffix" ? $count $name]
}
puts "vt: $cells standard cells"

set share [expr {double([dict get $counts SL]) / $cells}]
set faults 0
if {$share > $slvt_limit} {
    puts [format "vt: FAIL SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
    incr faults
}
if {[dict size $other]} {
    puts "vt: FAIL cells without a Vt suffix"
    incr faults
}
if {$faults} { exit 1 }
puts "vt: passed"
