#!/usr/bin/env tclsh
# Hand-off constraints

if {[llength $argv] != 4} {
    puts stderr "usage: clean_sdc.tcl WRITTEN.sdc OUT.sdc DESIGN MODE"
    exit 2
}
lassign $argv written out design mode
if {![file isfile $written]} {
    puts "clean_sdc: FAIL no file $written"
    exit 1
}
set channel [open $written r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# Drop the timer's header, which lists the library files, and the slow library's name on the
# driving cell, so that the file reads at any corner.
set body {}
set started 0
foreach line $lines {
    if {!$started && [string match "#*" $line] && ![string match "####*" $line]} continue
    set started 1
    if {[string match "set_driving_cell *" $line]} {
        regsub {\s-library\s+\S+} $line {} line
    }
    lappend body $line
}

# Refuse a file that a chip team could not read without this repository, or whose port
# budgets lost the register that they count from.
set faults {}
foreach line $body {
    if {[regexp {^\s*source\M} $line]} {
        lappend faults "source line: $line"
    }
    if {[regexp {(^|[\s\[\{"])(/|\$::env|\$env\()|\mbuild/|\.lib\M|\.gz\M} $line]} {
        lappend faults "machine path: [string range $line 0 120]"
    }
    if {[regexp {^set_driving_cell .*-library\M} $line]} {
        lappend faults "driving cell names a library: [string range $line 0 120]"
    }
}
set delays [llength [lsearch -all -regexp $body {^set_(input|output)_delay }]]
set references [llength [lsearch -all -regexp $body {^set_(input|output)_delay .*-reference_pin }]]
if {!$delays || $references != $delays} {
    lappend faults "[expr {$delays - $references}] of $delays port delays have no reference pin"
}
set clocks [lsearch -all -inline -regexp $body {^create_clock }]
if {![llength $clocks]} {
    lappend faults "no clock"
}
foreach clock $clocks {
    if {![regexp {\-name\s+(\S+)} $clock -> name]} {
        lappend faults "unparsed clock: $clock"
        continue
    }
    if {[lsearch -exact $body "set_propagated_clock \[get_clocks {$name}\]"] < 0} {
        lappend faults "clock $name is not propagated"
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "clean_sdc: FAIL $fault"
    }
    puts "clean_sdc: [llength $faults] faults in $written"
    exit 1
}

# title, then the constraints
set channel [open $out w]
puts $channel "# $design constraints, mode $mode, as timed behind the clock tree"
puts $channel "# Times are in ps and capacitances in fF. Port delays refer to the clock pin of the"
puts $channel "# register nearest the mean clock arrival (-reference_pin), and every clock is propagated."
puts $channel [join $body "\n"]
close $channel
puts "clean_sdc: wrote $out, [llength $clocks] clocks, $delays port delays, each with a reference pin"
