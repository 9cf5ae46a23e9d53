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

**Release 1.0, from commit 02184a4. Both levels are signed off:** the sign-off
command's release run (`signoff run --release`) gives SIGNOFF PASS for
lme_quad (29 checks) and lme_top (30 checks), on the databases that one `make
signoff` built from the RTL in a fresh clone with an empty build/ (run record
A clock leaf routed as a chain, split by the ECO, and the clean build of
02184a4). That run gave SIGNOFF PASS at both levels and passed every own
check, in 206 minutes to both layouts at 8 threads and 42 minutes more for
sign-off and the own checks. signoff/pending was empty at the release; it
now holds the two rows below.

**A clean rebuild of release 1.0 failed one own check, and the release's
layout is not repeatable.** A clean `make signoff` of commit 663233c (whose
flow inputs are those of 02184a4) in a fresh clone with an empty build/ at 8
threads gave another layout at both levels. At lme_top the trunk-layer check
failed: 94.8% of the trunk wire on M6 and M7 (7,771.5 of 8,195.4 um; core_clk
94.5%, with 413 um on M2 to M5) against 95%, where the release build read
95.4%. Sign-off passed lme_quad again (29 checks; wire 229,835 um against
229,868 um in the release build), and lme_top's setup read +8.2 ps against
+9.2 ps. So the released GDS cannot be rebuilt from its commit, although the
hand-off's MANIFEST implies it, and a figure a few tenths of a percent or a
few picoseconds from its limit passes or fails by build. Both stay open, as
rows of signoff/pending, until release 1.0.1.

