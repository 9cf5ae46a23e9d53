Trunk on its own layers, and the clean build
=============================================

This pass changed the clock trunk's placement and route at both levels, the
post-route ECO and the top's port buffers, and then built both levels once
with ``make signoff`` in a fresh clone with an empty build folder. lme_quad was
first rebuilt stage by stage from its clock tree and lme_top from its
placement, in the working build, to find the stages' faults before the clean
build reached them. The clean build's figures are the ones in README.

Clock trunk
-----------

The quad's trunk had 89.6% of its wire on M5 and M6, against 95%. The rest lay
in three places: whole M4 segments that the global router's congestion passes
gave to a dozen gated branch roots (179 um), detours of the detailed router
beside the straps (57 um), and jogs at the pins (292 um), 1 to 3 um of M2 and
M3 between each clock gate's GCLK and the root buffer of its branch. The flow
now

- places each gated branch's root buffer against the GCLK side of its gate,
  one M1 pitch from the pin, flipping the gate where that site is taken (68 of
  74 in the quad, 95 of 96 at the top);
- routes the trunk globally on the trunk layers alone, with the gcell rows and
  columns that straps cover by a quarter or more blocked and half the layers'
  capacity held back, then in detail, before any signal net;
- at lme_top, takes the trunk's double-spacing rule off for that global route
  and puts it back for the detailed route. With the rule on, the router ended
  each round of 50 iterations with overflow, took the rule off one net, and
  began a new round: nine rounds in 15 minutes, with no end in sight, on the
  top's 700 trunk nets. Without it the global route took 1 minute and left 401
  overflowing edges on M6 and M7, which the trunk's detailed route cleared (0
  violations).

.. list-table::
   :header-rows: 1

   * - lme_quad, own checks on the routed quad
     - Before (second pass)
     - After
   * - Trunk wire on M5-M6 (at least 95%)
     - 89.6%
     - 95.4% (core_clk 95.4%, phy_clk 94.2%)
   * - Clock slew at SS, worst pin (at most 50 ps)
     - 47.6 ps
     - 41.6 ps
   * - Flat core_clk skew, SS / FF (at most 100 ps)
     - 59.8 / 33.7 ps
     - 60.3 / 33.5 ps

The bank clock taps now climb from the first operand register by name. The
list had been sorted by OpenDB handle, which follows memory addresses. The
four bank pins lead their registers by 40.9 to 43.4 ps at SS.

Post-route ECO
--------------

The quad's ECO met DRT-1231 (no access point on g_lane[1].u_seq.dwell[7]'s SE
pin). The stopped route had already written part of its first iteration into
the database, and the second route in the same session began with 183
violations there and ended with all 183. The ECO now starts again in a fresh
session from the routed input, with the named net's wire destroyed as well;
that route ended with 0 violations. The ECO also

- steps up the drivers of the pins that repair leaves over 72 ps, or puts a
  BUFx12f halfway along a two-pin net where that point lies on rows (on the
  second pass's routed top, a BUFx16f in place of the BUFx4 at the worst
  crossing of u_quad2 took 109.2 ps to 74.1 ps);
- counts the top's ports in its slew figures, which it had left out;
- reroutes the nets that the detailed route left with markers.

lme_top
-------

