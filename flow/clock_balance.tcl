# Clock balancing of port registers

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

# Move each port register whose clock arrives far from the level's mean arrival onto
# the nearby leaf of the same tree whose registers' arrival is nearest that mean, at least 5 ps
# nearer, with at most four registers added to a leaf. Sign-off holds port registers within a
# window around that mean, at the midpoint of the early and late arrivals at each corner, and
# the tree builder bounds only its own skew.
# The midpoint of a pin's early and late arrival at the slow corner. With both corners loaded,
# the early arrival is the fast corner's, so the late arrival at the slow corner is taken with
# the constraints' derates, 0.95 early and 1.05 late, worked back to their midpoint.
proc midway_arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise] / 1.05}]
}
# The mean midway arrival over every register of the clock at this level, the point that the
# port budgets and sign-off's window of port registers count from. Clock gates, memories and
# the hardened partitions are no sinks of this level's tree and are left out. The port
# registers alone arrive about 30 ps before it at the slow corner on the routed top, so a rule
# that centred them on their own mean left them early against the level's.
proc level_mean_arrival {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set pin_clocks [get_property $pin clocks]
        if {[llength $pin_clocks] != 1 || [get_full_name $pin_clocks] ne $clock_name} continue
        set sum [expr {$sum + [midway_arrival $pin]}]
        incr count
    }
    if {!$count} {
        error "clock_balance: clock $clock_name reaches no register"
    }
    return [expr {$sum / $count}]
}
proc port_register_clocks {clock_name exclude} {
    set clocks {}
    foreach port [get_ports -filter "direction==output"] {
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[get_property $pin direction] eq "input"} {
                lappend clocks [get_full_name $pin]
            }
        }
    }
    foreach port [get_ports -filter "direction==input"] {
        if {[get_full_name $port] in $exclude} continue
        foreach pin [get_fanout -from $port -endpoints_only] {
            set clock [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
            if {$clock ne ""} {
                lappend clocks [get_full_name $clock]
            }
        }
    }
    set found {}
    foreach name [lsort -unique $clocks] {
        if {![string match */CLK $name]} continue
        set pin [get_pins $name]
        set pin_clocks [get_property $pin clocks]
        if {[llength $pin_clocks] != 1 || [get_full_name $pin_clocks] ne $clock_name} continue
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend found $name
    }
    return $found
}
proc balance_port_registers {stage clock_name aim reach exclude} {
    set registers [port_register_clocks $clock_name $exclude]
    set mean [level_mean_arrival $clock_name]
    set leaves {}
    foreach leaf [ungated_leaves $clock_name] {
        lassign $leaf net driver
        set arrivals {}
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
            if {[string match */CLK [get_full_name $pin]] && \
                ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend arrivals [midway_arrival $pin]
            }
        }
        if {![llength $arrivals]} continue
        lappend leaves [list $net [$driver getLocation] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
    set moved 0
    set added [dict create]
    foreach name $registers {
        set pin [get_pins $name]
        set off [expr {[midway_arrival $pin] - $mean}]
        if {abs($off) <= $aim} continue
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        set best {}
        set best_off $off
        foreach leaf $leaves {
            lassign $leaf net place arrival
            lassign $place leaf_x leaf_y
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach * 1000} continue
            if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 4} continue
            if {abs($arrival - $mean) < abs($best_off) && abs($arrival - $mean) < abs($off) - 5.0} {
                set best $net
                set best_off [expr {$arrival - $mean}]
            }
        }
        if {$best eq "" || $best eq [$iterm getNet]} continue
        $iterm disconnect
        $iterm connect $best
        dict incr added [$best getName]
        incr moved
        puts [format "$stage: %s moved to %s, %.1f ps from the level's mean before, about %.1f after" \
            $name [$best getName] $off $best_off]
    }
    puts "$stage: $moved of [llength $registers] port registers moved to other leaves"
    return $moved
}

