=======================================================
r16: the base netlist before and after the final drop
=======================================================

The final revision's drop (commit 6882ee2) is written so that the base
revision's synthesized netlist does not change. Run r16 shows it with
``scripts/base_unchanged.sh``, which compares two base netlists cell type by
cell type and proves them equivalent with Yosys (``equiv_make``,
``equiv_struct``, ``equiv_induct``; flops matched by instance name, macros and
the clock gate kept as black boxes). Every netlist here is ``make synth
REV=base`` (``build/base/1_synth.v``) in a worktree of its own, on the machine
of r13 to r15, at the Yosys of ``yosys -V`` on that machine.

Two pairs
=========

.. list-table::
   :header-rows: 1

   * - pair
     - before
     - after
     - result
   * - the drop as it landed
     - adbf1ac (the commit before 6882ee2; 24 windows then)
     - 6882ee2 (the drop)
     - byte for byte equal (SHA256 6550f42e...8150c); cells by type equal,
       72,999 and 72,999; 28,623 ``$equiv`` cells, all proven; ``PASS base
       netlist unchanged``; 19 min 55 s
   * - the drop on the released RTL
     - v1.0 (571c2f0) with the RTL and synthesis-script changes of 6882ee2
       applied in reverse (``git apply -R``, which applied cleanly to
       ``rtl/pbr_segment_lookup.sv``, ``rtl/pbr_pkg.sv`` and
       ``flow/synth.tcl``)
     - v1.0 (571c2f0)
     - byte for byte equal (SHA256 1e4ce1c9...169b5); cells by type equal,
       62,481 and 62,481; 31,831 ``$equiv`` cells, all proven; ``PASS base
       netlist unchanged``; 16 min 50 s

The second pair is the one that speaks for the release: it removes the
drop's code from the RTL that was signed off and finds the base netlist
unchanged. The cell counts here are Yosys ``stat`` counts of the synthesized
netlist (62,481), which count a few cells more than the sign-off's
synthesized-cell figure (62,467).

The message of commit 6882ee2 gives 44,582 cells for the first pair. This run
counts 72,999 cells in the same two netlists; where that figure came from is
not known, and it is not reproduced.

The check fails on bad inputs
=============================

``make base-unchanged-fault`` (new with this run) makes two copies of the
synthesized base netlist of v1.0 and expects the check to fail on each:

- ``swapped.v``: the first ``NAND2x1`` instance made a ``NOR2x1`` and the
  first ``NOR2x1`` instance made a ``NAND2x1``, so the cell counts stay equal
  and only the proof can see the change. Result::

      PASS cells by type: 62481 before, 62481 after
        Found 32237 $equiv cells in equiv:
        Of those cells 32235 are proven and 2 are unproven.
      FAIL equivalence
      FAIL base netlist changed: ...

- ``upsized.v``: the first ``INVx1`` instance made an ``INVx2``, so the
  function stays equal and only the cell counts can see the change.
  Result::

      FAIL cells INVx1_ASAP7_75t_L: 8324 before, 8323 after
      FAIL cells INVx2_ASAP7_75t_L: 73 before, 74 after
      FAIL cells by type: 62481 before, 62481 after
      PASS equivalence
      FAIL base netlist changed: ...

``make base-unchanged-fault`` exited 0 after 30 min 52 s: the check failed on
both copies, each time for the reason the copy was made to show.
