# Channel partition settings

# constraints and barred cells
set sdc_file constraints/dipper_channel.sdc
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# floorplan: outline, derived in doc/floorplan.rst. The core stands 1.08 um inside the die, so
# that only the M6 straps become supply pins.
set die_width 197.1
set die_height 197.1
set core_margin 1.08

# floorplan: record store banks, two columns of two on each side, raised above the port band
set bank_master fakeram_256x64
set bank_width 16.72
# The floorplan stacks the banks of a column at this pitch, the 42.0 um bank and a gap of
# two M4 tracks (0.096 um), because the banks' M4 obstructions count as wide metal and need
# 0.072 um between them and from the next bank's pins.
set bank_height 42.096
# Each memory stands so that its M4 pins fall on the M4 tracks (offset 0.012 um, pitch 0.048
# um), because the router finds no way into a pin between tracks. That raises the banks
# 0.024 um above the 16.2 um band and lowers the coefficient memories 0.036 um from the edge.
set port_band 16.224
set bank_channel 15.12
set bank_columns [list \
    [list $core_margin MY] \
    [list [expr {$core_margin + $bank_width + $bank_channel}] MY] \
    [list [expr {$die_width - $core_margin - 2 * $bank_width - $bank_channel}] R0] \
    [list [expr {$die_width - $core_margin - $bank_width}] R0]]
set banks_per_column 2

# floorplan: coefficient memories along the north edge, lanes 0 and 2 in the corners facing
# inward, lane 1 in the middle facing west
set coef_master fakeram7_64x256
set coef_width 33.25
set coef_height 46.8
set coef_y [expr {$die_height - $core_margin - $coef_height - 0.036}]
set coef_places [list \
    [list $core_margin $coef_y MY] \
    [list [expr {($die_width - $coef_width) / 2}] $coef_y R0] \
    [list [expr {$die_width - $core_margin - $coef_width}] $coef_y R0]]

# Keep the global placer out of a 20 um channel in front of each coefficient memory, because
# its 521 pins need the tracks. The channel is a soft blockage, so taps and legalized cells may stay.
set coef_channel 20.0

# floorplan: ports on the south edge, edge stream and link to the west, record stream to the east
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_regions [list \
    [list {edge_* cfg_*} 10.0 92.0] \
    [list {clk rst_n scan_*} 92.0 105.0] \
    [list {rec_*} 105.0 187.0]]

# grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08
set rail_width 0.018

# Cell straps on M5 every 2.16 um, because the M1 and M2 rails carry most of the drop. At
# 5.4 um the rails beside the banks were fed from one end over up to 5 um, and the clock buffers
# there dropped 0.8%. The straps stay 0.12 um wide: with 0.216 um straps the grid generator
# joined the memories' 0.096 um M4 supply pins by a via whose M4 pad took the pins' full
# height, an even multiple of the M4 minimum width, which the kit's rule M4.W.3 forbids.
set m5_strap_pitch 2.16
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.3
set m6_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513

# grid: memory straps at half the M6 pitch, which halves the drop inside each memory
set memory_grid_halo 0.54
set memory_strap_pitch 2.7
set memory_strap_width 0.12
set memory_strap_offset 1.0

# scan
set scan_chains 4
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {spare_*}

# placement
set place_density 0.70
set routing_layers M1-M6

# clock tree: LVT buffers on estimated M5 wires, skew bound below the ports' 30 ps window
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_skew 25.0
set cts_macro_masters [list $bank_master $coef_master]
set cts_macro_clock_pins {clk}

# Each memory gets a leaf buffer of its own beside the leaf that it would join. Hung on a
# register leaf, a coefficient memory's clock pin took that leaf to 61.7 ps of slew at the
# typical corner, against 60 ps.
set cts_macro_own_leaf 1

# Timing repair after the tree, both corners. The hold margin covers the 4 to 6 ps by which
# flat timing at the top reads hold inside a block worse than the block alone.
set setup_margin 5.0
set hold_margin 8.0

# Timing ECO on the routed partition, then finish from its database. With the 2.16 um M5
# straps, routing left one end at -1.1 ps of hold at the fast corner.
set eco_timing_from 8_detail_route
set eco_setup_margin 5.0
set eco_hold_margin 4.0

# Routing: M2 to M6, clocks from M4. The kit's 25% cut of global routing capacity is eased
# to 10% on M6, because without that a few gcells along the west pin edge of the east banks
# ran one M6 track over the cut capacity, though their tracks were free.
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25
set layer_adjustments {M6 0.10}

# finish: fill of each threshold voltage, since a gap takes the implant of its neighbours
set filler_masters {}
foreach vt {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO: spare clusters beside each lane, the window fetch, the detect and the formatter, about
# 1% of the cells. Their flops hang on leaves that drive no port register.
set spare_sites {
    {lane0 {g_lane\[0\].u_lane.*}}
    {lane1 {g_lane\[1\].u_lane.*}}
    {lane2 {g_lane\[2\].u_lane.*}}
    {fetch {u_fetch.*}}
    {detect {u_detect.*}}
    {format {u_format.*}}
}
set spare_share 0.01
set spare_clock_exclude {clk rst_n scan_en}

# The ECO's timing round repairs hold misses alone. A margin just below zero keeps the repair
# from padding the ends that already meet hold, which at zero took 580 buffers in the
# partition for no miss.
set eco_round_hold_margin -0.001

# Release 1.1 finishes from the ECO's timing round on the release 1.0 layout.
set finish_stage 11_eco_timing
