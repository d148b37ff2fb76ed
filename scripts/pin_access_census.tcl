# PINS MET BEYOND A GLOBAL-ROUTING CELL LINE (a census, not a check)
# CENSUS_ODB=FILE [OUT=FILE] [PIN=NAME] openroad -no_init -exit scripts/pin_access_census.tcl
#
# The final revision's released post-route ECO stopped with DRT-1231 (a pin without
# access point) on a net that it had not touched. Run r19 read the pin
# (u_queue_manager.row_entry[1][484]_reg/SI): its M2 shape crosses the line between two
# global-routing cells by 2 nm, its only access point lies on the other side, and the
# stored wire meets the shape at that line. This census counts the pins of routed nets in
# the same geometry: a pin shape that crosses a cell line, every preferred access point
# of the pin on one side of it, and a wire of the net (segments with their extensions,
# and the vias' own shapes) on the shape's layer that overlaps the shape only on the
# other side, and those met on both sides of the line. With REACH (database units) it
# lists the pins of the second kind that lie within that distance of a net without wires,
# which a detailed route would draw. It reads and changes nothing else. Run r21 gives
# what it found on the released ECO's database and why it serves as no pre-check.

# The corner of a master's box placed with ORIENT at ORIGIN (standard-cell orientations)
proc pa_point {orient ox oy x y} {
    switch $orient {
        R0 { return [list [expr {$ox + $x}] [expr {$oy + $y}]] }
        MX { return [list [expr {$ox + $x}] [expr {$oy - $y}]] }
        MY { return [list [expr {$ox - $x}] [expr {$oy + $y}]] }
        R180 { return [list [expr {$ox - $x}] [expr {$oy - $y}]] }
        default { utl::error FLW 90 "pin access census: orientation $orient not handled" }
    }
}

proc pa_box {orient ox oy box} {
    lassign $box x0 y0 x1 y1
    lassign [pa_point $orient $ox $oy $x0 $y0] ax ay
    lassign [pa_point $orient $ox $oy $x1 $y1] bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# The grid lines strictly inside the span LO..HI of a sorted list of lines
proc pa_lines_inside {lines lo hi} {
    set inside {}
    foreach line $lines {
        if {$line >= $hi} {
            break
        }
        if {$line > $lo} {
            lappend inside $line
        }
    }
    return $inside
}

# The net's wire as rectangles by layer name: segments widened by half the layer's
# width and extended by it at a point without an extension of its own (taken as 0 at a
# point with one), and each via's own shapes.
proc pa_wire_rects {wire} {
    set rects {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set previous {}
            continue
        }
        if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            # The via's own shapes, placed at the point where it stands
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {[llength $previous]} {
                lassign $previous px py
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} {
                        continue
                    }
                    lappend rects [$layer getName] [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                        [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
                }
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set previous [list $px $py [$layer getName] $half $half]
            }
            continue
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        lassign [$decoder getPoint] x y
        set layer [$decoder getLayer]
        set name [$layer getName]
        set half [expr {[$layer getWidth] / 2}]
        set extension [expr {$op == $odb::dbWireDecoder_POINT_EXT ? 0 : $half}]
        if {[llength $previous] && [lindex $previous 2] eq $name} {
            lassign $previous px py pname pextension
            if {$px == $x} {
                if {$py <= $y} { set e0 $pextension; set e1 $extension } else { set e0 $extension; set e1 $pextension }
                lappend rects $name [list [expr {$x - $half}] [expr {min($py, $y) - $e0}] \
                    [expr {$x + $half}] [expr {max($py, $y) + $e1}]]
            } else {
                if {$px <= $x} { set e0 $pextension; set e1 $extension } else { set e0 $extension; set e1 $pextension }
                lappend rects $name [list [expr {min($px, $x) - $e0}] [expr {$y - $half}] \
                    [expr {max($px, $x) + $e1}] [expr {$y + $half}]]
            }
        }
        set previous [list $x $y $name $extension $half]
    }
    return $rects
}

