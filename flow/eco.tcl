source flow/settings.tcl

set build $::env(BUILD)
set step $::env(STEP)

# MARGINS
# The repair reads the routed block's extracted parasitics, but a net that it adds or
# changes is timed on its global route until the router has drawn it. Against the
# extraction that estimate read fast-corner hold up to 15.5 ps too good at the SRAM
# inputs and about 5 ps elsewhere (r06), so hold keeps 5 ps and the SRAM inputs 15 ps.
# Data slew came out up to 6% over the global route's view after routing (r05).
set hold_margin 5
set sram_hold_margin 15
set setup_margin 0
set slew_margin 10
# Setup that a delay cell placed after the repair must leave at its endpoint, for the
# difference between the new nets' estimates and their routes.
set setup_guard 10

set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

proc report_slack {title} {
    puts $title
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "hold violations [sta::endpoint_violation_count min]"
    puts "slew violations [sta::max_slew_violation_count]"
    puts "capacitance violations [sta::max_capacitance_violation_count]"
}

# Placement and connections of every cell and net, to find what the repair touched
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# An SRAM's input pin keeps the larger hold margin.
proc is_sram_pin {pin} {
    global macros
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {[llength $cell] == 1 && [get_property $cell ref_name] in $macros}]
}

# Slack of an endpoint in the session's view, over its corners, in ps (properties come in
# the session's units).
proc hold_slack {name} {
    return [get_property [get_pins $name] slack_min]
}

proc setup_slack {name} {
    return [get_property [get_pins $name] slack_max]
}

# Signal nets with more than one pin and no wires
proc unrouted_count {block} {
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    return $unrouted
}

