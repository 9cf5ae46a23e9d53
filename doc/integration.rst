================================
Alkalurops-LME integration notes
================================

The chip instantiates lme_top as one hard block of 192.672 × 546.48 um. It
contains four placed copies of lme_quad (169.344 × 105.84 um each) and 19 SRAM
macros, so the chip sees only the top's views. The quad's views are handed over
as well, for an engineering change or a hierarchical check inside the block.
Port functions and protocols are given in the *Alkalurops-LME interface*, and
the design behind them in the *Alkalurops-LME specification*.

The slow corner is SS at 0.63 V and 100 C, the typical corner TT and the fast
corner FF. The figures of the clock, scan and power tables come from the
build of release 1.0, commit 02184a4: its release run, its own checks and the
timing models of its hand-off (run record A clock leaf routed as a chain,
split by the ECO, and the clean build of 02184a4). Every other measured figure
names the run record in runs/ that gives it.


Hand-off views
==============

``make handoff LEVEL=lme_quad`` and ``make handoff LEVEL=lme_top`` package a
routed level into build/handoff/LEVEL/. They package the layout that the last
``make signoff`` judged, with that run's report and the output of the project's
checks (``make own-checks`` runs them alone), and remake nothing. ``make
release`` runs the sign-off command's release run at each level into
build/release/LEVEL/ and then packages both levels with the release reports. A missing input, a sign-off report of another GDS or database,
a report of a partial run, or a file written before the final database stops
the target with the file's name.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - View
     - Files
     - Content
   * - layout
     - LEVEL.gds
     - full layout, with the quads merged into lme_top
   * - abstract
     - LEVEL.lef
     - outline, signal and supply pins, and blockages over every layer
   * - timing model
     - LEVEL_slow.lib, LEVEL_slow_hold.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - one Liberty model for each corner and check, in func mode (see below)
   * - netlist
     - LEVEL.v, and lme_quad.v with lme_top
     - final gate-level netlist with the scan chains stitched
   * - parasitics
     - LEVEL_slow.spef and so on, and the quad's with lme_top
     - extracted from the routed layout, one file a corner
   * - constraints
     - LEVEL_func.sdc, LEVEL_shift.sdc
     - one file a mode, written out with the grade settings resolved
   * - scan chains
     - LEVEL_scan_chains.txt, and the quad's with lme_top
     - every chain's clock and its flops in shift order
   * - sign-off
     - LEVEL_signoff.json, LEVEL_signoff.txt
     - the sign-off command's report and a summary of its checks
   * - project checks
     - checks/
     - output of the clock slew, trunk layer, flat timing, scan shift and
       floorplan target checks, with their session logs for the level
   * - list
     - MANIFEST
     - the commit, the sign-off verdict and the sha256 of every file
       (``sha256sum -c MANIFEST``)

Each timing model serves one check at one corner, as the table below gives.
A Liberty arc from the clock to an output holds one delay table, and a setup
check needs the latest arrival at the output while a hold check needs the
earliest, so setup and hold at SS take two models.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 44

   * - Model
     - Corner
     - Check
     - Clock-to-output arcs
   * - LEVEL_slow.lib
     - SS
     - setup
     - late arrival, with the aging term
   * - LEVEL_slow_hold.lib
     - SS
     - hold
     - early arrival, without aging
   * - LEVEL_typical.lib
     - TT
     - setup
     - late arrival
   * - LEVEL_fast.lib
     - FF
     - hold
     - early arrival

lme_top's models are what the chip times the block by, so they carry the
derates that sign-off applies at each corner: 5% OCV on cells and nets, 6%
more for aging on late cell delays at SS (1.113), and 10% in place of the 5%
on the typical-only SRAM views (1.166 at SS). The early side is 0.95 at
every corner, with no aging term. The chip must not derate lme_top's arcs
again. The quad's models carry no derate, because lme_top derates them like
every cell it times.

