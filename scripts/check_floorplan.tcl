#!/usr/bin/env tclsh
# Floorplan and scan check

set usage "usage: check_floorplan.tcl DESIGN PLACED.def"
if {[llength $argv] != 2} {
    puts stderr $usage
    exit 2
}
lassign $argv design def_file

# Utilization band of a placed database with scan flops, before the clock tree. The partition
# aims at 63% once the tree and repair are in, which a placed database reads a few points
# below. The top's free area is set by its partitions, so it only has a ceiling.
set utilization_bands {dipper_channel {58.0 66.0} dipper_siel {0.0 66.0}}

# Free space in front of a memory's pin edge, and the channel that a 64x256 needs.
set front_clearance 10.0
set wide_masters {fakeram7_64x256}
set wide_clearance 19.5

# The top's plan: partitions R0 with plain channels of at most 12 um between them, the notch
# a quarter of the bounding box, and each interface on its own edge.
set max_channel 12.0
set notch_tolerance 1.0
set port_edges {
    dipper_channel {{*} south}
    dipper_siel {{rec0_* rec1_* rec2_*} notch_north {rec3_*} notch_west {edge_*} west {reg_*} north {clk} north}
}

set failures 0
proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "check_floorplan: ok   $message"
}
proc read_text {path} {
    if {![file readable $path]} {
        puts "check_floorplan: FAIL cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}
if {![dict exists $utilization_bands $design]} {
    puts "check_floorplan: FAIL no plan for design $design"
    exit 1
}
lassign [dict get $utilization_bands $design] utilization_low utilization_high

# read the flow settings in an interpreter of their own
set settings [interp create -safe]
interp eval $settings [read_text flow/$design.cfg.tcl]
foreach name {routing_layers scan_chains scan_in_port scan_out_port macro_halo} {
    if {![interp eval $settings [list info exists $name]]} {
        puts "check_floorplan: FAIL flow/$design.cfg.tcl does not set $name"
        exit 1
    }
    set $name [interp eval $settings [list set $name]]
}
set optional {scan_first_chain 0 scan_exclude {} scan_lockup_master {} block_lef {}}
dict for {name default} $optional {
    set $name $default
    if {[interp eval $settings [list info exists $name]]} {
        set $name [interp eval $settings [list set $name]]
    }
}

# read the limits for the routing layers
set limits [read_text signoff/$design.limits.toml]
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    puts "check_floorplan: FAIL signoff/$design.limits.toml gives no routing layers"
    exit 1
}

# read the cell, memory and partition sizes
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach row [lrange [split [string trim [read_text build/macros/macros.tsv]] "\n"] 1 end] {
    lappend lefs [lindex [split $row "\t"] 1]
}
set partition_masters {}
if {$block_lef ne ""} {
    lappend lefs $block_lef
}
set sizes {}
set blocks {}
foreach lef $lefs {
    set name ""
    foreach line [split [read_text $lef] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            if {$lef eq $block_lef} { lappend partition_masters $name }
            continue
        }
        if {$name eq ""} continue
        if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            dict set sizes $name [list $width $height]
        }
        if {[regexp {^\s*CLASS\s+BLOCK} $line]} { lappend blocks $name }
        if {[regexp "^END\\s+$name\\M" $line]} { set name "" }
    }
}

