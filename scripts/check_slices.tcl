# Slice register check

source flow/common.tcl
set sites_def [expr {[info exists env(CHECK_SITES)] ? $env(CHECK_SITES) : "$stage_folder/slices.def"}]
set routed_def [expr {[info exists env(CHECK_ROUTED)] ? $env(CHECK_ROUTED) : "$stage_folder/detail_route.def"}]
set limit 1.0
set faults 0
proc fault {message} {
    global faults
    puts "slices: FAIL $message"
    incr faults
}

read_views
read_def $sites_def
puts "slices: sites from $sites_def, table $slice_table"

# registers by word and bit, named as the slices stage names them
set block [ord::get_db_block]
set words {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$.*$} $name {} name
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> word bit]} {
        dict set words $word $bit $inst
    }
}

# sites of every bit that the table names
set sites {}
set table [open $slice_table]
while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [split $line \t] slice x y word bits
    if {![dict exists $words $word]} {
        fault "slice $slice: no register $word at the slices stage"
        continue
    }
    set present [lsort -integer [dict keys [dict get $words $word]]]
    if {$bits eq ""} {
        set bits "[lindex $present end]:[lindex $present 0]"
    }
    lassign [split $bits :] high low
    for {set bit $low} {$bit <= $high} {incr bit} {
        if {![dict exists $words $word $bit]} {
            fault "slice $slice: no register $word\[$bit\] at the slices stage"
            continue
        }
        set inst [dict get $words $word $bit]
        dict set sites [$inst getName] [list $slice {*}[$inst getLocation]]
    }
}
close $table
puts "slices: [dict size $sites] registers sited"

# Drop the first layout and read the routed one into the same libraries.
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $routed_def
puts "slices: routed layout from $routed_def"

# distance from each site
set block [ord::get_db_block]
set worst 0.0
set worst_name ""
set checked 0
dict for {name site} $sites {
    lassign $site slice x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "$slice: [string map {\\ {}} $name] is missing from the routed layout"
        continue
    }
    lassign [$inst getLocation] routed_x routed_y
    set distance [expr {hypot([ord::dbu_to_microns [expr {$routed_x - $x}]], [ord::dbu_to_microns [expr {$routed_y - $y}]])}]
    incr checked
    if {$distance > $worst || $worst_name eq ""} {
        set worst $distance
        set worst_name [string map {\\ {}} $name]
    }
    if {$distance > $limit} {
        fault [format "%s: %s is %.3f um from its site" $slice [string map {\\ {}} $name] $distance]
    }
}
puts [format "slices: %d registers checked, worst %.3f um (%s), limit %.1f um" $checked $worst $worst_name $limit]

if {$faults || $checked == 0} {
    puts "slices: $faults faults"
    exit 1
}
puts "slices: passed"
