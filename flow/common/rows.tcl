# Register placement next to pins

# Fix each instance in the first of the given rows that has room under its x
# Items are pairs of an instance and the x (in database units) that it should
# be centred on. Rows are given by their y, nearest first.
# A row cut into pieces takes the instance only in the piece under its x.
proc fix_in_rows {items row_ys} {
    set block [ord::get_db_block]
    set orients {}
    set pieces {}
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        dict set orients $y [$row getOrient]
        set site [[$row getSite] getWidth]
        set row_x0 [lindex [$row getOrigin] 0]
        dict lappend pieces $y [list $row_x0 [expr {$row_x0 + [$row getSiteCount] * $site}]]
    }
    set taken {}
    foreach item [lsort -integer -index 1 $items] {
        lassign $item inst centre
        set width [[$inst getMaster] getWidth]
        set placed 0
        foreach y $row_ys {
            set under {}
            foreach piece [dict get $pieces $y] {
                lassign $piece row_x0 row_x1
                if {$row_x0 <= $centre && $centre <= $row_x1 && $row_x1 - $row_x0 >= $width} {
                    set under $piece
                }
            }
            if {![llength $under]} {
                continue
            }
            lassign $under row_x0 row_x1
            set x [expr {$row_x0 + ($centre - $width / 2 - $row_x0) / $site * $site}]
            set x [expr {min(max($x, $row_x0), $row_x1 - $width)}]
            set free 1
            if {[dict exists $taken $y]} {
                foreach span [dict get $taken $y] {
                    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                        set free 0
                        break
                    }
                }
            }
            if {$free} {
                dict lappend taken $y [list $x [expr {$x + $width}]]
                $inst setOrient [dict get $orients $y]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "no room in [llength $row_ys] rows for [$inst getName]"
        }
    }
    return [dict size $taken]
}

# Give the x centre of a pin or port shape
proc shape_centre {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}
