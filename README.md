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

**Status: both levels pass sign-off (SIGNOFF PASS) from one clean build; two
of the project's own checks still miss at lme_top, so no release run has been
made.** One `make signoff` in a fresh clone with an empty build/ (commit
150989b, run record Clock splits outside the quads, a leaner balance, and the
clean build) built both levels from the RTL, ran sign-off and the own checks
in 245 minutes at 8 threads. lme_quad passes 28 sign-off checks and lme_top
29, among them setup (+13.9 and +5.9 ps at SS), hold, data slew, clocks, IR
drop, DRC, LVS and routing; for lme_top's run the pending rows for slack and
data slew had been taken out of signoff/pending, which then listed only the
own checks. Flat timing across the hierarchy, the scan shift and the
floorplan targets pass. The own checks miss at lme_top the clock slew at one
pin (51.2 ps at SS against 50, the branch across u_quad2 to u_quad3's pin)
and the trunk-layer share (94.2% against 95%); both stand in signoff/pending.
After that commit, the trunk's cells were placed closer together and the
branches across a quad got a BUFx24 driver; those changes have been through
trial builds only (the same run record says what they measured).
The RTL was frozen at commit 3e2936c (specification, RTL freeze) and changed
once since, with its reason in the commit (lme_command, the constant bit 31 of
the first response word).

Beyond signoff, `make signoff` runs the project's own checks: clock slew at
every pin of the trees, trunk wire on the trunk layers, flat timing and skew
across the hierarchy, the scan shift through every chain and the floorplan
targets. It also writes each level's figures into runs/signoff.csv (signoff
--record). No release run (`signoff run --release`) has been made.

## Targets and results

Figures name their run record in runs/ by title. "Placed" figures use the
placer's wire estimates and ideal clocks.

| Target | Specification | Measured | Run record |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with aging | 941.17 ps | lme_quad setup +13.9 ps (sign-off); lme_top +5.9 ps at the scan_out[42] output budget (sign-off), +3.2 ps flat across the hierarchy (own check) | Clock splits outside the quads, a leaner balance, and the clean build |
| Hold, SS and FF | no violation | lme_quad +23.1 ps SS, +9.5 ps FF (sign-off); lme_top +6.2 ps SS, +8.8 ps FF (sign-off), the same flat (own check) | Clock splits outside the quads, a leaner balance, and the clean build |
| Lane latency, port to port | at most 4, equal on all lanes | 4 cycles, spread 0 | bench, workload run |
| Result latency | at most 1,500 cycles | 570 (workload), 1,405 (corner case in the latency run) | bench, workload and latency runs |
| Stall at the minimum dwell | none | 0 cycles | bench, workload run |
| Accepted words | every word | ratio 1.0 | bench, workload run |
| Partition utilization | 52% | 53.6% placed, 56.2% routed | own check targets, Clock splits outside the quads, a leaner balance, and the clean build |
| Partition outline | about 1.6:1 | 169.344 x 105.84 um (1.60:1) | own check targets |
| Block outline | about 1:2.8 | 192.672 x 546.48 um (1:2.84) | own check targets |
| Top channels | at most 12 um | 10.8 um | own check targets |
| SLVT cells | at most 35% | 1.2% quad, 5.0% top, 2.1% of the whole engine (routed) | own check targets, Clock splits outside the quads, a leaner balance, and the clean build |
| Clock transition | 50 ps | quad: 43.1 ps at SS on all 6,421 tree pins (own check); top: 51.2 ps at SS at u_quad3_core_clk_buffer22275/A, 1 of 7,646 tree pins over (own check) | Clock splits outside the quads, a leaner balance, and the clean build |
| Data transition | 80 ps | both levels: no pin over at any corner (sign-off) | Clock splits outside the quads, a leaner balance, and the clean build |
| Static IR drop | 1.0% a quad, 1.5% top | quad 0.67% VDD, 0.87% VSS; top 1.22% VDD, 1.07% VSS (sign-off) | Clock splits outside the quads, a leaner balance, and the clean build |
| DRC, LVS, routing | clean | both levels: DRC deck, LVS and routing pass, 0 router violations | Clock splits outside the quads, a leaner balance, and the clean build |
| Core skew across the hierarchy | 100 ps | 86.2 ps at SS, 50.3 ps at FF, SRAM leads included (own flat check) | Clock splits outside the quads, a leaner balance, and the clean build |
| Trunk wire on trunk layers | at least 95% | 95.4% quad, 94.2% top (own check) | Clock splits outside the quads, a leaner balance, and the clean build |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 99.8%, 99.6%, mutants 30 of 30 and 17 of 20; quad 99.4%, 98.7%, 28 of 30 and 17 of 20 | Clock splits outside the quads, a leaner balance, and the clean build (sign-off) |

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