The third pass of lme_top, stage by stage in the working build from its
placement (``make final LEVEL=lme_top`` with the quad's stages held), and then
``signoff run signoff/lme_top.toml --only
slack,clocks,electrical,routing,placement,goals,record`` on it:

- Placement moved the ten scan_out buffers of u_quad0's chains onto their
  ports, and none of the scan outputs is over the slew limit after it (10 pins
  over 80 ps by the placement estimate, all elsewhere).
- The tree abutted 95 of 96 gate drivers. Global route took 30 minutes, most
  of it in three rounds of extra iterations, and left 7 data pins over 80 ps
  and setup at -114.3 ps at SS on its routes, as in the second pass.
- The trunk's own route met the round-after-round iterations described
  above; with the rule off it took 1 minute. The main detailed route ended
  with 0 violations (3 in the second pass, the M6 shorts at u_quad2's east
  edge), with M7 blocked at the quads' edges for the global route.
- Trunk wire on M6-M7: 93.8% (82.3% in the second pass), against 95%. Of the
  515 um off the trunk layers, 339 um lie on M2 and M3, about half a micron
  at each of the 700 trunk nets' pins.
- The ECO took setup from -110.9 to +7.5 ps by its estimate and data slew
  from 107 pins over to 46 over 72 ps; it put one buffer halfway and stepped
  up 44 drivers. After its route: 10 pins over 80 ps, setup -11.4 ps at SS,
  hold +5.0 ps at FF, 0 router markers.

.. list-table::
   :header-rows: 1

   * - lme_top, sign-off items (third pass, stage build)
     - Result
   * - routing
     - passes: 0 router violations, 0 opens, 0 shorts
   * - clocks
     - passes, 10 of 10 items
   * - electrical, data slew at SS
     - 11 pins over 80 ps; output1965/A 299.1 ps, clock_split8821886/A
       199.9 ps
   * - slack, setup at SS
     - -11.35 ps, u_packet_tx.out_data[13] to u_rsp_slice.main_data[13], one
       endpoint

Three causes, each read from the layout:

- output1965 is scan_out[40]'s port buffer. Before the ECO a BUFx6f 63 um
  below it drove it on M3; the ECO's setup repair removed that buffer and
  the one before it, and the net from wire24531 in the strip became 240 um
  of M3 up the east channel. Keeping every buffer in that repair was tried
  and given up (see After the clean build), so such a net is still to be
  caught by the slew step after repair.
- clock_split8821886/A ends a trunk net from the strip to the channel above
  u_quad1. Its trunk route went west along the strip on M6 to the quad's
  edge, up the west channel on M7 and back east on M6: 276 um for 124 um of
  pin spread. With M7 as the highest layer of the trunk's global route, the
  router gives M7 no capacity over the quads, as the global route stage
  found before. M8 now joins the trunk's range at no capacity at lme_top; a
  trial trunk route on the same global route left no detour over 29 um, and
  the same 93.9% on M6-M7 by the trial's own count.
- The packet path from u_packet_tx in the strip into the rsp slice at the
  south edge runs through 30 repeaters, 19 of them BUFx2 of about 20 ps
  each, and three gates. The ECO's estimate left it at +7.5 ps; the route
  made it -11.4 ps. Not fixed: the chain wants fewer and stronger
  repeaters.

The clean build
---------------

``make signoff`` ran in a fresh clone of commit a3ccae8 with build/ an empty
folder, at the Makefile's thread counts (4 for placement, 8 from the tree on,
8 for sign-off), from 13:26 to 16:26: 179.7 minutes. The sign-off step read
the pending list that was committed right after a3ccae8, which was copied
into the clone before the step began; the layout's inputs are those of
a3ccae8. Two earlier starts were stopped after 10 and 11 minutes, because
the working build had meanwhile met a fault in a later stage: the top's
first global route stopped on the gcell grid that it does not have yet
(fixed in c9dd25c), and the top's trunk route did not end (fixed in
a3ccae8).

.. list-table::
   :header-rows: 1

   * - Stage (end time)
     - lme_quad
     - lme_top
   * - synthesis
     - 13:26
     - 14:09
   * - placement
     - 13:28
     - 14:13
   * - clock tree and its repair
     - 13:31
     - 14:21
   * - global route
     - 13:36
     - 14:31 (10 minutes)
   * - detailed route, trunk first
     - 13:54
     - 15:09 (38 minutes, 0 violations)
   * - ECO, two sessions each after DRT-1231
     - 14:05
     - 15:36
   * - GDS, final reports, views
     - 14:08
     - 15:47
   * - signoff run
     - 15:47 (SIGNOFF PASS)
     - 16:15 (SIGNOFF FAIL)
   * - own checks
     - 16:25
     - 16:25