switch $step {
    extract {
        # EXTRACTION
        # Sign-off extracts with the same rules and the kit's cut resistances, which the
        # flow's layer settings write into the database.
        set odb $::env(ODB)
        set ::clock_tree_built 1
        load_design $odb slow $build/1_synth.sdc
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef [file rootname $odb].spef
    }

    report {
        # TIMING AT ONE CORNER
        set odb $::env(ODB)
        set corner $::env(CORNER)
        set ::clock_tree_built 1
        load_design $odb $corner $build/1_synth.sdc
        read_spef [file rootname $odb].spef
        read_sdc $build/1_synth.sdc
        report_slack "eco: [file tail $odb] at the $corner corner, extracted"
        report_check_types -max_slew -digits 3
        set timing_report [file rootname $odb]_$corner.timing.rpt
        report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $timing_report
        report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report
        report_check_types -max_slew -max_capacitance -violators -digits 3 >> $timing_report

        # HOLD ENDPOINTS BELOW THE MARGIN
        # Every endpoint whose hold slack in this one-corner view lies below the repair's
        # margin, with that slack, for the repair that may follow (5_eco_hold_CORNER.txt).
        set handle [open $build/5_eco_hold_$corner.txt w]
        foreach path [find_timing_paths -path_delay min -slack_max $sram_hold_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set slack [get_property $path slack]
            set margin [expr {[is_sram_pin $pin] ? $sram_hold_margin : $hold_margin}]
            if {$slack < $margin} {
                puts $handle [format "%s %.2f" [get_full_name $pin] $slack]
            }
        }
        close $handle
    }

    repair {
        # Both corners are loaded, so that hold buffers at the fast corner keep setup at
        # the slow one. The constraints are read again once the parasitics are in.
        # The first round starts from the routed block, a later one from the last round's
        # routed and extracted result (ODB).
        set ::clock_tree_built 1
        set source [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/5_route.odb"}]
        load_design $source {slow fast} $build/1_synth.sdc
        foreach corner {slow fast} {
            read_spef -corner $corner [file rootname $source].spef
        }
        read_sdc $build/1_synth.sdc
        report_slack "eco: routed, extracted"

        # A routed block with no miss in this view is passed on unchanged: the detail
        # step then finds no net to draw and writes it as it is.
        set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set slew_count [sta::max_slew_violation_count]
        set capacitance_count [sta::max_capacitance_violation_count]
        # The one-corner reports, which sign-off's sessions match, can show a miss that this
        # view does not (ECO_MISS=1 from the make rule); the repair then runs to its margins.
        set reported_miss [expr {[info exists ::env(ECO_MISS)] && $::env(ECO_MISS) eq "1"}]
        set view_clean [expr {$setup_worst >= 0 && $hold_worst >= 0 && $slew_count == 0 && $capacitance_count == 0}]
        if {$view_clean && $reported_miss} {
            puts "eco: the one-corner reports show a miss that this view does not, so the repair runs to its margins"
        }
        if {$view_clean && !$reported_miss} {
            puts "eco: no miss in the extracted view, nothing to repair"
            set handle [open $build/5_eco_nets.txt w]
            close $handle
            write_db $build/5_eco_repair.odb
            exit
        }

        # The extra hold margin of the SRAM inputs goes onto the macros' clock pins as
        # hold uncertainty, which replaces the clocks' own there.
        set handle [open $build/1_synth.sdc]
        set constraints [read $handle]
        close $handle
        if {![regexp -line {^set_clock_uncertainty -hold (\S+) } $constraints -> clock_hold_uncertainty]} {
            utl::error FLW 52 "no hold uncertainty of the clocks in $build/1_synth.sdc"
        }
        set sram_clock_pins {}
        foreach macro $macros {
            lappend sram_clock_pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $macro" *] -filter "is_clock == 1"]
        }
        set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clock_pins
        puts "eco: [llength $sram_clock_pins] SRAM clock pins hold [expr {$sram_hold_margin - $hold_margin}] ps more"

        # HOLD THAT THE REPORTS LIST
        # The one-corner reports before this round list each endpoint whose hold lies
        # below its margin. This view can read such an endpoint differently: the input
        # delays count from the register that at_mean_arrival finds nearest the clock's
        # mean at every loaded corner, which with two corners is not the one that the fast
        # corner alone picks (r25, final revision: scan_in[0] to a chain head read -1.1 ps
        # in the fast report and +1.5 ps here). So each listed endpoint must gain here at
        # least its margin less its reported slack, and its slack in this view is kept.
        set hold_needs [dict create]
        foreach corner {slow fast} {
            set file $build/5_eco_hold_$corner.txt
            if {![file exists $file]} {
                utl::error FLW 55 "no list $file of hold endpoints from the report before this round"
            }
            set handle [open $file]
            while {[gets $handle line] >= 0} {
                if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
                    utl::error FLW 56 "line '$line' of $file not understood"
                }
                set margin [expr {[is_sram_pin [get_pins $name]] ? $sram_hold_margin : $hold_margin}]
                set need [expr {$margin - $slack}]
                if {![dict exists $hold_needs $name] || $need > [lindex [dict get $hold_needs $name] 0]} {
                    dict set hold_needs $name [list $need [hold_slack $name]]
                }
            }
            close $handle
        }
        puts "eco: [dict size $hold_needs] endpoints below their hold margin in the reports"

        remove_fillers
        set cells_before [cell_state]
        set nets_before [net_state]

        # REPAIR
        # Nets that the repair changes are estimated on their incremental global route,
        # the others keep the extracted parasitics. The resizer builds a buffer tree from
        # a net's global route, which a routed net no longer has in full (RSZ-0074), so
        # setup is mended by sizing and pin swaps only, and the slew repair runs before
        # the parasitics are declared routed (hence EST-0027 there).
        global_route -start_incremental
        repair_design -slew_margin $slew_margin
        est::set_parasitics_src detailed_routing

        # NETS THAT THE SLEW REPAIR CHANGED
        # A net that the slew repair splits keeps the extracted parasitics of its whole
        # old route, and its driver would be timed on that load: in r11 a register's
        # output net kept 16.9 fF of a route that had 0.2 fF left after the split, which
        # hid a hold miss of 27.8 ps at four SRAM inputs until the next extraction. Every
        # net whose pins changed, new ones included, is estimated again here.
        set estimated 0
        dict for {name pins} [net_state] {
            if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
            set net [get_nets -quiet $name]
            if {[llength $net] != 1} {
                utl::error FLW 54 "net $name of the slew repair not found for timing"
            }
            est::estimate_parasitic_net $net
            incr estimated
        }
        sta::delays_invalid
        puts "eco: $estimated nets changed by the slew repair estimated again"
        report_slack "eco: after slew repair, changed nets estimated"
        repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
        unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
        repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

        # DELAY CELLS WHERE THE REPAIR LEFT HOLD
        # repair_timing can stop short of its margin (RSZ-0064), and it judges an endpoint
        # by this view alone. A listed endpoint that has not gained what it needs gets a
        # delay cell before its pin (insert_buffer -load_pins), the smallest that gives the
        # gain, or else the largest that leaves setup_guard at the endpoint, and then
        # another, at most three a pin. One that would break the guard even with the
        # smallest cell gets none and stays for the reports after the round to show.
        set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
        set db [ord::get_db]
        set block [ord::get_db_block]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set delay_count 0
        dict for {name entry} $hold_needs {
            lassign $entry need before
            for {set count 0} {$count < 3} {incr count} {
                set gain [expr {[hold_slack $name] - $before}]
                if {$gain >= $need} break
                set iterm [sta::sta_to_db_pin [get_pins $name]]
                set box [$iterm getBBox]
                set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
                insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex $delay_cells 0] -location $location \
                    -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
                set buffer ""
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal]} {
                        set buffer [$driver getInst]
                    }
                }
                if {$buffer eq "" || [[$buffer getMaster] getName] ne [lindex $delay_cells 0]} {
                    utl::error FLW 57 "delay cell before $name not found after insert_buffer"
                }
                set input_net [[$buffer findITerm A] getNet]
                set output_net [[$buffer findITerm Y] getNet]
                foreach net [list $input_net $output_net] {
                    est::estimate_parasitic_net [get_nets [$net getName]]
                }
                sta::delays_invalid
                set chosen ""
                foreach cell $delay_cells {
                    $buffer swapMaster [$db findMaster $cell]
                    if {[setup_slack $name] < $setup_margin + $setup_guard} break
                    set chosen $cell
                    if {[hold_slack $name] - $before >= $need} break
                }
                if {$chosen eq ""} {
                    # Not even the smallest cell fits: the buffer goes again.
                    odb::dbInst_destroy $buffer
                    foreach load [$output_net getITerms] {
                        $load disconnect
                        $load connect $input_net
                    }
                    odb::dbNet_destroy $output_net
                    est::estimate_parasitic_net [get_nets [$input_net getName]]
                    sta::delays_invalid
                    puts [format "eco: no delay cell fits before %s, setup would fall below %.1f ps" $name \
                        [expr {$setup_margin + $setup_guard}]]
                    break
                }
                $buffer swapMaster [$db findMaster $chosen]
                incr delay_count
                puts [format "eco: %s before %s, hold %+.1f ps in this view (needs %+.1f over %+.1f), setup %+.1f ps" \
                    $chosen $name [hold_slack $name] $need $before [setup_slack $name]]
            }
        }
        puts "eco: $delay_count delay cells placed after the hold repair"

        # LEGALIZATION
        # Every cell that the repair left alone is locked, so that only new and resized
        # cells move and the rest of the routing stays valid.
        set block [ord::get_db_block]
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
            if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        if {[catch {detailed_placement} message]} {
            puts "eco: no room for the new cells among the locked ones ($message), so all cells may move"
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
            set locked {}
            detailed_placement
        }
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement

        # WIRES OF CHANGED NETS
        # The global router drops the wires of the nets that it reroutes. A net whose
        # pins changed, or one of whose cells is new, resized or moved, loses them here
        # in any case, so that the detailed router draws it again.
        set touched [dict create]
        set added 0
        set resized 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
            if {![dict exists $cells_before $name]} {
                incr added
            } elseif {[dict get $cells_before $name] ne $state} {
                incr resized
            } else {
                continue
            }
            dict set touched $name 1
        }
        set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
        set changed_nets {}
        dict for {name pins} [net_state] {
            set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
            set net [$block findNet $name]
            foreach iterm [$net getITerms] {
                if {$changed} break
                set changed [dict exists $touched [[$iterm getInst] getName]]
            }
            if {$changed} {
                lappend changed_nets $name
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
        set handle [open $build/5_eco_nets.txt w]
        puts $handle [join $changed_nets \n]
        close $handle
        global_route -end_incremental -congestion_report_file $build/5_eco.congestion.rpt -verbose

        set unrouted 0
        dict for {name pins} [net_state] {
            if {[llength $pins] > 1 && [[$block findNet $name] getWire] eq "NULL"} {
                incr unrouted
            }
        }
        puts "eco: $added cells added, $resized resized or moved, $removed removed; $unrouted nets to route"
        report_slack "eco: after repair, changed nets on global route"
        report_vt_mix
        write_db $build/5_eco_repair.odb
    }

    detail {
        set_thread_count $::env(ROUTE_THREADS)
        read_db $build/5_eco_repair.odb
        set_routing_layers -signal $signal_layers -clock $clock_layers

        # A round that changed nothing goes on as it is, with its fill, which a repair that
        # ran and found nothing to change has taken out.
        set block [ord::get_db_block]
        set unrouted [unrouted_count $block]
        puts "eco: $unrouted nets to route from the repair"
        if {$unrouted == 0} {
            filler_placement $fillers
            global_connect
            check_placement
            write_db $build/5_eco.odb
            exit
        }

        # PINS WITHOUT ACCESS
        # The router can stop at a pin of an unchanged net that it tore up and then found
        # no access point for (DRT-1231). The stage then runs again with that net's wires
        # removed as well, and such pins are listed in 5_eco_access.txt.
        if {[file exists $build/5_eco_access.txt]} {
            set handle [open $build/5_eco_access.txt]
            foreach pin [split [string trim [read $handle]] \n] {
                set iterm [$block findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    utl::error FLW 53 "pin $pin of DRT-1231 not found in the database"
                }
                set net [$iterm getNet]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                puts "eco: wires of [$net getName] removed, for pin $pin"
            }
            close $handle
        }
        puts "eco: [unrouted_count $block] nets to route"

        # DETAILED ROUTE
        # The router keeps the wires that are still in the database and draws the nets
        # that have none.
        detailed_route -output_drc $build/5_eco.drc.rpt -output_maze $build/5_eco.maze.log \
            -drc_report_iter_step 5 -verbose 1
        set violations 0
        set handle [open $build/5_eco.drc.rpt]
        while {[gets $handle line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr violations
            }
        }
        close $handle
        puts "eco: $violations violations after detailed routing"

        set antenna_nets [check_antennas -report_file $build/5_eco.antenna.rpt]
        if {$antenna_nets > 0} {
            utl::error FLW 50 "$antenna_nets nets break antenna rules, and the kit has no diode to repair them"
        }

        # FILL
        filler_placement $fillers
        global_connect
        check_placement
        write_db $build/5_eco.odb
    }

    default {
        utl::error FLW 51 "STEP is extract, report, repair or detail, not $step"
    }
}
