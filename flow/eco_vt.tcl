source flow/settings.tcl

set build $::env(BUILD)
set step $::env(STEP)

# A swap to a faster threshold voltage keeps the cell's footprint and pins, so the
# routed wires and their extraction stay valid and the slack read here is the slack
# that sign-off reads. The repair inside the ECO rounds can't give that: a resized
# cell's nets are redrawn, and on the base of r24 the setup that its estimates promised
# was lost again after every detailed route (+5.8 to -16.6 ps, +0.3 to -15.3 ps, and a
# slew buffer on a 109-load net took the last round to -44.4 ps).
set setup_margin 0
set hold_margin 0
if {[info exists ::env(ECO_VT_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_VT_HOLD_MARGIN)
}
set slvt_share 0.35

proc is_combinational {master} {
    if {[$master getType] ne "CORE"} {
        return 0
    }
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK SE SI}} {
            return 0
        }
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$outputs > 0}]
}

proc endpoint_slack {name} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
        set object [get_ports $name]
    }
    return [get_property $object slack_max]
}

proc load_extracted {odb corner} {
    global build
    set ::clock_tree_built 1
    load_design $odb $corner $build/1_synth.sdc
    read_spef $build/5_eco.spef
    read_sdc $build/1_synth.sdc
}

switch $step {
    swap {
        # SETUP AT THE SLOW CORNER
        load_extracted $build/5_eco.odb slow
        set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "eco_vt: setup %.1f ps at the slow corner, extracted" $before]

        set block [ord::get_db_block]
        set cell_count 0
        set slvt_count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            incr cell_count
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt_count
            }
        }
        set slvt_limit [expr {int($slvt_share * $cell_count)}]

        # SWAPS
        # Each swap is kept only if its endpoint gains. Cells nearest the endpoint go first.
        set swaps {}
        for {set pass 1} {$pass <= 4} {incr pass} {
            set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1]
            if {[llength $paths] == 0} break
            set work {}
            foreach path $paths {
                set stages {}
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] eq "output"} {
                        lappend stages [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                    }
                }
                lappend work [get_full_name [get_property $path endpoint]] $stages
            }
            set pass_swaps 0
            foreach {endpoint stages} $work {
                foreach inst [lreverse $stages] {
                    set master [$inst getMaster]
                    if {![is_combinational $master] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} continue
                    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]]
                    if {$faster eq "NULL" || ($flavour eq "L" && $slvt_count >= $slvt_limit)} continue
                    set slack [endpoint_slack $endpoint]
                    if {$slack >= $setup_margin} break
                    $inst swapMaster $faster
                    if {[endpoint_slack $endpoint] <= $slack} {
                        $inst swapMaster $master
                        continue
                    }
                    lappend swaps [list [$inst getName] [$master getName] [$faster getName]]
                    incr pass_swaps
                    if {$flavour eq "L"} {
                        incr slvt_count
                    }
                }
            }
            puts "eco_vt: pass $pass, $pass_swaps threshold swaps"
            if {$pass_swaps == 0} break
        }
        set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "eco_vt: setup %.1f ps after %d threshold swaps, %d SLVT of %d cells" \
            $after [llength $swaps] $slvt_count $cell_count]

        set handle [open $build/5_eco_vt.txt w]
        foreach swap $swaps {
            puts $handle [join $swap " "]
        }
        close $handle
        write_db $build/5_eco_vt_swap.odb
    }

    check {
        # HOLD AT THE FAST CORNER AND SETUP AT THE SLOW ONE
        # One corner a session, as sign-off reads them.
        set corner $::env(CORNER)
        load_extracted $build/5_eco_vt_swap.odb $corner
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "eco_vt: %s corner, setup %.1f ps, hold %.1f ps" $corner $setup $hold]
        if {$corner eq "fast" && $hold < $hold_margin} {
            utl::error FLW 80 [format "hold %.1f ps at the fast corner after the threshold swaps" $hold]
        }
        if {$corner eq "slow" && $setup < $setup_margin} {
            utl::error FLW 81 [format "setup %.1f ps at the slow corner after the threshold swaps" $setup]
        }
    }
}
