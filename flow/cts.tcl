source flow/settings.tcl

set build $::env(BUILD)
set step $::env(STEP)

# MARGINS
# Repair works on placement estimates, with clock wires taken as M5. The routed tree sits
# on M4 to M7 and its leaf wires are longer, which we allow at about 3% of the insertion
# as skew between two branches: 15 ps of the 450 ps at the slow corner for setup, and
# 8 ps of the 250 ps at the fast corner, rounded to 10 ps, for hold. Both come on top of
# the uncertainties in the constraints.
set setup_margin 15
set hold_margin 10

# CLOCK PLAN
# The slew limit holds at the clock pins at the slow corner, at which the tree is built, and
# gives about 45 ps at the typical corner, where sign-off allows 60.
set clock_slew_limit 60
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set leaf_sinks 20
set leaf_span 20
set gate_cluster_sinks 8
set gate_cluster_span 20

# Sinks, each {iterm x y}, cut in halves across their longer side until every group holds at
# most size sinks within span (half perimeter, database units).
proc sink_groups {members size span} {
    set xs [lsort -integer [lmap member $members {lindex $member 1}]]
    set ys [lsort -integer [lmap member $members {lindex $member 2}]]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $members] <= $size && $dx + $dy <= $span || [llength $members] < 2} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [list {*}[sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        {*}[sink_groups [lrange $sorted $half end] $size $span]]
}

proc group_centre {members} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
    }
    list [expr {round($x / [llength $members])}] [expr {round($y / [llength $members])}]
}

# A clock gate that drives a leaf's worth of registers
proc gate_master {sinks} {
    set size [expr {$sinks > 6 ? "ICGx5" : "ICGx3"}]
    return [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
}

# Registers within a few cells of a port, found through the port buffers and any logic.
proc port_registers {} {
    set registers {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp {^(clk|aclk|rst_n|aresetn|scan_.*|test_mode)$} [$port getName]]} continue
        set input [expr {[$port getIoType] eq "INPUT"}]
        set nets [list [$port getNet]]
        for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                set iterms [expr {$input ? [$net getITerms] : [list [$net getFirstOutput]]}]
                foreach iterm $iterms {
                    if {$iterm eq "NULL" || ($input && ![$iterm isInputSignal])} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isSequential]} {
                        dict set registers [$inst getName] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other getNet] ne "NULL" && ($input ? [$other isOutputSignal] : [$other isInputSignal])} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return $registers
}

# Insertion of every register and of the port registers, against the mean that the port
# budgets count from.
proc report_clocks {title corner} {
    set ports [port_registers]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock {clk aclk} {
        set mean [mean_clock_arrival $clock $corner]
        set all {}
        set port_spread 0.0
        set worst ""
        dict for {pin corners} [dict get $latencies $clock] {
            set time [sta::time_sta_ui [dict get $corners $corner]]
            lappend all $time
            set name [[[sta::sta_to_db_pin $pin] getInst] getName]
            if {[dict exists $ports $name] && abs($time - $mean) > $port_spread} {
                set port_spread [expr {abs($time - $mean)}]
                set worst $name
            }
        }
        set all [lsort -real $all]
        puts [format "%s: %s insertion mean %.1f, min %.1f, max %.1f ps over %d registers; port registers within %.1f ps of the mean (%s)" \
            $title $clock $mean [lindex $all 0] [lindex $all end] [llength $all] $port_spread $worst]
    }
}

