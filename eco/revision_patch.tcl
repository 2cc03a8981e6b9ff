# Layout revision patch

# INFO (0x0001) reads the layout revision in bits 11:8. The read data registers
# u_config.cmd_rdata[11:8] take INFO's value when a read of address 0x0001 is accepted, and
# INFO's bits 11:8 read 0 before the change, so each register's new next state is its old one
# ORed with the revision bit on such a read:
#
#   info_read = cmd_valid & !cmd_write & (cmd_addr == 16'h0001)
#   cmd_rdata[b] next = old next | (info_read & revision[b - 8])
#
# The scan flops give QN alone, so the decode reads the complements of the command registers.
set revision 1
set revision_bits {8 9 10 11}
source eco/patch_cells.tcl
set patch_cells {}

# find the command registers' complements
set valid_n [patch_pin_net [patch_register u_reg_bridge.cmd_valid] QN]
set write_n [patch_pin_net [patch_register u_reg_bridge.cmd_write] QN]
for {set bit 0} {$bit < 16} {incr bit} {
    set addr_n($bit) [patch_pin_net [patch_register "u_reg_bridge.cmd_addr\[$bit\]"] QN]
}

# place the decode at the mean place of the four read data registers
set x 0
set y 0
foreach bit $revision_bits {
    set flop($bit) [patch_register "u_config.cmd_rdata\[$bit\]"]
    lassign [$flop($bit) getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
}
set centre [list [expr {$x / 4}] [expr {$y / 4}]]

# decode a read of INFO: address bits 15:1 low and no write, address bit 0 high and valid
set high_group {}
set inputs [list $addr_n(1) $addr_n(2) $addr_n(3) $addr_n(4) $addr_n(5) $addr_n(6) $addr_n(7) $addr_n(8) \
    $addr_n(9) $addr_n(10) $addr_n(11) $addr_n(12) $addr_n(13) $addr_n(14) $addr_n(15) $write_n]
for {set group 0} {$group < 4} {incr group} {
    set out [patch_net eco_info_zero_$group]
    lassign [lrange $inputs [expr {4 * $group}] [expr {4 * $group + 3}]] a b c d
    patch_cell eco_info_zero_and_$group AND4x1 $centre [list A $a B $b C $c D $d Y $out]
    lappend high_group $out
}
set zeros [patch_net eco_info_zeros]
lassign $high_group a b c d
patch_cell eco_info_zeros_and AND4x1 $centre [list A $a B $b C $c D $d Y $zeros]
set ones [patch_net eco_info_ones]
patch_cell eco_info_ones_nor NOR2x1 $centre [list A $valid_n B $addr_n(0) Y $ones]
set info_read [patch_net eco_info_read]
patch_cell eco_info_read_and AND2x2 $centre [list A $zeros B $ones Y $info_read]

# A tie pair for each revision bit, beside its register. The bit's net takes the tie of its
# value, and the other tie stays unconnected for a metal-only change of the revision.
foreach bit $revision_bits {
    set index [expr {$bit - 8}]
    set place [$flop($bit) getLocation]
    set high_net [patch_net eco_revision_high_$index]
    set low_net [patch_net eco_revision_low_$index]
    set high [patch_cell "u_revision.g_bit\\\[$index\\\].u_tie_high" TIEHIx1 $place [list H $high_net]]
    set low [patch_cell "u_revision.g_bit\\\[$index\\\].u_tie_low" TIELOx1 $place [list L $low_net]]
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    set value [expr {($revision >> $index) & 1}]
    set bit_net [expr {$value ? $high_net : $low_net}]

    # OR the bit into the register's next state on a read of INFO
    set old_next [patch_pin_net $flop($bit) D]
    set new_next [patch_net eco_cmd_rdata_next_$bit]
    [$flop($bit) findITerm D] disconnect
    [$flop($bit) findITerm D] connect $new_next
    patch_cell eco_cmd_rdata_or_$bit AO21x1 $place [list A1 $info_read A2 $bit_net B $old_next Y $new_next]
    puts "revision_patch: cmd_rdata\[$bit\] takes revision bit $index = $value on a read of INFO"
}
puts "revision_patch: [llength $patch_cells] cells added"
