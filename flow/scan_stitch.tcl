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

# collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
    lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $scan_chains} { error "scan: only $total scan flops for $scan_chains chains" }

# Cut the partition into one strip a chain, west to east. Each chain climbs the west half of
# its strip and comes back down the east half, so both ends lie near the south pins.
set by_x [lsort -real -index 1 $flops]
set band 5.0
set chain_file [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set middle [expr {[llength $strip] / 2}]

    set order {}
    foreach half [list [lrange $strip 0 [expr {$middle - 1}]] [lrange $strip $middle end]] direction {up down} {
        set rows {}
        foreach flop $half {
            dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
        }
        set bands [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set bands [lreverse $bands] }
        set turn 0
        foreach row $bands {
            set sorted [lsort -real -index 1 [dict get $rows $row]]
            if {$turn % 2} { set sorted [lreverse $sorted] }
            lappend order {*}$sorted
            incr turn
        }
    }

    # chain the flops from scan_in to scan_out
    set net [port_net "$scan_in_port\[$chain\]"]
    set index 0
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
            $output connect $net
        }
        puts $chain_file "$chain $index [$inst getName]"
        incr index
    }
    set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        remove_unread $old_net
    }
    $out_bterm connect $net
    puts "scan: chain $chain has [llength $order] flops"
}
close $chain_file
puts "scan: $total flops in $scan_chains chains, written to $out_dir/scan_chains.txt"
