Runs
====

One row for each run that decided something, newest last. Timing is at the slow
corner with the aging derate in func mode unless a column says otherwise. Until
routing, parasitics are the placer's estimates and clocks are ideal, so those
figures are estimates. Hold is given where the run had a clock tree.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 12 8 7 12 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth, D = 16
     - lme_quad
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,900 (21,784 cells)
     - Queue depth
   * - synth
     - lme_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,048 cells
     - Queue depth
   * - place, no repair
     - lme_quad
     - placement
     - -88
     - not kept
     - n/a
     - n/a
     - n/a
     - not kept
     - First placement
   * - place
     - lme_quad
     - placement
     - +12.2
     - 0
     - n/a
     - 0 (one-off)
     - n/a
     - 3,876
     - First placement
   * - place
     - lme_top
     - placement
     - -264.3
     - -13,008
     - n/a
     - 0 (one-off)
     - n/a
     - 4,799
     - First placement
   * - place, port slices
     - lme_top
     - placement
     - -84.9
     - -282.2
     - n/a
     - not run
     - n/a
     - 5,074
     - First placement
   * - first full pass
     - lme_quad
     - sign-off
     - -84 (sign-off)
     - not kept
     - -48 / -65 (sign-off)
     - 0
     - 3
     - 4,136
     - First full pass
   * - second pass
     - lme_quad
     - sign-off
     - +11.4 (sign-off)
     - 0
     - +21.1 / +7.6 (sign-off)
     - 0
     - 0
     - 4181
     - Second pass
   * - place, slice reset stage, M6/M7 wire model
     - lme_top
     - placement
     - -0.1
     - -0.1
     - n/a
     - not run
     - n/a
     - 4,682
     - Reset stage and wire model
   * - third pass
     - lme_quad
     - sign-off
     - +9.5 (sign-off)
     - 0
     - +24.2 / +10.0 (sign-off)
     - 0
     - 0
     - 4,237
     - Third pass
   * - fourth pass, ECO
     - lme_quad
     - sign-off, PASS
     - +12.7 (sign-off)
     - 0
     - +27.3 / +11.3 (sign-off)
     - 0
     - 0
     - 4,314
     - Fourth pass
   * - first full pass
     - lme_top
     - sign-off
     - -82.1 (sign-off)
     - not kept
     - +14.8 / +8.3 (flow report)
     - 0
     - 2
     - not kept
     - First full pass of lme_top
   * - fifth pass, balanced tree
     - lme_quad
     - sign-off, PASS
     - +13.2 (sign-off)
     - 0
     - +22.6 / +10.6 (sign-off)
     - 0
     - 0
     - 4,294
     - Balanced clock trees
   * - second pass, balanced tree
     - lme_top
     - sign-off
     - +2.5 (sign-off)
     - 0
     - +13.0 / +7.0 (flat, own check)
     - 0
     - 1
     - 5,284
     - Balanced clock trees
   * - third pass, trunk first (working build)
     - lme_top
     - sign-off items slack, clocks, electrical, routing
     - -11.4 (sign-off)
     - -11.4
     - +11.8 / +9.9 (sign-off)
     - 0
     - 0
     - 5,300
     - Trunk on its own layers
   * - clean build, make signoff
     - lme_quad
     - sign-off, PASS
     - +13.7 (sign-off)
     - 0
     - +23.1 / +9.8 (sign-off)
     - 0
     - 0
     - 4,278
     - Trunk on its own layers
   * - clean build, make signoff
     - lme_top
     - sign-off, FAIL
     - -13.6 (sign-off)
     - -21.9
     - +14.1 / +9.0 (sign-off)
     - 0
     - 0
     - 5,304
     - Trunk on its own layers
   * - clusters removed, layers by resistance (working build)
     - lme_top
     - global route
     - -98.5 (estimate)
     - -6,225.9
     - +21.6 / +6.7 (flow report)
     - 0
     - n/a
     - not kept
     - Repeater clusters
   * - clean build of 02a099f, make signoff
     - lme_quad
     - sign-off, PASS
     - +12.3 (sign-off)
     - 0
     - +24.0 / +9.2 (sign-off)
     - 0
     - 0
     - 4,278
     - Repeater clusters
   * - clean build of 02a099f, make signoff
     - lme_top
     - sign-off, OPEN
     - -5.8 (sign-off)
     - -5.8
     - +16.3 / +8.9 (sign-off)
     - 0
     - 0
     - 5,218
     - Repeater clusters
   * - crossing pre-pass, ECO round 1 (working build)
     - lme_top
     - ECO
     - +0.9 (own extraction)
     - not kept
     - +17.3 / +5.2 (own extraction)
     - 0
     - 0
     - not kept
     - Repeater clusters
   * - crossing pre-pass, ECO round 2 and final (working build)
     - lme_top
     - final stage
     - +6.2 (own extraction)
     - 0
     - +17.3 / +5.2 (own extraction)
     - 0
     - 0
     - not kept
     - Repeater clusters
   * - corner buffers, ECO round 3 by hand (working build)
     - lme_top
     - ECO
     - +4.6 (own extraction)
     - 0
     - +17.3 / +5.2 (own extraction)
     - 0
     - 0
     - not kept
     - Repeater clusters
   * - splits outside the quads, leaner balance (working build)
     - lme_top
     - global route
     - -89.0 (estimate)
     - -5,077.3
     - +15.9 / +6.4 (flow report)
     - 0
     - n/a
     - not kept
     - Clock splits
   * - clean build of 150989b, make signoff
     - lme_quad
     - sign-off, PASS
     - +13.9 (sign-off)
     - 0
     - +23.1 / +9.5 (sign-off)
     - 0
     - 0
     - 4,278
     - Clock splits
   * - clean build of 150989b, make signoff
     - lme_top
     - sign-off, PASS
     - +5.9 (sign-off)
     - 0
     - +6.2 / +8.8 (sign-off)
     - 0
     - 0
     - 5,199
     - Clock splits
   * - clean build of c4a2408, make signoff
     - lme_quad
     - sign-off, PASS
     - +13.3 (sign-off)
     - 0
     - +23.1 / +9.7 (sign-off)
     - 0
     - 0
     - 4,278
     - The clean build of c4a2408
   * - clean build of c4a2408, make signoff
     - lme_top
     - sign-off, FAIL (slack)
     - -15.1 (sign-off, scan_out[40])
     - -15.1
     - +9.2 / +7.5 (sign-off)
     - 0
     - 0
     - 5,199
     - The clean build of c4a2408
   * - clusters removed after the tree (trial on the clean build's copy)
     - lme_top
     - global route
     - -17.9 (estimate)
     - -86.4
     - +19.4 / +7.5 (flow report)
     - 0
     - n/a
     - not kept
     - The clean build of c4a2408
   * - the same trial, routed
     - lme_top
     - final; sign-off slack, electrical, clocks only: FAIL (clock slew)
     - +5.9 (sign-off)
     - 0
     - +9.2 / +7.6 (flow report)
     - 0
     - 0
     - not kept
     - The clean build of c4a2408
   * - clock leaf split by the ECO (second trial, from the first ECO round)
     - lme_top
     - final; sign-off slack, electrical, clocks only: pass
     - +5.4 (sign-off)
     - 0
     - +9.2 / +5.6 (flow report, ECO)
     - 0
     - 0
     - not kept
     - A clock leaf
   * - clean build of 02184a4, make signoff and release run
     - lme_quad
     - release run, PASS
     - +11.3 (sign-off)
     - 0
     - +23.0 / +9.4 (sign-off)
     - 0
     - 0
     - 4,278
     - A clock leaf
   * - clean build of 02184a4, make signoff and release run
     - lme_top
     - release run, PASS
     - +9.2 (sign-off, scan_out[30])
     - 0
     - +9.6 / +9.5 (sign-off)
     - 0
     - 0
     - 5,188
     - A clock leaf
   * - two clean builds of 663233c side by side, 8 threads
     - lme_quad
     - repair after the tree (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Repeatable builds
   * - two builds of 21174aa side by side, 8 threads, equal at every stage
     - lme_quad
     - final (sign-off stopped part-way, every check run passed)
     - +16.7 (flow's final report)
     - 0
     - +22.6 / +10.6 (flow's final report)
     - 0
     - 0
     - n/a
     - Repeatable builds
   * - two builds of 4401678 on that quad, equal through global route
     - lme_top
     - ECO (first build; second stopped after global route)
     - -114.8 (global route, after its repair)
     - -8,553.6
     - +21.8 / +7.8 (global route)
     - 0 (9 extra iterations)
     - 3 markers after the main route
     - n/a
     - Repeatable builds
   * - clean make signoff of 4b7883e, twice (release 1.0.1)
     - lme_quad
     - sign-off and release run
     - +15.5
     - 0
     - +9.4 worst
     - 0
     - 0
     - 4,275.88
     - Release 1.0.1
   * - clean make signoff of 4b7883e, twice (release 1.0.1)
     - lme_top
     - sign-off and release run
     - +6.0
     - 0
     - +10.5 / +8.7
     - 0 (12 extra iterations)
     - 0
     - 5,233.68
     - Release 1.0.1
   * - serpentine ECO, first run (repair after the route only)
     - lme_quad
     - sign-off (goals failed)
     - +15.5
     - 0
     - +9.4 worst
     - n/a
     - 0
     - 4,347.6
     - Release 1.1
   * - serpentine ECO, second run (release 1.1)
     - lme_quad
     - sign-off and release run
     - +15.5
     - 0
     - +23.5 / +9.3
     - n/a
     - 0
     - 4,351.4
     - Release 1.1
   * - release 1.1, the release's layout with the new quads
     - lme_top
     - sign-off and release run
     - +6.0
     - 0
     - +10.5 / +8.7
     - n/a
     - 0
     - 5,233.68
     - Release 1.1
   * - release 1.1 rebuilt at a09f31e, hand-off with four models a level
     - lme_quad_eco
     - sign-off, release run and hand-off
     - +15.5
     - 0
     - +8.9 worst
     - n/a
     - 0
     - 4,351
     - Hand-off models of release 1.1
   * - release 1.1 rebuilt at a09f31e, hand-off with four models a level
     - lme_top_eco
     - sign-off, release run and hand-off
     - +6.0
     - 0
     - +8.7 worst
     - n/a
     - 0
     - 5,233.7
     - Hand-off models of release 1.1
   * - release 1.0.1's databases, release run and hand-off at 320e63d
     - lme_quad
     - release run and hand-off
     - +15.5
     - 0
     - +9.4 worst
     - n/a
     - 0
     - 4,275.9
     - Hand-off of release 1.0.1
   * - release 1.0.1's databases, release run and hand-off at 320e63d
     - lme_top
     - release run and hand-off
     - +6.0
     - 0
     - +8.7 worst
     - n/a
     - 0
     - 5,233.7
     - Hand-off of release 1.0.1

The last column names the run record in this folder by the start of its title
(Queue depth from the first synthesis, First placement of both levels, First full
pass of lme_quad, Second pass of lme_quad, Third pass of lme_quad, Fourth pass of
lme_quad: signed off, Reset stage and wire model of lme_top, First full pass of
lme_top, Balanced clock trees and the second pass of lme_top, Trunk on its own
layers, and the clean build, Repeater clusters, layers by resistance, and a second
ECO round, Clock splits outside the quads, a leaner balance, and the clean
build, The clean build of c4a2408, and repeater clusters after the clock tree,
A clock leaf routed as a chain, split by the ECO, and the clean build of
02184a4, Repeatable builds, chain ends at their ports, and the top's scan-out
lines, Release 1.0.1: two clean builds of one commit, Release 1.1: the serpentine raster as an ECO of the routed quad, Hand-off models of release 1.1,
Hand-off of release 1.0.1 with four models a level). lme_quad_eco.png is made by make eco-final (eco/serpentine/picture.py, converted by ImageMagick) and scaled by convert -resize 1000x -colors 16. lme_top_route_small.png, the picture that README shows, is
lme_top_route.png scaled by ImageMagick: convert runs/lme_top_route.png
-resize 320x runs/lme_top_route_small.png.
excerpts/handoff_1_0_1_models.txt is written by excerpts/model_checks.sh
(its header gives the use) in a checkout whose build folder holds the
hand-off of release 1.0.1's databases and that of release 1.1.
