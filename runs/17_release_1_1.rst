Release 1.1: the serpentine raster as an ECO of the routed quad
===============================================================

Release 1.1 runs the odd rows of each sweep from the last column down
(Sweep sequencer in the specification). We made it as a functional ECO on
the routed lme_quad of release 1.0.1, with rtl/, constraints/ and the flow's
stage scripts left as frozen, so that make still rebuilds release 1.0.1.
The runs below are of commit ea788da, the fourth application of the ECO,
on the release databases of build A of release 1.0.1 (commit 4b7883e),
which checks/repeat_build.py had found equal to a clean build in a fresh
clone at every stage. They ran on one machine (15 cores, 48 GB) at 8
threads, except where noted. Commit 491c32f, which changes only records
after ea788da, was then built by one ``make signoff`` from an empty build
folder in a fresh clone, which gave the same databases and verdicts
(Clean build, below).

Outside eco/, signoff/ and designs/, the release's files changed in three
places, none of them a stage of the layout: flow/route.mk's signoff target
now runs ``make eco-signoff`` after the release's own checks, and the
hand-off's input check is a target of its own (handoff-check) that also
refuses a report which did not judge the database handed off.
``git diff 4b7883e -- rtl constraints tb`` is empty.

The ECO
-------

``make eco-final`` runs these stages in build/eco/serpentine/lme_quad:

1. eco/serpentine/rtl.patch on a copy of rtl/, and a synthesis of the
   copy with the release's script and settings (21,964 cells, 48 flops
   more than the release netlist).
2. eco/serpentine/patch.py on the release's 6_final.odb. Random patterns
   and a Yosys proof find 128 registers whose next state changed and 48
   new ones. Their cones are copied from the new netlist, reusing 217
   layout nets of the same function, and the cells left driving nothing
   are removed: 1,093 cells in, 735 out, 1,825 nets touched. Every one of
   the 6,058 endpoints of the patched layout is proved equal to the new
   netlist. The new flops are scan flops, each on the clock leaf of its
   nearest register (at most two a leaf) and in the chain ahead of that
   register.
3. eco/serpentine/route.tcl: a slew repair of the touched nets on
   placement estimates, with every other net kept (245 buffers, 51 cells
   resized), legalisation of the new cells with every other cell locked
   (1,355 cells, 0.41 um mean and 1.88 um worst move), and an incremental
   global and detailed route of the 2,087 touched nets. The first session
   stopped on DRT-1231 at g_lane[1].u_seq.copy_request_reg's SI pin, and
   the second, which also rerouted that pin's net, ended with 0 markers
   (643 s for both).
4. The flow's own ECO round (flow/eco.tcl) on the extraction: 55 cells
   added, 57 changed, 104 nets rerouted, 0 markers (881 s). It split six
   core_clk leaves whose pins read over 45 ps at SS.
5. eco/serpentine/trunk.tcl: the five trunk nets that feed those twins
   routed again on M5 and M6 (309 s, 0 markers), see Trunk share after the
   split.
6. The flow's final, report, GDS and view scripts, unchanged (5 min).

``make eco-top`` then takes lme_top's routed database, DEF, netlist,
parasitics and scan listing from the release as they are, since the new
quad's abstract is byte for byte the release's, streams the GDS with the
new quad layout and writes the top's timing reports with the new quad
models.

.. image:: lme_quad_eco.png

The picture (eco/serpentine/picture.py) shows the quad with the 1,393
cells that the ECO added in red. Most of them lie in one area in the
south-west of the quad.

Earlier runs and what changed
-----------------------------

The first run had no repair before the route. Its own targets, set from the
patch's figures, were at most 1,200 cells added, 800 removed and 2,000 nets
rerouted. It passed every sign-off check except goals: 1,361 cells added
and 2,960 nets rerouted. After its route, 573 pins on 135 nets read over
80 ps at SS (346 ps worst, at serpentine_cell_995/A), because the copied
cells keep their synthesised sizes and many of the layout nets that they
drive are long. The ECO round then put 259 buffers on 120 of those nets and
routed them a second time. The plan had counted neither that buffering nor
the nets that the detailed router rewires beside those it is given (about
670 in that run).