# Give the port registers of a leaf that arrive more than the aim behind the level's mean
# arrival a leaf buffer of their own, a copy of a tree buffer further up the same branch, placed
# among them and fed from that buffer's input net. The late registers of a leaf are few, and
# lifting the whole leaf would move every other register on it as well.
proc branch_port_registers {stage clock_name aim exclude} {
    set block [ord::get_db_block]
    set registers [port_register_clocks $clock_name $exclude]
    set mean [level_mean_arrival $clock_name]

    # group the late registers by leaf
    set late [dict create]
    foreach name $registers {
        set off [expr {[midway_arrival [get_pins $name]] - $mean}]
        if {$off <= $aim} continue
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        dict lappend late [$net getName] [list $name $off]
    }

    set branches 0
    dict for {leaf_name members} $late {
        set net [$block findNet $leaf_name]
        set leaf {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set leaf [$pin getInst]
            }
        }
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue

        # the group's worst lateness, and the middle of its registers
        set worst 0.0
        set x_sum 0
        set y_sum 0
        foreach member $members {
            lassign $member name off
            set worst [expr {max($worst, $off)}]
            lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        set x [expr {$x_sum / [llength $members]}]
        set y [expr {$y_sum / [llength $members]}]

        # Walk up the branch and take the buffer whose output arrival, less the leaf's,
        # best cancels the lateness.
        set leaf_arrival [midway_arrival [get_pins [$leaf getName]/Y]]
        set best {}
        set best_off $worst
        set up [[$leaf findITerm A] getNet]
        while {1} {
            set driver {}
            foreach pin [$up getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set new_off [expr {$worst - ($leaf_arrival - [midway_arrival [get_pins [$driver getName]/Y]])}]
            if {abs($new_off) < abs($best_off) - 5.0 && $new_off > -$aim} {
                set best $driver
                set best_off $new_off
            }
            if {$new_off < 0} break
            set up [[$driver findITerm A] getNet]
        }
        if {$best eq ""} {
            puts [format "$stage: no branch found for %d port registers on %s, %.1f ps behind the mean" \
                [llength $members] $leaf_name $worst]
            continue
        }

        # copy the chosen buffer among the registers
        regsub -all {[^A-Za-z0-9_]} $leaf_name _ stem
        set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_port_${stage}_$stem]
        set feed [odb::dbNet_create $block clknet_port_${stage}_$stem]
        $feed setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $feed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach member $members {
            set pin [sta::sta_to_db_pin [get_pins [lindex $member 0]]]
            $pin disconnect
            $pin connect $feed
        }
        incr branches
        puts [format "$stage: %d port registers of %s on a copy of %s, %.1f ps behind the mean before, about %.1f after" \
            [llength $members] $leaf_name [$best getName] $worst $best_off]
    }
    if {$branches} {
        global_connect
    }
    puts "$stage: $branches branches of their own for late port registers"
    return $branches
}

# Give the port registers of a leaf that arrive more than the aim before the level's mean
# arrival a later clock: one or two buffers, each a copy of the leaf's own driver, fed from the
# leaf net and placed among the registers, which then hang on the last of them. A leaf of the
# record slices or of the output stream carries port registers almost alone, and the tree
# builder left those leaves up to 40 ps before the mean, where the port budgets count from it.
# Each stage is taken to add what the leaf's driver adds from its input to its output.
proc delay_port_registers {stage clock_name aim exclude} {
    set block [ord::get_db_block]
    set registers [port_register_clocks $clock_name $exclude]
    set mean [level_mean_arrival $clock_name]

    # group the early registers by leaf
    set early [dict create]
    foreach name $registers {
        set off [expr {[midway_arrival [get_pins $name]] - $mean}]
        if {$off >= -$aim} continue
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        dict lappend early [$net getName] [list $name $off]
    }

    set branches 0
    dict for {leaf_name members} $early {
        set net [$block findNet $leaf_name]
        set leaf {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set leaf [$pin getInst]
            }
        }
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue

        # the group's mean earliness and the middle of its registers
        set off_sum 0.0
        set x_sum 0
        set y_sum 0
        foreach member $members {
            lassign $member name off
            set off_sum [expr {$off_sum + $off}]
            lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        set off [expr {$off_sum / [llength $members]}]
        set x [expr {$x_sum / [llength $members]}]
        set y [expr {$y_sum / [llength $members]}]

        # the number of stages that brings the group nearest the mean, at least 5 ps nearer
        set step [expr {[midway_arrival [get_pins [$leaf getName]/Y]] - \
            [midway_arrival [get_pins [$leaf getName]/A]]}]
        if {$step <= 0.0} continue
        set stages 0
        set best_off $off
        foreach count {1 2} {
            set new_off [expr {$off + $count * $step}]
            if {abs($new_off) < abs($best_off) - 5.0} {
                set stages $count
                set best_off $new_off
            }
        }
        if {!$stages} {
            puts [format "$stage: no later clock found for %d port registers on %s, %.1f ps before the mean" \
                [llength $members] $leaf_name $off]
            continue
        }

        regsub -all {[^A-Za-z0-9_]} $leaf_name _ stem
        set feed $net
        for {set index 1} {$index <= $stages} {incr index} {
            set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_late_${stage}_${index}_$stem]
            set out [odb::dbNet_create $block clknet_late_${stage}_${index}_$stem]
            $out setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $out
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set feed $out
        }
        foreach member $members {
            set pin [sta::sta_to_db_pin [get_pins [lindex $member 0]]]
            $pin disconnect
            $pin connect $feed
        }
        incr branches
        puts [format "$stage: %d port registers of %s behind %d buffers, %.1f ps before the mean before, about %.1f after" \
            [llength $members] $leaf_name $stages $off $best_off]
    }
    if {$branches} {
        global_connect
    }
    puts "$stage: $branches later branches for early port registers"
    return $branches
}
