#!/usr/bin/env tclsh
# Macro list

set usage "usage: macro_list.tcl build OUT_DIR | check LIST NETLIST..."
set withdrawn {fakeram_256x128}

proc fail {message} {
    puts stderr "macro_list: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Drop internal_power and leakage_power groups and cell_leakage_power lines.
proc strip_power {text} {
    set kept {}
    set depth 0
    set skipping 0
    foreach line [split $text "\n"] {
        if {!$skipping && [regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
            set skipping 1
            set depth 0
        }
        if {$skipping} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth <= 0 && [string first "\}" $line] >= 0} { set skipping 0 }
            continue
        }
        if {[regexp {^\s*cell_leakage_power\s*:} $line]} continue
        lappend kept $line
    }
    return [join $kept "\n"]
}

proc build {out_dir} {
    global withdrawn env
    if {![info exists env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
    set platform [file join $env(FLOW_HOME) platforms asap7]
    file mkdir [file join $out_dir lib]

    # find the platform's shapes
    set lefs [lsort [glob -nocomplain -directory [file join $platform lef] fakeram*.lef fakeregfile*.lef]]
    if {![llength $lefs]} { fail "no macro LEF under $platform/lef" }

    set rows [list [join {name lef lib lib_no_power gds} "\t"]]
    foreach lef $lefs {
        set name [file rootname [file tail $lef]]
        if {$name in $withdrawn} {
            puts "macro_list: $name left out, withdrawn by the memory release"
            continue
        }
        set lib [file join $platform lib NLDM $name.lib]
        if {![file exists $lib]} { fail "$name has no Liberty at $lib" }

        # check that the LEF names the macro it is filed under
        if {![regexp "MACRO\\s+$name\\M" [read_text $lef]]} { fail "$lef does not define $name" }

        # copy the Liberty without power
        set text [read_text $lib]
        set stripped [strip_power $text]
        if {[regexp -line {^\s*(internal_power|leakage_power)\s*\(|^\s*cell_leakage_power} $stripped]} {
            fail "power groups left in the copy of $name"
        }
        set copy [file join $out_dir lib $name.no_power.lib]
        write_text $copy "/* run-time copy of $name.lib without power tables, written by scripts/macro_list.tcl */\n$stripped"

        # the kit ships no layout for these shapes
        set gds [file join $platform gds $name.gds]
        if {![file exists $gds]} { set gds "-" }

        lappend rows [join [list $name $lef $lib $copy $gds] "\t"]
        puts "macro_list: $name"
    }
    write_text [file join $out_dir macros.tsv] "[join $rows \n]\n"
    puts "macro_list: [expr {[llength $rows] - 1}] shapes written to [file join $out_dir macros.tsv]"
}

proc check {list_file netlists} {
    global withdrawn
    set allowed {}
    foreach line [lrange [split [string trim [read_text $list_file]] "\n"] 1 end] {
        lappend allowed [lindex [split $line "\t"] 0]
    }
    if {![llength $allowed]} { fail "$list_file lists no macro" }

    set faults 0
    foreach netlist $netlists {
        if {![file readable $netlist]} { fail "cannot read $netlist" }
        set text [read_text $netlist]
        set count 0
        foreach {match master instance} [regexp -all -inline {\m(fake(?:ram|regfile)\w*)\s+(\\\S+|\w+)\s*\(} $text] {
            incr count
            if {$master in $withdrawn} {
                puts stderr "macro_list: $netlist: $instance is a withdrawn $master"
                incr faults
            } elseif {$master ni $allowed} {
                puts stderr "macro_list: $netlist: $instance is a $master, which is not on the macro list"
                incr faults
            }
        }
        puts "macro_list: $netlist: $count macro instances"
    }
    if {$faults} { fail "$faults macro instances are not allowed" }
    puts "macro_list: every macro instance is on the list"
}

switch -- [lindex $argv 0] {
    build {
        if {[llength $argv] != 2} { fail $usage }
        build [lindex $argv 1]
    }
    check {
        if {[llength $argv] < 3} { fail $usage }
        check [lindex $argv 1] [lrange $argv 2 end]
    }
    default { fail $usage }
}
