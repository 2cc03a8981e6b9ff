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
set bank_height 42.0
set port_band 16.2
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
set coef_y [expr {$die_height - $core_margin - $coef_height}]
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

# scan
set scan_chains 4
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {}

# placement
set place_density 0.70
set routing_layers M1-M6
