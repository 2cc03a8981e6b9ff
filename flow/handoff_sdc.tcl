# Hand-off constraints of one mode

source flow/corners.tcl
set mode $::env(SIGNOFF_MODE)
set sdc_out $::env(HANDOFF_SDC)
if {$mode ni {func shift}} {
    error "handoff: mode $mode is neither func nor shift"
}

# Read the constraints behind the clock tree and on the extracted wires, as the finish stage
# does, so that every port budget keeps the reference pin that the flow timed with.
read_db $out_dir/final.odb
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
puts [format "handoff: %s mode %s, slow setup %.1f ps hold %.1f ps, fast setup %.1f ps hold %.1f ps" \
    $design $mode [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
    [worst_slack -max -corner fast] [worst_slack -min -corner fast]]

# Write the constraints as the timer holds them. scripts/clean_sdc.tcl then drops the timer's
# header and checks them.
write_sdc -no_timestamp -digits 4 $sdc_out
puts "handoff: wrote $sdc_out"
