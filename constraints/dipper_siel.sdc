# Top level constraints

source /opt/signoff/sdc.tcl

# Read the mode. The layout flow uses "layout", which is func with scan_en left free, so that
# placement and repair also see the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
    error "dipper_siel.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 714.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# reg_clk
set reg_clk_period 10000.0
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories, here and inside the partitions, have a typical view only, so they take 10% in
# place of 5%.
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Hold scan_en low in func mode, so that only functional paths are timed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Hold scan_en high in shift mode, so that only the chains are timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Port budgets count from the register nearest the mean clock arrival of this level's own
# registers. A flat reading across the partitions gives that register in port_reference,
# because there the partitions' registers, which lie deeper in the tree, would join the mean.
if {[info exists ::port_reference]} {
    set core_outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
    set reg_outside [list -clock reg_clk -reference_pin [get_pins [dict get $::port_reference reg_clk]]]
} else {
    set core_outside [at_mean_arrival clk]
    set reg_outside [at_mean_arrival reg_clk]
}
set record_ports [get_ports {rec*_tdata[*] rec*_tvalid rec*_tlast}]
set edge_ports [get_ports {edge_tdata[*] edge_tkeep[*] edge_tvalid edge_tlast}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
    set record_delay [expr {0.30 * $clk_period}]
    set edge_delay [expr {0.30 * $clk_period}]
    set register_delay [expr {0.30 * $reg_clk_period}]
} else {
    set record_delay 250.0
    set edge_delay 360.0
    set register_delay 5000.0
}
set scan_delay [expr {0.30 * $clk_period}]

# record streams
set_input_delay {*}$core_outside -max $record_delay $record_ports
set_input_delay {*}$core_outside -min 0.0 $record_ports
set_output_delay {*}$core_outside -max $record_delay [get_ports {rec*_tready}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec*_tready}]

# edge stream
set_output_delay {*}$core_outside -max $edge_delay $edge_ports
set_output_delay {*}$core_outside -min 0.0 $edge_ports
set_input_delay {*}$core_outside -max $edge_delay [get_ports edge_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports edge_tready]

# register port
set_input_delay {*}$reg_outside -max $register_delay $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_outside -max $register_delay $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# scan
set_input_delay {*}$core_outside -max $scan_delay $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# rst_n and reg_rst_n are asynchronous and each goes to a reset synchronizer of its own clock.
# Bound the wire to the synchronizer to one core period and drop its hold check.
set_max_delay 714.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register port's request and acknowledge cross between reg_clk and clk through two-flop
# synchronizers, and the handshake holds address, data and read data until the other side has
# seen them. Bound every crossing to one core period, so that held data settles before the
# synchronized request or acknowledge can use it, and drop the hold checks across the clocks.
set_max_delay 714.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 714.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
