# Clock tree and timing repair

source flow/corners.tcl
load_stage 5_detail_place

# Take the memories' clock pins off the clock before the tree is built. Left on it, the tree
# builder gives them a macro tree of their own, clocked well ahead of the registers, and hold
# repair then pads every memory input.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cts_macro_masters} continue
    foreach pin_name $cts_macro_clock_pins {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL"} continue
        set net [$pin getNet]
        if {$net eq "NULL"} {
            error "cts: [$inst getName]/$pin_name has no clock net"
        }
        lappend macro_clocks [list $pin [$net getName]]
        $pin disconnect
    }
}
puts "cts: took [llength $macro_clocks] memory clock pins off the clock"

# build the tree on M5 wire values
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    {*}[tool_options clock_tree_synthesis]

# Find the tree's leaf drivers: buffers whose output reaches register clock pins and whose
# input leads back through buffers alone to the clock port, so that no clock gate lies between.
proc ungated_leaves {root_net} {
    set leaves {}
    set queue [list [[ord::get_db_block] findNet $root_net]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set drives_register 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    lappend leaves [list $net [$pin getInst]]
                }
            }
        }
    }
    return $leaves
}

# Hang each memory's clock pin on the nearest ungated leaf of the register tree, so that
# its clock arrives with the registers' clock.
set leaves_of {}
foreach entry $macro_clocks {
    lassign $entry pin root_net
    if {![dict exists $leaves_of $root_net]} {
        dict set leaves_of $root_net [ungated_leaves $root_net]
    }
    set leaves [dict get $leaves_of $root_net]
    if {![llength $leaves]} {
        error "cts: no ungated leaf of $root_net for [[$pin getInst] getName]"
    }
    lassign [$pin getAvgXY] found x y
    set best {}
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    lassign $best net driver
    $pin connect $net
    puts [format "cts: %s/%s on %s, %.1f um from %s" [[$pin getInst] getName] [[$pin getMTerm] getName] [$net getName] \
        [expr {$best_distance / 1000.0}] [$driver getName]]
}

# Read the constraints again behind the tree, so that port budgets follow its arrivals.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_stage tree

# repair limits, setup and hold at both corners, then legalize
if {[info exists repair_dont_use]} {
    set_dont_use $repair_dont_use
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage repaired

save_stage 6_cts
