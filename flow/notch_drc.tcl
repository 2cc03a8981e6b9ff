# Design rule check along the notch of a polygon die, with OpenROAD's own checker
#
# The layout tool's router reads the outside of a polygon die at its notch as an obstruction
# and marks every pin that ends on a notch edge. This check reads the layout's DEF in OpenROAD
# and runs drt::check_drc on a strip along each notch edge, so that the pins there are judged
# against the rules alone. It fails on any marker in a strip, on a strip that holds fewer pins
# than NOTCH_PINS expects, on a die with no notch, and on a report that it can't read.
#
# Environment: NOTCH_DEF (the layout), NOTCH_LEF (abstracts of hardened blocks, may be
# empty), NOTCH_MACROS (the macro list, or empty), NOTCH_OUT (a folder for the reports),
# NOTCH_PINS (the number of pins that must touch the notch edges), NOTCH_STRIP (um, the
# strip's depth into the die, default 3), NOTCH_KEEP (um, cells within this distance of a
# strip stay in the layout, default 5; the others are removed before the check, which keeps
# the checker's memory small).

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(NOTCH_DEF)
set out_dir [file normalize $::env(NOTCH_OUT)]
set pins_expected $::env(NOTCH_PINS)
set strip [expr {[info exists ::env(NOTCH_STRIP)] ? $::env(NOTCH_STRIP) : 3.0}]
set keep [expr {[info exists ::env(NOTCH_KEEP)] ? $::env(NOTCH_KEEP) : 5.0}]
file mkdir $out_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(NOTCH_MACROS)] && $::env(NOTCH_MACROS) ne ""} {
    set channel [open $::env(NOTCH_MACROS) r]
    foreach row [lrange [split [string trim [read $channel]] "\n"] 1 end] {
        read_lef [lindex [split $row "\t"] 1]
    }
    close $channel
}
if {[info exists ::env(NOTCH_LEF)]} {
    foreach lef $::env(NOTCH_LEF) {
        read_lef $lef
    }
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The die's outline from the DEF's DIEAREA line, in database units.
set channel [open $def_file r]
set outline {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
        foreach {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points] {
            lappend outline [list $x $y]
        }
        break
    }
}
close $channel
if {[llength $outline] < 6} {
    error "notch_drc: $def_file has no polygon die (DIEAREA with [llength $outline] points)"
}

# A notch edge is an edge of the outline that lies off the bounding box.
set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]
set edges {}
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $outline $i] x0 y0
    lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x0 != $x_low && $x0 != $x_high} {
        lappend edges [list vertical $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } elseif {$y0 == $y1 && $y0 != $y_low && $y0 != $y_high} {
        lappend edges [list horizontal $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    }
}
if {![llength $edges]} {
    error "notch_drc: the outline of $def_file has no edge off its bounding box"
}

# Each edge gets a strip of the given depth on the die's side. The die's side is the one
# whose midpoint lies inside the outline (even-odd test on the outline).
proc inside {outline x y} {
    set in 0
    set count [llength $outline]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $outline $i] x0 y0
        lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
        if {($y0 > $y) != ($y1 > $y)} {
            set cross [expr {$x0 + double($y - $y0) * ($x1 - $x0) / ($y1 - $y0)}]
            if {$x < $cross} {
                set in [expr {!$in}]
            }
        }
    }
    return $in
}
set depth [expr {round($strip * $dbu)}]
set strips {}
foreach edge $edges {
    lassign $edge direction at from to
    set middle [expr {($from + $to) / 2.0}]
    if {$direction eq "vertical"} {
        set sign [expr {[inside $outline [expr {$at - 1}] $middle] ? -1 : 1}]
        set box [list [expr {min($at, $at + $sign * $depth)}] $from [expr {max($at, $at + $sign * $depth)}] $to]
    } else {
        set sign [expr {[inside $outline $middle [expr {$at - 1}]] ? -1 : 1}]
        set box [list $from [expr {min($at, $at + $sign * $depth)}] $to [expr {max($at, $at + $sign * $depth)}]]
    }
    lappend strips [list $direction $at $box]
    puts "notch_drc: $direction notch edge at [expr {$at / double($dbu)}] um, strip [lmap v $box {expr {$v / double($dbu)}}] um"
}

# Count the pins whose shapes touch a notch edge.
set pins_on_edges 0
foreach bterm [$block getBTerms] {
    set touches 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            foreach strip_entry $strips {
                lassign $strip_entry direction at
                if {$direction eq "vertical"} {
                    set hit [expr {[$box xMin] == $at || [$box xMax] == $at}]
                } else {
                    set hit [expr {[$box yMin] == $at || [$box yMax] == $at}]
                }
                if {$hit} {
                    set touches 1
                }
            }
        }
    }
    incr pins_on_edges $touches
}
puts "notch_drc: $pins_on_edges pins touch a notch edge, $pins_expected expected"

# Remove the cells that lie farther than the keep distance from every strip. Their shapes
# can't reach a marker in a strip, and without them the checker needs a fraction of the memory.
set margin [expr {round($keep * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set near 0
    foreach strip_entry $strips {
        lassign [lindex $strip_entry 2] sx0 sy0 sx1 sy1
        if {[$bbox xMax] >= $sx0 - $margin && [$bbox xMin] <= $sx1 + $margin &&
            [$bbox yMax] >= $sy0 - $margin && [$bbox yMin] <= $sy1 + $margin} {
            set near 1
            break
        }
    }
    if {!$near} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "notch_drc: removed $removed cells away from the strips, [llength [$block getInsts]] remain"

# One checker run a strip, each with its report. The box is in database units.
set markers 0
set index 0
foreach strip_entry $strips {
    lassign $strip_entry direction at box
    set report $out_dir/notch_drc_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report
    if {![file exists $report]} {
        error "notch_drc: the checker wrote no report $report"
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set found [regexp -all {violation type} $text]
    foreach line [split $text "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(violation type:|\s+srcs:|\s+bbox = )} $line]} {
            error "notch_drc: unread line in $report: $line"
        }
    }
    puts "notch_drc: strip $index ($direction edge at [expr {$at / double($dbu)}] um): $found markers"
    incr markers $found
    incr index
}

set summary [open $out_dir/notch_drc_summary.txt w]
puts $summary "notch_edges [llength $strips]"
puts $summary "pins_on_notch_edges $pins_on_edges"
puts $summary "markers $markers"
close $summary

if {$pins_on_edges != $pins_expected} {
    error "notch_drc: $pins_on_edges pins touch the notch edges, $pins_expected expected"
}
if {$markers > 0} {
    error "notch_drc: FAIL, $markers markers along the notch (reports in $out_dir)"
}
puts "notch_drc: PASS, 0 markers along [llength $strips] notch edges with $pins_on_edges pins"
