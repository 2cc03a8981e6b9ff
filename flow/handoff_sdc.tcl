# Hand-off constraints of one mode

source flow/corners.tcl
set mode $::env(SIGNOFF_MODE)
set sdc_out $::env(HANDOFF_SDC)
if {$mode ni {func shift}} {
    error "handoff: mode $mode is neither func nor shift"
}

# Read the constraints behind the clock tree and on the extracted wires, as the finish stage
# does, so that every port budget keeps the reference pin that the flow timed with.
read_db $out_dir/final.odb
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
puts [format "handoff: %s mode %s, slow setup %.1f ps hold %.1f ps, fast setup %.1f ps hold %.1f ps" \
    $design $mode [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
    [worst_slack -max -corner fast] [worst_slack -min -corner fast]]

set raw_sdc $sdc_out.raw
write_sdc -no_timestamp -digits 4 $raw_sdc

# Drop the timer's header, which lists the library files, and the slow library's name on the
# driving cell, so that the file reads at any corner.
set channel [open $raw_sdc r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
file delete $raw_sdc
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

# Refuse a file that a chip team could not read without this repository.
set faults {}
foreach line $body {
    if {[regexp {^\s*source\M} $line]} {
        lappend faults "source line: $line"
    }
    if {[regexp {(^|[\s\[\{"])(/|\$::env|\$env\()|\mbuild/|\.lib\M|\.gz\M} $line]} {
        lappend faults "machine path: [string range $line 0 120]"
    }
}
set references [llength [lsearch -all -regexp $body {^set_(input|output)_delay .*-reference_pin }]]
set delays [llength [lsearch -all -regexp $body {^set_(input|output)_delay }]]
if {!$delays || $references != $delays} {
    lappend faults "[expr {$delays - $references}] of $delays port delays have no reference pin"
}
foreach clock [lsearch -all -inline -regexp $body {^create_clock }] {
    regexp {\-name\s+(\S+)} $clock -> name
    if {[lsearch -exact $body "set_propagated_clock \[get_clocks {$name}\]"] < 0} {
        lappend faults "clock $name is not propagated"
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "handoff: FAIL $fault"
    }
    error "handoff: [llength $faults] faults in the constraints of mode $mode"
}

# title, then the constraints
set channel [open $sdc_out w]
puts $channel "# $design constraints, mode $mode, as timed behind the clock tree"
puts $channel "# Times are in ps and capacitances in fF. Port delays refer to the clock pin of the"
puts $channel "# register nearest the mean clock arrival (-reference_pin), and every clock is propagated."
puts $channel [join $body "\n"]
close $channel
puts "handoff: wrote $sdc_out, $delays port delays, $references with a reference pin"
