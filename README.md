# Alkalurops-LME

Alkalurops-LME is the lane margining and eye-map engine of a 16-lane PCIe 5.0/CXL
retimer. It forwards each lane's sampled words to the transmit path, steps every
lane's shadow sampler over a 32 by 32 grid of phase and slicer offset, counts
disagreeing bits and data transitions into SRAM maps, and walks each finished map
at a programmed bit error ratio to report the eye's row edges, height, width and
area. It is built in the ASAP7 kit at 1.0625 GHz at the slow corner with an aging
derate, as four hardened lane quads (lme_quad) under a top level (lme_top) with
19 SRAM macros.

![lme_top after routing](runs/lme_top_route_small.png)

| Release | Commit | Verdicts | What changed |
|---|---|---|---|
| 1.1 | ea788da | sign-off runs of lme_quad_eco and lme_top_eco SIGNOFF PASS, also in one `make signoff` from an empty build of 491c32f; release runs of lme_quad_eco and lme_top_eco SIGNOFF PASS; every own check passes except lme_top's trunk share (94.9%), so not fully signed off | the serpentine raster, as an ECO of the routed lme_quad of 1.0.1; lme_top's own layout unchanged |
| 1.0.1 | 4b7883e | release runs of lme_quad and lme_top SIGNOFF PASS; lme_top's trunk share 94.9%, so not fully signed off | the flow only: repeatable builds, scan chain ends, lme_top's scan-out lines |
| 1.0 | 02184a4 | SIGNOFF PASS at both levels and every own check in its build | first release; a clean rebuild gives another layout |

**Release 1.1, from commit ea788da: both ECO configurations SIGNOFF PASS,
not fully signed off.** Within a sweep, every odd row now runs its columns
from the last down to the first, so two consecutive margin requests of a
sweep differ in one code by one step. Nothing else changes at the ports,
and a lane's results are those of release 1.0. The change is a functional
ECO on the routed lme_quad of release 1.0.1: eco/serpentine/rtl.patch on a
copy of the frozen RTL, its synthesis, and scripts that copy the changed
cones into the routed database, repair them, route what they touched and
route the trunk nets of the repair's clock twins again on the trunk layers
(1,393 cells added, 735 removed, 3,004 nets rerouted). rtl/, constraints/
and the flow's stage scripts are those of release 1.0.1, which still builds
as before. lme_top's own layout is unchanged, and its quads take the new
GDS and models. The ECO repeats: every application since commit 5dad9bf
gave the same database at every stage (`make eco-repeat`). One `make
signoff` in a fresh clone of commit 491c32f (records only after ea788da),
from an empty build folder, built both release layouts, applied the ECO
and gave SIGNOFF PASS for lme_quad, lme_top, lme_quad_eco and lme_top_eco,
with the same GDS as the hand-off at both levels. The release runs of
lme_quad_eco and lme_top_eco on that build's databases passed too. Every own check passed
except lme_top's trunk share (94.9%, unchanged from 1.0.1,
signoff/pending), so make signoff failed on that check alone.
The release runs of lme_quad_eco and lme_top_eco give SIGNOFF PASS (30
and 31 checks), and the hand-off of 1.1 in build/handoff/1.1 is packaged
from them again with the model writer of commit a09f31e (MANIFEST from
commit a09f31e): each level has the four timing models that the integration
notes list (LEVEL_slow.lib, LEVEL_slow_hold.lib, LEVEL_typical.lib,
LEVEL_fast.lib), and every one of them passes the hand-off's output arc
check. The earlier 1.1 hand-off (MANIFEST from commit 08389bb) had no SS hold
model, and its lme_top_fast.lib does not serve hold, so it must not be used.
Run records: Release 1.1: the serpentine raster as an ECO of the routed quad,
and Hand-off models of release 1.1.

