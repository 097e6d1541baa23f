# Read-back of the hand-off netlist, SPEF and SDC

source flow/common.tcl
set mode $env(READBACK_MODE)
set folder $env(READBACK_DIR)
set netlist_file $env(READBACK_NETLIST)
set spef_file $env(READBACK_SPEF)
set sdc_file $env(READBACK_SDC)
set timing_file $env(READBACK_TIMING)
file mkdir $folder
file delete $folder/ports_$mode.txt
foreach file [list $netlist_file $spef_file $sdc_file $timing_file] {
    if {![file exists $file]} { fail "$file is missing" }
}

# The functional slack may differ from the routed layout's by this much, in ps. Both come from the
# same extraction, so only the rounding of the SPEF and SDC numbers is allowed for.
set slack_tolerance 1.0

# link the netlist
read_libraries
read_verilog $netlist_file
link_design $top
set cells [get_cells *]
set macros [get_cells -quiet -filter "is_memory == 1" *]
set standard [expr {[llength $cells] - [llength $macros]}]
puts "readback netlist: $top linked, $standard standard cells and [llength $macros] memories"

# Compare the cell count with the routed layout's, which leaves out taps and fillers as the
# netlist does.
set in [open $timing_file]
set routed [read $in]
close $in
if {![regexp {cells: (\d+), taps and fillers aside} $routed -> routed_cells]} {
    fail "$timing_file gives no cell count"
}
if {$standard != $routed_cells} {
    fail "the netlist has $standard standard cells, the routed layout $routed_cells"
}

# read the parasitics
# A driver without parasitics is let pass only where its net has no load, as on an unused memory
# output or carry.
read_spef $spef_file
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation count in the report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no count of partly annotated drivers in the report"
}
if {$partial} { fail "$partial drivers are partly annotated" }
set dangling 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}
        && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
        fail "$name drives a load but has no parasitics"
    }
    incr dangling
}
if {$dangling != $unannotated} { fail "$unannotated drivers unannotated, $dangling of them listed" }
set nets [llength [get_nets *]]
puts "readback netlist: SPEF read, $nets nets, $unannotated drivers without parasitics, none of them with a load"

# read the constraints
# Only the known library messages may come up, and only inputs that drive nothing may stay
# unconstrained.
with_output_to_variable messages { read_sdc $sdc_file }
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-(1122|1140)} $line]} {
        fail "$sdc_file: $line"
    }
}
with_output_to_variable gaps { check_setup -verbose }
set gaps [without_spare_clocks $gaps]
set listed 0
set unconstrained {}
foreach line [split $gaps \n] {
    if {[regexp {^Warning} $line]} {
        set listed [regexp {unconstrained endpoints} $line]
        if {!$listed} { fail "check_setup: $line" }
        continue
    }
    if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {$port eq "" || [get_property $port direction] ne "input"} { fail "$name is not constrained" }
    set net [get_nets -quiet -of_objects $port]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]]} { fail "$name is not constrained" }
    lappend unconstrained $name
}
puts "readback netlist: $sdc_file read, unconstrained only the inputs that drive nothing: [join $unconstrained {, }]"

# report the slack
with_output_to_variable worst { report_worst_slack -max -digits 2 }
regexp {worst slack max (\S+)} $worst -> setup
with_output_to_variable worst { report_worst_slack -min -digits 2 }
regexp {worst slack min (\S+)} $worst -> hold
if {![info exists setup] || ![info exists hold]} { fail "no worst slack reported" }
with_output_to_variable paths { report_checks -path_delay max -digits 2 }
puts -nonewline $paths
puts [format "readback netlist: %s mode at SS, setup WNS %.2f ps, hold WNS %.2f ps" $mode $setup $hold]

