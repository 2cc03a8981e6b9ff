# Electrical repair on the routed layout

# This stage runs in mode layout, where scan_en is free. Modes func and shift hold scan_en
# constant, so repair before routing leaves the scan enable tree's slew unchecked, while
# sign-off judges its slew in both modes.
source flow/corners.tcl
set ::clock_tree_built 1
load_stage 8_detail_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out_dir/reports

# Find the nets of the router's markers, other than the markers between a port and the die's
# notch, which no wire mends.
proc marked_nets {report} {
    set report [file normalize $report]
    drt::check_drc -output_file $report
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]
    set nets {}
    foreach entry [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $entry match x0 y0 x1 y1]} {
            error "eco: unread marker in $report: $entry"
        }
        set sources [regexp -all -inline {net:(\S+)} $entry]
        if {[info exists ::notch_x] && [string match *obstruction:* $entry]} {
            set on_west [expr {abs($x0 - $::notch_x) < 0.005 && abs($x1 - $::notch_x) < 0.005 && $y1 <= $::notch_y}]
            set on_north [expr {abs($y0 - $::notch_y) < 0.005 && abs($y1 - $::notch_y) < 0.005 && $x0 >= $::notch_x}]
            if {$on_west || $on_north} continue
        }
        foreach {match name} $sources {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend nets $name
        }
    }
    return [lsort -unique $nets]
}
set marked [marked_nets $out_dir/reports/eco_markers_before.rpt]
puts "eco: [llength $marked] nets with router markers"

# Repair on the routed wires where extraction ran, else on estimates of the global routes.
if {[file exists $out_dir/8_detail_route.spef]} {
    read_spef -corner slow $out_dir/8_detail_route.spef
    read_spef -corner fast $out_dir/8_detail_route.spef
} else {
    estimate_parasitics -global_routing
}
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/eco_electrical_before.txt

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
set before [net_pins]

# Give the port registers that routing left far behind or before the level's mean arrival a
# leaf of their own, here on the extracted wires, so that the timing ECO sees its routed wire.
if {[info exists eco_port_branch_aim]} {
    source flow/clock_balance.tcl
    branch_port_registers eco {*}$eco_port_branch_aim
}
if {[info exists eco_port_delay_aim]} {
    source flow/clock_balance.tcl
    delay_port_registers eco {*}$eco_port_delay_aim
}

# repair slew and capacitance with a margin, then legalize the new cells
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and off the marked nets, so that
# the router routes them again.
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && $name ni $marked} continue
    set net [[ord::get_db_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# route the changed nets on the new guides
detailed_route -output_drc [file normalize $out_dir/reports/eco_drc.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]

# Save ahead of extraction, because extraction drops the router's patches.
save_stage 8_eco
extract_stage 8_eco
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/eco_electrical_after.txt
foreach file {eco_electrical_before eco_electrical_after} {
    set channel [open $out_dir/reports/$file.txt r]
    set violations [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts "eco: $file $violations pins over their limits"
}

# Timing is reported by the finish stage in mode func, because mode layout also times the
# scan enable as a single-cycle path.
