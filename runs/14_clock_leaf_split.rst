A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4
================================================================================

The trial of lme_top in the run record The clean build of c4a2408, and
repeater clusters after the clock tree passed sign-off slack but failed the
clock slew limit on one leaf net, clock_delay146_net, whose cause had not been
found. This record finds it, describes the ECO change made for it (commit
02184a4), a second trial with that change, and the clean build of that
commit.

The leaf net in the clean build and in the trial
------------------------------------------------

Read in OpenROAD sessions at TT on sign-off's TT extraction of each routed
lme_top (the clean build of c4a2408 and the trial), with the 6_final
constraints and propagated clocks. The resistor tree was then walked from the
driver in each SPEF, with its Elmore delay to each load.

.. list-table::
   :header-rows: 1

   * - clock_delay146_net, TT
     - Clean build of c4a2408
     - Trial
   * - Slew at clkbuf_leaf_69_core_clk_regs/A, rise
     - 20.0 ps
     - 20.1 ps
   * - Slew at clock_delay146/A (the driver's input), rise
     - 6.4 ps
     - 6.4 ps
   * - Slew at clock_delay146/Y (the driver's output), rise
     - 21.6 ps
     - 20.9 ps
   * - Worst load pin, rise
     - 28.2 ps
     - 51.2 ps (u_copy_arbiter.g_row[2].g_column[7] clock pin)
   * - Wire capacitance (ground, coupling)
     - 6.79 fF (4.33, 2.47)
     - 7.17 fF (4.32, 2.85)
   * - Wire resistance, all segments
     - 3,315 ohm
     - 3,337 ohm
   * - Resistance from the driver to the worst pin
     - 861 ohm
     - 1,549 ohm
   * - Elmore delay to the worst pin
     - 1.30 ps
     - 3.43 ps
   * - Routed length by layer (um), M2 / M3 / M4 / M5 / M6 / M7
     - 3.1 / 11.2 / 13.2 / 8.8 / 7.7 / 2.9
     - 3.6 / 9.3 / 10.5 / 5.0 / 10.8 / 7.9

The slew at the driver's input and output is the same in both, and so are the
net's wire capacitance and total resistance; the difference is the route's
shape. In the trial the router laid the net over its 8 by 13 um of loads as a
chain that climbs to M6 and M7 and comes down again between loads, so that most
of the loads lie behind a series of via stacks and short segments of about 47
ohm each: the far pin sees 1,549 ohm from the driver where the clean build's
tree gave 861. The 30 loads in the trial read from 21.6 to 51.2 ps, rising along
the chain, while their arrivals moved by only 7 ps. The global route that made
the guides differs between the two builds because the repair after the tree
did (the cluster change); nothing in the flow bounds a leaf's series
resistance.

Change
------

flow/eco.tcl, each round, before its repair: a clock net with an input pin
over 45 ps at SS on the extraction (90% of the 50 ps limit), whose driver is a
buffer and whose loads are not a quad, is split. The driver gets a twin of
the same master on the same input net; the loads are ordered along the longer
side of their box and the half whose centre lies further from the driver moves
to the twin's own net, with the twin placed at that half's centre and then
legalised with the other new cells. Both halves keep one buffer stage from the
leaf, so each arrival moves only by the lighter load on its driver. The round
reports the worst clock pin before repair, after it and after its route, and
lists the split nets and any it could not split.

The same commit lists, among the pins left over the data slew limit, any pin
that the slew steps cannot find in the database by the name that sta gives:
the database escapes brackets in register names, so such a pin was skipped
without a line before.

Trial with the change
---------------------

A copy of the trial above, with lme_top's first ECO round and everything after
it run again at 6 threads, beside the clean build's 8. The first round reused
the extraction of a first attempt of the same round, stopped at its start
(ECO_REROUTE_NETS named clock_delay146_net, which the split reroutes anyway).

.. list-table::
   :header-rows: 1

   * - lme_top
     - Trial before the change
     - Trial with the change
   * - ECO round 1: clock nets split
     - none
     - clock_delay146_net, 30 loads, 15 to clock_delay146_split
   * - ECO round 1: worst clock pin at SS, before, repaired, routed
     - 54.7 ps (not reported by the round then)
     - 54.7, 44.3, 44.3 ps (u_quad3_core_clk_buffer22275/A after the split)
   * - ECO round 1, routed: setup, hold FF / SS, pins over 80 ps, markers
     - +4.6 ps, 9 pins
     - +4.5 ps, +5.6 / +9.2 ps, 9 pins, 0 markers
   * - ECO round 2, routed: setup, pins over 80 ps, clock nets split
     - +13.1 ps, 0
     - +12.6 ps, 0, none
   * - Final stage, slow: setup, hold
     - +5.9 ps, +9.2 ps
     - +5.4 ps, +9.2 ps
   * - Sign-off slack (``--only slack,electrical,clocks``)
     - pass, +5.9 ps
     - setup +5.4 ps, hold +9.2 ps; the one failed item is the checkout's
       pending row for the miss that no longer fails
   * - Sign-off electrical, clocks
     - 13 of 13; clocks fail (51.2 ps at TT)
     - 13 of 13; clocks 10 of 10
   * - Clock slew, worst tree pin (own check), SS / TT / FF
     - 54.7 ps, fail
     - 44.3 / 42.1 / 41.8 ps at u_quad3_core_clk_buffer22275/A, 0 of 7,600
       pins over: pass
   * - Flat timing at SS (own check): setup, hold, skew
     - +3.5 ps, +7.8 ps, 81.2 ps: pass
     - +3.9 ps, +7.7 ps, 81.2 ps: pass
   * - Flat timing at FF (own check): hold, skew
     - +6.2 ps, 53.7 ps
     - +7.0 ps, 53.7 ps

The ECO change closes the slew miss in the trial and leaves its timing where
it was: setup and hold moved by less than 1 ps, and the worst clock pin is now
the crossing pin u_quad3_core_clk_buffer22275/A, under the limit at every
corner.

The clean build of 02184a4
--------------------------

``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` in a fresh clone of 02184a4
with an empty build folder, signoff/pending empty. It includes the cluster
removal after the tree (commit 839a42e, run record The clean build of
c4a2408, and repeater clusters after the clock tree) and the ECO change above.

Timings
~~~~~~~

Started 11:06, layouts of both levels done at 14:32 (206 minutes), sign-off
of both levels done at 15:07, own checks at 15:15
(248 minutes in all). lme_quad to its views 44
minutes (detailed route 19, ECO 11). lme_top: synthesis to placement 7
minutes, tree 5, the repair after the tree 2, global route 39 (three runs of
50 extra iterations, as before), detailed route 53 (64 iterations, 3 markers
left, on the same two clock nets at quad edges as in the builds before), ECO
rounds 30 and 23, final and reports 3. Global and detailed route took longer
than in the clean build of c4a2408 (22 and 40 minutes) while the second trial
(6 threads) and then lme_quad's release run (6 threads) ran beside them.
Sign-off took 10 minutes for lme_quad and 25 for lme_top, beside lme_top's
first release run.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clean build
     - c4a2408
     - 02184a4
   * - lme_quad sign-off
     - SIGNOFF PASS, 28 checks, setup +13.3 ps, hold +23.1 / +9.7 ps
     - SIGNOFF PASS, 28 checks, setup +11.3 ps, hold +23.0 / +9.4 ps
   * - lme_top sign-off
     - SIGNOFF FAIL: slack, -15.1 ps at scan_out[40]
     - SIGNOFF PASS, 29 checks: setup +9.2 ps at scan_out[30] (from
       u_quad3's scan_out[0]), +12.0 ps between registers
   * - lme_top hold at SS / FF (sign-off)
     - +9.2 / +7.5 ps
     - +9.6 / +9.5 ps
   * - ECO of lme_top: clock nets split in rounds 1 and 2
     - (no such step)
     - none (worst clock pin before round 1: 44.2 ps at SS)
   * - ECO of lme_top, routed: setup after rounds 1 and 2
     - +0.1, -8.7 ps
     - +4.8, +8.2 ps
   * - Clock slew, worst tree pin at SS (own check)
     - quad 43.8 ps; top 38.4 ps
     - quad 43.7 ps; top 44.4 ps at u_quad3_core_clk_buffer22275/A, 0 of
       7,592 pins over
   * - Clock slew in sign-off (TT)
     - top 32.1 ps
     - quad 37.6 ps, top 32.3 ps
   * - Port skew at SS (sign-off, limit 47 ps)
     - quad 12.3 ps, top 36.3 ps
     - quad 12.1 ps, top 36.1 ps
   * - Trunk share on the trunk layers (own check)
     - quad 95.4%; top 95.3%
     - quad 95.4%; top 95.4% (7,783.2 of 8,160.8 um on M6 and M7)
   * - Flat timing, SS (own check): setup, hold, skew
     - -16.2 ps, +5.3 ps, 81.4 ps: fail
     - +11.0 ps, +7.0 ps, 80.7 ps: pass
   * - Flat timing, FF (own check): hold, skew
     - +5.9 ps, 52.8 ps
     - +7.6 ps, 53.2 ps
   * - Scan shift, floorplan targets (own checks)
     - pass
     - pass (50 chains at lme_top, 10 in the quad; SLVT 4.9% top, 2.0% of
       the engine)
   * - IR drop, VDD / VSS (sign-off)
     - quad 0.67% / 0.87%; top 1.26% / 1.09%
     - quad 0.67% / 0.87%; top 1.28% / 1.09%
   * - Power at TT (workload)
     - quad 36.85 mW; top 175.1 mW
     - quad 36.85 mW; top 175.1 mW

make signoff wrote both levels' figures into runs/signoff.csv (signoff
--record); the file here is that run's. The quad's layout differs a little
from the clean build of c4a2408 (setup before its ECO +11.3 ps against +13.3
ps, one repair cell fewer) with its inputs unchanged in content apart from
flow/eco.tcl, whose change did not act on it (no clock pin over 45 ps); that
repeated builds of the same inputs give the same layout at 8 threads is
therefore still not shown. lme_top's tree repair gave 2,415 cells against
2,414 in the trial.

Release runs
------------

``signoff run --release`` at each level on the clean build's databases
(``make release-lme_quad`` and ``make release-lme_top``), each into its own
folder under build/release.

- lme_quad, 12:53 to 13:05, 6 threads, beside lme_top's detailed route:
  SIGNOFF PASS, 29 checks (record among them).
- lme_top, first run, 14:32 to 15:06, 6 threads, beside make signoff's
  sign-off runs: SIGNOFF FAIL on record alone (setup_slack_ns 0.009175
  against the -0.015052 that the clean build of c4a2408 had recorded); every
  other check passed. It was started before make signoff's own sign-off of
  lme_top had written this build's figures into runs/signoff.csv.
- lme_top, second run, 15:07 to 15:30, 8 threads, after that record:
  SIGNOFF PASS, 30 checks (record among them).

The two runs of lme_top's sign-off on the same database differ in one figure:
the mutants check's control set killed 17 of 20 in make signoff's run and 18
of 20 in the release run (limit 14); every other figure is equal.

Hand-off
--------

``make handoff`` of each level with its release report (the two commands that
``make release`` runs after the release runs), 15:30 to 15:33. lme_quad: GDS,
LEF, netlist, Liberty and SPEF at slow, typical and fast, func and shift SDC,
scan chains, the release report (lme_quad_signoff.txt and .json) and the own
checks' output. lme_top: the same for lme_top, with the quad's netlist, SPEF
and scan chains beside them (33 files, listed in its MANIFEST). The timing
models' clock tree arcs for core_clk, rising edge: 393.9 to 559.1 ps slow,
296.6 to 393.3 ps typical, 241.4 to 322.3 ps fast; for phy_clk 143.2 to 233.4,
109.1 to 173.8 and 90.1 to 144.6 ps. Each MANIFEST names commit 02184a4
"with local changes": the one change in the clone was runs/signoff.csv, which
make signoff's --record had rewritten with this build's figures (the file now
in this folder).

Weaknesses and open points
--------------------------

- lme_top's setup at the scan outputs still rests on the 100 ps func-mode
  budget over paths of up to 540 um: +9.2 ps in this build, within 16 ps of
  zero either way in the builds before.
- The ECO's clock split acts only where a leaf already misses by the ECO's
  own reading at SS; nothing earlier in the flow bounds a leaf net's series
  resistance, so a route like the trial's can come back in another build.
  In this build no leaf was over 45 ps, and the split did not act.
- The ECO's quad-crossing step finds its pins by the name that sta gives,
  which the database does not match for register pins with brackets in their
  names; such pins are passed over in that step without a line. Its later
  slew step now lists them.
- repair_design lays BUFx2 chains 12 to 14 um apart along long scan wires
  (run record The clean build of c4a2408, and repeater clusters after the
  clock tree); the cause has not been found.
- The ECO's second round can worsen a path that it did not aim at.
- The main global route of lme_top takes 22 to 39 minutes with 50 extra
  iterations, and drops the trunk rule on two channel nets; the cause has not
  been found.
