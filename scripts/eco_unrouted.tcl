# SIGNAL NETS WITHOUT WIRES
# ODB=FILE [CHECK=1] [FAULT=1] openroad -no_init -exit scripts/eco_unrouted.tcl
#
# Counts the signal nets of two or more pins that have no wires in a database. The
# ECO's repair swaps threshold flavours inside incremental global routing, which takes
# the wires off the nets of each swapped cell (run r22: 11 nets after 4 swaps on the
# base), so flow/eco_credit.mk asks this script before the ECO's second detailed route
# whether anything is left to route. With CHECK=1 a net without wires is an error: the
# ECO's final database must have none. FAULT=1 removes the wires of the first routed
# signal net by name before counting, so that the check is seen to fail.
read_db $::env(ODB)
set block [ord::get_db_block]

set signal {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    lappend signal $net
}
if {[info exists ::env(FAULT)]} {
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $signal] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "eco unrouted: fault, wires of [$net getName] removed"
            break
        }
    }
}

set unrouted {}
foreach net $signal {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts [format "eco unrouted: %d of %d signal nets without wires in %s%s" [llength $unrouted] [llength $signal] \
    $::env(ODB) [expr {[llength $unrouted] ? ": [lrange $unrouted 0 9]" : ""}]]
if {[info exists ::env(CHECK)] && [llength $unrouted]} {
    puts "FAIL [llength $unrouted] signal nets without wires"
    exit 1
}
if {[info exists ::env(CHECK)]} {
    puts "PASS every signal net has wires"
}
