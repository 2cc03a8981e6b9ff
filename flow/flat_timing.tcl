# Flat timing across the hierarchy

set design dipper_siel
source flow/$design.cfg.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
if {$mode ni {func shift}} {
    error "flat: mode $mode is neither func nor shift"
}
if {$corner ni {SS FF}} {
    error "flat: corner $corner is neither SS nor FF"
}

# check the inputs before reading any
foreach name {MACRO_LIST FLAT_CHANNEL_NETLIST FLAT_CHANNEL_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "flat: $name names no file"
    }
}
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# Read one corner, with LVT first as in synthesis. A session with two corners loaded mixes
# their delays, so each corner has a session of its own.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# memories from the macro list, typical view only, derated by the constraints
set channel [open $::env(MACRO_LIST) r]
set macro_rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
foreach row $macro_rows {
    read_liberty [lindex [split $row "\t"] 2]
}

# Link the top on the partition's netlist, read once for its four copies. The partition's
# timing views stay out, because a view of the same name would turn the copies into leaf cells.
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $design
set copies [lmap place $block_places {lindex $place 0}]
set linked [get_cells -filter "ref_name == $block_master" *]
if {[lsort [lmap cell $linked {get_full_name $cell}]] ne [lsort $copies]} {
    error "flat: the top holds [llength $linked] copies of $block_master, not $copies"
}

# top wires, then each copy's own
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_CHANNEL_SPEF)
}

# Read the constraints after the wires, so that the port budgets refer to the register
# nearest the mean clock arrival of the routed trees.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "flat: $design in mode $mode at corner $corner, partition copies $copies"

# Give the port budgets the reference that the top has when each partition is a hardened
# block, as sign-off reads it: the register nearest the mean clock arrival of the top's own
# registers. The partitions' registers lie about 50 ps deeper in the tree at the fast corner,
# and with them in the mean the budgets would count from a later register than the top's.
proc own_reference {clock copies} {
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set inside 0
        foreach copy $copies {
            if {[string match $copy/* $name]} {
                set inside 1
            }
        }
        if {$inside} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        dict set arrivals $name [expr {($late + $early) / 2.0}]
    }
    if {![dict size $arrivals]} {
        error "flat: no register of the top's own on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set best ""
    dict for {name arrival} $arrivals {
        if {$best eq "" || abs($arrival - $mean) < $best_gap} {
            set best $name
            set best_gap [expr {abs($arrival - $mean)}]
        }
    }
    puts [format "flat: port budgets of %s count from %s, %.1f ps from the mean of %d registers of the top's own" \
        $clock $best $best_gap [dict size $arrivals]]
    return $best
}
set ::port_reference [dict create clk [own_reference clk $copies] reg_clk [own_reference reg_clk $copies]]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Count nets with loads that the files describe in part or not at all. A driver alone on its
# net (such as an unused adder output) is left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set listed 0
set announced 0
foreach line [split [string trim $annotation] "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        incr announced $count
        set kind [expr {$partial eq "" ? "none" : "partial"}]
        continue
    }
    if {![info exists kind] || ![regexp {^\s+(\S+)$} $line -> name]} {
        error "flat: unexpected line in report_parasitic_annotation: $line"
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "flat: no pin or port $name from report_parasitic_annotation"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated "$kind $name"
    }
}
if {$listed != $announced} {
    error "flat: report_parasitic_annotation announces $announced drivers and lists $listed"
}
set channel [open $out_dir/unannotated.txt w]
puts $channel [join $unannotated "\n"]
close $channel
puts "flat: [llength $unannotated] nets with loads lack some or all parasitics"

# paths, worst ten of each group
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $out_dir/hold.txt
check_setup -verbose > $out_dir/check_setup.txt

# Take every endpoint's slack, so that each copy and the top's own logic get a worst figure
# of their own. An endpoint belongs to a copy when its name begins with the copy's name.
set regions [concat $copies top]
foreach region $regions {
    foreach side {max min} {
        set worst($region,$side) ""
    }
}
foreach side {max min} {
    set violations($side) 0
}
foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    set name [get_full_name $pin]

    # Skip a cell output without loads, such as an adder's unused carry. The timer lists it
    # among the endpoints, but no check ends there.
    if {[get_property $pin direction] eq "output" && [get_ports -quiet $name] eq ""} continue
    set region top
    foreach copy $copies {
        if {[string match $copy/* $name]} {
            set region $copy
        }
    }
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst($region,$side) eq "" || $slack < $worst($region,$side)} {
            set worst($region,$side) $slack
        }
        if {$slack < 0} {
            incr violations($side)
        }
    }
}

# Stop if the endpoint walk disagrees with the timer's own worst slack and count.
foreach side {max min} {
    set expected [sta::endpoint_violation_count $side]
    if {$violations($side) != $expected} {
        error "flat: $violations($side) $side endpoints fail by the walk, $expected by the timer"
    }
    set walked [tcl::mathfunc::min {*}[lmap region $regions {
        expr {$worst($region,$side) eq "" ? 1e30 : $worst($region,$side)}}]]
    if {abs($walked - [worst_slack -$side]) > 0.05} {
        error "flat: the walk finds $walked ps as the worst $side slack, the timer [worst_slack -$side] ps"
    }
}

# write the summary that scripts/check_flat.py reads
set lines [list \
    "mode $mode" \
    "corner $corner" \
    "top_spef $::env(FLAT_TOP_SPEF)" \
    "channel_spef $::env(FLAT_CHANNEL_SPEF)" \
    "setup_wns_ps [format %.1f [worst_slack -max]]" \
    "setup_tns_ps [format %.1f [total_negative_slack -max]]" \
    "setup_violations $violations(max)" \
    "hold_wns_ps [format %.1f [worst_slack -min]]" \
    "hold_tns_ps [format %.1f [total_negative_slack -min]]" \
    "hold_violations $violations(min)" \
    "unannotated_nets [llength $unannotated]"]
foreach region $regions {
    foreach {side label} {max setup min hold} {
        if {$worst($region,$side) eq ""} {
            error "flat: $region has no constrained $label endpoint"
        }
        lappend lines "${region}_${label}_wns_ps [format %.1f $worst($region,$side)]"
    }
}
set summary [open $out_dir/summary.txt w]
foreach line $lines {
    puts $summary $line
    puts "flat: $line"
}
close $summary