**Since release 1.0: the flow only, with the same RTL; release 1.0.1 is not
made yet.** The causes of the unrepeatable build were found and fixed: the
scan stitch removed tie cells in the order of a Python set, so that the
tree's cells took other database entries in each build; optimize_mirroring
chose between equal flips by memory address and is no longer run; the
tree's clock-net splits took their turn from STA's address-ordered set and
now take it from the nets' database ids; SPEF, the final SDC and the GDS
carried the time of writing. Two builds of one commit (21174aa) side by
side at 8 threads then gave the same lme_quad at every stage and the same GDS, DEF,
netlist, SPEF, abstract and timing views, and two builds of lme_top were
equal through global route (checks/repeat_build.py, `make repeat`). Each
scan chain now ends on the flop nearest its scan_out pin, and each of
lme_top's scan_out wires over 80 um is a planned line of BUFx12f through the
east channel, routed with the trunk on M6 and M7: on the flow's extraction
of a routed trial top, every scan_out port met its budget by +354.9 ps or
more (scan_out[30] +402.7 ps, where release 1.0's sign-off read +9.2 ps).
lme_top's first global route now ends in 9 extra iterations with no
overflow and no rule dropped, in 2 min 44 s, since the trunk's spacing rule
stays off trunk nets under 10 um. Still open: the trunk-layer share, which
rests on the number of short trunk nets: lme_quad 95.4%, and lme_top 94.98%
in the routed trial top, where the own check fails it (7,235.6 of 7,618.4
um); M6 shorts that the trunk route leaves on some scan-out line nets at
the quads' east edges, cause not found, which the ECO cleared in the trial;
a clean build of the final commit, twice, with sign-off; and release
1.0.1. Run record: Repeatable builds, chain ends at their ports, and the
top's scan-out lines.

Closed: timing at SS with the aging derate (lme_quad setup +11.3 ps, lme_top
+9.2 ps at the scan_out[30] output budget, +11.0 ps flat across the
hierarchy), hold at every corner, clock and data transition, static IR drop,
DRC, LVS and routing, the clock skew across the hierarchy, the trunk-layer
share, scan shift and the floorplan targets, in the release build. Open: the
trunk-layer share at lme_top, which a clean rebuild failed, and the
repeatability of the build (above). The weaknesses that the run records
list stay open; in release 1.0 the nearest to a limit is lme_top's setup at the scan outputs, which rests on
a 100 ps func-mode budget over paths of up to 540 um and has been within 16
ps of zero either way in the clean builds. The SRAM macros have typical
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

Figures name their run record in runs/ by title. "Placed" figures use the
placer's wire estimates and ideal clocks.

| Target | Specification | Measured | Run record |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with aging | 941.17 ps | lme_quad setup +11.3 ps; lme_top +9.2 ps at the scan_out[30] output budget in func mode, +12.0 ps between registers (release run); +11.0 ps flat across the hierarchy (own check) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Hold, SS and FF | no violation | lme_quad +23.0 ps SS, +9.4 ps FF; lme_top +9.6 ps SS, +9.5 ps FF (release run); +7.0 ps and +7.6 ps flat (own check) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Lane latency, port to port | at most 4, equal on all lanes | 4 cycles, spread 0 | bench, workload run |
| Result latency | at most 1,500 cycles | 570 (workload), 1,405 (corner case in the latency run) | bench, workload and latency runs |
| Stall at the minimum dwell | none | 0 cycles | bench, workload run |
| Accepted words | every word | ratio 1.0 | bench, workload run |
| Partition utilization | 52% | 53.6% placed, 56.2% routed | own check targets, A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Partition outline | about 1.6:1 | 169.344 x 105.84 um (1.60:1) | own check targets |
| Block outline | about 1:2.8 | 192.672 x 546.48 um (1:2.84) | own check targets |
| Top channels | at most 12 um | 10.8 um | own check targets |
| SLVT cells | at most 35% | 1.2% quad, 4.9% top, 2.0% of the whole engine (routed) | own check targets, A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Clock transition | 50 ps | quad: 43.7 ps at SS on all 6,421 tree pins; top: 44.4 ps at SS on all 7,592 tree pins (own check); 37.6 ps and 32.3 ps at TT (release run) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Data transition | 80 ps | both levels: no pin over at any corner (release run) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Static IR drop | 1.0% a quad, 1.5% top | quad 0.67% VDD, 0.87% VSS; top 1.28% VDD, 1.09% VSS (release run, estimate) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| DRC, LVS, routing | clean | both levels: DRC deck, LVS and routing pass, 0 router violations (release run) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Core skew across the hierarchy | 100 ps | 80.7 ps at SS, 53.2 ps at FF, SRAM leads included (own flat check); port skew 12.1 ps quad, 36.1 ps top at SS against 47 ps (release run) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
| Trunk wire on trunk layers | at least 95% | 95.4% quad, 95.4% top (own check); a clean rebuild of 663233c: top 94.8%, FAIL (open) | A clock leaf routed as a chain, split by the ECO, and the clean build of 02184a4 |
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
| signoff/ | sign-off configuration of each level, the specification's limits, and the list of open items |
| checks/ | the project's own checks and the landing script |
| doc/ | the specification, the interface, the design review and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |

## Building and testing

The tools come installed on the machine: Yosys (with read_slang), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and `signoff`, the
project's sign-off command, which judges what the flow builds.

    make synth LEVEL=lme_quad        # also lme_top
    make place LEVEL=lme_quad        # floorplan, power grid, placement
    make ci                          # the landing checks (the test command)
    make final views LEVEL=lme_quad  # clock tree, routing, GDS and the quad's views
    make signoff                     # every level to GDS, then signoff and the own checks
    make own-checks                  # the own checks alone, on the final databases
    make handoff LEVEL=lme_top       # also lme_quad: the signed-off views, report and checks for integration
    make release                     # signoff's release run at each level, then the hand-off of both from it
    make repeat LEVEL=lme_quad OTHER_BUILD=DIR   # compare this build with another build of the same commit, stage by stage

The test command is `make ci` (run by `.ci/run`). It runs the reference model's
tests, a case for the hand-off's timing model shifter (which must refuse a
model whose latest clock insertion is below its earliest),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
four-state reset check, lme_quad through placement with its floorplan check,
and `signoff run --early` on the placed lme_quad and the synthesized lme_top.
Build results go to build/, which the flow fills from the committed files alone.
