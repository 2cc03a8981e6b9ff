# Scan hop buffers

# Put a buffer beside the driver of every chain link longer than the limit. A long link shares
# its driver's output net with the driver's functional loads, and the repair that follows
# would otherwise string the near loads behind the buffers of the far one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hop_master [[ord::get_db] findMaster $scan_hop_master]
if {$hop_master eq "NULL"} { error "scan: no master $scan_hop_master" }

# read the chains in order
set links {}
set channel [open $out_dir/scan_chains.txt r]
set previous {}
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line port index name
    if {[dict exists $previous $port]} {
        lappend links [list $port [dict get $previous $port] $name]
    }
    dict set previous $port $name
}
close $channel

# Return the placed centre of an instance in um.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# buffer each long link at its driver
set added 0
foreach link $links {
    lassign $link port from to
    set driver [$block findInst $from]
    set load [$block findInst $to]
    lassign [centre $driver] x0 y0
    lassign [centre $load] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $scan_hop_limit} continue

    set input [$load findITerm SI]
    if {$input eq "NULL"} { set input [$load findITerm D] }
    set net [$input getNet]
    set name "scan_hop_${port}_$added"
    set buffer [odb::dbInst_create $block $hop_master $name]
    [$buffer findITerm A] connect $net
    $input disconnect
    set output [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm Y] connect $output
    $input connect $output
    $buffer setOrient [$driver getOrient]
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    incr added
}
global_connect
puts "scan: $added chain links longer than $scan_hop_limit um got a buffer at their driver"
