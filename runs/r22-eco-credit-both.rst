=====================================================================
r22: the CREDIT_INIT 20 ECO on both revisions, with the reroute fix
=====================================================================

``make eco-credit REV=final`` and ``make eco-credit REV=base`` on the release
1.0 databases as rebuilt in r17 (``build/REV/5_eco.odb``), into
``build/eco-REV``, at 8 threads for each detailed route, with
``flow/eco_credit.tcl`` of 9aac14f. The final revision's ECO ran first
(06:09 to 08:23 UTC, its route 06:30 to 07:33 after one stopped start); the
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

The base ECO ran again from its edit (07:51 to 10:47 UTC): the same 96
edits as r20 (32 swapped, 44 replaced, 20 gates in front of D), detailed route
of 291 nets in the first attempt with 0 violations (49 min 46 s, peak
26.8 GB), the same repair (setup -7.9 ps at ``credit_q[21][2]`` after the
route, +1.4 ps after 4 threshold swaps, hold +1.7 ps), then with the new
recipe: ``eco unrouted: 11 of 71880 signal nets without wires`` in the
repaired database, a second detailed route of those 11 nets (two of them the
reset buffer nets ``net13050`` and ``net13053``): 62 violations after the
first iteration, 33 after the next two, 3 in the guide iterations and 0 in
the fifth (about 55 minutes, no DRT-1231), then ``eco unrouted: 0 of 71880
... PASS every signal net has wires``, fill, GDS and views (every view SDC
within 1 ps of the project's SDC at SS, TT and FF in both modes).

Change record (``build/eco-base/eco_credit.rpt``): 64 cells added, 44
removed, 34 resized, 0 moved; 334 nets rerouted, 47 of them by the router
alone.

.. list-table::
   :header-rows: 1

   * - 
     - SS setup (ps)
     - FF hold (ps)
   * - block, before and after
     - +3.1, +2.0
     - +2.3, +1.5
   * - worst of the 66 after
     - +2.0 (``u_queue_manager.credit[0][2]``)
     - +53.4 (``u_queue_manager.credit[28][2]``)
   * - largest loss among the 66
     - 26.4 (``u_hop_select.credit_q[11][2]``, +32.2 to +5.8)
     -

The block's worst setup and hold fall by 1.1 and 0.8 ps against release
1.0; the paths that set them after the ECO were not read in this run.
