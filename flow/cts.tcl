# Clock tree and timing repair

source flow/corners.tcl
source flow/clock_balance.tcl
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

# Give a memory a leaf buffer of its own, a copy of the chosen leaf's driver on the same
# input net, so that the memory's clock pins load no register leaf. Made once for each memory,
# at its clock pin.
proc macro_leaf {macro driver x y} {
    global macro_leaf_nets
    set name [$macro getName]
    if {[info exists macro_leaf_nets($name)]} {
        return $macro_leaf_nets($name)
    }
    set block [ord::get_db_block]
    set index [array size macro_leaf_nets]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
            [$buffer findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        } elseif {[$pin isOutputSignal]} {
            [$buffer findITerm [[$pin getMTerm] getName]] connect $net
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set macro_leaf_nets($name) $net
    return $net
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
    if {[info exists cts_macro_own_leaf] && $cts_macro_own_leaf} {
        set net [macro_leaf [$pin getInst] $driver $x $y]
    }
    $pin connect $net
    puts [format "cts: %s/%s on %s, %.1f um from %s" [[$pin getInst] getName] [[$pin getMTerm] getName] [$net getName] \
        [expr {$best_distance / 1000.0}] [$driver getName]]
}
if {[info exists cts_macro_own_leaf] && $cts_macro_own_leaf} {
    global_connect
}

# Read the constraints again behind the tree, so that port budgets follow its arrivals.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Move the clock input of each listed clock gate up the tree, onto the net at which the mean
# arrival of the registers behind the gate comes nearest the clock's mean arrival. The tree
# builder can leave a gated branch of port registers far behind that mean, while their port
# budgets and their skew window count from it. Both are midway arrivals at the slow corner: the
# late arrival alone, against sign-off's midway mean, left the gate's registers 28 ps early.
proc gate_lateness {gate_name clock_name} {
    set arrivals {}
    foreach pin [get_fanout -from [get_pins $gate_name/GCLK] -endpoints_only] {
        if {[get_property $pin direction] ne "input"} continue
        lappend arrivals [midway_arrival $pin]
    }
    if {![llength $arrivals]} {
        error "cts: no register behind $gate_name"
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $arrivals] - [level_mean_arrival $clock_name]}]
}
# Feed a moved gate from a copy of the chosen net's own driver, placed at the gate and driven
# from that driver's input net, so that the gate gets the chosen net's arrival without a long
# branch of that net, which a gate at its edge saw with 99 ps of slew at the typical corner.
proc gate_feed {gate net} {
    set driver {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq ""} {
        return $net
    }
    set block [ord::get_db_block]
    set name [$gate getName]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_gate_$stem]
    set feed [odb::dbNet_create $block clknet_gate_$stem]
    $feed setSigType CLOCK
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
            [$buffer findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
        } elseif {[$pin isOutputSignal]} {
            [$buffer findITerm [[$pin getMTerm] getName]] connect $feed
        }
    }
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    return $feed
}
# When a moved gate leaves its old net with one load, a tree buffer that drives only another
# tree buffer, take the first buffer out. The tree builder had delayed the registers below it
# to match the gate's branch, and with the gate gone they arrived 55 ps behind the mean.
proc bypass_lone_buffer {net} {
    set driver {}
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]] != 0} return
    set load [lindex $loads 0]
    if {![string match BUF* [[$driver getMaster] getName]] || \
        ![string match BUF* [[[$load getInst] getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    $load disconnect
    $load connect $input
    set name [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    puts "cts: took out $name, which drove only [[$load getInst] getName]"
}
if {[info exists cts_port_gates]} {
    foreach {gate_name clock_name} $cts_port_gates {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            error "cts: no clock gate $gate_name"
        }
        if {[info exists cts_port_gate_master]} {
            $gate swapMaster [[ord::get_db] findMaster $cts_port_gate_master]
        }
        set clock_pin [$gate findITerm CLK]
        set late [gate_lateness $gate_name $clock_name]
        set gate_arrival [get_property [get_pins $gate_name/CLK] arrival_max_rise]
        set best [$clock_pin getNet]
        set best_error [expr {abs($late)}]
        set net $best
        while {1} {
            set driver {}
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set input [$driver findITerm A]
            set net [$input getNet]
            set earlier [expr {$gate_arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
            if {abs($late - $earlier) < $best_error} {
                set best $net
                set best_error [expr {abs($late - $earlier)}]
            }
            if {$earlier > $late} break
        }
        if {$best ne [$clock_pin getNet]} {
            set old_net [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect [gate_feed $gate $best]
            bypass_lone_buffer $old_net
            estimate_parasitics -placement
        }
        puts [format "cts: %s on %s, its registers %.1f ps from the mean of %s before, %.1f after" \
            $gate_name [$best getName] $late $clock_name [gate_lateness $gate_name $clock_name]]
    }
}
# Lift the leaves whose port registers arrive more than the given lateness behind the level's
# mean arrival up the tree, as the output gates are lifted, each through a copy of the
# chosen net's driver placed at the leaf's driver. Moving single registers to other leaves
# cannot mend a region whose leaves all arrive late, as the merge's did by 51 ps.
proc lift_late_leaves {clock_name lateness exclude} {
    set block [ord::get_db_block]
    set registers [port_register_clocks $clock_name $exclude]
    set mean [level_mean_arrival $clock_name]
    set late [dict create]
    foreach name $registers {
        set off [expr {[midway_arrival [get_pins $name]] - $mean}]
        if {$off <= $lateness} continue
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        if {![dict exists $late [$net getName]] || [dict get $late [$net getName]] < $off} {
            dict set late [$net getName] $off
        }
    }
    dict for {leaf_name off} $late {
        set net [$block findNet $leaf_name]
        set leaf {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set leaf [$pin getInst]
            }
        }
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
        set input [$leaf findITerm A]
        set leaf_arrival [midway_arrival [get_pins [$leaf getName]/A]]
        set best {}
        set best_off $off
        set up [$input getNet]
        while {1} {
            set driver {}
            foreach pin [$up getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set up [[$driver findITerm A] getNet]
            set new_off [expr {$off - ($leaf_arrival - [midway_arrival [get_pins [$driver getName]/A]])}]
            if {abs($new_off) < abs($best_off) - 5.0 && $new_off > -$lateness} {
                set best $up
                set best_off $new_off
            }
            if {$new_off < 0} break
        }
        if {$best eq ""} continue
        set old_net [$input getNet]
        $input disconnect
        $input connect [gate_feed $leaf $best]
        bypass_lone_buffer $old_net
        puts [format "cts: %s lifted onto %s, its port registers %.1f ps behind the mean before, about %.1f after" \
            [$leaf getName] [$best getName] $off $best_off]
    }
}
if {[info exists cts_lift_lateness]} {
    lift_late_leaves {*}$cts_lift_lateness
    estimate_parasitics -placement
}
if {[info exists cts_port_delay_aim]} {
    delay_port_registers cts {*}$cts_port_delay_aim
    estimate_parasitics -placement
}
if {[info exists cts_port_skew_aim]} {
    balance_port_registers cts {*}$cts_port_skew_aim
    estimate_parasitics -placement
}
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