**Release 1.0.1, from commit 4b7883e: both levels SIGNOFF PASS, not fully
signed off.** The sign-off command's release run gives SIGNOFF PASS for
lme_quad (29 checks) and lme_top (30 checks), on the databases of a clean
`make signoff` at 8 threads, and a second clean build of the same commit in a
fresh clone gave the same database after every stage and the same GDS at
both levels (checks/repeat_build.py, `make repeat`). Every own check passes
except one: lme_top's trunk share is 94.9% on M6 and M7 against the
specification's 95%, after three attempts at its cause, so the release is
not signed off against that requirement (signoff/pending). Release 1.0.1
changes the flow only, with the RTL of release 1.0: builds are now
repeatable, each scan chain ends next to its port, lme_top's long scan-out
wires are planned buffer lines on M6 and M7, and lme_top's first global
route ends with no overflow in 12 extra iterations. Its hand-off in
build/handoff/LEVEL is packaged from release runs of the same databases
(SIGNOFF PASS, 29 and 30 checks) with the model writer of commit 320e63d
(MANIFEST from commit 320e63d): each level has the four timing models that
the integration notes list, and every one of them passes the hand-off's
output arc check. The hand-off first packaged for 1.0.1 (MANIFEST from
commit 4b7883e) held three models a level from the earlier writer, and none
of them serves a hold check at the block's outputs, at SS or at FF, so it
must not be used. Run records: Release 1.0.1: two clean builds of one
commit, and Hand-off of release 1.0.1 with four models a level.

Release 1.0 (commit 02184a4) passed sign-off and every own check in its
build, but a clean rebuild of it gave another layout and failed the trunk
share at lme_top (94.8%), so its GDS cannot be rebuilt from its commit.
Run record: Repeatable builds, chain ends at their ports, and the top's
scan-out lines.

Closed in release 1.0.1: timing at SS with the aging derate (lme_quad setup
+15.5 ps, lme_top +6.0 ps, +3.7 ps flat across the hierarchy, flat hold
+0.9 ps at SS), hold at every corner, clock and data transition, static IR drop,
DRC, LVS and routing, the clock skew across the hierarchy, scan shift and the
floorplan targets. Open: the trunk-layer share at lme_top (94.9%). The
weaknesses that the run records list stay open; the nearest to a limit is
the flat hold of lme_top at SS (+0.9 ps). The SRAM macros have typical
timing views only, so every figure on a path through an SRAM, the IR drop and
the power are estimates (doc/integration.rst, Estimates).

The RTL was frozen at commit 3e2936c (specification, RTL freeze) and changed
once since, with its reason in the commit (lme_command, the constant bit 31 of
the first response word).

Beyond signoff, `make signoff` runs the project's own checks: clock slew at
every pin of the trees, trunk wire on the trunk layers, flat timing and skew
across the hierarchy, the scan shift through every chain and the floorplan
targets. It also writes the figures of each level that passes into
runs/signoff.csv (signoff --record), which the release run's record check
compares with its own. `make release` then runs the release run at each level
and builds the hand-off of both levels from its reports.

## Targets and results

Figures name their run record in runs/ by title. The table gives release 1.0.1, the last full build of both levels. Release 1.1 changes lme_quad only, and its before-and-after tables stand in its run record (setup at SS +15.5 ps in both, hold at FF +8.9 ps against +9.4, flat setup and hold at SS +5.6 and +0.9 ps). Rows that name an older record keep the figures of release 1.0 and were not read again for release 1.0.1. "Placed" figures use the
placer's wire estimates and ideal clocks.

