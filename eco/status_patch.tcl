# Core reset flag and layout revision 2

# STATUS (0x0003) bit 6 reads the flag u_config.core_reset_seen, which every core reset sets
# and a STATUS write with bit 6 set clears. The patch adds the flag's flop and its decode, and
# ORs the flag into read data register u_config.cmd_rdata[6] on a read of STATUS, whose bit 6
# read 0 before the change:
#
#   status_read  = cmd_valid & !cmd_write & (cmd_addr == 16'h0003)
#   status_clear = cmd_valid & cmd_write & (cmd_addr == 16'h0003) & cmd_wdata[6]
#   flag next    = !core_rst_n | (flag & !status_clear)
#   cmd_rdata[6] next = old next | (status_read & flag)
#
# The decode shares the address terms of the revision patch of release 1.1 (eco_info_zero_1 to
# _3 and eco_info_ones). The flag's flop is a plain one, clocked from the leaf of its
# neighbour u_config.refused, and is on no scan chain.
source eco/patch_cells.tcl
set patch_cells {}
set revision 2
set block [ord::get_db_block]

# find the command registers' complements and the core reset
set valid_n [patch_pin_net [patch_register u_reg_bridge.cmd_valid] QN]
set write_n [patch_pin_net [patch_register u_reg_bridge.cmd_write] QN]
set data_n [patch_pin_net [patch_register "u_reg_bridge.cmd_wdata\[6\]"] QN]
for {set bit 0} {$bit < 16} {incr bit} {
    set addr_n($bit) [patch_pin_net [patch_register "u_reg_bridge.cmd_addr\[$bit\]"] QN]
}
set core_reset [patch_pin_net [patch_register "u_core_reset_pipe.stage\[1\]"] QN]
foreach name {eco_info_zero_1 eco_info_zero_2 eco_info_zero_3 eco_info_ones} {
    set shared($name) [$block findNet $name]
    if {$shared($name) eq "NULL"} {
        error "status_patch: no net $name from the revision patch"
    }
}

# place the decode beside the read data register and the flop beside u_config.refused
set rdata [patch_register "u_config.cmd_rdata\[6\]"]
set neighbour [patch_register u_config.refused]
set decode_place [$rdata getLocation]
set flop_place [$neighbour getLocation]

# decode STATUS: address bit 1 high and bits 12:2 low
set a1 [patch_net eco_status_a1]
patch_cell eco_status_a1_inv INVx1 $decode_place [list A $addr_n(1) Y $a1]
set low [patch_net eco_status_low]
patch_cell eco_status_low_and AND4x1 $decode_place \
    [list A $addr_n(2) B $addr_n(3) C $addr_n(4) D $shared(eco_info_zero_1) Y $low]
set common [patch_net eco_status_common]
patch_cell eco_status_common_and AND3x1 $decode_place \
    [list A $a1 B $low C $shared(eco_info_zero_2) Y $common]

# decode a read: bits 15:13 low and no write, then valid and bit 0 high
set status_read [patch_net eco_status_read]
patch_cell eco_status_read_and AND3x1 $decode_place \
    [list A $common B $shared(eco_info_zero_3) C $shared(eco_info_ones) Y $status_read]

# decode a clearing write: bits 15:13 low, valid, write and data bit 6 high
set high [patch_net eco_status_high]
patch_cell eco_status_high_and AND3x1 $decode_place \
    [list A $addr_n(13) B $addr_n(14) C $addr_n(15) Y $high]
set write_one [patch_net eco_status_write_one]
patch_cell eco_status_write_nor NOR3x1 $decode_place [list A $valid_n B $write_n C $data_n Y $write_one]
set clear [patch_net eco_status_clear]
patch_cell eco_status_clear_and AND4x1 $decode_place \
    [list A $common B $high C $write_one D $shared(eco_info_ones) Y $clear]

# hold the flag, set in core reset
set flag_n [patch_net eco_status_flag_n]
set flag [patch_net eco_status_flag]
set kept [patch_net eco_status_kept]
set next [patch_net eco_status_next]
patch_cell eco_status_kept_nor NOR2x1 $flop_place [list A $flag_n B $clear Y $kept]
patch_cell eco_status_next_or OR2x2 $flop_place [list A $core_reset B $kept Y $next]
set flop [patch_cell "u_config.core_reset_seen\$_DFFE_PP_" DFFHQNx1 $flop_place \
    [list D $next QN $flag_n CLK [patch_pin_net $neighbour CLK]]]
patch_cell eco_status_flag_inv INVx1 $flop_place [list A $flag_n Y $flag]
puts "status_patch: [$flop getName] clocked from [[patch_pin_net $neighbour CLK] getName]"

# OR the flag into the read data register's next state on a read of STATUS
set old_next [patch_pin_net $rdata D]
set new_next [patch_net eco_cmd_rdata_next_6]
[$rdata findITerm D] disconnect
[$rdata findITerm D] connect $new_next
patch_cell eco_cmd_rdata_or_6 AO21x1 $decode_place [list A1 $status_read A2 $flag B $old_next Y $new_next]

# Move each revision bit to its new value by wiring the read's OR gate to the other tie cell
# of the bit's pair. No cell is added or moved for this.
for {set index 0} {$index < 4} {incr index} {
    set gate [$block findInst eco_cmd_rdata_or_[expr {$index + 8}]]
    if {$gate eq "NULL"} {
        error "status_patch: no revision OR gate for bit $index"
    }
    set value [expr {($revision >> $index) & 1}]
    set tie_net [$block findNet [expr {$value ? "eco_revision_high_$index" : "eco_revision_low_$index"}]]
    set pin [$gate findITerm A2]
    if {[[$pin getNet] getName] ne [$tie_net getName]} {
        $pin disconnect
        $pin connect $tie_net
        puts "status_patch: revision bit $index moved to [$tie_net getName]"
    }
}
global_connect
puts "status_patch: [llength $patch_cells] cells added, revision $revision"
