# Alkalurops-LME

Alkalurops-LME is the lane margining and eye-map engine of a 16-lane PCIe 5.0/CXL
retimer. It forwards each lane's sampled words to the transmit path, steps every
lane's shadow sampler over a 32 by 32 grid of phase and slicer offset, counts
disagreeing bits and data transitions into SRAM maps, and walks each finished map
at a programmed bit error ratio to report the eye's row edges, height, width and
area. It is built in the ASAP7 kit at 1.0625 GHz at the slow corner with an aging
derate, as four hardened lane quads (lme_quad) under a top level (lme_top) with
19 SRAM macros.

![lme_top after routing](runs/lme_top_route.png)

**Status: lme_quad passes sign-off (SIGNOFF PASS); lme_top misses it by one
endpoint, so no release run has been made.** One `make signoff` in a fresh
clone with an empty build/ (commit c4a2408, run record The clean build of
c4a2408, and repeater clusters after the clock tree) built both levels from
the RTL, ran sign-off and the own checks in 205 minutes at 8 threads.
lme_quad passes 28 sign-off checks (setup +13.3 ps at SS). lme_top passes 28
of its 29 checks, among them hold, data slew, clocks, IR drop, DRC, LVS and
routing, and fails slack: setup -15.1 ps at scan_out[40] in func mode at SS,
one endpoint of 821, on a path through stacks of abutting repeaters at the
edges of u_quad3. The own checks pass: clock slew at every tree pin (38.4 ps
worst at SS), the trunk-layer share (95.3% at lme_top, 95.4% in the quad),
scan shift and floorplan targets, except flat timing, which misses on the
same path (-16.2 ps; skew and hold pass). signoff/pending lists both misses.
After that commit, the repair after the clock tree removes such repeater
clusters at lme_top as placement does; in a trial of lme_top only, on a copy
of the clean build, setup then passes (+5.9 ps at scan_out[40], sign-off
slack) but one leaf net of the clock tree misses the clock slew limit (51.2
ps at TT in sign-off, 54.7 ps at SS in the own check), cause not found (same
run record).
The RTL was frozen at commit 3e2936c (specification, RTL freeze) and changed
once since, with its reason in the commit (lme_command, the constant bit 31 of
the first response word).

Beyond signoff, `make signoff` runs the project's own checks: clock slew at
every pin of the trees, trunk wire on the trunk layers, flat timing and skew
across the hierarchy, the scan shift through every chain and the floorplan
targets. It also writes the figures of each level that passes into
runs/signoff.csv (signoff --record); lme_top's rows there are from the clean
build of 150989b, the last in which it passed. No release run (`signoff run
--release`) has been made.

## Targets and results

Figures name their run record in runs/ by title. "Placed" figures use the
placer's wire estimates and ideal clocks.

| Target | Specification | Measured | Run record |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with aging | 941.17 ps | lme_quad setup +13.3 ps (sign-off); lme_top -15.1 ps at the scan_out[40] output budget in func mode, 1 of 821 endpoints (sign-off), -16.2 ps flat across the hierarchy (own check); +5.9 ps in the clean build of 150989b | The clean build of c4a2408, and repeater clusters after the clock tree; Clock splits outside the quads, a leaner balance, and the clean build |
| Hold, SS and FF | no violation | lme_quad +23.1 ps SS, +9.7 ps FF (sign-off); lme_top +9.2 ps SS, +7.5 ps FF (sign-off), +5.3 ps and +5.9 ps flat (own check) | The clean build of c4a2408, and repeater clusters after the clock tree |
| Lane latency, port to port | at most 4, equal on all lanes | 4 cycles, spread 0 | bench, workload run |
| Result latency | at most 1,500 cycles | 570 (workload), 1,405 (corner case in the latency run) | bench, workload and latency runs |
| Stall at the minimum dwell | none | 0 cycles | bench, workload run |
| Accepted words | every word | ratio 1.0 | bench, workload run |
| Partition utilization | 52% | 53.6% placed, 56.2% routed | own check targets, The clean build of c4a2408, and repeater clusters after the clock tree |
| Partition outline | about 1.6:1 | 169.344 x 105.84 um (1.60:1) | own check targets |
| Block outline | about 1:2.8 | 192.672 x 546.48 um (1:2.84) | own check targets |
| Top channels | at most 12 um | 10.8 um | own check targets |
| SLVT cells | at most 35% | 1.2% quad, 5.0% top, 2.1% of the whole engine (routed) | own check targets, The clean build of c4a2408, and repeater clusters after the clock tree |
| Clock transition | 50 ps | quad: 43.8 ps at SS on all 6,421 tree pins (own check); top: 38.4 ps at SS on all 7,598 tree pins (own check) | The clean build of c4a2408, and repeater clusters after the clock tree |
| Data transition | 80 ps | both levels: no pin over at any corner (sign-off) | The clean build of c4a2408, and repeater clusters after the clock tree |
| Static IR drop | 1.0% a quad, 1.5% top | quad 0.67% VDD, 0.87% VSS; top 1.26% VDD, 1.09% VSS (sign-off) | The clean build of c4a2408, and repeater clusters after the clock tree |
| DRC, LVS, routing | clean | both levels: DRC deck, LVS and routing pass, 0 router violations | The clean build of c4a2408, and repeater clusters after the clock tree |
| Core skew across the hierarchy | 100 ps | 81.4 ps at SS, 52.8 ps at FF, SRAM leads included (own flat check) | The clean build of c4a2408, and repeater clusters after the clock tree |
| Trunk wire on trunk layers | at least 95% | 95.4% quad, 95.3% top (own check) | The clean build of c4a2408, and repeater clusters after the clock tree |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 99.8%, 99.6%, mutants 30 of 30 and 17 of 20; quad 99.4%, 98.7%, 28 of 30 and 17 of 20 | The clean build of c4a2408, and repeater clusters after the clock tree (sign-off) |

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

The test command is `make ci` (run by `.ci/run`). It runs the reference model's
tests, a case for the hand-off's timing model shifter (which must refuse a
model whose latest clock insertion is below its earliest),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
four-state reset check, lme_quad through placement with its floorplan check,
and `signoff run --early` on the placed lme_quad and the synthesized lme_top.
Build results go to build/, which the flow fills from the committed files alone.
