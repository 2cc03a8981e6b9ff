# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove a tie or buffer whose output nothing reads, and what fed only it.
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} $master]} {
        error "scan: $master [$driver getName] drives a scan output, expected a tie or a buffer"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { remove_unread $input }
}

# Put a lockup latch beside the launching flop, between two clocks of a chain, and return the
# net after it. The latch is clocked by the launching flop's clock and is open while that clock
# is low, so the next flop, whose clock may rise a little later, still takes the old value.
proc add_lockup {net flop name} {
    set master [[ord::get_db] findMaster $::scan_lockup_master]
    if {$master eq "NULL"} { error "scan: no master $::scan_lockup_master" }
    set latch [odb::dbInst_create $::block $master $name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    $latch setOrient [$flop getOrient]
    $latch setLocation {*}[$flop getLocation]
    $latch setPlacementStatus PLACED
    set output [odb::dbNet_create $::block "${name}_q"]
    [$latch findITerm Q] connect $output
    global_connect
    return $output
}

# Return the net on a port, made if the netlist left the port open.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Return a strip of flops in chain order. The chain climbs the west half of the strip and comes
# back down the east half, so both ends lie near the south edge. A strip over twice as wide as
# it is tall is walked the other way, east along its south half and back along its north half,
# so that its ends lie at its west end.
proc snake {strip} {
    set band 5.0
    set xs [lmap flop $strip {lindex $flop 1}]
    set ys [lmap flop $strip {lindex $flop 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width > 2 * $height} {
        lassign {2 1} across along
    } else {
        lassign {1 2} across along
    }
    set strip [lsort -real -index $across $strip]
    set middle [expr {[llength $strip] / 2}]
    set order {}
    foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] direction {up down} {
        set rows {}
        foreach flop $half {
            dict lappend rows [expr {int([lindex $flop $along] / $band)}] $flop
        }
        set bands [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set bands [lreverse $bands] }
        set turn 0
        foreach row $bands {
            set sorted [lsort -real -index $across [dict get $rows $row]]
            if {$turn % 2} { set sorted [lreverse $sorted] }
            lappend order {*}$sorted
            incr turn
        }
    }
    return $order
}

# Return a loop of flops turned to start at the flop nearest a point. A snake's two ends lie
# side by side, so the old ends become neighbours and the new ends lie at the point.
proc start_near {order x y} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $order {
        set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [concat [lrange $order $best end] [lrange $order 0 [expr {$best - 1}]]]
}

# Return the centre of a port's pin in um.
proc port_centre {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# set the chain numbering and find the flops of the clock that is spliced into the first chain
set first_chain 0
if {[info exists scan_first_chain]} { set first_chain $scan_first_chain }
set loops_at_ports [expr {[info exists scan_loops_at_ports] && $scan_loops_at_ports}]
set splice_names {}
if {[info exists scan_splice_clock]} {
    foreach cell [all_registers -clock $scan_splice_clock -cells] {
        dict set splice_names [[sta::sta_to_db_inst $cell] getName] 1
    }
}

# collect the scan flops with their placed centres
set flops {}
set spliced {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    if {[dict exists $splice_names [$inst getName]]} {
        lappend spliced [list $inst $x $y]
    } else {
        lappend flops [list $inst $x $y]
    }
}
set total [expr {[llength $flops] + [llength $spliced]}]
if {$total < $scan_chains} { error "scan: only $total scan flops for $scan_chains chains" }
if {[llength $spliced]} {
    puts "scan: [llength $spliced] $scan_splice_clock flops go into chain $first_chain"
}

# Cut the block into one strip a chain, west to east, with chains of equal length. Flops in the
# settings' first boxes go to the westmost strip, whatever their place. The flops of
# the other clock, if any, are spliced into the first chain where its loop passes nearest to
# them, between two lockup latches, so that both of its ports stay on the main clock.
set first {}
set rest {}
foreach flop $flops {
    set inside 0
    if {[info exists scan_first_boxes]} {
        foreach box $scan_first_boxes {
            lassign $box x0 y0 x1 y1
            lassign $flop - x y
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
        }
    }
    if {$inside} { lappend first $flop } else { lappend rest $flop }
}
set by_x [concat [lsort -real -index 1 $first] [lsort -real -index 1 $rest]]
set taken 0
set chain_file [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
    set port [expr {$first_chain + $chain}]
    if {$chain == 0} { incr size -[llength $spliced] }
    set order [snake [lrange $by_x $taken [expr {$taken + $size - 1}]]]
    if {$loops_at_ports} {
        set order [start_near $order {*}[port_centre "$scan_in_port\[$port\]"]]
    }
    if {$chain == 0 && [llength $spliced]} {
        set group [snake [lsort -real -index 1 $spliced]]
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $group {
            set sum_x [expr {$sum_x + [lindex $flop 1]}]
            set sum_y [expr {$sum_y + [lindex $flop 2]}]
        }
        set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set splice_at [lsearch -exact $order [lindex [start_near $order {*}$centre] 0]]
        set group [start_near $group {*}[lrange [lindex $order $splice_at] 1 2]]
        set order [concat [lrange $order 0 $splice_at] lockup $group lockup [lrange $order [expr {$splice_at + 1}] end]]
    }
    incr taken $size

    # chain the flops from scan_in to scan_out
    set net [port_net "$scan_in_port\[$port\]"]
    set index 0
    set length 0
    foreach flop $order {
        if {$flop eq "lockup"} {
            set name "scan_lockup_${port}_[incr lockups($port)]"
            set net [add_lockup $net $last_flop $name]
            puts $chain_file "$port $index $name"
            incr index
            continue
        }
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set last_flop $inst
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
            $output connect $net
        }
        puts $chain_file "$port $index [$inst getName]"
        incr index
        incr length
    }
    set out_bterm [$block findBTerm "$scan_out_port\[$port\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        remove_unread $old_net
    }
    $out_bterm connect $net
    puts "scan: chain $port has $length flops"
}
close $chain_file
puts "scan: $total flops in $scan_chains chains, written to $out_dir/scan_chains.txt"
