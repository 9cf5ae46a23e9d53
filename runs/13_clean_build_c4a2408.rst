The clean build of c4a2408, and repeater clusters after the clock tree
=======================================================================

``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` ran in a fresh clone of
c4a2408 with an empty build folder. It includes everything since the clean
build of 150989b (run record Clock splits outside the quads, a leaner balance,
and the clean build): a lane's gates gathered beside their driver, single
buffer loads abutted to their drivers, a BUFx24 on each clock branch straight
across a quad, and the split pass's points in floating point.

Both own checks that missed in the clean build of 150989b now pass: the clock
slew at every tree pin (38.4 ps worst at SS, was 51.2 ps) and the trunk-layer
share (95.3%, was 94.2%). lme_quad signs off (SIGNOFF PASS). lme_top fails
sign-off on one endpoint: setup -15.1 ps at scan_out[40] in func mode at SS,
and the flat timing check fails on the same path (-16.2 ps). The cause is
below; its fix went in after the build (commit after c4a2408, this record)
and has been through a trial build of lme_top only (last sections).

Timings
-------

Started 05:08, ended 08:33 (205 minutes), with trial and probe sessions using
up to 6 more threads. lme_quad to its views 39 minutes (detailed route 16,
ECO 12). lme_top: synthesis to placement 5 minutes, tree 5, the repair after
the tree 1, global route 22 (50 extra iterations, then the trunk rule dropped
on clock_split62_net22339 and clock_split71_net22348, as before), detailed
route 40, ECO rounds 24 and 18, final and reports 3. Sign-off took 8 minutes
for lme_quad and 25 for lme_top; the own checks 15.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clean build
     - 150989b
     - c4a2408
   * - lme_quad sign-off
     - SIGNOFF PASS, 28 checks, setup +13.9 ps, hold +23.1 / +9.5 ps
     - SIGNOFF PASS, 28 checks, setup +13.3 ps, hold +23.1 / +9.7 ps
   * - lme_top sign-off
     - SIGNOFF PASS, 29 checks, setup +5.9 ps at scan_out[42]
     - SIGNOFF FAIL: slack, -15.1 ps at scan_out[40] (1 of 821 endpoints);
       28 checks pass
   * - lme_top hold at SS / FF (sign-off)
     - +6.2 / +8.8 ps
     - +9.2 / +7.5 ps
   * - Clock slew, worst tree pin at SS (own check)
     - quad 43.1 ps; top 51.2 ps at u_quad3_core_clk_buffer22275/A, fail
     - quad 43.8 ps; top 38.4 ps at u_command.settle[4] clock pin, pass
       (the crossing pin: 35.8 ps at TT, 35.5 ps at FF)
   * - Trunk share on the trunk layers (own check)
     - quad 95.4%; top 94.2%, fail
     - quad 95.4%; top 95.3% (7,790.9 of 8,172.9 um on M6 and M7), pass
   * - Flat timing, SS (own check)
     - setup +3.2 ps, hold +6.2 ps, skew 86.2 ps
     - setup -16.2 ps (scan_out[40]), hold +5.3 ps, skew 81.4 ps: fail
   * - Flat timing, FF (own check)
     - hold +8.8 ps, skew 50.3 ps
     - hold +5.9 ps, skew 52.8 ps
   * - Scan shift, floorplan targets (own checks)
     - pass
     - pass (50 chains; SLVT 5.0% top, 2.1% of the engine)
   * - IR drop at lme_top, VDD / VSS (sign-off)
     - 1.22% / 1.07%
     - 1.26% / 1.09%
   * - Power at TT (workload), lme_top
     - 175.0 mW
     - 175.1 mW

The quad changed a little (401,409 instances in its GDS, 400,901 before),
since the split pass's arithmetic serves both levels. runs/signoff.csv has the
quad's figures from this build (signoff --record); lme_top's rows are still
those of the clean build of 150989b, since a run that fails writes none.

The tree stage estimated the crossing pin at 48.6 ps behind its BUFx24 and
global route at 51.5 ps (53.9 ps in the build before); the routed extraction
reads it below the 38.4 ps worst. The trunk share was 95.3% after the
detailed route and stayed there through both ECO rounds; the route left three
M6 markers, on clock_split77_net22354 and clock_split85_net22362 against the
west edges of u_quad3 and u_quad2, and the first ECO round rerouted both nets
without loss of share.

The scan_out[40] miss
---------------------

The path runs from chain 40's last flop, u_rsp_slice.skid_data[11], at the
south edge, to scan_out[40] on the north edge, 540 um up the block through 30
buffers and 835 ps, against the port's 100 ps func-mode budget. Placement of
its first repeaters in the routed database (um, cell centres):

.. list-table::
   :header-rows: 1

   * - Cells
     - Where
     - Spacing
   * - wire22943 to wire22939 (BUFx2, BUFx3), wire25374 (BUFx4f)
     - y = 9.59, x = 118.9 to 126.3, the channel below u_quad3
     - 1.6 to 1.7 um, abutting
   * - wire25373 (BUFx4f), wire22938 to wire22935 (BUFx2)
     - y = 118.12, x = 126.8 to 132.2, the channel above u_quad3
     - 0.4 to 1.7 um, abutting
   * - wire22934 to wire22931 (BUFx2, BUFx3)
     - the strip, x = 133.9 to 138.7
     - 0.9 to 8.7 um

Each abutting BUFx2 adds about 18 ps and no drive. The cells come from the
repair after the clock tree (flow/cts_repair.tcl): its repair_design buffers
the chain wires that stitching has just drawn, lays the repeaters along the
wire's route across u_quad3, and the final legalisation moves each to the
nearest free row, at the quad's two edges. Placement already removes such
clusters at lme_top (run record Repeater clusters, layers by resistance, and a
second ECO round); the repair after the tree did not. The clean build of
150989b had its worst path on the same kind of chain (scan_out[42], +5.9 ps).

The ECO rounds moved the path: the first ended at +0.1 ps on its own
extraction; the second repaired 5 data pins over 80 ps and put
eco_corner1028602 and eco_slew128629 (BUFx12f) onto this path, then read
-15.6 ps on its estimate and -8.7 ps after its reroute; the final stage's
extraction and sign-off read -15.1 ps.

Change
------

flow/repeaters.tcl holds the cluster pass, moved unchanged out of
flow/place.tcl. At lme_top, the repair after the tree now legalises, removes
the clusters and repairs again, twice, as placement does, before its setup
and hold repair, and reports the clusters left at its end. A repeater is a
cluster member when its input net has one load and is driven by another
repeater less than 6 um away. Hold buffers come later in the same stage and
are not touched.

Trial of lme_top with the change
--------------------------------

A copy of this build, with lme_top's tree repair and everything after it run
again at 8 threads.

.. list-table::
   :header-rows: 1

   * - lme_top
     - Clean build of c4a2408
     - Trial
   * - Repair after the tree: clusters removed, left at its end
     - not run
     - 326 and 249 removed; 971 repeaters left in clusters (hold delay chains among them)
   * - After the repair: setup, hold at FF (estimate)
     - -23.6 ps, +7.2 ps
     - +10.5 ps, +7.2 ps
   * - Global route after repair: WNS, TNS
     - -93.2 ps, -4,507.6 ps
     - -17.9 ps, -86.4 ps
   * - Worst paths at global route
     - u_rsp_slice.skid_valid to u_packet_tx (-93.2 ps)
     - u_packet_rx.header[16] to u_command.lane_stall (-17.9 ps),
       scan_out[41] (-16.0 ps)

At global route the scan_out[41] path still passes 15 BUFx2 and BUFx3 spaced
12 to 14 um apart along the east channel (wire22550 to wire22536), about 26 ps
each: repair_design's chain for a long wire, not a cluster. Why it spaces
them so closely has not been found: on the same wire model, the resizer
gives 63 ps for a BUFx2 driving 100 um and a longest wire of 301 um.

The trial went on through the detailed route, both ECO rounds and the final
stage, and was judged by ``signoff run --only slack,electrical,clocks`` with
its own output folder and by the flat timing and clock slew checks.

.. list-table::
   :header-rows: 1

   * - lme_top
     - Clean build of c4a2408
     - Trial
   * - Detailed route: router markers, trunk share
     - 3 (two clock nets at quad edges), 95.3%
     - 3 (the same two nets), 95.3%
   * - First ECO round, routed: setup, pins over 80 ps
     - +0.1 ps, 5
     - +4.6 ps, 9
   * - Second ECO round, routed: setup, pins over 80 ps
     - -8.7 ps, 0
     - +13.1 ps, 0
   * - Sign-off slack at SS (func)
     - -15.1 ps at scan_out[40], fail
     - +5.9 ps at scan_out[40], 42 of 42 items pass
   * - Sign-off electrical
     - 13 of 13
     - 13 of 13
   * - Flat timing, SS: setup, hold, skew
     - -16.2 ps, +5.3 ps, 81.4 ps
     - +3.5 ps, +7.8 ps, 81.2 ps: pass
   * - Flat timing, FF: hold, skew
     - +5.9 ps, 52.8 ps
     - +6.2 ps, 53.7 ps
   * - Trunk share after the final stage
     - 95.3%
     - 95.3%
   * - Clock slew, worst tree pin at SS (own check)
     - 38.4 ps, pass
     - 54.7 ps, 14 of 7,598 pins over 50 ps: fail
   * - Sign-off clocks (slew at TT, port skew)
     - pass (32.1 ps, 36.3 ps)
     - fail: 51.2 ps at TT, 8 pins over; port skew 37.4 ps

The trial closes the setup miss but fails the clock slew check on one leaf
net: all 14 pins over 50 ps hang on clock_delay146_net (30 registers of
u_copy_arbiter and the copy port, driven by a BUFx12f at 140.3, 267.0 um),
54.7 ps at SS, 51.2 ps at TT, 50.8 ps at FF. The net is the same in both
builds (47.4 um routed in the clean build, 47.7 um in the trial, with a
little more of it on M6 and M7 in the trial), its driver has not moved, its
30 loads are the same SDFHx1 cells, and its driver's input comes from the same
clkbuf_leaf_69_core_clk_regs with one load; the repair pass removed no clock
tree cell (844 tree cells in both databases after the tree repair).
Why its pins read 16 ps slower has not been found: the slew arriving at the
driver's input and the coupling of the wires around it have not been
compared. Sign-off's clock check fails on the same net: slew/func/TT 51.2 ps
at the same pin, 8 of 5,663 pins over (clean build of c4a2408: 32.1 ps worst;
clean build of 150989b: 37.9 ps at this pin, the worst then too). So the
trial, as it stands, would not sign off either; the leaf must be understood
before the next clean build. Port skew in the trial: 37.4 ps at SS (limit 47).

Weaknesses and open points
--------------------------

- lme_top's setup at the scan outputs rests on a 100 ps func-mode budget over
  paths of up to 540 um; the margin in both clean builds was within 16 ps of
  zero either way.
- The ECO's second round can worsen a path it did not aim at (here by 15 ps
  through its slew repair), as its setup repair did in the build before.
- The main global route of lme_top still takes 22 minutes and drops the trunk
  rule on two channel nets; the cause has not been found.
- The change above has been through a trial of lme_top only, not a clean
  build and not a whole sign-off run, and in that trial one leaf net of the
  clock tree misses the clock slew limit (above).
