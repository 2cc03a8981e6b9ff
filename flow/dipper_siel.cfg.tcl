# Top level settings

# constraints and barred cells
set sdc_file constraints/dipper_siel.sdc
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# hardened blocks and where their views are written
set block_master dipper_channel
set block_views [list $block_master build/dipper_channel/views]
set block_lef build/dipper_channel/views/$block_master.lef
set block_size 197.1

# floorplan: grids. A block goes on a multiple of 0.432 um in x, so that its M5 pins fall on
# the top's M5 tracks and its edges on the site grid, and on the row grid in y.
set site_width 0.054
set row_height 0.27
set block_x_grid 0.432
set core_margin 1.08

# Floorplan: the L outline, derived in doc/floorplan.rst. Channels between blocks are at most
# 12 um, the register port's wires run down a channel west of chan0, and chan3 and the
# top logic share the west arm.
set max_channel 12.0
set west_channel 10.0
set bottom_strip 18.9
set notch_gap 2.16
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
set block_pitch_x [snap_down [expr {$block_size + $max_channel}] $block_x_grid]
set north_y [snap_down [expr {$bottom_strip + $block_size + $max_channel}] $row_height]
set north_x0 [snap_up [expr {$core_margin + $west_channel}] $block_x_grid]
set die_width [expr {$north_x0 + 2 * $block_pitch_x + $block_size + $core_margin}]
set die_width [expr {2 * $core_margin + [snap_up [expr {$die_width - 2 * $core_margin}] $site_width]}]
set die_height [expr {$north_y + $block_size + $core_margin}]
set notch_x [snap_down [expr {$die_width / 2}] $site_width]
set notch_y [snap_down [expr {$die_height / 2}] $row_height]
set west_x [snap_down [expr {$notch_x - $notch_gap - $block_size}] $block_x_grid]

# floorplan: the four partitions by instance, all R0 so that their pins face south
set block_places [list \
    [list u_chan0 $north_x0 $north_y] \
    [list u_chan1 [expr {$north_x0 + $block_pitch_x}] $north_y] \
    [list u_chan2 [expr {$north_x0 + 2 * $block_pitch_x}] $north_y] \
    [list u_chan3 $west_x $bottom_strip]]

# Floorplan: the result queue's register files in two columns of four near the west edge,
# both MY so that every file's pins face east into the logic. A 15.12 um channel between the
# columns takes the west column's wiring, as in the partition.
set queue_master fakeregfile_128x64
set queue_width 8.36
set queue_height 33.6
set queue_channel 15.12

# Start the west column at 8.964 um, where the rows beside both columns begin and end between
# two M5 strap pairs. A row that ends under a pair loses the pair's rail vias.
set queue_x0 8.964

# Start the columns on a multiple of 2.16 um, the least common multiple of the row height and
# M4's 48 nm track pitch. The register files' M4 pins then lie on tracks, which the router
# needs to reach them, and each file still starts on a row edge.
set queue_y_grid 2.16
set queue_y0 [snap_up [expr {($north_y - 4 * $queue_height) / 2}] $queue_y_grid]
set queue_columns [list \
    [list $queue_x0 MY] \
    [list [expr {$queue_x0 + $queue_width + $queue_channel}] MY]]
set queue_per_column 4

# M5 strip kept free along each column's pin edge, inside and outside the file, in um
set queue_pin_strip_inside 0.1
set queue_pin_strip_outside 0.25

# Floorplan: ports by interface and edge. Each entry gives the ports, the edge (top, bottom,
# left and right of the bounding box, or the notch's edges notch_north and notch_west) and the
# stretch along it in um. The partition's clk, rst_n and scan pins lie 92 to 105 um from its
# west edge, its record pins 105 to 187 um and its link pins about 90 um.
set chan_scan_west 92.0
set chan_scan_east 105.0
set chan_rec_west 105.0
set chan_rec_east 187.0
set pin_layer_vertical M5
set pin_layer_horizontal M4
set west_top [expr {$north_y - 2.0}]
set pin_regions [list \
    [list {reg_*} top 1.0 [expr {$north_x0 - 1.0}]] \
    [list {clk} top [expr {$north_x0 + $block_size + 2.0}] [expr {$north_x0 + $block_pitch_x - 2.0}]] \
    [list {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_out[7] scan_out[6] scan_out[5] scan_out[4]} \
        top [expr {$north_x0 + $block_pitch_x + $block_size + 2.0}] [expr {$north_x0 + 2 * $block_pitch_x - 2.0}]] \
    [list {scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_out[11] scan_out[10] scan_out[9] scan_out[8]
           scan_in[19] scan_out[19]} \
        right [expr {$notch_y + 2.0}] [expr {$north_y - 2.0}]] \
    [list {scan_in[3] scan_in[2] scan_in[1] scan_in[0] scan_out[3] scan_out[2] scan_out[1] scan_out[0]} \
        left [expr {$west_top - 14.0}] $west_top] \
    [list {edge_*} left 30.0 [expr {$west_top - 32.0}]] \
    [list {scan_in[16] scan_out[16]} left [expr {$west_top - 30.0}] [expr {$west_top - 20.0}]] \
    [list {rst_n scan_en} left 10.0 20.0] \
    [list {scan_in[17] scan_out[17]} bottom 20.0 [expr {$west_x - 10.0}]] \
    [list {scan_in[18] scan_out[18]} bottom [expr {$west_x + $chan_scan_east + 10.0}] [expr {$notch_x - 10.0}]] \
    [list {scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_out[15] scan_out[14] scan_out[13] scan_out[12]} \
        bottom [expr {$west_x + $chan_scan_west}] [expr {$west_x + $chan_scan_east}]] \
    [list {rec3_*} notch_west 1.0 [expr {$bottom_strip - 1.0}]] \
    [list {rec0_*} notch_north [expr {$notch_x + 1.0}] [expr {$notch_x + 21.0}]] \
    [list {rec1_*} notch_north [expr {$notch_x + 23.0}] [expr {$north_x0 + $block_pitch_x + $chan_rec_east}]] \
    [list {rec2_*} notch_north [expr {$north_x0 + 2 * $block_pitch_x + $chan_rec_west}] \
        [expr {$north_x0 + 2 * $block_pitch_x + $chan_rec_east}]]]