# split the DEF into sections of statements
set text [read_text $def_file]
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> dbu]} {
    puts "check_floorplan: FAIL $def_file has no units"
    exit 1
}
if {![regexp {DIEAREA((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $text -> die_points]} {
    puts "check_floorplan: FAIL $def_file has no die area"
    exit 1
}
set die_outline [regexp -all -inline {\-?\d+} $die_points]
if {[llength $die_outline] == 4} {
    lassign $die_outline x0 y0 x1 y1
    set die_outline [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
}
set die_x0 [tcl::mathfunc::min {*}[lmap {x y} $die_outline {set x}]]
set die_x1 [tcl::mathfunc::max {*}[lmap {x y} $die_outline {set x}]]
set die_y0 [tcl::mathfunc::min {*}[lmap {x y} $die_outline {set y}]]
set die_y1 [tcl::mathfunc::max {*}[lmap {x y} $die_outline {set y}]]
proc section {name} {
    set start [string first "\n$name " $::text]
    set end [string first "\nEND $name" $::text $start]
    if {$start < 0 || $end < 0} { return {} }
    set body [string range $::text [expr {[string first ";" $::text $start] + 1}] $end]
    return [lmap statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set statement
    }]
}

# Name each edge of the outline: the outer edges by side, and the edges of a notch, which lie
# inside the bounding box, as notch_north and notch_west.
set edges {}
set count [expr {[llength $die_outline] / 2}]
for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $die_outline [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
    set j [expr {($i + 1) % $count}]
    lassign [lrange $die_outline [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
    if {$ay == $by} {
        set name [expr {$ay == $die_y0 ? "south" : $ay == $die_y1 ? "north" : "notch_north"}]
        lappend edges [list $name [expr {min($ax, $bx)}] $ay [expr {max($ax, $bx)}] $ay]
    } else {
        set name [expr {$ax == $die_x0 ? "west" : $ax == $die_x1 ? "east" : "notch_west"}]
        lappend edges [list $name $ax [expr {min($ay, $by)}] $ax [expr {max($ay, $by)}]]
    }
}

# core from the rows, and the area that rows cover
set core {}
set row_area 0.0
foreach {match site x y count step} [regexp -all -inline {\nROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)} $text] {
    set width [expr {$count * $step}]
    set row_area [expr {$row_area + double($width) * 0.27 * $dbu}]
    if {$core eq ""} {
        set core [list $x $y [expr {$x + $width}] $y]
    }
    lassign $core cx0 cy0 cx1 cy1
    set core [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] [expr {max($cx1, $x + $width)}] [expr {max($cy1, $y)}]]
}
if {$core eq ""} {
    puts "check_floorplan: FAIL $def_file has no rows"
    exit 1
}
set row_height [expr {int(0.27 * $dbu)}]
lassign $core cx0 cy0 cx1 cy1
set cy1 [expr {$cy1 + $row_height}]
set core_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0) / $dbu / $dbu}]
set row_area [expr {$row_area / $dbu / $dbu}]

