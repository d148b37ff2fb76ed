=====================================================================
r22: the CREDIT_INIT 20 ECO on both revisions, with the reroute fix
=====================================================================

``make eco-credit REV=final`` and ``make eco-credit REV=base`` on the release
1.0 databases as rebuilt in r17 (``build/REV/5_eco.odb``), into
``build/eco-REV``, at 8 threads for each detailed route, with
``flow/eco_credit.tcl`` of 9aac14f. The final revision's ECO ran first
(06:09 to 08:05 UTC, its route 06:30 to 07:33 after one stopped start); the
base's was run again from its edit after the sign-off of r20's base ECO
found 11 open nets (below), with the reroute recipe of fffe8ca.

Final revision
==============

Edit: 36 gates swapped in place (``OA21x2`` to ``OR3x2`` 30, ``NOR2x1`` to
``NAND2x1`` 5, ``AND3x1`` to ``AO21x1`` 1), 39 replaced by a gate of another
width in free sites (``OA21x2`` to ``OA31x2`` 27, ``AOI21x1`` to ``NAND3x1``
11, ``NOR2x1`` to ``OAI21x1`` 1) and 18 ``OR2x2`` put in front of D, for the
66 registers; every edit proved on the cells' functions; no placed cell
moved.

``eco_credit: 36 gates swapped in place, 39 replaced by a gate of another
width, 18 gates put in front of D; 297 nets to route``

Detailed route of the 297 nets: first attempt, no DRT-1231, 0 violations
after three optimization iterations, 52 min 26 s, peak 25.9 GB (beside the
clock-tree stages of the release run, which share the cores).

Repair: none needed. Setup +6.6 ps at SS and hold +5.0 ps at FF after the
route, on the extraction, both above the margins; 0 threshold swaps, 0 hold
buffers, nothing to route again.

Change record (``build/eco-final/eco_credit.rpt``): 57 cells added, 39
removed, 36 resized, 0 moved; 335 nets rerouted, 42 of them by the router
alone (neighbours that no step unrouted). The record is line for line that
of the earlier attempt of the same stage (03:00 to 05:07 UTC the day before,
same inputs and threads), so the stage repeats.

Timing of the 66 changed registers, one corner a session on the extractions,
before (release 1.0's database) and after:

.. list-table::
   :header-rows: 1

   * - 
     - SS setup (ps)
     - FF hold (ps)
   * - block, before and after
     - +8.1, +6.6
     - +5.0, +5.0
   * - worst of the 66 after
     - +6.6 (``u_queue_manager.credit[26][2]``, was +31.7)
     - +32.4 (``u_hop_select.credit_q[2][2]``, was +20.8)
   * - largest loss among the 66
     - 27.0 (``u_hop_select.credit_q[4][2]``, +46.4 to +19.4)
     - (hold rose at the endpoints behind an inserted ``OR2x2``)

Base revision
=============

The base ECO of r20 signed off with a parasitics failure (r23): 11 nets
without wires (``_014299_``, ``_014314_``, ``_050405_``, ``_050406_``,
``_050408_``, ``_050409_``, ``net10019``, ``net13053``, ``net13050``,
``eco_credit_d_12`` and one more). They are the nets of the four cells whose
threshold flavour the repair swapped. The swaps are made between
``global_route -start_incremental`` and ``-end_incremental``, and incremental
global routing takes the detailed wires off the nets of each changed cell;
the repair listed only nets whose pins changed (none), so the reroute step
copied the database without a route. The reroute recipe now counts the
repaired database's nets without wires (``scripts/eco_unrouted.tcl``), routes
them when there are any, and fails the stage when the final database still
has one; ``make eco-unrouted-fault`` sees that check fail on a copy with one
net's wires taken off. On the final revision's repaired database (no swaps)
it counts 0, and on both release 1.0 databases 0.

BASE RESULTS TO COME
