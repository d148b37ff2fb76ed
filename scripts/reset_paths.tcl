source flow/settings.tcl

set netlist build/base/1_synth.v
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
    set netlist $::env(NETLIST)
}
set top $design_name
if {[info exists ::env(TOP)] && $::env(TOP) ne ""} {
    set top $::env(TOP)
}

# Reset ports and their synchronizers, each with its clock
set synchronizers {
    rst_n   {u_sync_rst clk}
    aresetn {u_sync_arst aclk}
}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# LIBRARIES
# Output pins of a few ASAP7 cells carry timing groups, one warning each.
suppress_msg 1212
foreach file $liberty(slow) {
    read_liberty $file
}

# NETLIST
if {![file readable $netlist]} {
    fail "netlist $netlist cannot be read"
}
read_verilog $netlist
if {[catch {link_design -no_black_boxes $top} linked]} {
    fail "$top does not link: $linked"
} elseif {$linked ne "1"} {
    fail "$top does not link"
}

set missing {}
foreach port [concat clk aclk test_mode scan_en [dict keys $synchronizers]] {
    if {[get_ports -quiet $port] eq ""} {
        lappend missing $port
    }
}
if {[llength $missing]} {
    fail "ports not found in $top: $missing"
}

# CLOCKS AND MODE
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aclk -period 2000 [get_ports aclk]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ENDPOINT CLASSES
# A pin where the fanout stops is a data or asynchronous endpoint by the check that ends
# on it. A pin without a check whose arcs the case analysis has all turned off is where
# the test-mode path stops, and is listed apart.
proc endpoint_class {pin} {
    if {[get_property $pin is_port]} {
        return output
    }
    set class other
    foreach edge [get_timing_edges -to $pin] {
        switch -- [$edge role] {
            setup - hold {
                return data
            }
            recovery - removal {
                set class async
            }
        }
    }
    if {$class eq "other"} {
        set edges [get_timing_edges -from $pin]
        set blocked [llength $edges]
        foreach edge $edges {
            if {![$edge is_disabled_constant]} {
                set blocked 0
            }
        }
        if {$blocked} {
            set class blocked
        }
    }
    return $class
}

proc pin_clocks {pin} {
    set clocks {}
    foreach edge [get_timing_edges -to $pin] {
        if {[$edge role] in {setup recovery}} {
            foreach clock [get_property [$edge from_pin] clocks] {
                lappend clocks [get_name $clock]
            }
        }
    }
    return [lsort -unique $clocks]
}

# ENDPOINTS OF EACH RESET PORT
set failed 0
set listed_endpoints 100
dict for {port expected} $synchronizers {
    set endpoints {}
    set blocked {}
    foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
        set class [endpoint_class $pin]
        if {$class eq "blocked"} {
            lappend blocked [get_full_name $pin]
        } else {
            lappend endpoints [list [get_full_name $pin] $class [pin_clocks $pin]]
        }
    }
    set endpoints [lsort -index 0 $endpoints]

    set bad 0
    set reached {}
    set lines {}
    foreach endpoint $endpoints {
        lassign $endpoint name class clocks
        set verdict "not a synchronizer input"
        if {$class eq "async"} {
            set verdict "asynchronous pin"
        }
        dict for {sync clock} $expected {
            if {$name eq "$sync.first_reg/D"} {
                if {$class eq "data" && $clocks eq $clock} {
                    set verdict ok
                    lappend reached $sync
                } else {
                    set verdict "expected data pin on $clock"
                }
            }
        }
        if {$verdict ne "ok"} {
            incr bad
        }
        lappend lines [format "  %-40s %-6s %-6s %s" $name $class [join $clocks ,] $verdict]
    }

    puts "$port: [llength $endpoints] timing endpoints"
    foreach line [lrange $lines 0 [expr {$listed_endpoints - 1}]] {
        puts $line
    }
    if {[llength $lines] > $listed_endpoints} {
        puts "  ... [expr {[llength $lines] - $listed_endpoints}] more"
    }
    if {[llength $blocked]} {
        puts "  stopped by the case analysis: [join $blocked { }]"
    }

    if {[llength $endpoints] == 0} {
        puts "FAIL endpoints $port: none found"
        set failed 1
    } elseif {$bad} {
        puts "FAIL endpoints $port: $bad of [llength $endpoints] are not the first-stage D pin of a synchronizer"
        set failed 1
    }
    dict for {sync clock} $expected {
        if {$sync ni $reached} {
            puts "FAIL endpoints $port: $sync.first_reg/D on $clock is not reached"
            set failed 1
        }
    }
}

# ASYNCHRONOUS PINS REACHED FROM THE RESET PORTS
# Traced through every arc, test mode included. None may be reached, and the second
# stages must exist to be checked at all.
dict for {port expected} $synchronizers {
    dict for {sync clock} $expected {
        if {[get_cells -quiet $sync.second_reg] eq ""} {
            puts "FAIL async $port: $sync.second_reg not found"
            set failed 1
        }
    }
    set async {}
    foreach pin [get_fanout -from [get_ports $port] -flat -trace_arcs all] {
        if {[get_property $pin is_port]} continue
        foreach edge [get_timing_edges -to $pin] {
            if {[$edge role] in {recovery removal}} {
                lappend async [get_full_name $pin]
                break
            }
        }
    }
    set async [lsort $async]
    puts "$port: [llength $async] asynchronous set or clear pins"
    foreach name $async {
        set stage ""
        dict for {sync clock} $expected {
            if {[string match $sync.second_reg/* $name]} {
                set stage "second stage of $sync"
            }
        }
        puts [string trimright "FAIL async $port: $name $stage"]
        set failed 1
    }
}

if {$failed} {
    puts "FAIL reset paths of $top in $netlist"
    exit 1
}
puts "PASS reset paths of $top in $netlist"