# components
set area 0.0
set macros {}
set partitions {}
set cells {}
set masters {}
set unplaced 0
foreach statement [section COMPONENTS] {
    if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
        fail "unparsed component: [string range $statement 0 80]"
        continue
    }
    dict set masters $name $master
    if {![regexp {\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
        incr unplaced
        continue
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    if {![dict exists $sizes $master]} {
        fail "no size for $master"
        continue
    }
    lassign [dict get $sizes $master] width height
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$master in $partition_masters} {
        lappend partitions [list $name $master $x $y $orient $width $height]
        continue
    }
    set area [expr {$area + $width * $height}]
    if {$master in $blocks} {
        lappend macros [list $name $master $x $y $orient $width $height]
    } else {
        lappend cells [list $x $y $width $height]
    }
}
if {$unplaced} { fail "$unplaced instances are not placed" }

# Utilization over the core, or at a level with partitions over the rows that they leave and
# the memories.
if {[llength $partitions]} {
    set macro_area 0.0
    foreach macro $macros {
        set macro_area [expr {$macro_area + [lindex $macro 5] * [lindex $macro 6]}]
    }
    set utilization [expr {100.0 * $area / ($row_area + $macro_area)}]
    set message [format "utilization %.1f%% of the rows and memories beside the partitions (at most %.0f%%)" $utilization $utilization_high]
} else {
    set utilization [expr {100.0 * $area / $core_area}]
    set message [format "utilization %.1f%% (band %.0f to %.0f%%)" $utilization $utilization_low $utilization_high]
}
if {$utilization < $utilization_low || $utilization > $utilization_high} { fail $message } else { pass $message }

# memories: R0 or MY, pins facing free space, and a channel before each 64x256
set blockages {}
foreach statement [section BLOCKAGES] {
    if {[regexp {PLACEMENT} $statement] && [regexp {RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x0 y0 x1 y1]} {
        lappend blockages [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
    }
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}
proc outline {item} {
    lassign $item - - x y - width height
    list $x $y [expr {$x + $width}] [expr {$y + $height}]
}
set core_box [lmap value $core {expr {double($value) / $dbu}}]
lset core_box 3 [expr {double($cy1) / $dbu}]
if {![llength $macros]} { fail "no memories placed" }
foreach macro $macros {
    lassign $macro name master x y orient width height
    if {$orient ni {N FN}} {
        fail "$name is $orient, only R0 (N) or MY (FN) keep its pins on a side edge"
        continue
    }
    set clearance [expr {$master in $wide_masters ? $wide_clearance : $front_clearance}]
    if {$orient eq "N"} {
        set front [list [expr {$x - $clearance}] $y $x [expr {$y + $height}]]
    } else {
        set front [list [expr {$x + $width}] $y [expr {$x + $width + $clearance}] [expr {$y + $height}]]
    }
    set problems {}
    if {[lindex $front 0] < [lindex $core_box 0] - 1e-3 || [lindex $front 2] > [lindex $core_box 2] + 1e-3} {
        lappend problems "its pins face the edge of the core"
    }
    foreach other [concat $macros $partitions] {
        set other_name [lindex $other 0]
        if {$other_name ne $name && [overlaps $front [outline $other]]} {
            lappend problems "its pins face $other_name"
        }
    }
    if {$master in $wide_masters} {
        set covered 0
        foreach blockage $blockages {
            lassign $blockage bx0 by0 bx1 by1
            lassign $front fx0 fy0 fx1 fy1
            if {$bx0 <= $fx0 + 0.01 && $bx1 >= $fx1 - 0.01 && $by0 <= $fy0 + 0.01 && $by1 >= $fy1 - 0.01} { set covered 1 }
        }
        if {!$covered} { lappend problems "no placement blockage keeps its $clearance um channel" }
    }
    if {[llength $problems]} {
        fail "$name ($master, $orient): [join $problems {, }]"
    } else {
        pass "$name ($master, $orient) has $clearance um free before its pins"
    }
}

# no cell inside a memory or partition halo
set intruders 0
foreach cell $cells {
    lassign $cell x y width height
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    foreach macro [concat $macros $partitions] {
        lassign [outline $macro] mx0 my0 mx1 my1
        set halo [list [expr {$mx0 - $macro_halo}] [expr {$my0 - $macro_halo}] [expr {$mx1 + $macro_halo}] [expr {$my1 + $macro_halo}]]
        if {[overlaps $box $halo]} { incr intruders }
    }
}
if {$intruders} { fail "$intruders cells inside the $macro_halo um macro halos" } else { pass "no cell inside the macro halos" }

# partitions: R0, plain channels between neighbours, nothing in the notch
set partition_names [lsort [lmap partition $partitions {lindex $partition 0}]]
foreach partition $partitions {
    lassign $partition name master x y orient
    if {$orient ne "N"} { fail "$name ($master) is $orient, the plan places every partition R0" }
}
if {[llength $partitions]} {
    set wide {}
    set gaps {}
    foreach a $partitions {
        lassign [outline $a] ax0 ay0 ax1 ay1
        foreach b $partitions {
            if {[lindex $a 0] eq [lindex $b 0]} continue
            lassign [outline $b] bx0 by0 bx1 by1
            if {$bx0 >= $ax1 - 1e-3 && $ay0 < $by1 && $by0 < $ay1} {
                set gap [expr {$bx0 - $ax1}]
            } elseif {$by0 >= $ay1 - 1e-3 && $ax0 < $bx1 && $bx0 < $ax1} {
                set gap [expr {$by0 - $ay1}]
            } else {
                continue
            }
            # count only neighbours with no partition between them
            set between 0
            foreach c $partitions {
                if {[lindex $c 0] in [list [lindex $a 0] [lindex $b 0]]} continue
                lassign [outline $c] cx0 cy0 cx1 cy1
                if {$bx0 >= $ax1 - 1e-3 && $cx0 >= $ax1 - 1e-3 && $cx1 <= $bx0 + 1e-3 && $cy0 < min($ay1, $by1) && $cy1 > max($ay0, $by0)} { set between 1 }
                if {$by0 >= $ay1 - 1e-3 && $cy0 >= $ay1 - 1e-3 && $cy1 <= $by0 + 1e-3 && $cx0 < min($ax1, $bx1) && $cx1 > max($ax0, $bx0)} { set between 1 }
            }
            if {$between} continue
            lappend gaps [format "%s-%s %.3f" [lindex $a 0] [lindex $b 0] $gap]
            if {$gap > $max_channel + 1e-3} { lappend wide [format "%s to %s %.3f um" [lindex $a 0] [lindex $b 0] $gap] }
        }
    }
    if {[llength $wide]} {
        fail "channels wider than $max_channel um: [join $wide {, }]"
    } elseif {![llength $gaps]} {
        fail "no two partitions face each other"
    } else {
        pass "[llength $gaps] channels between partitions, each at most $max_channel um ([join $gaps {, }])"
    }
}

# Notch: the outline is an L whose notch, a quarter of the bounding box, is cut from the
# southeast corner, and nothing stands in it.
if {$design eq "dipper_siel"} {
    set notch_edges [lsearch -all -inline -index 0 $edges notch_*]
    if {[llength $edges] != 6 || [llength $notch_edges] != 2} {
        fail "the die is no L with one notch: [llength $edges] edges"
    } else {
        set notch_x [lindex [lsearch -inline -index 0 $edges notch_west] 1]
        set notch_y [lindex [lsearch -inline -index 0 $edges notch_north] 2]
        set notch [list $notch_x $die_y0 $die_x1 $notch_y]
        set width [expr {double($die_x1 - $die_x0) / $dbu}]
        set height [expr {double($die_y1 - $die_y0) / $dbu}]
        set notch_width [expr {double($die_x1 - $notch_x) / $dbu}]
        set notch_height [expr {double($notch_y - $die_y0) / $dbu}]
        set inside {}
        foreach item [concat $macros $partitions] {
            if {[overlaps [outline $item] [lmap value $notch {expr {double($value) / $dbu}}]]} { lappend inside [lindex $item 0] }
        }
        foreach cell $cells {
            lassign $cell x y cell_width cell_height
            if {[overlaps [list $x $y [expr {$x + $cell_width}] [expr {$y + $cell_height}]] [lmap value $notch {expr {double($value) / $dbu}}]]} { lappend inside cell }
        }
        set message [format "notch %.3f x %.3f um at the southeast corner of %.3f x %.3f um" $notch_width $notch_height $width $height]
        if {$notch_x <= $die_x0 || $notch_y >= $die_y1 || abs($notch_width - $width / 2) > $notch_tolerance || abs($notch_height - $height / 2) > $notch_tolerance} {
            fail "$message, not a quarter of the box"
        } elseif {[llength $inside]} {
            fail "$message holds [llength $inside] instances, first [lrange $inside 0 2]"
        } else {
            pass $message
        }
    }
}

# pins: signals on the plan's edges, supplies on the top supply layer
set layer_rank {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10}
proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    foreach edge $::edges {
        lassign $edge name ex0 ey0 ex1 ey1
        if {$ey0 == $ey1 && ($y0 == $ey0 || $y1 == $ey0) && $x0 >= $ex0 && $x1 <= $ex1} { return $name }
        if {$ex0 == $ex1 && ($x0 == $ex0 || $x1 == $ex0) && $y0 >= $ey0 && $y1 <= $ey1} { return $name }
    }
    return inside
}
set pin_nets {}
set pin_boxes {}
set off_edge {}
set wrong_layer {}
set signal_pins 0
set rules [dict get $port_edges $design]
foreach statement [section PINS] {
    if {![regexp {^-\s+(\S+)\s+\+\s+NET\s+(\S+)} $statement -> pin net]} {
        fail "unparsed pin: [string range $statement 0 80]"
        continue
    }
    dict set pin_nets $pin $net
    set supply [regexp {\+\s+USE\s+(POWER|GROUND)} $statement]
    foreach {match layer} [regexp -all -inline {LAYER\s+(\S+)} $statement] {
        if {$supply && $layer ne $top_supply_layer} { lappend wrong_layer "$pin on $layer" }
        if {!$supply && [dict get $layer_rank $layer] > [dict get $layer_rank $top_layer]} { lappend wrong_layer "$pin on $layer" }
    }
    if {$supply} continue
    incr signal_pins
    if {![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> px py]
        || ![regexp {LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> sx0 sy0 sx1 sy1]} {
        lappend off_edge "$pin unplaced"
        continue
    }
    set box [list [expr {$px + $sx0}] [expr {$py + $sy0}] [expr {$px + $sx1}] [expr {$py + $sy1}]]
    dict set pin_boxes $pin $box
    set wanted ""
    foreach {patterns edge} $rules {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern [string map {\\ {}} $pin]]} { set wanted $edge }
        }
    }
    if {$wanted ne "" && [edge_of $box] ne $wanted} {
        lappend off_edge "$pin on [edge_of $box], not $wanted"
    }
}
if {[llength $off_edge]} {
    fail "[llength $off_edge] of $signal_pins signal pins are off their edges, first [lrange $off_edge 0 4]"
} else {
    pass "all $signal_pins signal pins on their edges ([join [lmap {patterns edge} $rules {format "%s %s" [join $patterns /] $edge}] {, }])"
}
if {[llength $wrong_layer]} {
    fail "[llength $wrong_layer] pins on the wrong layer, first [lrange $wrong_layer 0 4]"
} else {
    pass "signal pins at or below $top_layer, supply pins on $top_supply_layer"
}