Each model is written by OpenROAD's write_timing_model in a session of its
own, with one corner loaded and without the driving cell at the clock port.
OpenROAD leaves every derate out, and its clock-to-output arcs read close to
the latest arrival, but at the quad's outputs at SS they read from 9.1 ps
earlier to 11.4 ps later than the extracted timing. Every arc is therefore shifted afterwards: an input's setup and
hold arcs by what the derates add to its slack, and each clock-to-output arc
so that, at the port's load of 4 fF, it reads the arrival that its check
needs, as measured on the extracted layout in the same session. lme_top's
sessions time each quad by the quad's model of the same corner and check.
The hand-off step then reads every output arc at 4 fF and stops if a hold
model's arc is later than the early arrival or a setup model's earlier than
the late one. At another load the arc follows OpenROAD's table. The min and
max clock tree arcs of lme_top's models give each clock's insertion delay
from its pin to every sequential clock pin, the quads' own trees included,
derated, and without the driving cell at the port: OpenROAD's max arc leaves
a macro's own tree out, so both arcs are set to the figures that the same
session measures (report_clock_latency with each quad's internal latency),
and the model is refused if a max arc comes out below its min arc. The
model's area is the outline's.

lme_top's own layout and sign-off time the quads by the views that the flow
writes after the quad's routing (build/lme_quad/views), one for each corner,
which are not the hand-off's models. Their output arcs are OpenROAD's tables
as written. Against the extracted timing of release 1.1's quad at 4 fF, the
SS view reads 9.1 ps earlier to 11.4 ps later than the late arrival (18 of
814 arcs early, all of them fwd_data outputs), and as a hold model 8.5 to
73.8 ps later than the early arrival at SS and 4.1 to 36.4 ps at FF; release
1.0.1's views read the same range at setup (14 arcs early), and 8.5 to
76.3 ps and 4.1 to 37.2 ps as hold models (run record Hand-off of release
1.0.1 with four models a level). The sign-off configuration takes one quad
model for each corner, so lme_top's sign-off cannot time the quads by
a hold model at SS. The project's flat timing check times both levels through
the quads' netlists and parasitics and stands for setup, hold and skew
across the hierarchy.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Level
     - Outline (um)
     - Edge
     - Pins and layers
   * - lme_top
     - 192.672 × 546.48
     - west
     - smp_*, mrg_* (1,264 pins, each level with the quad pin it feeds),
       core_clk, phy_clk, core_rst_n, phy_rst_n at the strip, on M4
   * -
     -
     - east
     - fwd_* (528 pins, level with the quad pins), on M4
   * -
     -
     - south
     - cfg_*, rsp_* (70 pins) within 15 um of the middle, on M5
   * -
     -
     - north
     - scan_en, test_mode, scan_in, scan_out (102 pins) over the east side
       channel, on M5
   * -
     -
     - supply
     - VDD and VSS straps on M9, where the bumps land
   * - lme_quad
     - 169.344 × 105.84
     - west
     - smp_*, mrg_* in one band a lane (lane 0 north), phy_clk and phy_rst_n
       in the middle (318 pins), on M4
   * -
     -
     - east
     - fwd_* below the banks, test ports above them (154 pins), on M4
   * -
     -
     - south
     - ctl_*, sts_* west, core_clk and core_rst_n in the middle, cpy_* east
       (299 pins), on M5
   * -
     -
     - supply
     - VDD and VSS straps on M6

lme_top routes signals on M1 to M7 (M7 over the quads too) and its power mesh
on M8 and M9. lme_quad routes signals on M1 to M6 and uses nothing above M6.
u_quad2 and u_quad3 are mirrored about the x axis.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - func
     - shift
     - Requirement at the block pin
   * - core_clk
     - 941.17 ps (1.0625 GHz)
     - 5.0 ns (200 MHz)
     - jitter and chip skew within 28 ps setup and 8 ps hold uncertainty
   * - phy_clk
     - 3764.7 ps (265.625 MHz)
     - 5.0 ns (200 MHz)
     - asynchronous to core_clk, within 110 ps setup and 8 ps hold
       uncertainty

The flat figures count from the clock pin of lme_top to every core_clk register
and SRAM clock pin of the top and the quads, as the project's flat timing check
measures them at SS and FF. The skew limit across them is the specification's
100 ps. The timing models' clock tree arcs give the insertion delay to the
quads' clock pins and the top's own registers, derated as the models are.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - lme_top, func
     - SS
     - TT
     - FF
   * - core_clk insertion delay, flat, earliest to latest pin
     - 491.4 to 572.1 ps
     - not measured
     - 282.3 to 335.5 ps
   * - core_clk skew, flat (limit 100 ps)
     - 80.7 ps
     - not measured
     - 53.2 ps
   * - core_clk insertion delay in the timing model, min to max
     - 393.9 to 559.1 ps
     - 296.6 to 393.3 ps
     - 241.4 to 322.3 ps
   * - phy_clk insertion delay in the timing model, min to max
     - 143.2 to 233.4 ps
     - 109.1 to 173.8 ps
     - 90.1 to 144.6 ps
   * - core_clk skew at the port registers (limit 47 ps)
     - 36.1 ps
     - 22.9 ps
     - 16.1 ps

For lme_quad the port register skew on core_clk is 12.1 ps at SS against the
same 47 ps (release run). Its insertion
delays stand in the min and max clock tree arcs of its timing models, and the
quad's own skew is part of the flat figure above.


Resets
======

Both resets are asserted asynchronously and released through synchronisers in
each level, so the chip may release them at any time. The minimum lengths count
clock edges, so each clock must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Effect when asserted alone
   * - core_rst_n
     - 8 core_clk cycles (7.53 ns)
     - Every core_clk register of the top and the quads resets.
       Configuration, results, done bits and pending notices are lost, a
       packet being received or sent is abandoned, and a copy in flight gives
       no result. Every lane then clears its map for about 520 cycles. The PHY
       side of each margin port keeps running and finishes an open handshake.
   * - phy_rst_n
     - 8 phy_clk cycles (30.1 ns)
     - Only the PHY side of the margin ports resets. mrg_req falls at once, the
       codes hold, and a point that the reset disturbed is measured again with
       the same codes. Nothing on a core_clk port changes, except that a lane
       whose point was measured again finishes later.

At power-up both resets must be asserted together, each for at least its
minimum, and they may then be released in either order. cfg_ready rises after
the third core_clk edge after core_rst_n rises (one edge later if the rise falls
in the synchroniser's setup window), so the first word can be taken at the
fourth edge. A lane accepts START once it reads IDLE, about 520 cycles after the
reset. mrg_phase and mrg_offset are undefined until a lane's first request, so
the PHY must look at them only while mrg_req is high. The *Alkalurops-LME
interface* gives each port's behaviour during and after each reset.


Port budgets
============

Each input must arrive within its budget after the clock edge and stay stable
until the edge, and each output is captured with at most its budget outside the
block. The budgets count from the mean clock arrival at the block's registers,
which the constraints name as a reference pin. Every input is taken as driven
by a BUFx2_ASAP7_75t_L, and every output drives 4 fF. The minimum delay of every
timed port is 0.

.. list-table:: lme_top
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - Ports
     - Clock
     - func
     - shift
     - Note
   * - smp_data[511:0], smp_shadow[511:0], smp_valid[15:0] in
     - core_clk
     - 380 ps
     - 2.0 ns
     -
   * - fwd_data[511:0], fwd_valid[15:0] out
     - core_clk
     - 470 ps
     - 2.0 ns
     -
   * - cfg_data[31:0], cfg_valid, cfg_last in, cfg_ready out
     - core_clk
     - 500 ps
     - 2.0 ns
     -
   * - rsp_data[31:0], rsp_valid, rsp_last out, rsp_ready in
     - core_clk
     - 500 ps
     - 2.0 ns
     -
   * - mrg_phase[95:0], mrg_offset[95:0], mrg_req[15:0] out
     - phy_clk
     - 1.5 ns
     - 2.0 ns
     -
   * - mrg_ack[15:0] in
     - none
     - 500 ps
     - 500 ps
     - asynchronous, free of glitches, into two-flop synchronisers, wire
       bound only
   * - core_rst_n, phy_rst_n in
     - none
     - 500 ps
     - 2.5 ns
     - bound to the synchronisers, or to every register in shift
   * - scan_in[49:0] in, scan_out[49:0] out
     - chain's clock
     - 100 ps
     - 2.0 ns
     - in func, scan_out follows the last flop of its chain and carries no
       function
   * - scan_en, test_mode in
     - static
     -
     -
     - 0 in func, 1 in shift

.. list-table:: lme_quad
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - Ports
     - Clock
     - func
     - shift
     - Note
   * - smp_data[127:0], smp_shadow[127:0], smp_valid[3:0] in
     - core_clk
     - 440 ps
     - 2.0 ns
     - 380 ps plus the top's port buffer
   * - fwd_data[127:0], fwd_valid[3:0] out
     - core_clk
     - 530 ps
     - 2.0 ns
     - 470 ps plus the top's port buffer
   * - ctl_valid, ctl_op[1:0], ctl_lane[1:0], ctl_desc[75:0], cpy_grant,
       cpy_lane[1:0] in
     - core_clk
     - 470 ps
     - 2.0 ns
     - half a period to the top's registers
   * - sts_state[7:0], sts_stall[63:0], cpy_req[3:0], cpy_valid,
       cpy_index[7:0], cpy_data[127:0] out
     - core_clk
     - 470 ps
     - 2.0 ns
     - half a period to the top's registers
   * - mrg_phase[23:0], mrg_offset[23:0], mrg_req[3:0] out
     - phy_clk
     - 1.56 ns
     - 2.0 ns
     - 1.5 ns plus the top's wire
   * - mrg_ack[3:0] in
     - none
     - 500 ps
     - 500 ps
     - as at the top
   * - core_rst_n, phy_rst_n in
     - none
     - 500 ps
     - 2.5 ns
     - as at the top
   * - scan_in[9:0] in, scan_out[9:0] out
     - chain's clock
     - 470 ps
     - 2.0 ns
     - in func, scan_out follows the last flop of its chain and carries no
       function


Scan
====

Shift runs both clock ports at 5.0 ns with scan_en and test_mode at 1. In
shift mode test_mode bypasses the reset synchronisers, so the reset ports reach
the registers directly and the tester controls them. In func mode both pins
must be held at 0. Every chain stays in one clock domain, so none has a lockup
latch, and each holds at most 600 flops. The clock gates are open while
scan_en is 1.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 20 18

   * - scan_in, scan_out bits
     - Flops
     - Clock
     - Planned length
     - Final length
   * - 10q to 10q+8 (q = 0 to 3)
     - u_quad q
     - core_clk
     - about 538
     - 530 to 544
   * - 10q+9
     - u_quad q
     - phy_clk
     - 80
     - 80
   * - 40 to 49
     - the top's own logic
     - core_clk
     - about 553
     - 552 to 588

The quad's own ports are scan_in[9:0] and scan_out[9:0], chains 0 to 8 on
core_clk and chain 9 on phy_clk, which the top passes straight through. The
final lengths and the order of every chain, from scan_in to scan_out, stand in
the hand-off's chain listings. Each flop feeds the next from its inverted
output (QN), so a chain inverts its data once a flop, and the scan check's
output in the hand-off gives each chain's polarity at scan_out. That check
shifts a pattern through every chain of the stitched netlists of both levels.


Power
=====

The block has one supply, VDD with VSS, at 0.63 V at SS and 0.7 V at TT. Static
IR drop is limited to 2.5% of the supply from the bump to every cell, and the
limit is shared between the levels because their drops add: 1.5% in lme_top and
1.0% in each quad. The drop outside the block is the chip's.

The analysis assumes bumps on a 50 um grid for each rail, centred on the block,
with the VSS grid half a pitch off the VDD grid in both directions. Each bump
is a 16 um pad that feeds every M9 strap of its rail under it, at points 2 um
apart along the strap, which gives 594 feed points a rail. Measured from the
block's lower left corner, the sites are:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 33.8, 83.8, 133.8, 183.8
     - 35.7 to 535.7 in steps of 50 (11 rows)
   * - VSS
     - 8.8, 58.8, 108.8, 158.8
     - 10.7 to 510.7 in steps of 50 (11 rows)

That makes 44 sites a rail, every site whose pad lies on the block. If the chip's bumps sit elsewhere, the block's drop
must be analysed again with the chip's sites.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - lme_top
     - lme_quad
   * - IR drop share, static
     - 1.5%
     - 1.0%
   * - SRAM power used in the analysis
     - 4.0 mW a 256x128 (2), 1.5 mW the 256x32
     - 4.0 mW a 256x128 (4)
   * - measured static drop, VDD
     - 1.28% (release run, estimate)
     - 0.67% (estimate)
   * - measured static drop, VSS
     - 1.09% (release run, estimate)
     - 0.87% (estimate)
   * - power of the testbench workload at TT
     - 175.1 mW (release run, estimate)
     - 36.85 mW a quad (estimate)

Both levels' figures are from the release run of commit 02184a4 (run record
A clock leaf routed as a chain, split by the ECO, and the clean build of
02184a4).
The 19 SRAMs take 73.5 mW in all, about 0.10 mm2 of the block.


Estimates
=========

The SRAM macros have a typical timing view only, and their power is the
assumed figure above, not a model. These figures therefore rest on them and
are estimates:

- every timing figure on a path through an SRAM, at every corner, including
  the bank read-modify-write margin and the 50 ps hold on the SRAM inputs;
- the static IR drop of both levels and the block's power, whose largest
  share is the SRAMs'.

The timing models at the port are not affected, since no port path passes
through an SRAM.


Release 1.1
===========

Release 1.1 changes the order in which each lane steps its margin codes
within a sweep. Rows still run in order, but every odd row now runs its
columns from the last down to the first, so two consecutive requests of a
sweep differ in one code by one step (*Alkalurops-LME interface*, order of
the margin codes). The point index, the maps, the results, the notices, the
packets and every port's timing budget are those of release 1.0, and a
lane's results for a given window and sample stream are the same.

The change was made as an engineering change order on the routed lme_quad
of release 1.0.1. lme_top's own layout is unchanged, and the quads' abstract
(lme_quad.lef) is the same file as before, so the block's outline, pins and
blockages do not change.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - View of lme_top's hand-off
     - Changes
     - Note
   * - lme_top.gds
     - yes
     - the quads' layout inside it
   * - lme_top_slow.lib, _slow_hold.lib, _typical.lib, _fast.lib
     - yes
     - one model for each corner and check (Hand-off views), timing the
       new quads; lme_top_slow_hold.lib is new, and the output arcs of
       lme_top_fast.lib now read the early arrival
   * - lme_quad.v, lme_quad_*.spef
     - yes
     - the quad's netlist and parasitics
   * - lme_quad_scan_chains.txt
     - yes
     - quad chains 0 to 5 are longer, see below
   * - lme_top.lef, lme_top.v, lme_top_*.spef, lme_top_func.sdc,
       lme_top_shift.sdc, lme_top_scan_chains.txt
     - no
     - the same files as in release 1.0.1

Each quad has 48 new flops (12 a lane), which joined its core_clk chains 0
to 5. Those chains now hold 540 to 551 flops, and chains 6 to 8 keep 531 to
535, so a quad's core_clk chains hold 531 to 551 flops, still at most 600.
Chains 0 and 3 gained an odd number of inverting flops, so their polarity at
scan_out is reversed. The chip's scan patterns for the quads must therefore
be generated again from the new chain listing. In func mode the chip sees
only the new order of the margin codes.


Sign-off status
===============

Release 1.0 is from commit 02184a4 (run record A clock leaf routed as a
chain, split by the ECO, and the clean build of 02184a4). One ``make signoff``
in a fresh clone with an empty build folder built both levels and gave
SIGNOFF PASS at both, and every own check passed: clock slew, trunk layers,
flat timing and skew, scan shift and floorplan targets. The sign-off
command's release run then gave SIGNOFF PASS for lme_quad (29 checks) and
lme_top (30 checks) on the same databases, with nothing on the pending list.
The clock, scan and power tables above carry that build's figures, and each
level's hand-off folder holds its release report (LEVEL_signoff.txt and
LEVEL_signoff.json) and the own checks' output.

