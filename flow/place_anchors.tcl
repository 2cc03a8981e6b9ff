# Fixed cells inside boxes

# Fix groups of cells on free sites inside given boxes. The placer's wire estimate runs
# straight through a block, so cells that serve a block's far side are put there by hand.
# Cells are matched by the start of their names, because the scan swap rebuilt the flops after
# the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $place_anchors {
    lassign $entry name box prefixes
    lassign [lmap value $box {expr {round($value * $dbu)}}] box_x0 box_y0 box_x1 box_y1
    set cells {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} {
                lappend cells $inst
                break
            }
        }
    }
    if {![llength $cells]} { error "place: anchor $name matches no cell" }

    # note the sites that taps and other placed cells already take in the box
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] <= $box_x0 || [$inst_box xMin] >= $box_x1} continue
        if {[$inst_box yMax] <= $box_y0 || [$inst_box yMin] >= $box_y1} continue
        dict lappend taken [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
    }

    # fill the rows inside the box from the bottom, a free site between cells
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $box_y0 || [$row_box yMax] > $box_y1} continue
        if {[$row_box xMax] <= $box_x0 || [$row_box xMin] >= $box_x1} continue
        lappend rows [list [$row_box yMin] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    set placed 0
    foreach item $rows {
        set row [lindex $item 1]
        set row_box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set x [expr {$origin + (max($box_x0, $origin) - $origin + $site - 1) / $site * $site}]
        set right [expr {min($box_x1, [$row_box xMax])}]
        set blocked [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]
        while {$placed < [llength $cells]} {
            set inst [lindex $cells $placed]
            set width [[$inst getMaster] getWidth]
            foreach span $blocked {
                lassign $span left_edge right_edge
                if {$x < $right_edge + $site && $x + $width + $site > $left_edge} {
                    set x [expr {$right_edge + $site}]
                }
            }
            if {$x + $width > $right} break
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width + $site}]
            incr placed
        }
    }
    if {$placed < [llength $cells]} {
        error "place: anchor $name fits $placed of [llength $cells] cells"
    }
    puts "place: $placed cells fixed in anchor $name"
}
