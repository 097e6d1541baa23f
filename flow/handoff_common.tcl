# Common steps of the hand-off views

# take the folders from make
# The make file names the build's folders, which default to those of settings.tcl.
set folder build/handoff
if {[info exists env(HANDOFF_DIR)] && $env(HANDOFF_DIR) ne ""} { set folder $env(HANDOFF_DIR) }
if {[info exists env(HANDOFF_FLOW)] && $env(HANDOFF_FLOW) ne ""} { set stage_folder $env(HANDOFF_FLOW) }
file mkdir $folder

# Put a header of our own at the top of a written view, in place of the writer's line, so that the
# view names neither a tool nor a date and equals its committed copy in views/.
proc write_header {file prefix header} {
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    while {[llength $lines] && [string match *generated-by:* [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set out [open $file w]
    foreach line $header { puts $out [string trimright "$prefix$line"] }
    puts -nonewline $out [join $lines \n]
    close $out
}