Release 1.0.1 is from commit 4b7883e (run record Release 1.0.1: two clean
builds of one commit). Its release runs gave SIGNOFF PASS for lme_quad (29
checks) and lme_top (30 checks), and two clean builds gave the same GDS.
Every own check passed except lme_top's trunk share, 94.9% against the
specification's 95%, so it is not signed off against that requirement. Its
hand-off is in build/handoff/LEVEL, packaged from release runs of the same
databases (SIGNOFF PASS, 29 and 30 checks) with MANIFEST from commit
320e63d. Each level's four timing models pass the hand-off's output arc
check, every arc within 0.05 ps of the arrival it stands for (run record
Hand-off of release 1.0.1 with four models a level). The hand-off first
packaged for 1.0.1 (MANIFEST from commit 4b7883e) held three models a level
from an earlier writer: lme_top_slow.lib with the late arrival, no
lme_top_slow_hold.lib, an lme_top_fast.lib whose output arcs read near the
latest arrival, and the quad's flow views. None of them serves a hold check
at the block's outputs, at SS or at FF, and the output arc check refuses
each of them as a hold model, so that hand-off must not be used.

Release 1.1 is from commit ea788da (run record Release 1.1: the serpentine
raster as an ECO of the routed quad). The sign-off runs of lme_quad_eco and
lme_top_eco give SIGNOFF PASS, in build A and in one ``make signoff``
from an empty build of commit 491c32f (records only after ea788da), whose
release layouts and ECO were the same at every stage. The release runs of lme_quad_eco and
lme_top_eco give SIGNOFF PASS (30 and 31 checks), and the hand-off of 1.1
in build/handoff/1.1/LEVEL is packaged from them (lme_quad.gds sha256
b6cd00ea...d44b, lme_top.gds 4e82dcbb...79ae4, MANIFEST from commit
a09f31e). Each level's four timing models pass the hand-off's output arc
check, every arc within 0.05 ps of the arrival it stands for (run record
Hand-off models of release 1.1). The own checks on the changed hierarchy pass except
lme_top's trunk share (94.9%, the top's layout being that of release
1.0.1). To move a chip from release 1.0.1 to 1.1, replace the views
marked as changed in Release 1.1 above and generate the quads' scan
patterns again.

What release 1.0 does not settle: every figure on a path through an SRAM,
the IR drop and the power are estimates (Estimates, above); lme_top's setup at
the scan outputs holds by +9.2 ps against their 100 ps func-mode budget.
