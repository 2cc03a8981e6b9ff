# Read-back timing of the hand-off views

set handoff $::env(CHECK_HANDOFF)
set corner $::env(CHECK_CORNER)
set flow_log $::env(CHECK_FLOW_LOG)
set flow_summary $::env(CHECK_FLOW_SUMMARY)
set flat_dir [expr {[info exists ::env(CHECK_FLAT)] ? $::env(CHECK_FLAT) : ""}]
set bound 5.0
set top dipper_siel
set block dipper_channel
set platform $::env(FLOW_HOME)/platforms/asap7
if {$corner ni {SS FF}} {
    puts "check_views: FAIL corner $corner is neither SS nor FF"
    exit 1
}
set scene [dict get {SS slow FF fast} $corner]
puts "check_views: $top from $handoff at $corner, bound $bound ps"

set failures 0
proc fail {message} {
    puts "check_views: FAIL $message"
    incr ::failures
}
proc stop {message} {
    puts "check_views: FAIL $message"
    exit 1
}
proc read_text {path} {
    if {![file isfile $path]} {
        stop "no file $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Check both folders against their manifests before reading any view.
foreach level [list $block $top] {
    if {[catch {exec python3 scripts/manifest.py check $handoff/$level 2>@1} output]} {
        puts $output
        stop "$handoff/$level does not match its manifest"
    }
    puts $output
}

# The flow's figures at this corner: the finish stage's line, and the summary's worst of both
# corners, which must be one of them.
set flow_lines [regexp -all -inline -line {^flow: final (slow|fast) setup (\S+) ps tns \S+ ps hold (\S+) ps tns \S+ ps$} [read_text $flow_log]]
set flow {}
foreach {line side setup hold} $flow_lines {
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        stop "unparsed line in $flow_log: $line"
    }
    dict set flow $side [list $setup $hold]
}
if {[llength $flow_lines] != 8 || [dict size $flow] != 2} {
    stop "$flow_log has [expr {[llength $flow_lines] / 4}] final timing lines, not one for each of slow and fast"
}
set summary {}
foreach line [split [string trim [read_text $flow_summary]] "\n"] {
    if {[regexp {^(setup_wns_ps|hold_wns_ps) (-?[0-9.]+)$} $line -> key value]} {
        dict set summary $key $value
    }
}
foreach {key index} {setup_wns_ps 0 hold_wns_ps 1} {
    if {![dict exists $summary $key]} {
        stop "$flow_summary has no $key"
    }
    set worst [tcl::mathfunc::min [lindex [dict get $flow slow] $index] [lindex [dict get $flow fast] $index]]
    if {abs([dict get $summary $key] - $worst) > 0.05} {
        stop "$flow_summary gives $key [dict get $summary $key], the log's worst is $worst"
    }
}
lassign [dict get $flow $scene] flow_setup flow_hold
puts "check_views: flow $scene setup $flow_setup ps hold $flow_hold ps ($flow_log)"

# abstracts: technology, cells, memories and the partition
set channel [open $::env(MACRO_LIST) r]
set macro_rows [lrange [split [string trim [read $channel]] "\n"] 1 end]
close $channel
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach row $macro_rows {
    read_lef [lindex [split $row "\t"] 1]
}
read_lef $handoff/$block/$block.lef

# timing models of this corner alone, with LVT first as in the flow
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach row $macro_rows {
    read_liberty [lindex [split $row "\t"] 2]
}
read_liberty $handoff/$block/${block}_$scene.lib

# the top's netlist, wires and constraints of mode func
read_verilog $handoff/$top/$top.v
link_design $top
set copies [get_cells -filter "ref_name == $block" *]
if {[llength $copies] != 4} {
    fail "the netlist holds [llength $copies] copies of $block, not 4"
}
read_spef $handoff/$top/$top.spef
read_sdc $handoff/$top/${top}_func.sdc

# Every net with loads must have wires from the SPEF. A driver alone on its net, such as an
# unused adder output, is left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set listed 0
set announced 0
foreach line [split [string trim $annotation] "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        incr announced $count
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        stop "unparsed line of the parasitic annotation report: $line"
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        stop "no pin or port $name from the parasitic annotation report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
if {$listed != $announced} {
    stop "the parasitic annotation report announces $announced drivers and lists $listed"
}
if {[llength $missing]} {
    fail "[llength $missing] drivers with loads lack wires in the SPEF, first [lrange $missing 0 4]"
} else {
    puts "check_views: every driver with loads has wires ($announced drivers alone on their nets)"
}

# Print the clock arrival at each register that a port budget refers to, which the chip must
# match at the registers on the other side of the port.
set references {}
foreach line [split [read_text $handoff/$top/${top}_func.sdc] "\n"] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
        dict set references $pin $clock
    }
}
if {![dict size $references]} {
    fail "no port delay in ${top}_func.sdc refers to a register"
}
dict for {pin clock} $references {
    set scratch [file tempfile scratch_name]
    close $scratch
    sta::redirect_file_begin $scratch_name
    report_arrival -digits 1 [get_pins $pin]
    sta::redirect_file_end
    set arrival [read_text $scratch_name]
    file delete $scratch_name
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $arrival -> early late]} {
        fail "unparsed clock arrival at $pin"
        continue
    }
    puts [format "check_views: %s port registers' reference %s, clock arrival %.1f to %.1f ps" $clock $pin $early $late]
}

