# Placed timing and area report

if {![info exists out_dir]} {
    source flow/setup.tcl
    load_stage 5_detail_place
}
set report_dir $out_dir/reports
if {[info exists ::env(FLOW_REPORT_DIR)]} {
    set report_dir $::env(FLOW_REPORT_DIR)
}
file mkdir $report_dir
estimate_parasitics -placement

# timing at the slow corner, ideal clocks
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt
check_setup -verbose > $report_dir/place_check_setup.txt

# count cells by threshold voltage, since SLVT is held to 28% of them
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAP* [[$inst getMaster] getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set cell_total [tcl::mathop::+ {*}[dict values $counts]]

# summary
set summary [open $report_dir/place_summary.txt w]
foreach line [list \
    "mode $::env(SIGNOFF_MODE)" \
    "setup_wns_ps [format %.1f [worst_slack -max]]" \
    "setup_tns_ps [format %.1f [total_negative_slack -max]]" \
    "hold_wns_ps [format %.1f [worst_slack -min]]" \
    "hold_tns_ps [format %.1f [total_negative_slack -min]]" \
    "cells $cell_total" \
    "slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $cell_total}]]" \
    "lvt_pct [format %.1f [expr {100.0 * [dict get $counts L] / $cell_total}]]"] {
    puts $summary $line
    puts "report: $line"
}
close $summary
report_design_area
report_design_area >> $report_dir/place_summary.txt
report_clock_min_period
puts "report: written to $report_dir"