# Ports beside their partitions at the top: each record stream below its own partition, with
# chan0's at the notch's west end, clk between chan0 and chan1, the register port west of
# chan0 and the edge stream beside the top logic, below the north arm.
if {$design eq "dipper_siel"} {
    set places {}
    foreach partition $partitions {
        dict set places [lindex $partition 0] [outline $partition]
    }
    if {![dict exists $places u_chan0] || ![dict exists $places u_chan1] || ![dict exists $places u_chan2]} {
        fail "u_chan0, u_chan1 and u_chan2 are not all placed"
    } else {
        proc span {pattern axis} {
            set values {}
            dict for {pin box} $::pin_boxes {
                if {![string match $pattern [string map {\\ {}} $pin]]} continue
                lassign $box x0 y0 x1 y1
                lappend values [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 / $::dbu : ($y0 + $y1) / 2.0 / $::dbu}]
            }
            if {![llength $values]} { return {} }
            list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
        }
        lassign [dict get $places u_chan0] c0x0 c0y0 c0x1 c0y1
        lassign [dict get $places u_chan1] c1x0 c1y0 c1x1 c1y1
        lassign [dict get $places u_chan2] c2x0 c2y0 c2x1 c2y1
        set notch_west_x [expr {double([lindex [lsearch -inline -index 0 $edges notch_west] 1]) / $dbu}]
        set rec1 [span rec1_* x]
        set checks [list \
            "rec1_* below u_chan1" [span rec1_* x] $c1x0 $c1x1 \
            "rec2_* below u_chan2" [span rec2_* x] $c2x0 $c2x1 \
            "rec0_* at the notch's west end" [span rec0_* x] $notch_west_x [expr {[llength $rec1] ? [lindex $rec1 0] : $c1x1}] \
            "clk between u_chan0 and u_chan1" [span clk x] $c0x1 $c1x0 \
            "reg_* west of u_chan0" [span reg_* x] $die_x0 $c0x0 \
            "edge_* below the north arm" [span edge_* y] $die_y0 $c0y0]
        foreach {what found low high} $checks {
            if {![llength $found]} {
                fail "$what: no such pin"
            } elseif {[lindex $found 0] < $low - 1e-3 || [lindex $found 1] > $high + 1e-3} {
                fail [format "%s: pins from %.2f to %.2f, outside %.2f to %.2f" $what {*}$found $low $high]
            } else {
                pass [format "%s (%.2f to %.2f um)" $what {*}$found]
            }
        }
    }
}

