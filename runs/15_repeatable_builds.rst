Repeatable builds, chain ends at their ports, and the top's scan-out lines
==========================================================================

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
     - none: every stage database of lme_quad equal (1_1_outline to
       6_final)
     - 6_final.sdc and the SPEF files differ only in their date lines; DEF,
       GDS, netlist, abstract and every timing view equal
     - write_sdc and write_spef write the time of writing; the GDS writer
       wrote its dates too, without them since 425063c
     - The final SDC is written with -no_timestamp and every SPEF with the
       fixed header text ``*DATE "not recorded"`` (commit 21174aa).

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

By name, the tree of lme_quad had 454 trunk nets with 1,302 cell pins where the
release flow had 360 with 1,113, and its trunk share fell to 94.2% in the
builds of 21174aa (below). The splits now take their turn from the
database id, the order in which the nets were made, which the address
order followed in these builds by chance. That a split's outcome depends on
this turn at all is listed as a weakness.

Two builds of 21174aa
~~~~~~~~~~~~~~~~~~~~~

With these fixes, two builds of commit 21174aa side by side at 8 threads gave
the same lme_quad: checks/repeat_build.py passed every stage (1_1_outline,
1_floorplan, 2_pdn, 3_place, 4_1_scan, 4_2_tree, 4_3_scan, 4_cts, 5_1_grt,
5_route, 5_2_eco, 6_final) and all 18 files that leave the level, among
them 6_final.gds (sha256 03e9baab...3855), 6_final.def (0e16dade...a17e),
6_final.v, the three SPEF files, the abstract and the three timing views.
The flow's final report of that quad read setup +16.7 ps at SS and hold
+22.6 ps SS and +10.6 ps FF, with 0 router markers. Sign-off of it in the
first clone was stopped part-way, when the build was stopped: every check
that had finished passed (lock, placement, grid, size, structure, macros,
design, crossings, parasitics, electrical, corners, slack, lvs, equiv,
routing, bench, coverage, exceptions, clocks, constrained, sdc), and the
rest did not run, so it is no sign-off.
lme_top, built on that quad in both clones, was equal at every stage that
both reached (1_1_outline to 4_cts); the builds were then stopped, because
their scan-out lines (below) stopped the repair after global route. A
second pair of lme_top builds, of the commit with that fixed, is recorded
under The full flow at lme_top below.

checks/repeat_build.py was seen to fail: on the two builds of 663233c (first
stage 4_2_tree) and of 425063c (first stage 4_cts), as the table says.
``make repeat LEVEL=... OTHER_BUILD=DIR`` runs it.

Chain ends at their pins
------------------------

The worst setup path of lme_top in the release build ran from u_quad3's
clock pin to its scan_out[0] pin in 658 ps and then over about 480 um to
scan_out[30]. In a build of 3439d72 (4_1_scan database), the chains' last
flops lay 57 to 201 um from their scan_out pins, chain 0 at 57 um: the
quad's ten scan pins lie together at y = 20.3 to 21.6 um on the east edge,
in the corridor south of the banks, while the chains fill bands over the
whole height and the east half of the upper bands is SRAM. The quad's
insertion and its clock-to-output are the rest of the 658 ps.

