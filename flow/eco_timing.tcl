# Timing repair on the routed layout

# This stage runs on the extracted wires of the stage before it, the electrical ECO at the
# top and detailed routing in the partition. Repair before routing works on estimates, and
# rerouted nets can come out longer than their guides, so the last setup and hold misses are
# mended here.
source flow/corners.tcl
source flow/clock_balance.tcl
set ::clock_tree_built 1
if {![info exists eco_timing_from]} {
    set eco_timing_from 8_eco
}
load_stage $eco_timing_from
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $out_dir/$eco_timing_from.spef
read_spef -corner fast $out_dir/$eco_timing_from.spef

# Read the constraints again on the extracted wires, so that the port budgets count from the
# register nearest the mean clock arrival with these wires, not with none.
read_sdc $sdc_file
report_stage eco_before

# Note each net's pins and their cells' places, to find the nets that the repair touches.
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# repair setup and hold without SLVT, then legalize the changed cells
set before [net_pins]

# Move the port registers that routing left far from the level's mean arrival, as the
# extracted wires give it, onto nearer leaves. Their old and new leaf nets are routed again.
if {[info exists eco_port_skew_aim]} {
    balance_port_registers eco {*}$eco_port_skew_aim
}
if {[info exists eco_port_branch_aim]} {
    branch_port_registers eco_timing {*}$eco_port_branch_aim
}
if {[info exists eco_port_delay_aim]} {
    delay_port_registers eco_timing {*}$eco_port_delay_aim
}
if {[info exists repair_dont_use]} {
    set_dont_use $repair_dont_use
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options eco_hold_repair]

# Put a buffer back between each input port and the cells that it drives straight. Sign-off
# wants a buffer or pad at every port that switches, and repair can take a port's buffer out,
# as it did at reg_rst_n, whose synchronizer then met the port.
proc buffer_bare_inputs {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT"} continue
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set bare 0
        foreach pin [$net getITerms] {
            set cell [[[$pin getInst] getMaster] getName]
            if {![string match BUF* $cell] && ![string match INV* $cell]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set name [$port getName]
        regsub -all {[^A-Za-z0-9_]} $name _ stem
        set buffer [odb::dbInst_create $block $master port_buffer_$stem]
        set loads [odb::dbNet_create $block port_buffer_${stem}_net]
        foreach pin [$net getITerms] {
            $pin disconnect
            $pin connect $loads
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $loads
        set box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr added
        puts "eco: buffered the port $name"
    }
    if {$added} {
        global_connect
    }
}
if {[info exists eco_port_buffer]} {
    buffer_bare_inputs $eco_port_buffer
}
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved, so that the router routes it again.
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc [file normalize $out_dir/reports/eco_timing_drc.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# Save ahead of extraction, because extraction drops the router's patches.
save_stage 8_eco_timing
extract_stage 8_eco_timing
report_stage eco_after