# The functional mode is held to the routed layout's own figures at SS, the scan shift mode to
# met timing, since the layout was timed in the functional mode alone.
if {$mode eq "func"} {
    if {![regexp {slow\s+setup WNS\s+(\S+) ps[^\n]*hold WNS\s+(\S+) ps} $routed -> routed_setup routed_hold]} {
        fail "$timing_file gives no slack at SS"
    }
    foreach {name value reference} [list setup $setup $routed_setup hold $hold $routed_hold] {
        if {abs($value - $reference) > $slack_tolerance} {
            fail [format "%s WNS %.2f ps is not within %.1f ps of the routed layout's %.1f ps" \
                      $name $value $slack_tolerance $reference]
        }
    }
    puts "readback netlist: setup and hold WNS within $slack_tolerance ps of the routed layout's\
          ($routed_setup and $routed_hold ps)"
} elseif {$setup < 0 || $hold < 0} {
    fail "$mode mode misses timing"
}

# list the inputs that drive nothing
set unused {}
foreach port [get_ports -filter "direction == input" *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net]]} { lappend unused [get_full_name $port] }
}

# Port budgets and port slack of the functional mode, for the Liberty read-back
# Each edge's ports share one clock and one budget, read from the SDC. The budgets count from the
# clock arrival at a reference pin, whose early and late arrival is kept with them.
if {$mode eq "func"} {
    set edges {west sample_* north estimate_* east layer_* south {ahb_* fabric_rst_n}}
    set in [open $sdc_file]
    set sdc_text [read $in]
    close $in
    set budget {}
    set reference {}
    set clocks {}
    set derates {}
    foreach line [split $sdc_text \n] {
        if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} { dict set derates $side $value }
        if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
            dict set clocks $clock period $period
        }
        if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
            dict set clocks $clock $side $value
        }
        if {![regexp {^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\]\s+-(max|min)\s.*\[get_ports \{(\S+)\}\]$} \
                  $line -> direction delay clock side port]} continue
        if {$side eq "max"} { dict set budget $port [list $clock $delay] }
        if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin]} { dict set reference $clock $pin }
    }
    dict for {clock pin} $reference {
        with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            fail "no arrival of $clock at $pin"
        }
        dict set clocks $clock early $early
        dict set clocks $clock late $late
        puts "readback netlist: $clock budgets count from $pin, arrival $early to $late ps"
    }
    set groups {}
    foreach {edge patterns} $edges {
        foreach direction {input output} {
            set names {}
            set setup_slack 1e9
            set hold_slack 1e9
            set group_budget {}
            foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
                set name [get_full_name $port]
                if {$name in $unused} continue
                if {![dict exists $budget $name]} { fail "$name has no budget in $sdc_file" }
                if {$group_budget eq ""} { set group_budget [dict get $budget $name] }
                if {$group_budget ne [dict get $budget $name]} {
                    fail "$name has [dict get $budget $name], unlike the other $edge ${direction}s"
                }
                lappend names $name
                set setup_slack [expr {min($setup_slack, [get_property $port slack_max])}]
                set hold_slack [expr {min($hold_slack, [get_property $port slack_min])}]
            }
            if {![llength $names]} continue
            lassign $group_budget clock delay

            # the same slack without the credit for the clock path that launch and capture share,
            # which a timing view cannot hold
            set ::sta_crpr_enabled 0
            set plain_setup 1e9
            set plain_hold 1e9
            foreach name $names {
                set port [get_ports $name]
                set plain_setup [expr {min($plain_setup, [get_property $port slack_max])}]
                set plain_hold [expr {min($plain_hold, [get_property $port slack_min])}]
            }
            set ::sta_crpr_enabled 1
            dict set groups "$edge ${direction}s" [dict create direction $direction clock $clock budget $delay \
                                                        ports $names setup $setup_slack hold $hold_slack \
                                                        plain_setup $plain_setup plain_hold $plain_hold]
            puts [format "readback netlist: %s %ss, %d ports on %s, budget %.0f ps, setup slack %.2f ps, hold slack %.2f ps; without the shared clock path's credit %.2f and %.2f ps" \
                      $edge $direction [llength $names] $clock $delay $setup_slack $hold_slack $plain_setup $plain_hold]
        }
    }
    set out [open $folder/ports_$mode.txt w]
    if {[dict size $derates] != 2} { fail "$sdc_file has no global early and late derates" }
    puts $out [dict create clocks $clocks derates $derates groups $groups unused $unused]
    close $out
    puts "readback netlist: port budgets and slack written to $folder/ports_$mode.txt"
}
