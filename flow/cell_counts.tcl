#!/usr/bin/env tclsh
# Cell counts of synthesized netlists

# Modules named after -boxes are hardened blocks that a netlist instantiates without
# defining; they are counted apart from the cells.
set boxes {}
if {[lindex $argv 0] eq "-boxes"} {
    set boxes [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {![llength $argv]} {
    puts stderr "usage: cell_counts.tcl \[-boxes MODULES\] NETLIST..."
    exit 2
}

set keywords {module endmodule input output inout wire assign reg supply0 supply1}

foreach netlist $argv {
    if {![file readable $netlist]} {
        puts stderr "cell_counts: cannot read $netlist"
        exit 1
    }
    set channel [open $netlist r]
    set text [read $channel]
    close $channel

    # count instances by module, line by line
    set modules {}
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*module\s+(\S+?)\s*\(?$} $line -> name] || [regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
            set counts [dict create cells 0 buffers 0 ties 0 slvt 0 memories 0 blocks 0 submodules {}]
            continue
        }
        if {[regexp {^\s*endmodule} $line]} {
            dict set modules $name $counts
            set name ""
            continue
        }
        if {$name eq "" || ![regexp {^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\($} $line -> master]} continue
        if {$master in $keywords} continue
        if {[regexp {_ASAP7_} $master]} {
            dict incr counts cells
            if {[regexp {^(BUF|INV|HB)} $master]} { dict incr counts buffers }
            if {[regexp {^TIE} $master]} { dict incr counts ties }
            if {[regexp {_SL$} $master]} { dict incr counts slvt }
        } elseif {[regexp {^fake} $master]} {
            dict incr counts memories
        } elseif {$master in $boxes} {
            dict incr counts blocks
        } else {
            dict lappend counts submodules $master
        }
    }
    if {![dict size $modules]} {
        puts stderr "cell_counts: no module in $netlist"
        exit 1
    }

    # report each module, with and without what it instantiates
    puts "$netlist"
    puts [format "  %-28s %9s %9s %9s %7s %8s %6s" module own_cells with_subs logic slvt_pct memories blocks]
    dict for {name counts} $modules {
        set cells [dict get $counts cells]
        set logic [expr {$cells - [dict get $counts buffers] - [dict get $counts ties]}]
        set slvt [dict get $counts slvt]
        set memories [dict get $counts memories]
        set blocks [dict get $counts blocks]
        set total $cells
        foreach sub [dict get $counts submodules] {
            if {![dict exists $modules $sub]} {
                puts stderr "cell_counts: $name instantiates $sub, which $netlist does not define"
                exit 1
            }
            incr total [dict get $modules $sub cells]
            incr slvt [dict get $modules $sub slvt]
            incr memories [dict get $modules $sub memories]
            incr blocks [dict get $modules $sub blocks]
        }
        set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
        puts [format "  %-28s %9d %9d %9d %7.1f %8d %6d" $name $cells $total $logic $share $memories $blocks]
    }
}