The second run repairs those nets before the route (stage 3). Its targets
were set before it from the first run's figures: at most 1,450 cells
added, 800 removed and 3,200 nets rerouted.

In the second run the ECO's route lengthened eight core_clk leaves, among
them clock_delay99_net from 42 to 93 um of wire for one more sink, and
their farthest pins read up to 59.1 ps at SS on the extraction. The ECO
round split each of them by a twin of its buffer, as the flow's own ECO
stage does, which moved 107 sinks to the twins. The [frozen] clock tree of
lme_quad_eco therefore excepts the eight twins and those sinks
(eco/serpentine/split_sinks.py lists them) besides the 48 new flops. Why
the route took the longer paths was not analysed. In the first run, without
the repair's 245 buffers placed beside them before the route, no leaf read
over 45 ps (42.7 ps worst).

Repeating the ECO
-----------------

The second run signed off, but the ECO did not repeat. Applied again in a
fresh clone to the same release databases, it gave the same cells, places
and connections after the patch, yet its route left 1,939 nets with other
wires, its repair round split other leaves, and lme_quad_eco failed
[frozen] on 14 sinks that the except list did not name.

The cause was in the patch. patch.py removed the cells left driving nothing
from a Python set, so they went in the set's hash order, which changes from
one process to the next. The cells and nets it removed leave free slots in
the database, and the repair before the route fills those slots in order,
so its new nets came out with other numbers in each run. The incremental
global route visits nets in that order, and from there every later step
differed. The patched databases were the same in DEF, guides and access
points and differed only in those free slots (17,760 bytes). Given one
patched database, the route stage repeated exactly: its global route gave
the same guides in five sessions, two of them from folders with other
names, and two full route stages gave byte-identical databases, equal to
the second run's.

Since commit 5dad9bf the dead cells go in name order, and the patch runs
with a fixed hash seed. The ECO was then applied twice more, side by side,
in build A and in the fresh clone (``make eco-final``, 8 threads each).
``make eco-repeat`` (checks/repeat_build.py on the ECO's stages) found the
two the same at every stage and in every file that leaves the quad, with
GDS sha256 17b956a5...5f43. Against the second run it fails from
eco_2_route on, as it should. The check compares the order of instances and
nets but not the free slots, so it names the route and not the patch as the
first stage that differs.

In the third and fourth applications the repair round split six leaves,
all of them leaves that the new flops joined, and moved 79 sinks. The
[frozen] except list of lme_quad_eco names those (eco/serpentine/split_sinks.py),
and since the ECO repeats, it holds for any build of the release.

Trunk share after the split
---------------------------

The third application, the first that repeated, signed off at both levels,
but the quad's trunk share fell to 94.96% (5,007.2 of 5,272.9 um on M5 and
M6), under the specification's 95%. Release 1.0.1 had 95.5% and the second
run 95.1%. The whole loss lay on the trunk nets that feed the six twins of
the repair round. Each twin stands by the far half of its leaf's loads, so
its input net now reaches across to it, and the round's incremental route
ran two of those nets on M4 although their guides reached M5 and M6:
clock_split34_net14520 with 16.9 um on M4 (0.7 um off the trunk layers in
the release) and clknet_leaf_41_core_clk_regs with 8.6 um (0.1 um before).