# Registers behind the ports as the project's port-clocks check finds them: through the
# logic in the timing graph, with the clock, reset, test and supply ports left out.
proc check_port_registers {} {
    set skipped {^(clk|aclk|rst_n|aresetn|scan_en|test_mode|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$}
    set block [ord::get_db_block]
    set registers [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[regexp $skipped $name] || [[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[$pin is_top_level_port]} continue
            set inst [$pin instance]
            if {[regexp {^(DFF|SDF|ASYNC_DFF)} [get_property $inst ref_name]]} {
                dict set registers [get_full_name $inst] 1
            }
        }
    }
    return $registers
}

# Difference of the mean clk and aclk arrival at the given port registers (names as the
# timing graph gives them), at the slow and the fast corner
proc port_clock_gaps {ports} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set gaps {}
    foreach corner {slow fast} {
        foreach clock {clk aclk} {
            set times {}
            dict for {pin corners} [dict get $latencies $clock] {
                if {[dict exists $ports [get_full_name [$pin instance]]]} {
                    lappend times [sta::time_sta_ui [dict get $corners $corner]]
                }
            }
            set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        lappend gaps [expr {$mean(clk) - $mean(aclk)}]
    }
    return $gaps
}

# Clock and mean clock arrival of the registers on each leaf of the tree, keyed by the leaf
# buffer
proc leaf_latencies {corner} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set result [dict create]
    foreach clock {clk aclk} {
        set leaves [dict create]
        dict for {pin corners} [dict get $latencies $clock] {
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            if {![regexp {^(BUF|ICG)} [[$buffer getMaster] getName]]} continue
            dict lappend leaves $buffer [sta::time_sta_ui [dict get $corners $corner]]
        }
        dict for {buffer times} $leaves {
            dict set result $buffer [list $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
    }
    return $result
}

# Clock input and output of a tree buffer or a clock gate
proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc report_slack {title} {
    puts "$title"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    puts "slew violations [sta::max_slew_violation_count]"
    puts "capacitance violations [sta::max_capacitance_violation_count]"
}

switch $step {
    tree {
        load_design $build/3_scan.odb slow $build/1_synth.sdc
        set block [ord::get_db_block]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

        # SRAM CLOCK PINS
        # The tree builder gives the macros a tree of their own, which clocked them well
        # ahead of the registers around them. They are taken off the clock here and joined
        # to the register tree's nearest leaf once it is built.
        set macro_clocks {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
                lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
                $iterm disconnect
            }
        }
        puts "cts: [llength $macro_clocks] macro clock pins taken off the clock"

        # CLOCK GATES
        # A pipeline-stage gate drives up to 235 registers spread over 100 x 50 um, and placement
        # leaves it in the band between the tables, up to 100 um from them. Each gate's registers
        # are cut into groups of the size of a leaf, and each group gets a copy of the gate at its
        # centre, which drives the group's clock pins directly. Under a gate the builder would
        # put two more buffer levels, and the other branches had to be delayed to match them.
        set gate_sinks $leaf_sinks
        set gate_span $leaf_span
        set split_gates 0
        set gate_copies 0
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated eq "NULL"} continue
            set sinks {}
            foreach iterm [$gated getITerms] {
                if {![$iterm isInputSignal]} continue
                lappend sinks [list $iterm [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]]
            }
            if {[llength $sinks] == 0} continue
            set groups [sink_groups $sinks $gate_sinks [expr {round($gate_span * $dbu)}]]
            set index 0
            foreach group $groups {
                lassign [group_centre $group] x y
                if {$index == 0} {
                    set gate $inst
                } else {
                    set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
                    foreach pin {CLK ENA SE} {
                        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                    }
                    set net [odb::dbNet_create $block "[$gated getName]_copy_$index"]
                    $net setSigType CLOCK
                    [$gate findITerm GCLK] connect $net
                    foreach member $group {
                        set iterm [lindex $member 0]
                        $iterm disconnect
                        $iterm connect $net
                    }
                    incr gate_copies
                }
                $gate swapMaster [gate_master [llength $group]]
                $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
                $gate setPlacementStatus PLACED
                incr index
            }
            if {$index > 1} {
                incr split_gates
            }
        }
        detailed_placement
        puts "cts: $split_gates clock gates split into $gate_copies more copies"

        # The enable nets now reach every copy, so they are buffered before the tree.
        estimate_parasitics -placement
        repair_design
        detailed_placement

        # TREE
        # LVT buffers keep the insertion, and with it the derated spread, low. Leaves of at
        # most 20 registers within 20 um keep the slew at the clock pins within the limit.
        # The builder sizes against the buffers' Liberty limits, not against a clock-path
        # limit in the constraints, so the slew limit is held by the step after the tree.
        # The gates' own nets are marked special while the builder runs, which makes it leave
        # them as they are.
        set gated_nets {}
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                $net setSpecial
                lappend gated_nets $net
            }
        }
        clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
            -sink_clustering_enable -sink_clustering_size $leaf_sinks -sink_clustering_max_diameter $leaf_span \
            -macro_clustering_size $gate_cluster_sinks -macro_clustering_max_diameter $gate_cluster_span \
            -repair_clock_nets
        foreach net $gated_nets {
            $net clearSpecial
        }
        puts "cts: [llength $gated_nets] clock gates drive their registers directly"

        # ROOT BUFFER AT THE PIN
        # The builder puts its root at the centre of the tree, so the port drove 26 fF of wire
        # (59 to 68 ps at the slow corner, and 9 ps of derated spread). A buffer at the pin
        # takes that wire over.
        set port [$block findBTerm clk]
        set pin_x [[[lindex [$port getBPins] 0] getBBox] xCenter]
        insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_root_buffer \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double([[$block getCoreArea] yMax]) / $dbu - 2.0}]] \
            -buffer_name clkbuf_pin_clk -net_name clknet_pin_clk

        # MACROS ON THE REGISTER TREE
        # A leaf is a tree buffer that drives register clock pins of the macro's own clock
        # without a clock gate between. Each macro clock pin is driven by a buffer of its
        # own that sits beside the nearest leaf buffer and hangs on the net that feeds that
        # leaf, so the long wire to the macro loads no leaf. The macro then sees its clock
        # about one buffer earlier than the registers that drive it, which eases the 50 ps
        # hold of its inputs: against a buffer hung on the leaf itself, hold repair needed
        # 4,620 buffers instead of 5,057 and setup at the slow corner stayed met. The buffer is
        # placed at the macro pin, because its wire there broke the clock slew limit.
        set leaves {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![regexp {^BUF} [$master getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                    && [regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                    incr registers
                }
            }
            if {$registers == 0} continue
            set root $net
            while {[llength [$root getBTerms]] == 0} {
                set driver [$root getFirstOutput]
                if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
                set root [[[$driver getInst] findITerm A] getNet]
            }
            if {[llength [$root getBTerms]] == 0} continue
            lassign [$inst getLocation] x y
            lappend leaves [list $inst [[lindex [$root getBTerms] 0] getName] $x $y]
        }
        set index 0
        foreach item $macro_clocks {
            lassign $item iterm clock
            set x [[$iterm getBBox] xCenter]
            set y [[$iterm getBBox] yCenter]
            set best {}
            set nearest 1e12
            foreach leaf $leaves {
                lassign $leaf leaf_buffer root leaf_x leaf_y
                if {$root ne $clock} continue
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set best $leaf_buffer
                }
            }
            if {$best eq ""} {
                utl::error FLW 21 "no leaf of $clock for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$index"]
            set net [odb::dbNet_create $block "clknet_macro_$index"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [[$best findITerm A] getNet]
            [$buffer findITerm Y] connect $net
            $iterm connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "cts: %s/%s behind %s, %.1f um away" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [$best getName] [expr {$nearest / $dbu}]]
            incr index
        }
        detailed_placement

        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        report_clocks "cts: built" slow

        # STRAY REGISTERS
        # Now and then the builder hangs a register on a net of its last trunk level, among
        # the leaf buffers that the net drives. The slew step below sizes such a net's driver
        # but cannot split it, and in the final revision one such register saw 121.6 ps on
        # these estimates (112 ps at sign-off). A register on a net that also drives tree
        # buffers or gates, whose clock pin sees more than the limit, therefore moves onto
        # the nearest buffer leaf of its clock that drives registers only, which is
        # equivalent: both are ungated branches of one clock. A register within the limit
        # stays where the builder put it.
        set strays {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
            set trunk 0
            set registers {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|ICG)} [$master getName]]} {
                    set trunk 1
                } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend registers $iterm
                }
            }
            if {!$trunk} continue
            foreach iterm $registers {
                set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
                if {$pin ne "" && [get_property $pin slew_max] > $clock_slew_limit} {
                    lappend strays [list $iterm [$driver getInst] [get_property $pin slew_max]]
                }
            }
        }
        if {[llength $strays]} {
            set leaves [leaf_latencies slow]
            foreach stray $strays {
                lassign $stray iterm driver slew
                set clock [lindex [dict get $leaves $driver] 0]
                set x [[$iterm getBBox] xCenter]
                set y [[$iterm getBBox] yCenter]
                set best ""
                set nearest 1e12
                dict for {leaf item} $leaves {
                    if {[lindex $item 0] ne $clock || ![regexp {^BUF} [[$leaf getMaster] getName]]} continue
                    set pure 1
                    foreach other [[[$leaf findITerm Y] getNet] getITerms] {
                        if {[$other isInputSignal] && [regexp {^(BUF|ICG)} [[[$other getInst] getMaster] getName]]} {
                            set pure 0
                            break
                        }
                    }
                    if {!$pure} continue
                    set location [[$leaf findITerm Y] getBBox]
                    set distance [expr {abs([$location xCenter] - $x) + abs([$location yCenter] - $y)}]
                    if {$distance < $nearest} {
                        set best $leaf
                        set nearest $distance
                    }
                }
                if {$best eq ""} {
                    utl::error FLW 21 "no buffer leaf of $clock for [[$iterm getInst] getName]"
                }
                $iterm disconnect
                $iterm connect [[$best findITerm Y] getNet]
                puts [format "cts: register %s at %.1f ps on trunk net of %s moves to leaf %s, %.1f um away" \
                    [[$iterm getInst] getName] $slew [$driver getName] [$best getName] [expr {$nearest / $dbu}]]
            }
            estimate_parasitics -placement
        }
        puts "cts: [llength $strays] registers moved off trunk nets"

        # LEAF SLEW
        # A driver whose clock pins see more than the limit is sized up, and a largest buffer
        # that still misses it gets a copy for half of its sinks. The builder's last level
        # above the gates spans up to 50 um, so its buffers are split too.
        set sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
        set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
        for {set round 0} {$round < 4} {incr round} {
            set changed 0
            foreach inst [$block getInsts] {
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUFx[0-9a-z]+|ICGx[0-9]+)_(ASAP7_75t_.*)$} $master -> size flavour]} continue
                set output [$inst findITerm [expr {[string match ICG* $size] ? "GCLK" : "Y"}]]
                set net [$output getNet]
                if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
                set worst 0.0
                set sinks {}
                set leaf 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                        set leaf 0
                    }
                    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    if {$pin ne ""} {
                        set worst [expr {max($worst, [get_property $pin slew_max])}]
                    }
                    lappend sinks [list $iterm [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]]
                }
                if {$worst <= $clock_slew_limit} continue
                set size_list [expr {[string match ICG* $size] ? $gate_sizes : $sizes}]
                set size_index [lsearch -exact $size_list $size]
                if {$size_index >= 0 && $size_index < [llength $size_list] - 1} {
                    $inst swapMaster [[ord::get_db] findMaster [lindex $size_list [expr {$size_index + 1}]]_$flavour]
                } elseif {[string match BUF* $size] && $leaf && [llength $sinks] > 1} {
                    lassign [sink_groups $sinks [expr {([llength $sinks] + 1) / 2}] 1000000000] first second
                    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_slew_$round"]
                    set copy_net [odb::dbNet_create $block "[$net getName]_slew_$round"]
                    $copy_net setSigType CLOCK
                    [$copy findITerm A] connect [[$inst findITerm A] getNet]
                    [$copy findITerm Y] connect $copy_net
                    foreach member $second {
                        [lindex $member 0] disconnect
                        [lindex $member 0] connect $copy_net
                    }
                    $copy setLocation {*}[group_centre $second]
                    $copy setPlacementStatus PLACED
                    $inst setLocation {*}[group_centre $first]
                } else {
                    continue
                }
                incr changed
            }
            detailed_placement
            estimate_parasitics -placement
            puts "cts: slew round $round changed $changed drivers"
            if {$changed == 0} break
        }
        report_clocks "cts: slew repaired" slow

        # LEAF TRIM
        # A leaf is a tree buffer or a clock gate that drives clock pins. The builder balances
        # the gates against the free registers' leaves without the gates' own delay, and with
        # its own wire model, so the gates' registers came out up to 60 ps early and the free
        # ones up to 60 ps late against the mean. The late ones are late above the leaf and
        # cannot be made earlier. Most registers sit behind gates, so the target lies only
        # trim_target above the mean. A leaf more than one and a half trim steps early gets a
        # BUFx4 ahead of it, once a round, which leaves its own output and slew as they were.
        # A late one loses the dummy load that the builder hung on it. A buffer leaf of port
        # registers more than one and a half steps late moves up one level, onto the net that
        # feeds its parent, because the port budgets count from the mean and the west edge's
        # completion registers come out late at the far end of the tree. Their lateness grows
        # by about a quarter from these estimates to the fast corner at global route, where
        # 29 ps left here read 37 ps. A leaf moves up once and is then left alone, because a
        # BUFx4 ahead of it adds 30 to 37 ps, more than the band it would have to hit, and a
        # second move put its wire on a net of the tree's second level. A gate stays where it
        # is: on the builder's last level its clock pin saw 109 ps of slew.
        set trim_step 12.0
        set trim_target 5.0
        set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
        foreach clock {clk aclk} {
            set target($clock) [expr {[mean_clock_arrival $clock slow] + $trim_target}]
        }
        set port_leaves {}
        set port_regs [port_registers]
        foreach inst [$block getInsts] {
            if {![dict exists $port_regs [$inst getName]]} continue
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
            set driver [[$clock_pin getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set port_leaves [[$driver getInst] getName] 1
            }
        }
        puts "cts: [dict size $port_leaves] leaves drive port registers"

        set moved {}
        for {set round 0} {$round < 5} {incr round} {
            set changed 0
            dict for {leaf item} [leaf_latencies slow] {
                lassign $item clock latency
                set deviation [expr {$latency - $target($clock)}]
                set input [clock_input $leaf]
                set net [[clock_output $leaf] getNet]
                set dummies {}
                foreach iterm [$net getITerms] {
                    if {[string match clkload* [[$iterm getInst] getName]]} {
                        lappend dummies [$iterm getInst]
                    }
                }
                if {$deviation < -1.5 * $trim_step && ![dict exists $moved [$leaf getName]]} {
                    set name clkbuf_trim_${round}_[incr changed]
                    set buffer [odb::dbInst_create $block $trim_master $name]
                    set trim_net [odb::dbNet_create $block clknet_trim_${round}_$changed]
                    $trim_net setSigType CLOCK
                    [$buffer findITerm A] connect [$input getNet]
                    $input connect $trim_net
                    [$buffer findITerm Y] connect $trim_net
                    $buffer setLocation {*}[$leaf getLocation]
                    $buffer setPlacementStatus PLACED
                } elseif {$deviation > 1.5 * $trim_step && [dict exists $port_leaves [$leaf getName]]
                          && ![dict exists $moved [$leaf getName]] && [string match BUF* [[$leaf getMaster] getName]]
                          && [[$input getNet] getFirstOutput] ne "NULL"} {
                    set parent [[[$input getNet] getFirstOutput] getInst]
                    set parent_input [$parent findITerm A]
                    if {$parent_input ne "NULL" && [$parent_input getNet] ne "NULL"} {
                        $input connect [$parent_input getNet]
                        dict set moved [$leaf getName] 1
                        puts "cts: port leaf [$leaf getName] [format %.1f $deviation] ps late moves above [$parent getName]"
                        incr changed

                        # A trim buffer left without a load goes, with its net.
                        set parent_net [[$parent findITerm Y] getNet]
                        if {[llength [$parent_net getITerms]] == 1} {
                            odb::dbInst_destroy $parent
                            odb::dbNet_destroy $parent_net
                        }
                    }
                } elseif {$deviation > $trim_step && [llength $dummies]} {
                    foreach dummy $dummies {
                        odb::dbInst_destroy $dummy
                    }
                    incr changed
                }
            }
            detailed_placement
            estimate_parasitics -placement
            puts "cts: trim round $round changed $changed leaves"
            if {$changed == 0} break
        }
        detailed_placement
        estimate_parasitics -placement
        report_clocks "cts: trimmed" slow

        # PORT REGISTERS
        # A port leaf that moved up came out 36 ps early, since a level of the tree takes
        # about 55 ps. A port register still more than port_band from the mean therefore
        # moves, alone, onto the leaf within port_reach that arrives closest to the mean and
        # is equivalent to its own: a free buffer leaf of the same clock, or a copy of its
        # own clock gate (same enable and test enable). Each load added slows its new leaf,
        # and 40 registers moved onto one gate at once left them 38 ps off (final revision),
        # so a leaf takes at most two a round and the arrivals are read again each round.
        # At the west edge of the final revision the completion registers sat in a region
        # whose leaves all came out 32 to 37 ps late, the moved-up port leaves among them,
        # and they read up to 31 ps late at sign-off. The registers still outside the band
        # after the rounds within port_reach therefore get rounds within twice that reach,
        # where leaves near the mean lie about 40 um away; the wire that such a move adds
        # is read on the estimate of the next round.
        set port_band 15.0
        set port_moves 0
        set port_stuck [dict create]
        foreach reach_um {25 50} {
            set port_reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
            for {set round 0} {$round < 4} {incr round} {
                set mean(clk) [mean_clock_arrival clk slow]
                set mean(aclk) [mean_clock_arrival aclk slow]
                set leaves [leaf_latencies slow]
                set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
                set taken [dict create]
                set round_moves 0
                set round_list {}
                foreach clock {clk aclk} {
                    dict for {pin corners} [dict get $latencies $clock] {
                        set clock_pin [sta::sta_to_db_pin $pin]
                        set register [$clock_pin getInst]
                        if {![dict exists $port_regs [$register getName]] || [dict exists $port_stuck [$register getName]]} continue
                        set deviation [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean($clock)}]
                        if {abs($deviation) <= $port_band} continue
                        set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
                        set gated [string match ICG* [[$leaf getMaster] getName]]
                        if {$gated} {
                            set enables [list [[$leaf findITerm ENA] getNet] [[$leaf findITerm SE] getNet]]
                        }
                        lassign [$register getLocation] x y
                        set best ""
                        set best_deviation $deviation
                        dict for {other item} $leaves {
                            lassign $item other_clock latency
                            if {$other eq $leaf || $other_clock ne $clock} continue
                            if {[dict exists $taken $other] && [dict get $taken $other] >= 2} continue
                            if {[string match ICG* [[$other getMaster] getName]] != $gated} continue
                            if {$gated && [list [[$other findITerm ENA] getNet] [[$other findITerm SE] getNet]] ne $enables} continue
                            lassign [$other getLocation] other_x other_y
                            if {abs($other_x - $x) + abs($other_y - $y) > $port_reach} continue
                            if {abs($latency - $mean($clock)) < abs($best_deviation)} {
                                set best $other
                                set best_deviation [expr {$latency - $mean($clock)}]
                            }
                        }
                        if {$best ne "" && abs($best_deviation) < abs($deviation) - 5.0} {
                            lappend round_list [list $clock_pin [$clock_pin getNet] $deviation $clock]
                            $clock_pin connect [[clock_output $best] getNet]
                            dict incr taken $best
                            incr round_moves
                            puts [format "cts: port register %s %+.1f ps moves from %s to %s (%+.1f ps)" \
                                [$register getName] $deviation [$leaf getName] [$best getName] $best_deviation]
                        }
                    }
                }
                estimate_parasitics -placement

                # A move whose new wire leaves the register no closer to the mean goes back,
                # and that register is left where it is.
                set arrivals [dict create]
                set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
                foreach clock {clk aclk} {
                    dict for {pin corners} [dict get $latencies $clock] {
                        dict set arrivals [[sta::sta_to_db_pin $pin] getInst] [sta::time_sta_ui [dict get $corners slow]]
                    }
                }
                set undone 0
                foreach item $round_list {
                    lassign $item clock_pin old_net deviation clock
                    set after [expr {[dict get $arrivals [$clock_pin getInst]] - $mean($clock)}]
                    if {abs($after) >= abs($deviation)} {
                        $clock_pin connect $old_net
                        dict set port_stuck [[$clock_pin getInst] getName] 1
                        incr undone
                        puts [format "cts: port register %s back on its leaf (%+.1f ps after the move)" \
                            [[$clock_pin getInst] getName] $after]
                    }
                }
                if {$undone} {
                    estimate_parasitics -placement
                }
                set round_moves [expr {$round_moves - $undone}]
                incr port_moves $round_moves
                puts "cts: port register round $round within $reach_um um moved $round_moves, $undone moves undone"
                if {$round_moves + $undone == 0} break
            }
        }
        report_clocks "cts: port registers moved ($port_moves)" slow

        # EARLY PORT REGISTERS
        # A port register far from every other leaf of its kind finds none within
        # port_reach to move to. At the west edge such a register can hang on a trunk
        # buffer, tens of um away, which then moves up a level as a late port leaf and
        # leaves the register a whole level early: ing0_ready_reg read 41 ps before the
        # mean here and 34.4 ps at sign-off, against the plan's 30. A port register still
        # more than one and a half trim steps early therefore gets a BUFx4 of its own ahead
        # of its clock pin, placed at the register, which delays it by about 30 to 37 ps at
        # the slow corner. The buffer stays only where the register then lies closer to
        # the mean.
        set mean(clk) [mean_clock_arrival clk slow]
        set mean(aclk) [mean_clock_arrival aclk slow]
        set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
        set early_buffers {}
        foreach clock {clk aclk} {
            dict for {pin corners} [dict get $latencies $clock] {
                set clock_pin [sta::sta_to_db_pin $pin]
                set register [$clock_pin getInst]
                if {![dict exists $port_regs [$register getName]]} continue
                set deviation [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean($clock)}]
                if {$deviation >= -1.5 * $trim_step} continue
                set index [llength $early_buffers]
                set leaf_net [$clock_pin getNet]
                set buffer [odb::dbInst_create $block $trim_master clkbuf_port_$index]
                set port_net [odb::dbNet_create $block clknet_port_$index]
                $port_net setSigType CLOCK
                [$buffer findITerm A] connect $leaf_net
                $clock_pin connect $port_net
                [$buffer findITerm Y] connect $port_net
                $buffer setLocation {*}[$register getLocation]
                $buffer setPlacementStatus PLACED
                lappend early_buffers [list $buffer $clock_pin $leaf_net $port_net $clock $deviation]
            }
        }
        detailed_placement
        estimate_parasitics -placement
        set arrivals [dict create]
        set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
        foreach clock {clk aclk} {
            dict for {pin corners} [dict get $latencies $clock] {
                dict set arrivals [[sta::sta_to_db_pin $pin] getInst] [sta::time_sta_ui [dict get $corners slow]]
            }
        }
        set kept 0
        foreach item $early_buffers {
            lassign $item buffer clock_pin leaf_net port_net clock deviation
            set register [[$clock_pin getInst] getName]
            set after [expr {[dict get $arrivals [$clock_pin getInst]] - $mean($clock)}]
            if {abs($after) < abs($deviation)} {
                incr kept
                puts [format "cts: port register %s %+.1f ps gets %s (%+.1f ps)" $register $deviation [$buffer getName] $after]
            } else {
                $clock_pin connect $leaf_net
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $port_net
                puts [format "cts: port register %s %+.1f ps keeps its leaf (%+.1f ps with a buffer)" $register $deviation $after]
            }
        }
        if {$kept < [llength $early_buffers]} {
            detailed_placement
        }
        estimate_parasitics -placement
        report_clocks "cts: early port registers buffered ($kept)" slow

        # PORT BUDGETS
        # The port delays count from the registers' mean clock arrival, which exists only
        # now, so the constraints are read again.
        set ::clock_tree_built 1
        read_sdc $build/1_synth.sdc
        estimate_parasitics -placement
        report_clocks "cts: port budgets read" slow
        report_slack "cts: before repair"
        write_db $build/4_cts_tree.odb
    }

    hold {
        # Hold is repaired with both corners loaded. A delay cell takes about three times
        # as long at the slow corner as at the fast one, and a session with the fast
        # corner alone broke setup at the slow corner by 181 ps on the scan inputs.
        set ::clock_tree_built 1
        load_design $build/4_cts_tree.odb {fast slow} $build/1_synth.sdc
        estimate_parasitics -placement

        # INSERTION BALANCE
        # The two clocks are timed together at the port registers, but aclk has a small tree, so
        # it gets a chain of buffers at its pin. The clk tree carries long wires and reads 0.65
        # of its slow-corner insertion at the fast corner, while a chain of RVT or LVT buffers
        # reads 0.55 to 0.6, so the difference of the two moves by about 30 ps between the
        # corners. SLVT buffers scale closest to the tree. The chain's length is the one that
        # keeps the worse corner closest to balance, on the registers that the port-clocks
        # check reads and as that check reads them on the extraction of the routed block.
        # There the clk tree's long wires come out faster than on these estimates, and aclk's
        # chain and short tree do not: clk - aclk moved by -11.9 and -8.4 ps at the slow corner
        # and by -8.2 and -5.1 ps at the fast one (base and final of r24), which
        # balance_drift allows for. An allowance of +10 ps at both corners, read at global
        # route, left the chain one buffer too long in both revisions of r24 (-30.4 and
        # -30.9 ps at sign-off against the check's 30).
        set chain_master BUFx24_ASAP7_75t_SL
        set balance_drift {-10.0 -7.0}
        set block [ord::get_db_block]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set port [$block findBTerm aclk]
        set pin_x [[[lindex [$port getBPins] 0] getBBox] xCenter]
        set location [list [expr {double($pin_x) / $dbu}] [expr {double([[$block getCoreArea] yMax]) / $dbu - 2.0}]]
        set check_ports [check_port_registers]
        set gaps [port_clock_gaps $check_ports]
        puts [format "cts: %d port registers, clk - aclk at them %+.1f ps slow, %+.1f ps fast without a chain" \
            [dict size $check_ports] {*}$gaps]
        set added 0
        while {$added < 40} {
            insert_buffer -net [[$port getNet] getName] -buffer_cell $chain_master -location $location \
                -buffer_name "aclk_balance_$added" -net_name "aclk_balance_net_$added"
            estimate_parasitics -placement
            set next [port_clock_gaps $check_ports]
            if {[tcl::mathfunc::max {*}[lmap gap $next drift $balance_drift {expr {abs($gap + $drift)}}]] \
                >= [tcl::mathfunc::max {*}[lmap gap $gaps drift $balance_drift {expr {abs($gap + $drift)}}]]} {
                # The last buffer made it worse, so it goes again. It is the port net's only load.
                set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
                set input_net [[$buffer findITerm A] getNet]
                set output_net [[$buffer findITerm Y] getNet]
                odb::dbInst_destroy $buffer
                foreach iterm [$output_net getITerms] {
                    $iterm disconnect
                    $iterm connect $input_net
                }
                odb::dbNet_destroy $output_net
                estimate_parasitics -placement
                break
            }
            set gaps $next
            incr added
        }
        puts [format "cts: %d buffers ahead of the aclk tree, clk - aclk at the port registers %+.1f ps slow, %+.1f ps fast, expected on the extraction %+.1f and %+.1f" \
            $added {*}$gaps {*}[lmap gap $gaps drift $balance_drift {expr {$gap + $drift}}]]
        detailed_placement
        estimate_parasitics -placement
        read_sdc $build/1_synth.sdc
        estimate_parasitics -placement

        # SETUP REPAIR
        # The repairs run in a session of their own after the tree, because repair_design
        # crashed (signal 11) on the tree step's netlist edits in the session that made them.
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        detailed_placement
        check_placement
        estimate_parasitics -placement
        report_slack "cts: both corners before hold repair"

        # REPAIR AT THE FAST CORNER
        # The delay cells are barred from synthesis and setup repair with the other
        # fractional cells, but they mend a hold miss in one cell where a buffer needs two
        # or three, which matters on the 10,000 scan paths.
        unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        optimize_mirroring
        check_placement
        estimate_parasitics -placement
        report_slack "cts: both corners after hold repair"
        report_clocks "cts: fast corner" fast
        write_db $build/4_cts.odb
    }

    check {
        set ::clock_tree_built 1
        load_design $build/4_cts.odb slow $build/1_synth.sdc
        estimate_parasitics -placement
        report_slack "cts: slow corner after hold repair"
        report_clocks "cts: slow corner" slow
        report_design_area
        report_vt_mix
        set timing_report $build/4_cts.timing.rpt
        report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $timing_report
        report_checks -path_delay min -group_path_count 20 -digits 1 >> $timing_report
    }

    default {
        utl::error FLW 20 "STEP is tree, hold or check, not $step"
    }
}