The stitch now ends each chain on the eligible flop of its clock nearest
its scan_out pin, taken from whichever chain holds it (not gated where an
ungated one is left, not a synchroniser's first stage, not a chain's first
flop; ties by name). The nine core_clk chains of lme_quad then end 8.4 to
34.1 um from their pins, on forwarded-word registers of the corridor; the
phy_clk chain still ends 156.8 um away, since every phy_clk flop lies at
the west edge. At lme_top the ten top chains end on the top's flops nearest
the north-east ports, 224 to 245 um away (two in the channel between
u_quad0 and u_quad1, eight at the strip's north-east corner).

Scan-out lines at lme_top
-------------------------

Each scan_out wire of lme_top longer than 80 um is now a planned line
(flow/scan_ends.tcl, in the repair after the tree): the repeaters that
repair had left on it are removed, and BUFx12f go 2 um from the source and
then at equal steps of at most 80 um along the path through the east side
channel; the lines' nets are kept from later repair and are routed with the
trunk on M6 and M7. In a build of 21174aa with this change: 50 lines, 194
buffers added, 80 earlier repeaters removed. On the placement estimate
(M6 and M7 wire, routed quad views) scan_out[30], from u_quad3's
scan_out[0], read 465 ps from the quad's clock pin to its scan_out pin,
then six stages of 27 to 43 ps, 998 ps in all, and +439 ps of slack at
SS; the same port's path had 12 buffers and 478 ps of wire in the release
build. Routed figures are under The full flow at lme_top.

Global route of lme_top
-----------------------

The first global route of lme_top was read with flow/scripts/grt_probe.tcl
on the 4_cts database of a trial top (21174aa's tree, 745 trunk nets with
the double-spacing rule), with -allow_congestion and a congestion report
after 25 iterations:

.. list-table::
   :header-rows: 1

   * - Rule on
     - Extra iterations
     - Overflow at the end
     - Runtime
   * - all 745 trunk nets (as before)
     - 50, then a second round of 50; at iteration 25 five gcells over
       (usage 200 to 600 against 18 to 26), the rule dropped from
       clock_split9_net22276 (GRT-0273)
     - not reached: the probe was stopped in its second round
     - stopped after 14 min
   * - none
     - 3
     - 0
     - 1 min 55 s
   * - nets whose pins span 4 um or more (263)
     - 9
     - 0
     - 2 min 47 s
   * - nets whose pins span 10 um or more (127)
     - 7
     - 0
     - 2 min 9 s

The five gcells at iteration 25 held nothing but short ruled nets, each
counted at 200: clock_split385_net22652 and clock_split225_net22492 at
x = 45.6 to 47.3 um, y = 254.8 um, and clknet_3_4_0_core_clk_regs with the
delay chain clock_delay29 to 39 at x = 99.2 to 100.3 um, y = 310.1 to
311.2 um, all in the strip. The rule's extra spacing is for the coupling of
a long run, which a net of a few microns between abutted clock cells does
not have, so the tree now gives the rule only to trunk nets that span
10 um or more (commit 55133c6).

Trunk share
-----------

flow/scripts/trunk_where.py reads a routed database and splits the trunk
wire off the trunk layers by where it lies (within 1.5 um of a pin of its
net, or a stretch of the route) and by the span of the net's pins. For
lme_quad:

.. list-table::
   :header-rows: 1

   * - Build, database
     - Trunk nets, pins
     - Trunk wire, off M5-M6
     - Share
     - Nets under 6 um: wire, off
   * - 21174aa (splits by name), 5_route
     - 454, 1,304
     - 5,410.0 um, 312.4 um (297.2 at pins)
     - 94.2%
     - 271 nets, 264.8 um, 130.3 um off
   * - same, 6_final
     - 454
     - 5,422.7 um, 313.1 um
     - 94.2%
     - 271 nets
   * - same, trunk routed alone from 5_1_grt (route_trunk only)
     - 454
     - 5,410.2 um, 311.2 um
     - 94.2%
     - 271 nets
   * - 96cdd1f (splits by id), 5_route
     - 360, 1,115
     - 5,221.3 um, 240.9 um (239.9 at pins)
     - 95.4%
     - 211 nets, 133.2 um, 76.8 um off
   * - 96cdd1f, trunk alone, rule off nets under 10 um
     - 360
     - 5,219.1 um, 236.7 um
     - 95.5%
     - 211 nets, 128.0 um, 77.0 um off

So the wire off the trunk layers is almost all pin access, about 0.21 to
0.24 um for each trunk pin (on M2, M3 and M4 between the cell's M1 pin and
the first trunk layer), and the trunk route itself leaves it: the main
detailed route and the ECO do not add to it. It does not follow the power
straps: binned by the distance of each pin from the nearest M5 strap edge
(0 to 2.25 um and beyond, a scratch walk of the 21174aa database), the
pins carried 0.31 to 0.51 um each with no trend. The share is therefore set
by the number of trunk pins against the trunk's length, and the short nets
between adjacent clock cells (delay chains of the balance, splits, taps,
gated-branch roots and the tree builder's single-load buffer pairs) are
about half off the trunk layers. The splits by name had added 94 trunk
nets and 189 pins, which took the share from 95.4% to 94.2%; by id it is
back at the release's 95.4%, still within half a percent of the limit. Taking
the rule off the short nets does not move it (95.5%). lme_top, routed in the
trial below, reads 94.98% and fails.

This item stays open: the share holds only as long as the tree keeps its
number of short nets. Fixes that would act at this cause, not yet tried: a
slower cell for the balance's delay chains, so that a chain needs fewer
cells; a gated branch's root buffer and single-load buffer pairs removed
where the gate or the upper buffer can drive the loads; and the balance's
common delay put above a fork rather than in each of its branches. The
figures for lme_top are under The full flow at lme_top.

The full flow at lme_top
------------------------

Two builds of lme_top of commit 4401678 side by side at 8 threads, on the
lme_quad of the builds of 21174aa (copied, with its stage stamps held, since
the quad's flow files changed in between only where the quad does not run
them; the quad there has the splits by name), each from an empty lme_top
folder. The second was stopped after global route to give the first the
machine; the two were equal at every stage up to then (1_1_outline to
5_1_grt).

- Tree (ID order): splits in eight rounds 29, 15, 3, 1, 1, 1, 1, 1 (52),
  where the builds of 21174aa with splits by name took 29, 15, 23, 37, 61,
  68, 68, 68 (369) and a latest sink of 631.9 ps against 571.1 ps; of the
  303 nets that the rule may take, the 113 of 10 um or more have it.
- Global route: 9 extra iterations, no overflow, no rule dropped, 2 min 44
  s; the whole stage with its repairs 7 min 37 s, against 22 to 39 minutes
  in the clean builds of c4a2408 and 02184a4. Setup on the global routes
  -23.5 ps before the stage's repair and -114.8 ps after it (the reset
  path from core_rst_n to u_rsp_slice.reset_stage, and u_core_reset.stage2
  to the cfg slice), hold +21.8 ps SS and +7.8 ps FF.
- Trunk route: the lines and the trunk left 28 M6 shorts for 45 iterations
  and 5 at the end. A separate run of the trunk route alone on the same
  global route, stopped after three iterations, listed 34 shorts on M6
  with a quad and its supply pins, up to 6.1 um inside its east or west
  edge (32 on the scan-out lines, 2 on clock_delay46_net at u_quad2's west
  edge). The global route stage blocks M7 at the quads' edges, and the
  trunk route did not. Its trunk share there was 95.1% (7,624.0 um, 373.7 um off M6 and
  M7, 622 trunk nets).
- Main detailed route: it ended with 3 router markers, on
  clock_delay46_net, scan_end40_2_net and scan_end49_3_net.
- ECO: its first round stopped (ODB-0372) when it held a pin of each net to
  reroute off its net and a line's net, kept from repair, refused it. The
  ECO now lets such a net go for that moment and keeps it again after. Its
  repair before the stop read +3.4 ps setup at SS on its own estimate, hold
  +13.1 ps SS and +5.4 ps FF, 22 data pins over 80 ps (126.5 ps worst at
  _22093_/A1) and 37.9 ps worst clock pin. Run again with that change, the
  first round, after its reroute and on its own extraction, read setup
  -3.5 ps at SS, hold +13.0 ps SS and +5.4 ps FF, 7 data pins over 80 ps
  (88.3 ps worst at wire23326/A), 38.0 ps worst clock pin and 0 router
  markers: the three markers of the main route, two of them on line nets,
  were cleared. The second round, on its own extraction after its reroute,
  read setup +6.6 ps at SS, hold +13.1 ps SS and +5.5 ps FF, no data pin
  over 80 ps (74.6 ps worst at wire18274/A), 38.0 ps worst clock pin and 0
  router markers.
  The trial has had no final stage and no sign-off run.

- Trunk share of the routed trial top (5_route, checks/trunk_layers.py
  with --database): 94.98% (printed 95.0%), 7,235.6 of 7,618.4 um on M6 and M7, a FAIL
  (core_clk 94.6% over 604 trunk nets, phy_clk 98.4% over 18).
  trunk_where.py: 382.7 um off, 364.4 um of it at pins; the 394 nets under
  6 um hold 187.6 um of trunk wire, 130.0 um of it off the trunk layers.
- Scan outputs, routed: on the ECO's extraction of the routed trial top
  (5_route with 5_2_eco_input.spef, slow corner, func mode, before the ECO's
  repair), every scan_out port met its 100 ps budget by +354.9 ps or more
  (scan_out[38] worst, then [37], [33], [32], [31]); scan_out[30] read
  +402.7 ps, with 465.0 ps from u_quad3's clock pin to its scan_out[0] and
  six line stages of 25.8 to 50.7 ps, where the release build's sign-off
  read +9.2 ps at the same port. The worst setup path of the design on that
  extraction was -77.8 ps before the ECO's repair, +3.4 ps after it on the
  ECO's own estimate. These are the flow's figures, not sign-off's.
- Picture: runs/lme_top_route_trial_4401678.png, the route stage's picture
  of the trial top scaled to 600 pixels wide by ImageMagick (convert
  route.png -resize 600x).

Trunk route shorts at the quads' edges, four trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial ran the trunk route alone (flow/trunk.tcl, route_trunk) with its
detailed route stopped after three iterations, and counted the markers.

.. list-table::
   :header-rows: 1

   * - Trunk route
     - Markers after three iterations
   * - as in 4401678, on the trial's global route
     - 44: 34 M6 shorts with a quad (32 on lines, 2 on clock_delay46_net),
       10 at the core_clk port on M4 and V3
   * - M7 blocked at the quads' edges
     - 22: 14 M6 shorts on lines at 0.3 to 6.4 um inside u_quad0 and
       u_quad1, 8 at the core_clk port
   * - and the lines cut at their corners, so that every line net is
       straight (4_cts and global route run again)
     - 22: 14 M6 shorts on lines, now on nets whose pins both lie in the
       east channel, at 0.3 to 6.1 um inside u_quad0 and u_quad1
   * - and M6 blocked over each quad, 0.3 um inside its edges, for the
       trunk's global route
     - 22, the same 14 shorts at the same places: the blockage changed
       nothing, so the global route had not put those nets on M6 over the
       quads; the change was not kept

Other trials
------------

- optimize_mirroring and the trunk share: the repair after the tree was run
  again on the 4_3_scan database of a build of 3439d72 with
  optimize_mirroring put back, and then global route and the detailed
  route at 4 threads. The short two-pin trunk nets' pins came 0.88 um apart
  on average against 0.97 um without it, and 340 of the 850 trunk cells
  were mirrored against 36, but the trunk share after routing was 94.3%
  against 94.2%: mirroring was not what held the release build at 95.4%.

Weaknesses found here
---------------------

- How many splits the tree takes depends on the turn in which each round's
  buffers are placed and legalised; the turn is now fixed, but a small
  change elsewhere can still move the count a long way (369 splits against
  52 at lme_top with the same tree and another turn).
- The scan-out lines' nets are kept from repair, so a line net routed badly
  would not be repaired by the flow or the ECO.
- The trunk route still leaves M6 shorts with the quads on some scan-out
  line nets near the quads' east edges (14 after three iterations in a
  trial); the main detailed route and the ECO reroute them, and their
  cause is not found.
- The repair in the global route stage of the trial top took setup at SS
  from -23.5 ps to -114.8 ps on the global routes (reset paths and the cfg
  slice); not read further.
- The lme_top trials were built on a quad copied from another build with
  its stage stamps held, not from a clean checkout; the repeatability of a
  clean build of the final commit at both levels is not shown.
- Repeatability was shown at 8 threads on one machine, with two clones of
  the same path length; builds in folders of other path lengths, or at
  other thread counts, were not compared.