Both ECOs met DRT-1231 (the quad on net14058 as in the working build, the
top on net20218) and ended in their second session with 0 router markers.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (clean build)
     - lme_quad
     - lme_top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL: slack and electrical open, record failed
   * - setup at SS
     - +13.7 ps
     - -13.6 ps (u_quad3's scan_out[0] to scan_out[30]), -7.9 ps
       (u_packet_tx into the rsp slice)
   * - hold, SS / FF
     - +23.1 / +9.8 ps
     - +14.1 / +9.0 ps
   * - data slew over 80 ps at SS
     - none
     - 21 pins, worst 190.0 ps at clock_split8821886/A and 127.0 ps at
       wire28621/A
   * - IR drop, VDD / VSS
     - 0.67% / 0.87% (limit 1.0%)
     - 1.22% / 1.15% (limit 1.5%)
   * - port register skew at SS
     - 12.1 ps
     - 26.5 ps (limit 47 ps)
   * - power (workload, TT)
     - 36.8 mW
     - 175.7 mW
   * - cell area, routed
     - 4,278 um2
     - 5,304 um2
   * - DRC deck, LVS, routing
     - pass
     - pass
   * - coverage, lines / branches
     - 99.4% / 98.7%
     - 99.8% / 99.6%

The record check failed only on the pending row lme_top:record, since a run
with --record writes its figures instead of comparing them; the row is gone,
and runs/signoff.csv holds both levels' figures from this run, lme_top's from
a run that did not pass.

.. list-table::
   :header-rows: 1

   * - Own check (clean build)
     - lme_quad
     - lme_top
   * - clock slew at SS (at most 50 ps)
     - pass, 42.3 ps
     - fail, 190.0 ps at clock_split8821886/A, 3 of 7,856 pins over
   * - trunk wire on the trunk layers (at least 95%)
     - pass, 95.4%
     - fail, 94.0%
   * - flat timing across the hierarchy
     - not run by make signoff (the working build's quad: pass, skew 60.3 /
       33.5 ps)
     - setup -7.9 ps at SS (fail), hold +14.1 / +4.0 ps, skew 97.5 ps SS and
       79.1 ps FF
   * - scan shift
     - pass, 10 chains
     - pass, 50 chains
   * - floorplan targets
     - pass
     - pass

The lme_top misses are the third pass's, in another draw. The trunk net that
reads 190 ps is the same one, from the same detour round u_quad1. The
setup misses are the packet path again, now -7.9 ps, and u_quad3's scan
output to scan_out[30] at the north edge, the block's length away, which met
its budget in the working build.

The clean build and the working build gave the same reports for the quad's
placement, clock tree and global route. From the quad's main detailed route
on they differ (6,587 against 6,602 violations after its first iteration,
then a different ECO: setup +13.7 against +11.2 ps). The working build's
global route database was written by a script without the top's edge
blockage lines, which do nothing at the quad, so the two inputs to the
detailed route were not shown to be equal; whether the detailed router
repeats exactly at 8 threads remains open.

After the clean build
---------------------

Two changes for lme_top went in after a3ccae8:

- The trunk's global route has M8 in its range at no capacity (see Clock
  trunk above). A route of the working build's top with it, from the same
  global route, ended with 0 violations, 93.7% of the trunk on M6-M7, and no
  trunk net more than 29 um longer than its pin spread.
- The ECO's setup repair works to a 30 ps margin at lme_top. A trial that
  also kept every buffer (-skip_buffer_removal) ended its repair at -31.7 ps
  by the estimate, so buffer removal stays; the margin alone has not been
  run. That trial changed 1,328 cells and rerouted 1,867 nets, and its
  detailed route stopped at the end on DRT-0206 (checkConnectivity) at the
  port net smp_data[228] into input261, which the ECO has no answer to yet.
  An ECO that changes as much may meet it again.

Still open, with the next step for each:

- setup at the far scan outputs and into the rsp slice: stronger and fewer
  repeaters on the long paths, and the 30 ps margin;
- data slew: a buffer halfway along a long net is put only where the
  halfway point lies on rows; a point just outside the quad that the
  midpoint falls in would serve the nets that run along a channel;
- trunk layers at lme_top: the half micron of M2 and M3 at each trunk pin.