# routing layers of the flow and of the supply wires
set top_setting [lindex [split $routing_layers -] end]
if {$top_setting ne $top_layer} {
    fail "flow routes up to $top_setting, the limit is $top_layer"
} else {
    pass "flow routes $routing_layers"
}
set high_wires 0
foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d)\s} [join [section SPECIALNETS] " "]] {
    if {[dict get $layer_rank $layer] > [dict get $layer_rank $top_supply_layer]} { incr high_wires }
}
if {$high_wires} { fail "$high_wires supply wires above $top_supply_layer" } else { pass "supply wires at or below $top_supply_layer" }

# every partition's M6 supply pins reached by vias from M7 straps, on both supplies
if {[llength $partitions]} {
    set unfed {}
    foreach statement [section SPECIALNETS] {
        if {![regexp {^-\s+(\S+)} $statement -> net]} continue
        set vias($net) [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+via6\S*} $statement]
    }
    foreach partition $partitions {
        lassign [outline $partition] x0 y0 x1 y1
        foreach net {VDD VSS} {
            set found 0
            if {[info exists vias($net)]} {
                foreach {match vx vy} $vias($net) {
                    set vx [expr {double($vx) / $dbu}]
                    set vy [expr {double($vy) / $dbu}]
                    if {$vx > $x0 && $vx < $x1 && $vy > $y0 && $vy < $y1} { incr found }
                }
            }
            if {!$found} { lappend unfed "[lindex $partition 0] $net" }
            dict set fed [lindex $partition 0] $net $found
        }
    }
    if {[llength $unfed]} {
        fail "no M6 to M7 vias on [join $unfed {, }]"
    } else {
        pass "M7 straps reach every partition's M6 supply pins ([join [lmap name $partition_names {format "%s %d/%d" $name [dict get $fed $name VDD] [dict get $fed $name VSS]}] {, }] vias)"
    }
}