# whole design against the flow
set view_setup [worst_slack -max]
set view_hold [worst_slack -min]
foreach {label views reference} [list setup $view_setup $flow_setup hold $view_hold $flow_hold] {
    set difference [expr {$views - $reference}]
    set line [format "%s %-5s views %7.1f ps  flow %7.1f ps  difference %+5.1f ps" $corner $label $views $reference $difference]
    if {abs($difference) > $bound} {
        fail "$line, beyond $bound ps"
    } else {
        puts "check_views: ok   $line"
    }
}

# The top's own endpoints against flat timing, where a flat run of this corner was made on
# the hand-off's wires and is not older than them.
set flat_summary $flat_dir/func_[string tolower $corner]/summary.txt
if {$flat_dir ne "" && [file isfile $flat_summary]} {
    set flat_text [read_text $flat_summary]
    if {![regexp -line {^top_spef (\S+)$} $flat_text -> flat_spef] || ![file isfile $flat_spef]} {
        stop "$flat_summary names no top SPEF that exists"
    }
    set same_wires [expr {[lindex [exec sha256sum $flat_spef] 0] eq [lindex [exec sha256sum $handoff/$top/$top.spef] 0]}]
    if {!$same_wires || [file mtime $flat_summary] < [file mtime $flat_spef]} {
        fail "$flat_summary was not made on the hand-off's wires or is older than $flat_spef: run make flat-timing first"
    } else {
        set flat {}
        foreach line [split [string trim $flat_text] "\n"] {
            if {[regexp {^(top_setup_wns_ps|top_hold_wns_ps) (-?[0-9.]+)$} $line -> key value]} {
                dict set flat $key $value
            }
        }
        foreach side {max min} {
            set own_worst($side) ""
        }
        foreach endpoint [sta::endpoints] {
            if {[catch {$endpoint pin} pin]} {
                set pin $endpoint
            }
            set name [get_full_name $pin]
            if {[get_property $pin direction] eq "output" && [get_ports -quiet $name] eq ""} continue
            if {[regexp {^u_chan\d+/} $name]} continue
            foreach side {max min} {
                set slack [get_property $pin slack_$side]
                if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                if {$own_worst($side) eq "" || $slack < $own_worst($side)} {
                    set own_worst($side) $slack
                }
            }
        }
        foreach {label side key} {setup max top_setup_wns_ps hold min top_hold_wns_ps} {
            if {![dict exists $flat $key] || $own_worst($side) eq ""} {
                fail "no $label figure of the top's own endpoints from $flat_summary or the views"
                continue
            }
            set difference [expr {$own_worst($side) - [dict get $flat $key]}]
            set line [format "%s %-5s top's own endpoints, views %7.1f ps  flat %7.1f ps  difference %+5.1f ps" \
                $corner $label $own_worst($side) [dict get $flat $key] $difference]
            if {abs($difference) > $bound} {
                fail "$line, beyond $bound ps"
            } else {
                puts "check_views: ok   $line"
            }
        }
    }
} else {
    puts "check_views: no flat timing summary at $flat_summary, compared with the flow alone"
}

if {$failures} {
    puts "check_views: $failures checks failed at $corner"
    exit 1
}
puts "check_views: PASS at $corner"