| Target | Specification | Measured | Run record |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with aging | 941.17 ps | lme_quad setup +15.5 ps; lme_top +6.0 ps, worst output +45.5 ps in func mode (release run); +3.7 ps flat across the hierarchy (own check) | Release 1.0.1: two clean builds of one commit |
| Hold, SS and FF | no violation | lme_quad +9.4 ps worst; lme_top +10.5 ps SS, +8.7 ps FF (release run); +0.9 ps SS and +7.0 ps FF flat (own check) | Release 1.0.1: two clean builds of one commit |
| Lane latency, port to port | at most 4, equal on all lanes | 4 cycles, spread 0 | bench, workload run |
| Result latency | at most 1,500 cycles | 570 (workload), 1,405 (corner case in the latency run) | bench, workload and latency runs |
| Stall at the minimum dwell | none | 0 cycles | bench, workload run |
| Accepted words | every word | ratio 1.0 | bench, workload run |
| Partition utilization | 52% | 53.6% placed, 56.2% routed | own check targets, A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Partition outline | about 1.6:1 | 169.344 x 105.84 um (1.60:1) | own check targets |
| Block outline | about 1:2.8 | 192.672 x 546.48 um (1:2.84) | own check targets |
| Top channels | at most 12 um | 10.8 um | own check targets |
| SLVT cells | at most 35% | 1.2% quad, 4.9% top, 2.0% of the whole engine (routed) | own check targets, A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Clock transition | 50 ps | quad: 43.6 ps at SS on all 6,423 tree pins; top: 38.6 ps at SS on all 7,750 tree pins (own check) | Release 1.0.1: two clean builds of one commit |
| Data transition | 80 ps | both levels: no pin over at any corner (release run) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Static IR drop | 1.0% a quad, 1.5% top | quad 0.67% VDD, 0.87% VSS; top 1.28% VDD, 1.09% VSS (release run, estimate) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| DRC, LVS, routing | clean | both levels: DRC deck, LVS and routing pass, 0 router violations (release run) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Core skew across the hierarchy | 100 ps | 80.2 ps at SS, 50.4 ps at FF, SRAM leads included (own flat check) | Release 1.0.1: two clean builds of one commit |
| Trunk wire on trunk layers | at least 95% | 95.5% quad, 94.9% top, FAIL (own check, release 1.0.1; open) | Release 1.0.1: two clean builds of one commit |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 99.8%, 99.6%, mutants 30 of 30 and 18 of 20 (17 of 20 in the sign-off run of make signoff); quad 99.4%, 98.7%, 28 of 30 and 17 of 20 | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 (release run) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench, the four-state reset check, simulation models of the SRAM macros and the clock gate |
| model/ | the reference model in Python |
| tests/ | unit tests of the model, generated test cases with their generator |
| constraints/ | SDC of each level, for the func and shift modes |
| flow/ | synthesis, floorplan, power grid, placement, clock tree, routing and final stages (OpenROAD Tcl and OpenDB Python) |
| signoff/ | sign-off configuration of each level and of each ECO, the specification's limits, and the list of open items |
| eco/ | engineering change orders on the frozen release: patches of the RTL and testbench, the ECO's layout scripts and their make rules |
| checks/ | the project's own checks and the landing script |
| doc/ | the specification, the interface, the design review and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

The tools come installed on the machine: Yosys (with read_slang), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3, and `signoff`, the
project's sign-off command, which judges what the flow builds.

    make synth LEVEL=lme_quad        # also lme_top
    make place LEVEL=lme_quad        # floorplan, power grid, placement
    make ci                          # the landing checks (the test command)
    make final views LEVEL=lme_quad  # clock tree, routing, GDS and the quad's views
    make signoff                     # every level to GDS, then signoff and the own checks, then the ECO (make eco-signoff)
    make own-checks                  # the own checks alone, on the final databases
    make handoff LEVEL=lme_top       # also lme_quad: the signed-off views, report and checks for integration
    make release                     # signoff's release run at each level, then the hand-off of both from it
    make repeat LEVEL=lme_quad OTHER_BUILD=DIR   # compare this build with another build of the same commit, stage by stage
    make eco-sim                     # the patched testbench and the quad's own bench on the patched RTL (release 1.1), eco-sim-release on the frozen RTL
    make eco-xcheck                  # the four-state reset check on the patched RTL, eco-xcheck-fail on two bad inputs
    make eco-stall-proof             # a measurement stalls 374 cycles at most (patched RTL), eco-stall-proof-fail on two bad inputs
    make eco-final eco-top           # the ECO on the routed release quad, and lme_top with the new quads
    make eco-signoff                 # signoff of both ECO configurations and the own checks on the changed hierarchy
    make eco-release                 # the release runs of both ECO configurations and their hand-off in build/handoff/1.1/

The test command is `make ci` (run by `.ci/run`). It runs the reference model's
tests, a case for the hand-off's timing model shifter (which must refuse a
model whose latest clock insertion is below its earliest), the cases of the
hand-off's output arc check (a hold model whose arcs read the late arrival
and a setup model whose arcs read the early one must fail), the one-line
RTL faults of tests/cases/rtl_faults.py, each built into a copy of rtl/ where
the top-level bench must fail with the messages listed (and a harmless
comment, which the script must refuse as not caught),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
four-state reset check and its two bad inputs (no reset, and an unknown
forced onto the response valid after START, which must fail), lme_quad
through placement with its floorplan check,
and `signoff run --early` on the placed lme_quad and the synthesized lme_top.
The ECO's bench runs (make eco-sim) and sign-off are not part of make ci,
which must stay within its time. The sign-off of the ECO configurations runs
their bench with +test=serpentine. Build results go to build/, which the flow
fills from the committed files alone.