# Trace the nets: what drives each net, and what feeds each cell's scan, data, buffer and
# clock inputs.
set driver {}
set inputs {}
foreach statement [section NETS] {
    if {![regexp {^-\s+(\S+)} $statement -> net]} continue
    foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $statement] {
        if {$inst eq "PIN"} continue
        if {$pin in {QN Y Q GCLK}} { dict set driver $net [list $inst $pin] }
        if {$pin in {SI A D CLK}} { dict set inputs $inst $pin $net }
    }
}
proc input_net {inst pin} {
    if {[dict exists $::inputs $inst $pin]} { return [dict get $::inputs $inst $pin] }
    return ""
}

# Return the port or unknown net that a clock pin's net comes from, through buffers and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {![dict exists $::driver $net]} { return $net }
        lassign [dict get $::driver $net] inst pin
        set master [dict get $::masters $inst]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [input_net $inst A]
        } elseif {[regexp {^ICG} $master]} {
            set net [input_net $inst CLK]
        } else {
            return $net
        }
    }
    return $net
}

# Scan: each chain runs from its scan_in to its scan_out through scan flops, buffers, inverters
# and lockup latches. Only the excluded flops stay plain, and a chain changes clock only through
# a lockup latch.
set plain_flops {}
set scan_flops 0
dict for {name master} $masters {
    if {[string match DFFHQN* $master]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [string map {\\ {}} $name]]} { set excluded 1 }
        }
        if {!$excluded} { lappend plain_flops $name }
    }
    if {[string match SDFH* $master]} { incr scan_flops }
}
if {[llength $plain_flops]} { fail "[llength $plain_flops] flops were not swapped to scan flops" }
# lockup latches of any drive strength and threshold, as repair may resize them
regsub {x\d+_(\w+)_\w+$} $scan_lockup_master {x*_\1_*} lockup_pattern
set lengths {}
set on_chain 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_chain + $chain}]
    set out_pin "$scan_out_port\[$port\]"
    set in_pin "$scan_in_port\[$port\]"
    if {![dict exists $pin_nets $out_pin] || ![dict exists $pin_nets $in_pin]} {
        fail "chain $port has no $in_pin or $out_pin"
        continue
    }
    set in_net [dict get $pin_nets $in_pin]
    set net [dict get $pin_nets $out_pin]
    set length 0
    set broken ""
    set clock ""
    set after_lockup 0
    while {$net ne $in_net} {
        if {![dict exists $driver $net]} { set broken "net $net has no scan flop driver"; break }
        set inst [lindex [dict get $driver $net] 0]
        set master [dict get $masters $inst]
        if {[regexp {^(BUF|INV)} $master] && [input_net $inst A] ne ""} {
            set net [input_net $inst A]
            continue
        }
        if {$scan_lockup_master ne "" && [string match $lockup_pattern $master]} {
            set net [input_net $inst D]
            set after_lockup 1
            incr lockups
            continue
        }
        if {![string match SDFH* $master]} { set broken "$inst is no scan flop"; break }
        if {[input_net $inst SI] eq ""} { set broken "$inst has no scan input"; break }
        set flop_clock [clock_root [input_net $inst CLK]]
        if {$clock ne "" && $flop_clock ne $clock && !$after_lockup} {
            set broken "$inst on $flop_clock feeds a flop on $clock with no lockup latch"
            break
        }
        set clock $flop_clock
        set after_lockup 0
        set net [input_net $inst SI]
        incr length
        if {$length > $scan_flops} { set broken "loop at $inst"; break }
    }
    if {$broken ne ""} {
        fail "chain $port is broken: $broken"
    } else {
        lappend lengths $length
        incr on_chain $length
    }
}
if {[llength $lengths] == $scan_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$on_chain != $scan_flops} {
        fail "chains hold $on_chain of $scan_flops scan flops"
    } elseif {$spread > 1} {
        fail "chain lengths $lengths differ by $spread"
    } else {
        set kept [expr {[llength $scan_exclude] ? ", [llength [lsearch -all -inline -glob [dict values $masters] DFFHQN*]] plain flops kept out by name" : ""}]
        pass "$scan_chains chains of $lengths flops hold all $scan_flops scan flops, $lockups lockup latches$kept"
    }
}

if {$failures} {
    puts "check_floorplan: $failures checks failed on $def_file"
    exit 1
}
puts "check_floorplan: all checks passed on $def_file"