proc pa_overlap {a b} {
    lassign $a a0 a1 a2 a3
    lassign $b b0 b1 b2 b3
    set x0 [expr {max($a0, $b0)}]
    set y0 [expr {max($a1, $b1)}]
    set x1 [expr {min($a2, $b2)}]
    set y1 [expr {min($a3, $b3)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# Returns {pin net axis line side layer kind} for each pin shape that crosses a cell line
# with every access point on one side and is met by its wire on the other: kind "only"
# where the wire meets it nowhere else, "also" where it meets it on both sides.
proc straddled_pins {block} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 91 "pin access census: the database has no global-routing grid"
    }
    set lines(x) [lsort -integer [$grid getGridX]]
    set lines(y) [lsort -integer [$grid getGridY]]
    array set shapes {}
    set found {}
    set checked 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set rects {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set mterm [$iterm getMTerm]
            set key "[[$inst getMaster] getName]/[$mterm getName]"
            if {![info exists shapes($key)]} {
                set list {}
                foreach mpin [$mterm getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        set layer [$geometry getTechLayer]
                        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                            continue
                        }
                        lappend list [$layer getName] [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                    }
                }
                set shapes($key) $list
            }
            if {![llength $shapes($key)]} {
                continue
            }
            lassign [$inst getOrigin] ox oy
            set orient [$inst getOrient]
            set points {}
            foreach ap [$iterm getPrefAccessPoints] {
                lappend points [pa_point $orient $ox $oy {*}[$ap getPoint]]
            }
            if {![llength $points]} {
                continue
            }
            incr checked
            foreach {layer box} $shapes($key) {
                set placed [pa_box $orient $ox $oy $box]
                lassign $placed x0 y0 x1 y1
                foreach axis {x y} lo [list $x0 $y0] hi [list $x1 $y1] index {0 1} {
                    foreach line [pa_lines_inside $lines($axis) $lo $hi] {
                        set below 0
                        set above 0
                        foreach point $points {
                            set value [lindex $point $index]
                            if {$value < $line} { incr below } elseif {$value > $line} { incr above }
                        }
                        if {$below == [llength $points]} {
                            set side above
                        } elseif {$above == [llength $points]} {
                            set side below
                        } else {
                            continue
                        }
                        # Every access point lies on one side: is the wire met on the other only?
                        if {![llength $rects]} {
                            set rects [pa_wire_rects [$net getWire]]
                        }
                        set near 0
                        set far 0
                        foreach {name rect} $rects {
                            if {$name ne $layer} {
                                continue
                            }
                            set overlap [pa_overlap $rect $placed]
                            if {![llength $overlap]} {
                                continue
                            }
                            set lo_overlap [lindex $overlap $index]
                            set hi_overlap [lindex $overlap [expr {$index + 2}]]
                            if {($side eq "above" && $lo_overlap >= $line) || ($side eq "below" && $hi_overlap <= $line)} {
                                incr far
                            } else {
                                incr near
                            }
                        }
                        if {$far > 0} {
                            set kind [expr {$near == 0 ? "only" : "also"}]
                            lappend found [list "[$inst getName]/[$mterm getName]" [$net getName] $axis $line $side $layer $kind]
                        }
                    }
                }
            }
        }
    }
    puts [format "pin access census: %d pins with access points on routed nets read; beyond a global-routing cell line from all their access points, %d met by their wire only there and %d there as well" \
        $checked [llength [lsearch -all -index 6 $found only]] [llength [lsearch -all -index 6 $found also]]]
    return $found
}

# The pins met on both sides of a cell line (kind "also") that lie within REACH
# (database units) of the box of a net without wires. Returns {pin net} for each.
proc straddled_near {block found reach} {
    set boxes {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        set terms [concat [$net getITerms] [$net getBTerms]]
        if {[llength $terms] < 2} {
            continue
        }
        set box {}
        foreach term $terms {
            set b [$term getBBox]
            if {![llength $box]} {
                set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
                    [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
            }
        }
        lappend boxes $box
    }
    set near {}
    foreach pin [lsearch -all -inline -exact -index 6 $found also] {
        lassign $pin name net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        lassign [split $name /] inst_name term_name
        set iterm [[$block findInst $inst_name] findITerm $term_name]
        set b [$iterm getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set dx [expr {max(0, max($x0 - [$b xMax], [$b xMin] - $x1))}]
            set dy [expr {max(0, max($y0 - [$b yMax], [$b yMin] - $y1))}]
            if {$dx <= $reach && $dy <= $reach} {
                lappend near [list $name $net_name]
                break
            }
        }
    }
    return $near
}

if {[info exists ::env(CENSUS_ODB)]} {
    read_db $::env(CENSUS_ODB)
    set found [straddled_pins [ord::get_db_block]]
    if {[info exists ::env(OUT)]} {
        set handle [open $::env(OUT) w]
        foreach pin $found {
            puts $handle [join $pin " "]
        }
        close $handle
    }
    foreach kind {only also} {
        set pins [lsearch -all -inline -index 6 $found $kind]
        foreach name [lsort -unique [lmap pin $pins {lindex $pin 5}]] {
            puts [format "pin access census: %s, %d on %s" $kind [llength [lsearch -all -index 5 $pins $name]] $name]
        }
    }
    if {[info exists ::env(PIN)]} {
        set hits [lsearch -all -inline -exact -index 0 $found $::env(PIN)]
        puts "pin access census: $::env(PIN): [expr {[llength $hits] ? $hits : {not listed}}]"
    }
    if {[info exists ::env(REACH)]} {
        foreach pin [straddled_near [ord::get_db_block] $found $::env(REACH)] {
            puts "pin access census: within $::env(REACH) of a net to route: $pin"
        }
    }
}
