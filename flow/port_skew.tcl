# Port register skew by interface

# One corner a session, as sign-off times them. Each port register's clock arrival is taken
# at the midpoint of its early and late arrival, with the constraints' derates, and compared
# with the mean over every register of the same clock at this level, the point that the port
# budgets count from (the constraints' reference). The partitions are hardened blocks and
# their registers do not join that mean.
source flow/setup.tcl
set stage final
if {[info exists ::env(SKEW_STAGE)]} {
    set stage $::env(SKEW_STAGE)
}
set window [expr {$::env(SKEW_WINDOW_PS) + 0.0}]
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
if {![file exists $out_dir/$stage.spef]} {
    error "port_skew: $out_dir/$stage.spef is missing"
}
read_spef $out_dir/$stage.spef
set_propagated_clock [all_clocks]

# Interfaces by port name, each with its clock
set interfaces {
    record   clk     {rec*}
    edge     clk     {edge_*}
    register reg_clk {reg_*}
}
set exclude {clk reg_clk rst_n reg_rst_n scan_en scan_in* scan_out* test_mode}

# Collect the registers that a port reaches in one step, with the interface of the port.
proc excluded {name} {
    foreach pattern $::exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set found [dict create]
foreach {interface clock patterns} $interfaces {
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            if {[excluded $name]} continue
            if {[get_property $port direction] eq "output"} {
                set pins [get_fanin -to $port -startpoints_only]
            } else {
                set pins {}
                foreach end [get_fanout -from $port -endpoints_only] {
                    lappend pins [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
                }
            }
            foreach pin $pins {
                if {$pin eq "" || [get_property $pin direction] ne "input"} continue
                set pin_name [get_full_name $pin]
                if {![string match */CLK $pin_name]} continue
                set pin_clocks [get_property $pin clocks]
                if {[llength $pin_clocks] != 1 || [get_full_name $pin_clocks] ne $clock} continue
                if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
                dict set found $pin_name [list $interface $clock]
            }
        }
    }
}
if {![dict size $found]} {
    error "port_skew: no port register found"
}

# Mean midway arrival of each clock's port registers
proc midway {pin_name} {
    set pin [get_pins $pin_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "port_skew: $pin_name has no clock arrival"
    }
    return [expr {($late + $early) / 2.0}]
}
set arrivals [dict create]
dict for {pin_name place} $found {
    dict set arrivals $pin_name [midway $pin_name]
}

# Mean midway arrival of every register of each clock at this level. Blocks and memories are
# left out, and so are clock gates, whose clock pin is not a register's.
set sums [dict create]
set counts [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fake* $master] || $master eq "dipper_channel"} continue
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1} continue
    set clock [get_full_name $pin_clocks]
    dict incr counts $clock
    if {![dict exists $sums $clock]} {
        dict set sums $clock 0.0
    }
    dict set sums $clock [expr {[dict get $sums $clock] + [midway [get_full_name $pin]]}]
}
foreach clock [lsort -unique [lmap {interface clock patterns} $interfaces {set clock}]] {
    if {![dict exists $counts $clock]} {
        error "port_skew: clock $clock reaches no register"
    }
    puts [format "port_skew: corner %s clock %-7s mean arrival %.1f ps over %d registers" \
        $corner $clock [expr {[dict get $sums $clock] / [dict get $counts $clock]}] [dict get $counts $clock]]
}

# Report the spread of each interface against its clock's mean.
set worst_all 0.0
foreach {interface clock patterns} $interfaces {
    set mean [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
    set count 0
    set worst 0.0
    set worst_pin ""
    set low 1e9
    set high -1e9
    dict for {pin_name place} $found {
        if {[lindex $place 0] ne $interface} continue
        incr count
        set offset [expr {[dict get $arrivals $pin_name] - $mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin $pin_name
        }
    }
    if {!$count} {
        error "port_skew: interface $interface has no port register"
    }
    set worst_all [expr {max($worst_all, abs($worst))}]
    puts [format "port_skew: corner %s interface %-8s clock %-7s registers %4d mean %.1f ps offsets %.1f to %.1f ps worst %.1f ps at %s" \
        $corner $interface $clock $count $mean $low $high $worst $worst_pin]
}
set verdict [expr {$worst_all <= $window ? "PASS" : "FAIL"}]
puts [format "port_skew: corner %s worst %.1f ps, window %.1f ps, %s" $corner $worst_all $window $verdict]
if {$verdict ne "PASS"} {
    exit 1
}
