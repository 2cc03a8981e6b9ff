# Channel partition constraints

source /opt/signoff/sdc.tcl

# Read the mode. The layout flow uses "layout", which is func with scan_en left free, so that
# placement and repair also see the shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift layout}} {
    error "dipper_channel.sdc: unknown mode $mode"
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

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take 10% in place of 5%.
foreach memory {fakeram_256x64 fakeram7_64x256} {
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

# port budget
set outside [at_mean_arrival clk]
set port_delay [expr {0.40 * $clk_period}]

# record stream
set_input_delay {*}$outside -max $port_delay [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_output_delay {*}$outside -max $port_delay [get_ports rec_tready]
set_output_delay {*}$outside -min 0.0 [get_ports rec_tready]

# edge stream
set_output_delay {*}$outside -max $port_delay [get_ports {edge_tdata[*] edge_tuser[*] edge_tvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {edge_tdata[*] edge_tuser[*] edge_tvalid}]
set_input_delay {*}$outside -max $port_delay [get_ports edge_tready]
set_input_delay {*}$outside -min 0.0 [get_ports edge_tready]

# configuration link and reset
set_input_delay {*}$outside -max $port_delay [get_ports {cfg_valid cfg_data[*] rst_n}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_data[*] rst_n}]
set_output_delay {*}$outside -max $port_delay [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rvalid cfg_rdata[*]}]

# scan
set_input_delay {*}$outside -max $port_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
