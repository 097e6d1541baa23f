# Scan flip-flops

source flow/common.tcl
open_stage grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap registers for scan flip-flops with the shift enable wired
# The scan flip-flop has two pins more, which the database can't swap in place, so each register is
# made anew under its own name. Until the chains are stitched, each scan input takes the flip-flop's
# own output, so that no data pin is left untimed.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set scan [scan_candidate $inst]
    if {$scan eq ""} {
        if {[regexp {^DFF} [[$inst getMaster] getName]]} { lappend kept [$inst getName] }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "Scan: $swapped flip-flops swapped, [llength $kept] kept as they are"
foreach name $kept {
    puts "Scan: kept $name"
}

# Synthesis ties the test input of the clock gates it infers low. Wire it to the shift enable
# instead, so that every register shifts.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net ne "NULL" && $net eq $scan_enable} continue
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            fail "[$inst getName]/SE is driven by logic"
        }
        lappend ties [$driver getInst]
        $test disconnect
    }
    $test connect $scan_enable
    incr gates
}
foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "Scan: $gates clock gates take the shift enable"

save_stage scan
