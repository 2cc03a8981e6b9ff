#!/usr/bin/env tclsh
# Floorplan and scan check

set usage "usage: check_floorplan.tcl DESIGN PLACED.def"
if {[llength $argv] != 2} {
    puts stderr $usage
    exit 2
}
lassign $argv design def_file

# Utilization band of a placed database with scan flops, before the clock tree. The outline aims
# at 63% once the tree and repair are in, which a placed database reads a few points below.
set utilization_low 58.0
set utilization_high 66.0

# Free space in front of a memory's pin edge, and the channel that a 64x256 needs.
set front_clearance 10.0
set wide_masters {fakeram7_64x256}
set wide_clearance 19.5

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

# read the limits for the routing layers
set limits [read_text signoff/$design.limits.toml]
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    puts "check_floorplan: FAIL signoff/$design.limits.toml gives no routing layers"
    exit 1
}

# read the cell and memory sizes
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach row [lrange [split [string trim [read_text build/macros/macros.tsv]] "\n"] 1 end] {
    lappend lefs [lindex [split $row "\t"] 1]
}
set sizes {}
set blocks {}
foreach lef $lefs {
    set name ""
    foreach line [split [read_text $lef] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} continue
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
regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> die_x0 die_y0 die_x1 die_y1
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

# core from the rows
set core {}
foreach {match site x y count step} [regexp -all -inline {\nROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)} $text] {
    set width [expr {$count * $step}]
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

# components
set area 0.0
set macros {}
set cells {}
set masters {}
set unplaced 0
foreach statement [section COMPONENTS] {
    if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
        fail "unparsed component: [string range $statement 0 80]"
        continue
    }
    dict set masters $name $master
    if {![regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
        incr unplaced
        continue
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    if {![dict exists $sizes $master]} {
        fail "no size for $master"
        continue
    }
    lassign [dict get $sizes $master] width height
    set area [expr {$area + $width * $height}]
    if {$master in $blocks} {
        lappend macros [list $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $width $height]
    } else {
        lappend cells [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $width $height]
    }
}
if {$unplaced} { fail "$unplaced instances are not placed" }

# utilization
set utilization [expr {100.0 * $area / $core_area}]
set message [format "utilization %.1f%% (band %.0f to %.0f%%)" $utilization $utilization_low $utilization_high]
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
set core_box [lmap value $core {expr {double($value) / $dbu}}]
lset core_box 3 [expr {double($cy1) / $dbu}]
if {![llength $macros]} { fail "no memories placed" }
foreach macro $macros {
    lassign $macro name master x y orient width height
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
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
    foreach other $macros {
        lassign $other other_name - ox oy - owidth oheight
        if {$other_name ne $name && [overlaps $front [list $ox $oy [expr {$ox + $owidth}] [expr {$oy + $oheight}]]]} {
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

# no cell inside a memory halo
set intruders 0
foreach cell $cells {
    lassign $cell x y width height
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    foreach macro $macros {
        lassign $macro - - mx my - mwidth mheight
        set halo [list [expr {$mx - $macro_halo}] [expr {$my - $macro_halo}] [expr {$mx + $mwidth + $macro_halo}] [expr {$my + $mheight + $macro_halo}]]
        if {[overlaps $box $halo]} { incr intruders }
    }
}
if {$intruders} { fail "$intruders cells inside the $macro_halo um memory halos" } else { pass "no cell inside the memory halos" }

# pins: signals on the south edge, supplies on the top supply layer
set layer_rank {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9 Pad 10}
set pin_nets {}
set off_edge {}
set wrong_layer {}
set signal_pins 0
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
        || ![regexp {LAYER\s+\S+\s+\(\s*-?\d+\s+(-?\d+)\s*\)} $statement -> shape_y]} {
        lappend off_edge "$pin unplaced"
    } elseif {$py + $shape_y != $die_y0} {
        lappend off_edge $pin
    }
}
if {[llength $off_edge]} {
    fail "[llength $off_edge] of $signal_pins signal pins are off the south edge, first [lrange $off_edge 0 4]"
} else {
    pass "all $signal_pins signal pins on the south edge"
}
if {[llength $wrong_layer]} {
    fail "[llength $wrong_layer] pins on the wrong layer, first [lrange $wrong_layer 0 4]"
} else {
    pass "signal pins at or below $top_layer, supply pins on $top_supply_layer"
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

# scan: each chain runs from its scan_in to its scan_out through scan flops, buffers and inverters
set driver {}
set scan_input {}
set buffer_input {}
foreach statement [section NETS] {
    if {![regexp {^-\s+(\S+)} $statement -> net]} continue
    foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $statement] {
        if {$inst eq "PIN"} continue
        if {$pin in {QN Y}} { dict set driver $net $inst }
        if {$pin eq "SI"} { dict set scan_input $inst $net }
        if {$pin eq "A"} { dict set buffer_input $inst $net }
    }
}
set plain_flops 0
set scan_flops 0
dict for {name master} $masters {
    if {[string match DFFHQN* $master]} { incr plain_flops }
    if {[string match SDFH* $master]} { incr scan_flops }
}
if {$plain_flops} { fail "$plain_flops flops were not swapped to scan flops" }
set lengths {}
set on_chain 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out_pin "$scan_out_port\[$chain\]"
    set in_pin "$scan_in_port\[$chain\]"
    if {![dict exists $pin_nets $out_pin] || ![dict exists $pin_nets $in_pin]} {
        fail "chain $chain has no $in_pin or $out_pin"
        continue
    }
    set in_net [dict get $pin_nets $in_pin]
    set net [dict get $pin_nets $out_pin]
    set length 0
    set broken ""
    while {$net ne $in_net} {
        if {![dict exists $driver $net]} { set broken "net $net has no scan flop driver"; break }
        set inst [dict get $driver $net]
        if {[regexp {^(BUF|INV)} [dict get $masters $inst]] && [dict exists $buffer_input $inst]} {
            set net [dict get $buffer_input $inst]
            continue
        }
        if {![string match SDFH* [dict get $masters $inst]]} { set broken "$inst is no scan flop"; break }
        if {![dict exists $scan_input $inst]} { set broken "$inst has no scan input"; break }
        set net [dict get $scan_input $inst]
        incr length
        if {$length > $scan_flops} { set broken "loop at $inst"; break }
    }
    if {$broken ne ""} {
        fail "chain $chain is broken: $broken"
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
        pass "$scan_chains chains of $lengths flops hold all $scan_flops scan flops"
    }
}

if {$failures} {
    puts "check_floorplan: $failures checks failed on $def_file"
    exit 1
}
puts "check_floorplan: all checks passed on $def_file"
