Clock splits outside the quads, a leaner balance, and the clean build
=====================================================================

This pass changed lme_top's clock tree (commit 150989b) and then built both
levels once with ``make signoff`` in a fresh clone with an empty build
folder. lme_top's tree was first rebuilt and routed in the working build,
about an hour ahead of the clean build. After that commit (ad56102), a
lane's gates and single buffer loads of the trunk were placed beside their
drivers, and branches across a quad got a BUFx24 driver; those changes have
only been through trial builds (last sections).

Why a clock pin read 59.8 ps
----------------------------

In the clean build of 02a099f (run record Repeater clusters, layers by
resistance, and a second ECO round) two pins of one net missed the clock
slew limit: clock_split6622344/A 59.8 ps and clock_split6522343/A 57.7 ps at
SS, on clock_split15_net22292, 128 um of M6 and M7 from the west channel
(10.2, 64.7 um) to two buffers in the south channel (73.2 and 51.7, 9.6 um),
round quad3's south-west corner. Its neighbours read 44.5 to 47.0 ps on 115
to 124 um.

The tree's split pass put each new buffer halfway between the driver and its
loads, and for these nets halfway lies over quad3. The pass judged the nets
with the buffers where it had put them, under 35 ps; then the tree stage's
legaliser moved them up to 40.8 um into the channels, so the nets grew long
after the last judgement. The clean build of 02a099f shows it in its reports:
34.6 ps worst on the estimate at the end of the tree (4_2_tree, before the
legaliser), 63.7 ps after it (4_cts), 66.8 ps at global route, 59.8 ps
routed. Its third split round had also split 9 nets that no later round
looked at.

Changes (commit 150989b)
------------------------

flow/corners.tcl and flow/cts.tcl, lme_top only; the quad keeps its
signed-off tree:

- Split buffers go halfway along the net's L-shaped path, at the first point
  outside every macro within a quarter of the length of the midpoint. Each
  round's buffers are legalised before the next round judges the nets, and
  the rounds go on until no net is over 35 ps, up to eight.
- A half of a net's loads with no free halfway point gets a buffer among its
  loads where its path meets the first macro, then, alone, one on the
  driver's side; a net whose two halves both lack a free point, or a lone
  load straight across a quad, is left and named in the log.
- The balance gives a branch that reaches no quad a buffer only when it is
  early by a whole buffer delay (20 ps); the quads' branches keep the three
  quarters. A chain's buffers but the last are BUFx2, and a branch that
  needs one buffer tries a weaker driver first (never taken in these runs:
  none came nearer than a buffer within 35 ps of slew).

Tree and global route, lme_top
------------------------------

.. list-table::
   :header-rows: 1

   * - lme_top
     - Clean build of 02a099f
     - Clean build of 150989b
   * - Split rounds (first pass)
     - 23, 18, 9 nets, then stopped
     - 23, 20, 9, 1, 0 nets; 3 crossing nets left
   * - Largest legaliser move in the tree stage
     - 40.8 um
     - 16.1 um (a split round)
   * - Delay buffers (balance passes)
     - 314 (128, 85, 49, 52)
     - 207 (113, 68, 26, 0)
   * - Trunk nets, of them under 4 um
     - 688, 441
     - 583, 341
   * - Worst clock pin, estimate after the tree stage's legaliser (4_cts)
     - 63.7 ps at clock_split6622344/A
     - 51.6 ps at u_quad0_core_clk_buffer22263/A (a crossing)
   * - Worst clock pin, estimate at global route
     - 66.8 ps
     - 53.9 ps at u_quad3_core_clk_buffer22275/A (a crossing)
   * - Global route before repair: WNS, TNS
     - -38.4 ps, -244.6 ps
     - -36.7 ps, -165.0 ps
   * - Global route after repair: WNS, TNS
     - -91.4 ps, -5,629.7 ps
     - -87.3 ps, -4,950.8 ps
   * - Main global route, runtime
     - 1 min 46 s, 6 extra iterations
     - 20 min 1 s, 50 extra iterations, then the trunk rule dropped on 2 nets

The three nets left are the two quad branches across u_quad1 and u_quad2
(108 um of M7 each, one load) and one branch from the strip to the channel
between u_quad0 and u_quad1. A stronger driver helped them little on the
estimate (51.6 to 49.5 ps with a BUFx16f, 47.9 ps with a BUFx24), since the
wire sets most of their slew. A probe of the working build's detailed route,
extracted in a session with both corners loaded, which the flow avoids since
it mixes the corners, read no clock pin over 40 ps at SS; the clean build's
own check, on the slow corner's own extraction, read 51.2 ps at one of them
(below).

