=====================================================================
r21: a census of pins in the geometry of r19 (no pre-check follows)
=====================================================================

Run r19 read the pin at which the final revision's released post-route ECO
stopped with DRT-1231 (``u_queue_manager.row_entry[1][484]_reg/SI``, net
``_002057_``): its M2 shape crosses the global-routing cell line at
x = 80.940 um by 2 nm, its only access point lies 75 nm to the west, and the
stored wire meets the shape at that line. r19 proposed a pre-check for the
ECO of release 1.1: remove the wires of kept nets whose pins are in that
geometry near the changed nets, before the first route. Run r21 counts such
pins to judge whether the geometry tells them apart.

What was run
============

``scripts/pin_access_census.tcl`` on the rebuilt final revision's
``5_eco_repair.odb`` (run r17; the database that the released ECO routes,
with the hand-kept pin's net not yet unrouted), 4 threads, about 2 minutes a
pass. For every pin of a routed signal net that has preferred access points
(245,892 pins), it takes each routing-layer shape of the pin, each
global-routing cell line (0.570 um grid) strictly inside the shape, and asks
whether all the pin's access points lie on one side of the line and whether
the net's wire (segments with their extensions as stored, and the vias' own
shapes) overlaps the shape on the other side.

.. list-table::
   :header-rows: 1

   * - pins of routed nets with access points
     - beyond a line from all access points, met by the wire only there
     - the same, met by the wire on both sides of the line
   * - 245,892
     - 23,492 (15,135 on M1, 8,357 on M2)
     - 89 (all on M2), ``row_entry[1][484]_reg/SI`` among them

With ``REACH`` = 8 um (two router workers of seven cells), 28 of the 89 lie
within that distance of a net that has no wires in that database, which the
detailed route draws; 27 of them are scan-enable pins (``SE``) of large
buffered nets. ``row_entry[1][484]_reg/SI`` is not among the 28.

Reading
=======

- The stored wire of ``_002057_`` meets the pin's M2 shape on both sides of
  the line: a 3 nm piece from x = 80.937 to 80.940 um, extended by half a
  width, and the path that starts at 80.940 and runs east.
- 23,492 pins of the same database have all access points on one side of a
  cell line and their wire on the other only. They are not rare, and the
  released ECO routed beside them without a stop, so that geometry alone is
  not the cause.
- The narrower class (wire on both sides, 89 pins) holds the pin that failed,
  but 88 others routed, and the pin that failed is not within 8 um of a net
  that the ECO routed. Removing the wires of all 89 nets would reroute 89 more
  nets of the released layout, scan-enable trees among them, on a geometry
  that routed 88 times out of 89; removing those within reach would not have
  touched the pin that failed.

Result
======

The pin-access cause of DRT-1231 is not named. The geometry read in r19 is
shared by many pins that route, so it cannot serve as a pre-check, and no
pre-check is added to ``flow/eco_credit.tcl``, which keeps its automatic retry
on DRT-1231 (the named pin's net unrouted, at most three retries). What would
name the cause is the router's own account of the worker that raised it: a
detailed route of the released final ECO without the hand-kept list, with the
router's debug output for ``_002057_`` (about 45 minutes and 27 GB under the
routing lock); the router's source is not on this machine. That run was not
made. The released post-route ECO and ``flow/eco_access_final.txt`` stay as
they are (review finding R36).

Weakness: the census models a wire end without its own extension as
extended by half the layer's width, and an end with one as extended by 0;
the router's own extension values were not read.
