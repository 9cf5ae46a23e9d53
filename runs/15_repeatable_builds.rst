Repeatable builds, chain ends at their ports, and the top's scan-out lines
=========================================================================

A clean ``make signoff`` of release 1.0's commit 663233c, whose flow inputs
are those of 02184a4, did not give the release's layout at either level, and
lme_top's trunk-layer share read 94.8% against the specification's 95%
(README, signoff/pending). This record finds why two builds of one commit
differ and fixes it, and records the first changes for the thin figures of
the release: the chain ends and the top's scan-out wires.

Two builds side by side
-----------------------

Two clones of one commit, each with an empty build folder under /var/cache,
built ``make final LEVEL=lme_quad`` (and then ``make signoff``) side by side
at ``NUM_THREADS=8 ROUTE_THREADS=8``. checks/repeat_build.py then read every
stage database of both builds and compared, in sorted form, each instance's
master, origin, orientation and status, each net's pins, routed wire and
guides, and the order of instances and nets in the database, and the sha256
of every file that leaves the level. It names the first stage that differs.

.. list-table::
   :header-rows: 1

   * - Commit of both builds
     - First stage that differs
     - What differs there
     - Cause
     - Fix
   * - 663233c (release 1.0)
     - 4_2_tree (the clock tree)
     - Only the order of instances and nets from the first tree buffer on
       (clkbuf_regs_0_core_clk in one build, clkbuf_leaf_7_core_clk in the
       other, at the same position); every placement equal
     - The scan stitch (flow/scripts/stitch.py) removed the tie cells left
       without a load by iterating over a Python set of their names, whose
       order follows the per-process string hash. The database reuses the
       freed entries for the next cells it creates, so the tree's cells took
       other entries in each build, and every later stage visits them in
       that order.
     - The tie cells go in name order (commit 425063c).
   * - 425063c
     - 4_cts (repair after the tree)
     - bank_clock_tap6 mirrored (MY) in one build, bank_clock_tap7 in the
       other: two equal BUFx12f in adjacent rows at the same x; nothing else
     - optimize_mirroring chooses between nets that gain the same from a
       flip in an order that follows the cells' places in memory, not the
       database.
     - optimize_mirroring is no longer run, at placement or after the tree
       (commit 3439d72). In the same commit, the tree's clock-net splits
       take their turn and names from the nets' names rather than from
       STA's set of clock nets, which is ordered by address.
   * - 3439d72
     - none: every stage database equal (1_1_outline to 6_final)
     - 6_final.sdc and the SPEF files differ only in their date lines; DEF,
       GDS, netlist, abstract and every timing view equal
     - write_sdc and write_spef write the time of writing; the GDS writer
       wrote its dates too, without them since 425063c
     - The final SDC is written with -no_timestamp and every SPEF with the
       fixed header text *DATE "not recorded" (commit 21174aa).

The other candidates were ruled out from the scripts: no stage reads the
clock except for its own run time in a report, no step of the flow iterates
a Tcl array, the Tcl dictionaries keep their insertion order, and every
Python list that decides a placement or a chain is sorted by position and
name.

A third difference, found on the way: the order of the clock-net splits
------------------------------------------------------------------------

Commit 3439d72 had the tree's splits take their turn from the nets' names,
so as not to depend on STA's set, which is ordered by address. The turn
matters: each round's new buffers are legalised in the order they were
made, and the next round judges the nets on those places. On one placement
of lme_quad (the 4_1_scan database of a build of 663233c), cts.tcl gave:

.. list-table::
   :header-rows: 1

   * - Order of the splits
     - Splits in rounds 0, 1, 2
     - Delay buffers of the balance
     - Latest sink
   * - Address (663233c)
     - 14, 5
     - 67 + 44
     - 353.8 ps
   * - Name (3439d72, 21174aa)
     - 14, 14, 23
     - 92 + 48
     - 371.9 ps
   * - Database id (96cdd1f)
     - 14, 5
     - 67 + 44
     - 353.8 ps

By name, the tree of lme_quad had 454 trunk nets with 1,302 pins where the
release flow had 360 with 1,113, and its trunk share fell to 94.2% in the
builds of 21174aa (below). The splits now take their turn from the
database id, the order in which the nets were made, which the address
order followed in these builds by chance. That a split's outcome depends on
this turn at all is listed as a weakness.