# grid: rails, M5 and M6 straps as in the partition, M7 straps down to the partitions' M6
# supply pins, and an M8 and M9 mesh for the bumps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08
set block_halo 1.08
set memory_grid_halo 0.54
set memory_strap_offset 1.0
set rail_width 0.018
set strap_pitch 5.4
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_offset 2.0

# M7 and M8 straps much denser than the bump pitch, because the sign-off drop analysis feeds
# each partition's whole current into its M6 supply pins at the partition's centre line. With
# M7 every 10.8 um and M8 every 40 um that current ran up to 100 um along the thin M7 straps and
# the partitions' M6 pins, and dropped 36 mV. M8 stays on an 8 um pitch, one fifth of the bump
# pitch, so that every bump row of either rail lies on an M8 strap of its own rail. M8 at 2 um
# would meet the kit's maximum width exactly, so it is drawn at 1.92 um.
set m7_strap_pitch 5.4
set m8_strap_width 1.92
set m8_strap_pitch 8.0
set m8_strap_offset 2.0

# M9 straps and bumps on a 40 um pitch for each rail
set mesh_width 1.6
set mesh_pitch 40.0
set mesh_offset 10.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Scan: the top's own flops in four chains on ports 16 to 19. Synchronizer first stages stay
# out of every chain. The reg_clk flops are spliced into the first chain between two lockup
# latches, so that the chain's ports stay on clk.
set scan_chains 4
set scan_first_chain 16
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# The STATUS bit 6 flag came in by the ECO of release 1.2, after stitching, and stays out of
# the chains with the spare flops.
set scan_exclude {*_sync.stage1* spare_* u_config.core_reset_seen*}
set scan_splice_clock reg_clk
set scan_lockup_master DLLx1_ASAP7_75t_R

# Cut each chain's loop next to its ports. The strips here are long and their ports lie at
# one end, so the ends of an uncut snake would lie up to 500 um from the ports.
set scan_loops_at_ports 1

# Stitch the chains on legalized places.
set scan_stitch_legal 1

# Take the flops of the strip below chan3 into the westmost chain, which reaches them along
# the south edge. In a strip by x they would share a chain with the corridor's flops, and a
# link between the two must go round chan3, about 400 um, which the scan input's setup at
# 714 ps can't take.
set scan_first_boxes [list [list 0.0 0.0 $notch_x [expr {$bottom_strip - $block_halo}]]]

# Buffer every chain link longer than 40 um at its driver, since the repair of a long link
# that shares the driver's output net strings the near functional loads behind its buffers.
set scan_hop_limit 40.0
set scan_hop_master BUFx2_ASAP7_75t_R

# Placement: chan3's configuration link pipes are fixed in the strip below it, beside its
# link pins. The placer's wire estimate runs straight through a partition and would put them in
# the corridor north of chan3, about 200 um of detour from the pins.
set chan_link_pins 90.0
set chan3_link_x [expr {$west_x + $chan_link_pins}]
set place_anchors [list [list chan3_link \
    [list [expr {$chan3_link_x - 12.0}] $core_margin [expr {$chan3_link_x + 12.0}] [expr {$bottom_strip - $block_halo}]] \
    {g_channel[3].u_tx_pipe. g_channel[3].u_rx_pipe.}]]

# placement
set place_density 0.60
set routing_layers M1-M7

# Clock tree: LVT buffers on estimated M5 wires. The register files' clock pins are hung on
# the register tree after it is built, as in the partition. The partitions' clock pins stay
# sinks of the tree, which reads their insertion delay from the partition's timing view.
set cts_wire_layer M5
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 25.0
set cts_macro_masters [list $queue_master]
set cts_macro_clock_pins {rclk wclk}

# Each register file's rclk and wclk pins take 25 fF each, as much as 40 register clock pins.
# Hung on a register leaf, two files took a leaf to 122 ps of slew at the typical corner, so
# each file gets a leaf buffer of its own beside the leaf that it would join.
set cts_macro_own_leaf 1