The main global route now needs 50 extra iterations and ends by dropping the
trunk rule on clock_split62_net22339 (along the west channel at x = 2.1 to
2.7 um) and clock_split71_net22348 (along the south channel at y = 5.5 to
6.3 um); its overflow then goes to 0. Where the congestion sits has not been
found; the run's report after 3 iterations named gcells with a usage of 200
against a capacity of 21 on the core_clk port net, which looks like the
router's cost for the rule, not wires.

The clean build of 150989b
--------------------------

``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` in a fresh clone of 150989b
with an empty build folder, while trial builds used 4 to 6 more threads:
started 23:59, ended 04:04 (245 minutes). signoff/pending in the clone was
narrowed before lme_top's sign-off started, when both ECO rounds had ended
with 0 data
pins over 80 ps and +1.6 ps of setup on the flow's own extraction: the rows
lme_top:slack and lme_top:electrical came out, as committed with this
record. lme_quad's chain to its views took 40 minutes; lme_top's placement
5, its tree and global route 36 (20 of them in the main global route), its
detailed route 52, its two ECO rounds 29 and 26; sign-off took about 10
minutes for lme_quad and 27 for lme_top.

.. list-table::
   :header-rows: 1

   * - ECO figures, lme_top (own extraction)
     - First round
     - Second round
   * - Before: setup, pins over 80 ps
     - -57.6 ps, 176
     - -8.0 ps, 10
   * - Crossing nets spaced, corner buffers
     - 54, 149
     - 8, 17
   * - Cells added, nets rerouted, detailed routes
     - 338, 819, 1
     - 34, 92, 1
   * - After repair, estimate: setup
     - +1.6 ps
     - -117.9 ps (see below)
   * - Routed: setup, hold at FF, pins over 80 ps
     - -8.0 ps, +5.6 ps, 10 (120.6 ps worst)
     - +1.6 ps, +5.6 ps, 0
   * - Router markers after
     - 0
     - 0

In the second round, setup repair took out two buffers on the path to
cfg_ready and ended at -115.3 ps on its estimate (from -10.1 ps), since the
changed nets have no route yet; after the detailed route the round read +1.6
ps. Sign-off agrees with the routed figure, not the estimate. A repair that
worsens its own estimate is still a weakness of the round: it is listed below.

.. list-table::
   :header-rows: 1

   * - Sign-off, clean build of 150989b
     - lme_quad
     - lme_top
   * - Verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - Setup at SS
     - +13.9 ps
     - +5.9 ps (u_copy_arbiter.lane_reg[2] to the scan_out[42] output budget)
   * - Hold at SS / FF
     - +23.1 ps / +9.5 ps
     - +6.2 ps / +8.8 ps
   * - Data slew
     - pass
     - pass (13 of 13 electrical items)
   * - Clock slew (sign-off's own figure), port skew at SS
     - 37.1 ps, 12.2 ps
     - 37.9 ps, 36.5 ps
   * - IR drop, VDD / VSS
     - 0.67% / 0.87%
     - 1.22% / 1.07%
   * - Power (TT, workload), cell area
     - 36.85 mW, 4,278.3 um2
     - 175.0 mW, 5,199.3 um2
   * - Coverage, mutants
     - 99.4% lines, 98.7% branches; 28 of 30, 17 of 20
     - 99.8% lines, 99.6% branches; 30 of 30, 17 of 20
   * - DRC deck, LVS, routing, RTL
     - pass, 0 router violations
     - pass, 0 router violations

.. list-table::
   :header-rows: 1

   * - Own checks, clean build of 150989b
     - lme_quad
     - lme_top
   * - Clock slew (at most 50 ps)
     - 43.1 ps at SS, pass
     - 51.2 ps at SS at u_quad3_core_clk_buffer22275/A, 1 of 7,646 pins over; 47.9 ps at TT, 46.9 ps at FF
   * - Trunk wire on the trunk layers (at least 95%)
     - 95.4%, pass
     - 94.2% (94.5% after the detailed route, before the ECO)
   * - Flat timing (lme_top with the four quads)
     - n/a
     - pass: setup +3.2 ps at SS, hold +6.2 / +8.8 ps, skew 86.2 / 50.3 ps at SS / FF
   * - Scan shift
     - 10 chains, pass
     - 50 chains, pass
   * - Floorplan targets
     - pass (SLVT 1.2%)
     - pass (SLVT 5.0% of the top, 2.1% of the engine)

The clock pin over the limit is the branch to u_quad3's pin straight across
u_quad2, 108 um of M7 with one load behind a BUFx12f. The flow's extraction
reads it at 51.2 ps, sign-off's own clock figure 37.9 ps for the worst pin;
the project's check is the one that binds. The trunk share fell by 0.3
points in the ECO, whose rounds rerouted two clock nets with router markers
(clock_delay88_net and clock_split77_net22354): M5 went from 86.4 to 117.5 um.

Excerpts: runs/excerpts/clean_build_150989b_lme_top.txt (written by
runs/excerpts/make_excerpt.sh). The pictures runs/lme_quad_route.png and
runs/lme_top_route.png are this clean build's routed layouts, before the ECO.


After the clean build: trunk cells together, crossings behind a BUFx24
-----------------------------------------------------------------------

These changes (commit ad56102) came after 150989b and have been through
trial builds only, never through a clean build or sign-off.

Where the trunk's wire off M6 and M7 lies, on the working build's detailed
route of this tree (94.6%, 443.9 um off of 8,165.1 um), by the distance
between a trunk net's driver pin and its farthest load pin:

.. list-table::
   :header-rows: 1

   * - Trunk nets
     - Number
     - Off M6 and M7
   * - one load, under 1 um away
     - 269
     - 48.7 um (0.18 um each)
   * - one load, 1 to 3 um away
     - 55
     - 59.9 um (1.1 um each)
   * - several loads, under 6 um away
     - 35
     - 84.8 um, most of it on the nets from a leaf buffer to a lane's
       four configuration gates (2 to 5 um apart, 3 to 4.6 um each)
   * - one load, 3 um or more away
     - 51
     - 43.1 um
   * - several loads, 6 um or more away
     - 173
     - 206.8 um (1.1 um each, at the pins)

flow/trunk.tcl, lme_top only: after the gate drivers are abutted, the gates
on a net that drives only two to four gates within 8 um are moved, each with
its abutted buffer, into the rows next to their driver's with their clock
pins under its output pin (gather_gates); then a trunk buffer whose only
load is a buffer 1 to 4 um away gets that load against its output side or in
the row above or below (abut_buffer_pairs). Neither covers a clock cell that
a later move makes FIRM in place; a first version did, and check_placement
caught the overlap.

flow/corners.tcl, lme_top only: a clock net that crosses a quad with no free
halfway point gets a BUFx24 driver. On the tree stage's estimate this took
the two quad branches from 51.7 and 52.2 ps to 47.9 and 48.3 ps. The point
where a half's path meets the first macro was computed in integer
arithmetic, which returned the path's start, so in the clean build such
buffers stood at their loads' centre or at the driver instead; for the
straight crossings there that is within about a micron of the intended
point. The arithmetic is fixed, and the split and point procedures share one
helper for a point along an L-shaped path.

.. list-table::
   :header-rows: 1

   * - Trial, same tree as the clean build
     - Trunk nets one load 1 to 3 um / gate nets under 3 um
     - Trunk share after the detailed route
   * - Neither (working build)
     - 52 / 0
     - 94.6%
   * - Pairs only, in the driver's row (first version)
     - 21 / 0
     - 94.9% (409.8 of 8,109.4 um off)
   * - Pairs and gates, as committed but for the BUFx24
     - 22 / 16
     - 95.4% (376.6 of 8,145.4 um off), 3 router markers left

The trials' trees were built before the arithmetic fix above, and without
the BUFx24. The clean build lost 0.3 points of share in its ECO (above), so
the trial figures after the detailed route are not yet the figures at
sign-off: 95.4%
leaves about 0.4 points for the ECO. The trial with pairs and gates took the
nets of one load 1 to 3 um away from 55 to 24 and their wire off the trunk
layers from 59.9 to 22.0 um, and left the nets of several loads under 6 um
about as many (35 to 32) but with 46.2 um off instead of 84.8.

Open after this pass
--------------------

- lme_top's trunk share, 94.2% at sign-off against 95%; 95.4% after the
  detailed route of a trial with the changes above, which have not been
  through a clean build. The ECO's reroute of clock nets with router markers
  cost 0.3 points in the clean build.
- The clock pin of u_quad3's branch across u_quad2 (51.2 ps at SS); the
  BUFx24 above has not been through a clean build or routing.
- lme_top's main global route takes 20 minutes and drops the trunk rule on two
  nets in the channels; the cause is not found.
- Setup repair in the ECO's second round worsened its own estimate (-10.1 to
  -115.3 ps, two buffers taken out on the path to cfg_ready); the route made
  it +1.6 ps, but the round relies on that.
- No release run has been made: signoff/pending still holds the two own-check
  rows.
