# OpenROAD's own design rule checker on a whole layout, as a probe
#
# Environment: DRC_DEF (the layout), DRC_MACROS (the macro list), DRC_LEF (abstracts of
# hardened blocks, may be empty), DRC_REPORT (the checker's report). The counts by rule and
# layer are printed; nothing passes or fails on them. The router's own checker is the one that
# the flow counts (flow/finish.tcl), and sign-off's drc judges the GDS.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set channel [open $::env(DRC_MACROS) r]
foreach row [lrange [split [string trim [read $channel]] "\n"] 1 end] {
    read_lef [lindex [split $row "\t"] 1]
}
close $channel
if {[info exists ::env(DRC_LEF)]} {
    foreach lef $::env(DRC_LEF) {
        read_lef $lef
    }
}
read_def $::env(DRC_DEF)
set report [file normalize $::env(DRC_REPORT)]
file delete $report
drt::check_drc -output_file $report
if {![file exists $report]} {
    error "openroad_drc: the checker wrote no report $report"
}
set channel [open $report r]
set type ""
set counts [dict create]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {[regexp {on Layer (\S+)} $line -> layer]} {
        dict incr counts "$type, $layer"
    }
}
close $channel
set total 0
foreach key [lsort [dict keys $counts]] {
    puts "openroad_drc: [dict get $counts $key] $key"
    incr total [dict get $counts $key]
}
puts "openroad_drc: $total markers in $report"