# The output stream's registers sit behind two clock gates, whose branches the tree builder
# left up to 80 ps behind the mean arrival of clk, which eats the output budget and breaks
# the 35.7 ps window of port registers. Each gate's clock input moves up the tree.
set cts_port_gates {u_output.u_skid.u_main_gate.u_icg clk u_output.u_skid.u_skid_gate.u_icg clk}

# The main gate's enable comes from edge_tready, whose budget leaves 354 ps, and the gate now
# takes its clock about 80 ps before its registers. The SLVT gate's enable setup is 14 ps
# shorter than the LVT one's, and it does not count in the repair, which leaves clock cells alone.
set cts_port_gate_master ICGx8DC_ASAP7_75t_SL

# Port registers of clk more than 10 ps from the level's mean arrival move to a leaf
# within 30 um whose registers lie nearer it. Sign-off allows 35.7 ps, and routing moved the
# last of them, in the merge, up to 13 ps further from that mean than the tree's estimate.
set cts_port_skew_aim [list clk 10.0 30.0 {clk reg_clk rst_n reg_rst_n scan_en test_mode}]

# Leaves whose port registers of clk lie more than 20 ps behind the level's mean after
# the tree move up the tree. In the merge, every leaf within 60 um lay about 50 ps behind it
# once routed, so no register had a nearer leaf to move to.
set cts_lift_lateness [list clk 20.0 {clk reg_clk rst_n reg_rst_n scan_en test_mode}]

# Port registers of clk more than 12 ps before the level's mean after the tree hang on one or
# two buffers fed from their leaf. The record slices' leaves and the output stream's came out of
# the tree 17 to 40 ps before that mean at the slow corner, once routed.
set cts_port_delay_aim [list clk 12.0 {clk reg_clk rst_n reg_rst_n scan_en test_mode}]

# Global-route repair may take SLVT. Afterwards the SLVT cells with the most setup slack go back
# to LVT until SLVT is 26.5% of the cells, since that repair alone left 33% of the top SLVT.
set slvt_limit 26.5
set slvt_recover_slack 25.0
set slvt_recover_batch 600

# Timing repair after the tree, both corners. Repair takes no SLVT cell at the top, because
# with SLVT free it swapped 28,000 cells and left 37% of them SLVT, against the 28% limit.
set repair_dont_use {*_ASAP7_75t_SL}
set setup_margin 5.0
set hold_margin 8.0

# Routing: signals on M2 to M7, since the partitions use M1 to M6 under their outline and
# M8 and M9 carry the bump mesh. Clocks from M4.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set layer_adjustments {}

# ECOs on the routed top: the router's last markers and slew and capacitance repair in mode
# layout, then setup and hold repair in mode func, with the margins below. Finish from the
# last one's database.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 20.0
set eco_port_buffer BUFx2_ASAP7_75t_R

# Port registers of clk more than 25 ps from the level's mean arrival after routing
# move to a leaf within 30 um whose registers lie nearer it, on the extracted wires. The move at
# the tree works on estimates, and routing left some of them up to 57 ps from the mean.
set eco_port_skew_aim [list clk 25.0 30.0 {clk reg_clk rst_n reg_rst_n scan_en test_mode}]

# Port registers of clk more than 20 ps behind that mean on the routed wires get a leaf buffer
# of their own, fed higher up their branch, in the electrical ECO and again in the timing ECO.
# Measured against the port registers' own mean, this rule once moved the output stream's four
# control registers to 40 ps before the level's mean at the slow corner.
set eco_port_branch_aim [list clk 20.0 {clk reg_clk rst_n reg_rst_n scan_en test_mode}]

# Port registers of clk more than 20 ps before that mean on the routed wires get a later leaf
# buffer of their own, fed from their leaf, in both ECOs.
set eco_port_delay_aim [list clk 20.0 {clk reg_clk rst_n reg_rst_n scan_en test_mode}]
set eco_hold_margin 4.0

# finish: fill of each threshold voltage
set filler_masters {}
foreach vt {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO of release 1.1: spare clusters beside the merge, the result queue, the deskew, the
# register port and each record slice, about 1% of the top's cells. Their flops hang on
# leaves that drive no port register.
set spare_sites {
    {merge {u_merge.*}}
    {queue {u_queue.*}}
    {deskew {u_merge.g_input\[*\].u_deskew.*}}
    {reg_port {u_reg_port.*}}
    {slice0 {g_channel\[0\].u_rec_slice.*}}
    {slice1 {g_channel\[1\].u_rec_slice.*}}
    {slice2 {g_channel\[2\].u_rec_slice.*}}
    {slice3 {g_channel\[3\].u_rec_slice.*}}
}
set spare_share 0.01
set spare_clock_exclude {clk reg_clk rst_n reg_rst_n scan_en test_mode}

# The ECO's timing round repairs hold misses alone. A margin just below zero keeps the repair
# from padding the ends that already meet hold, which at zero took 580 buffers in the
# partition for no miss.
set eco_round_hold_margin -0.001

# Release 1.2 finishes from its ECO's timing round on the release 1.1 layout.
set finish_stage 13_eco_timing