Since commit ea788da a stage of the ECO's own (eco/serpentine/trunk.tcl,
eco_4_trunk) routes those five nets again after the round, in an
incremental global route whose layer range is M5 to M6 for every net it
routes, followed by the detailed route. It rerouted 5 nets in 309 s with 0
markers, and the share came back to 95.4% (5,030.5 of 5,270.7 um).
clock_split34_net14520 now has 1.4 um off the trunk layers and
clknet_leaf_41_core_clk_regs 0.6 um. The flow's own ECO script is
unchanged, since the release is built with it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Time
   * - ``signoff run signoff/lme_quad_eco.toml --record``
     - SIGNOFF PASS, 29 checks
     - 13 min
   * - ``signoff run signoff/lme_top_eco.toml --record``
     - SIGNOFF PASS, 30 checks (levels on lme_quad_eco's report)
     - 32 min
   * - ``make eco-release-lme_quad_eco`` (release run)
     - SIGNOFF PASS, 30 checks
     - 4 threads
   * - ``make eco-release-lme_top_eco`` (release run)
     - SIGNOFF PASS, 31 checks
     - 8 threads

Goals of lme_quad_eco: 1,393 cells added (at most 1,450), 735 removed (at
most 800), 3,004 nets rerouted (at most 3,200). [frozen] of lme_quad_eco:
ports, pins, pin order and outline unchanged, clock tree unchanged but for
the excepted names. [frozen] of lme_top_eco: 27 items, every layer from V0
to M9, netlist, logic, placement, base layers and clock tree, 0 changes.

The two tables below are written by eco/serpentine/compare.py from release
1.0.1's release run and the ECO configuration's sign-off run of each level.
lme_quad:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - setup slack, func, SS (ps)
     - 15.5
     - 15.5
   * - setup slack, func, FF (ps)
     - 263.6
     - 265.0
   * - hold slack, func, SS (ps)
     - 23.2
     - 23.4
   * - hold slack, func, FF (ps)
     - 9.41
     - 8.87
   * - hold slack, shift, FF (ps)
     - 9.41
     - 8.87
   * - clock transition, TT (ps)
     - 37.5
     - 37.7
   * - IR drop, worst net (%)
     - 0.87
     - 0.87
   * - DRC deck markers
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - port register skew, core_clk, SS (ps)
     - 12.8
     - 13.2
   * - placed cells
     - 30,221
     - 30,879
   * - cell area (um2)
     - 4,276
     - 4,351
   * - registers
     - 4,905
     - 4,953
   * - wire length (um)
     - 229,193
     - 239,592
   * - power, workload (mW)
     - 36.8
     - 37.0
   * - worst data transition, any corner (ps)
     - 71.5
     - 72.3
   * - cells added ([frozen])
     - 
     - 1,393
   * - cells removed ([frozen])
     - 
     - 735
   * - cells resized ([frozen])
     - 
     - 18
   * - cells moved ([frozen])
     - 
     - 10
   * - nets rerouted ([frozen])
     - 
     - 3,004

lme_top (the top's own timing, with the quads by their models):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - setup slack, func, SS (ps)
     - 6.01
     - 6.01
   * - setup slack, func, FF (ps)
     - 164.4
     - 164.4
   * - hold slack, func, SS (ps)
     - 10.5
     - 10.5
   * - hold slack, func, FF (ps)
     - 8.70
     - 8.70
   * - hold slack, shift, FF (ps)
     - 8.70
     - 8.70
   * - clock transition, TT (ps)
     - 32.2
     - 32.2
   * - IR drop, worst net (%)
     - 1.22
     - 1.22
   * - DRC deck markers
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - port register skew, core_clk, SS (ps)
     - 14.8
     - 14.8
   * - placed cells
     - 36,601
     - 36,601
   * - cell area (um2)
     - 5,234
     - 5,234
   * - registers
     - 5,663
     - 5,663
   * - wire length (um)
     - 408,041
     - 408,041
   * - power, workload (mW)
     - 175.0
     - 175.9
   * - worst data transition, any corner (ps)
     - 71.9
     - 71.9
   * - cells added ([frozen])
     - 
     - 0
   * - cells removed ([frozen])
     - 
     - 0
   * - cells resized ([frozen])
     - 
     - 0
   * - cells moved ([frozen])
     - 
     - 0
   * - nets rerouted ([frozen])
     - 
     - 0

The mutant draw ran on the patched RTL at both levels. lme_quad_eco: 28 of
30 and 17 of 20 (control) caught, as in the release. The survivors are the
release's (the bank's write enable stuck at 1, the queue entry's push
inverted, the queue flush outside HALT, the margin port's reset term) and
one new draw, g_lane[0].u_seq.stall_count[9] stuck at 0, which only a
stall of more than 512 cycles in one measurement reaches. No measurement
stalls that long (Stall count bound, below).

Hand-off
--------

The fourth run's hand-off was packaged by ``make eco-handoff`` from its two
release reports (MANIFEST from commit 08389bb). lme_quad.gds has sha256
b6cd00ea...d44b and lme_top.gds 4e82dcbb...79ae4. The paragraph below
describes the second run's hand-off, which this one replaces.
``make eco-handoff`` checks each release report against the files from the
checkout's root and packages each level from the run folder into
build/handoff/1.1/LEVEL (26 files for lme_quad, 33 for lme_top, MANIFEST
from commits 7d0100b and 2296df6). lme_quad.gds has sha256 e34a91f2...6e27
(release 1.0.1: 318a6cc2...f551), lme_top.gds 9a50754b...61ee (release 1.0.1:
1c670865...8ea0). Against release 1.0.1's hand-off, lme_top.lef, lme_top.v,
the top's SPEF, SDC and scan listing are the same files. The top's GDS and
timing models, and the quad's netlist, parasitics and scan listing, differ.
The derated clock tree arcs of lme_top's models are unchanged to 0.1 ps
(core_clk 387.1 to 539.3 ps at SS). The hand-off of release 1.0.1's lme_top,
left unfinished at the end of that release, was packaged from its release
report in a checkout of 4b7883e (MANIFEST from commit 4b7883e).

Own checks
----------

``make eco-own-checks`` ran every own check on the changed hierarchy
(build/eco/serpentine/run, whose build/lme_quad and build/lme_top are the
ECO's). ``make eco-xcheck`` ran the four-state reset check on the patched
RTL (pass, and fail with -DSKIP_RESET).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1
     - Release 1.1
   * - flat timing at SS: setup, hold, skew
     - +3.7, +0.9, 80.2 ps
     - +5.6, +0.9, 80.1 ps
   * - flat timing at FF: hold, skew
     - +7.0, 50.4 ps
     - +7.0, 51.9 ps (latest pin u_quad0's g_lane[2].u_seq.row[1])
   * - worst clock pin at SS
     - 43.6 ps quad, 38.6 ps top
     - 45.0 ps quad, 38.6 ps top
   * - trunk share
     - 95.5% quad, 94.9% top: FAIL
     - 95.4% quad, 94.9% top: FAIL (the top is unchanged)
   * - scan shift
     - 60 chains pass
     - 60 chains pass; quad chains 0 to 5 now 540 to 551 flops, 0 and 3
       inverted where they were not
   * - floorplan targets
     - pass
     - pass (quad utilisation 53.6% placed, from the release's placement,
       56.6% routed)

Clean build
-----------

A fresh clone of commit 491c32f, which changes only records after
ea788da, was placed beside the working area with an empty build folder,
and one ``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` ran from 03:15 to
08:20. It built both release layouts, signed them off, ran the own checks,
applied the ECO and signed off both ECO configurations with the own checks
on the changed hierarchy:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - lme_quad layout and views
     - 03:15 to 03:52
     - GDS 318a6cc2...f551
   * - lme_top layout
     - 03:52 to 06:16
     - GDS 1c670865...8ea0
   * - signoff lme_quad, lme_top
     - 06:16 to 06:55
     - SIGNOFF PASS, 28 and 29 checks
   * - own checks, release
     - 06:55 to 07:07
     - every check passes except lme_top's trunk share (94.9%)
   * - ECO, synthesis to lme_top_eco's GDS
     - 07:07 to 07:35
     - lme_quad GDS b6cd00ea...d44b, lme_top 4e82dcbb...79ae4
   * - signoff lme_quad_eco, lme_top_eco
     - 07:35 to 08:11
     - SIGNOFF PASS, 29 and 30 checks; 1,393 cells added, 735 removed, 3,004 nets rerouted
   * - own checks, changed hierarchy
     - 08:11 to 08:20
     - every check passes except lme_top's trunk share (94.9%); lme_quad 95.4%, 60 chains shift, flat SS +5.6 and +0.9 ps

make signoff failed on the own checks alone, at both steps, and on
lme_top's pending trunk share alone within them. The four-state check
passed. Its last lines:

.. code-block:: text

   FAIL lme_top trunk layers: 7235.8 of 7621.5 um on M6-M7, 94.9%, at least 95%
   XCHECK PASS: no unknown control output in 700 cycles after reset
   make eco-signoff: failed: eco-own-checks
   make signoff: failed: own-checks eco-signoff

checks/repeat_build.py found
both release levels the same as build A's at every stage and in every file
(``make repeat``), and ``make eco-repeat`` found the ECO the same at every
stage (eco_1_patch to 6_final) and in all 21 files. The GDS of both levels
of the ECO are therefore those of the 1.1 hand-off. Lock passed at both
levels, since the clone lies where the command finds the locked limits.

The release runs of both ECO configurations were then repeated on the
clean build's databases at 6 threads: lme_quad_eco SIGNOFF PASS (30
checks, 07:46 to 07:58) and lme_top_eco SIGNOFF PASS (31 checks, 08:11 to
08:42), as in build A.

An earlier clean build, a fresh clone of 8749bfe, had built the release
layouts and then run ``make signoff`` at ea788da, with the same databases
and verdicts. It showed lock as not applicable, because that clone lay
outside the working area.

Review
------

The change was reviewed against the requirements, the specification and
the ECO plan, and the cases of the design review's Serpentine raster
section (S1 to S15) were worked on the patched RTL. Two minor faults were
found. S13 (the quad's chain lengths and polarity) is answered in the
integration notes, and S14 (no four-state check on the patched RTL) by make
eco-xcheck.

Stall count bound
-----------------

A lane stalls only at a full queue, and its queue of 16 fills only behind
the lane's own copy, which a START may follow from the cycle after the
grant. ``make eco-stall-proof`` proves on the patched RTL that stall_count
never exceeds 374 in any cycle after power-up, core reset included, on
each of the four lanes, for phy_clk no faster than core_clk. Bit 9 never
sets, so the mutant stall_count[9] stuck at 0 changes no output.

Four lemmas are proved on their own units. A completion never reaches the
sequencer within two cycles of its accept (margin port). A push or a stall
cycle comes at least 9 cycles after the START or the push before it, and an
attempt to push never comes with a flush (sequencer). A granted copy holds
the lane's slots for at most 519 cycles (slot engine). Once the slots have
been free for 8 cycles the sequencer never finds the queue full (update
queue). The lane task then keeps the sequencer, update queue and slot
engine as RTL, replaces the margin port by its lemma and assumes the other
three. Each lemma is a past-time safety property, written with the same
observers as in the task that proves it, and that task leaves free every
input that these units drive, so no run of the lane is left out. The
lemmas rest on each other in one order only (port, sequencer, update
queue, with the slot engine alone), so the argument is not circular.
Helper invariants make the bound inductive: the queue is empty at START and
holds no more entries than pushes since, push k comes at age 9k or later,
and only the copy granted before the START holds the slots. A stall cycle
therefore comes at age 153 or later, and the slot engine and queue lemmas
close the window at age 526.

.. list-table::
   :header-rows: 1

   * - Task
     - Property
     - Engine
     - Depth
     - Time
   * - port
     - completion not within 2 cycles of accept
     - abc pdr
     - 18
     - 0.1 s
   * - sequencer
     - push or stall 9 cycles after START or push
     - abc pdr
     - 57
     - 5 s
   * - job0 to job3
     - granted copy holds the slots 519 cycles at most
     - smtbmc yices
     - 8
     - 1 s each
   * - drain0 to drain3
     - slots free 8 cycles, queue never found full
     - smtbmc yices
     - 30
     - 1 s each
   * - lane0 to lane3
     - stall_count 374 at most
     - smtbmc yices
     - 8
     - 1.5 s each

The 14 tasks took 22 s in build A at commit 9827bed, all proved. ``make
eco-stall-proof-fail`` passes only when two bad inputs fail on the limit. A
claim of 373 cycles fails the induction step (a stall cycle at age 526 with
373 counted), which also shows that 374 is the lowest limit these lemmas
support. Bit 9 held at 1 in a copy of the sequencer fails from reset at
step 5 with a trace. Both failed as required in the same build.

What failed or went unchecked
-----------------------------

- The first run's goals, above.
- The second run's eight split leaves, above.
- lme_top's trunk share, 94.9%, as in release 1.0.1 (signoff/pending).
- The mutant survivor g_lane[0].u_seq.stall_count[9] stuck at 0 has no
  test, because no measurement can stall for 512 cycles. Since commit
  9827bed this is proved end to end (Stall count bound, above). Whether 374
  stall cycles are ever reached is not known. A trace from reset to a stall
  needs about 700 cycles, beyond abc bmc3 (235 steps in 90 s). The port and
  sequencer together allow pushes 9 cycles after START and 12 cycles apart,
  so a tighter limit would need a lemma over 16 pushes. abc pdr on the lane
  task was stopped undecided after 10 min, and sby -j hung after a basecase
  failure, so the tasks run one at a time under an outer time-out of one
  hour.
- The port lemma holds only with phy_clk no faster than core_clk, which
  covers the specified 265.625 MHz. With a faster phy_clk the solver finds a
  PHY reset that ends as a point completes, whose request is still in the
  PHY side's synchroniser, so the repeated point completes within two cycles
  of its accept. Above core_clk the bound rests on simulation. A trial quad
  bench with acknowledges after 10 ps, a dwell of one word, every word valid
  and the START three cycles after the grant stalled 273, 341 and 358 cycles
  at phy_clk periods of 0.6, 0.2 and 0.05 ns, 358 again at 0.02 and 0.01 ns,
  and 0 at 3.7647 ns. The trial was not kept.
- The mutant draw of lme_quad_eco on the new bench, run in a clone without
  the layout databases (``signoff run --only mutants``, 476 s at 3 cores),
  gave 28 of 30 and 17 of 20 again, with the same five survivors.
- The ECO's leaf splits stay. The new flops lengthen the leaves they join,
  and the repair round splits six of them. They are listed in [frozen]
  rather than avoided.
- Until commit 5dad9bf the ECO did not repeat (Repeating the ECO, above).
  The second run, which made the first hand-off of release 1.1, cannot be
  rebuilt. Its hand-off was replaced by the fourth run's.
- lme_top's trunk share keeps its own layout, so release 1.1 is not signed
  off against that requirement.
- The three cases that the design review left without a testbench run are
  covered since commit decca55, whose ``make eco-sim`` passes all 11 runs:
  lane 12 of +test=serpentine has an even number of rows over three sweeps,
  lane 13 has phase step 63, and +test=copyout of lme_quad_tb, a bench of one
  quad, compares all 256 words of eight copies on cpy_data with the points
  measured. Each check was seen to fail (design review, Serpentine raster,
  S4, S9 and S11). ``make eco-sim-release`` still fails first on lane 2, as
  SERPENTINE_RELEASE_FAILURE expects.
- cpy_data is a port of lme_quad only, and the top's bench may not reach
  inside lme_top, so lme_quad_tb runs in ``make eco-sim`` alone. The
  sign-off configurations do not run it, and it counts for neither coverage
  nor mutants. In a trial, lme_quad_eco's configuration with lme_quad_tb
  (+test=copyout) as an extra bench (``signoff run --only
  bench,coverage,mutants``, 4 threads, 04:33 to 04:40 in build A, not
  committed) passed 14 of 14 bench items, and its mutant draw left the same
  five survivors, so the quad bench catches none of them. The sign-off
  command counts an extra bench for coverage and mutants, though not at a
  release.
- A ``make -n signoff`` started while the ECO was being written ran the
  sign-off command for real, because the target's recipe calls make: it
  signed off the release databases of both levels again (SIGNOFF PASS, same
  figures) and ran lme_quad_eco's sign-off while the second run was
  writing its files. That report was replaced by the run above.
