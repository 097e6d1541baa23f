# Netlists for the equivalence check

source flow/common.tcl

set source $env(EQUIVALENCE_SOURCE)
set folder $env(EQUIVALENCE_INPUTS)
set removed_ports $env(EQUIVALENCE_REMOVED_PORTS)
file mkdir $folder

# read a stage database, or a netlist
if {[file extension $source] eq ".odb"} {
    read_libraries
    read_db $source
} else {
    read_views
    read_verilog $source
    link_design $top
}
puts "Equivalence: design from $source"

# list the Liberty files for the reference and the job
set list [open $folder/liberty.txt w]
set iterator [sta::liberty_library_iterator]
while {[$iterator has_next]} {
    puts $list [[$iterator next] filename]
}
$iterator finish
close $list

# write the whole netlist
# Taps have no Liberty view, so they are left out of both netlists.
write_verilog -remove_cells $tap_cell $folder/placed.v

# write a copy without the ports that the reference lacks
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $removed_ports {
        if {$name eq $pattern || [string match "$pattern\\\[*" $name]} {
            odb::dbBTerm_destroy $bterm
            incr count
            break
        }
    }
}
if {$count == 0} { fail "no port matches $removed_ports" }
write_verilog -remove_cells $tap_cell $folder/netlist.v
puts "Equivalence: netlist.v lacks $count port bits ($removed_ports)"
