# Floorplan

source flow/setup.tcl

# read the netlist with the kit and the memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach row $macro_rows {
    read_lef [lindex [split $row "\t"] 1]
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use

# outline and rows
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

# place the record store banks, bottom to top in each column
set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $bank_master"] {get_full_name $cell}]]
set expected [expr {[llength $bank_columns] * $banks_per_column}]
if {[llength $banks] != $expected} {
    error "floorplan: found [llength $banks] $bank_master, expected $expected"
}
set index 0
foreach column $bank_columns {
    lassign $column x orientation
    set x [format %.3f $x]
    for {set row 0} {$row < $banks_per_column} {incr row} {
        set name [lindex $banks $index]
        set y [format %.3f [expr {$port_band + $row * $bank_height}]]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        puts "floorplan: $name at $x $y $orientation"
        incr index
    }
}

# place the coefficient memories, one a lane
set coefs [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $coef_master"] {get_full_name $cell}]]
if {[llength $coefs] > [llength $coef_places]} {
    error "floorplan: [llength $coefs] $coef_master but places for [llength $coef_places]"
}
foreach name $coefs place [lrange $coef_places 0 [expr {[llength $coefs] - 1}]] {
    lassign $place x y orientation
    set x [format %.3f $x]
    set y [format %.3f $y]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts "floorplan: $name at $x $y $orientation"

    # keep a routing channel in front of the pins
    if {$orientation eq "R0"} {
        set left [expr {$x - $coef_channel}]
        set right $x
    } else {
        set left [expr {$x + $coef_width}]
        set right [expr {$left + $coef_channel}]
    }
    create_blockage -region [list $left $y $right [expr {$y + $coef_height}]] -soft
}

# place the ports on the south edge by interface
foreach region $pin_regions {
    lassign $region patterns start end
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region bottom:$start-$end
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 1_floorplan
