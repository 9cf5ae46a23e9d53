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

**Status: lme_quad signed off from a clean build, lme_top not yet.** One `make
signoff` in a fresh clone with an empty build/ (commit 02a099f, run record
Repeater clusters, layers by resistance, and a second ECO round) built both
levels from the RTL and ran sign-off and the own checks in 181 minutes at 8
threads. lme_quad passes the whole sign-off (SIGNOFF PASS) and every own check
that covers it. lme_top's verdict is SIGNOFF OPEN: it passes 27 sign-off
checks, LVS, DRC, IR drop, clocks, routing and hold among them, and misses two
that stand in signoff/pending: setup at SS (-5.8 ps at the output budget of
scan_out[42], +9.4 ps inside) and data slew at SS (33 pins over 80 ps, worst
137.8 ps, mostly nets that cross a quad on about 110 um of M7). Its own checks
miss the clock slew (59.8 ps at one trunk pin, 2 of 7,856 pins over 50 ps), the
trunk-layer share (93.6% against 95%) and flat setup (-10.0 ps at SS). Both
levels' figures from that run stand in runs/signoff.csv. After that commit the
ECO gained a pre-pass for quad crossings and lme_top a second ECO round; in the
working build, rebuilt stage by stage, the first round then ended at +0.9 ps
of setup with 11 pins over 80 ps (from -3.4 ps and 42), and the second round
at +5.2 ps with 4 (worst 94.7 ps, on nets round a quad's corner), by the ECO's
own extraction; sign-off's slack and electrical checks on that build agree
(every timing item passes, 4 slew pins open). A buffer at a quad's corner
then took those 4 under the limit in a third round by hand (0 pins over 80
ps, setup +4.6 ps, own extraction), and the ECO now places it in its rounds.
That flow has not been through a clean build.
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
| Core clock, SS 0.63 V 100 C with aging | 941.17 ps | lme_quad setup +12.3 ps (sign-off); lme_top +9.4 ps inside and -5.8 ps at the scan_out[42] output budget (sign-off), -10.0 ps flat across the hierarchy (own check) | Repeater clusters, layers by resistance, and a second ECO round |
| Hold, SS and FF | no violation | lme_quad +9.2 ps (sign-off, FF); lme_top +8.9 ps (sign-off, FF), flat +16.3 ps SS and +8.9 ps FF (own check) | Repeater clusters, layers by resistance, and a second ECO round |
| Lane latency, port to port | at most 4, equal on all lanes | 4 cycles, spread 0 | bench, workload run |
| Result latency | at most 1,500 cycles | 570 (workload), 1,405 (corner case in the latency run) | bench, workload and latency runs |
| Stall at the minimum dwell | none | 0 cycles | bench, workload run |
| Accepted words | every word | ratio 1.0 | bench, workload run |
| Partition utilization | 52% | 53.6% placed, 56.2% routed | own check targets, Repeater clusters, layers by resistance, and a second ECO round |
| Partition outline | about 1.6:1 | 169.344 x 105.84 um (1.60:1) | own check targets |
| Block outline | about 1:2.8 | 192.672 x 546.48 um (1:2.84) | own check targets |
| Top channels | at most 12 um | 10.8 um | own check targets |
| SLVT cells | at most 35% | 1.2% quad, 5.1% top, 2.1% of the whole engine (routed) | own check targets, Repeater clusters, layers by resistance, and a second ECO round |
| Clock transition | 50 ps | quad: 42.7 ps at SS on all 6,421 tree pins (own check); top: 59.8 ps at SS at clock_split6622344/A, 2 of 7,856 tree pins over (own check) | Repeater clusters, layers by resistance, and a second ECO round |
| Data transition | 80 ps | quad: none over (73.4 ps worst); top: 33 pins over at SS, worst 137.8 ps at wire28255/A (sign-off) | Repeater clusters, layers by resistance, and a second ECO round |
| Static IR drop | 1.0% a quad, 1.5% top | quad 0.67% VDD, 0.87% VSS; top 1.22% VDD, 1.15% VSS (sign-off) | Repeater clusters, layers by resistance, and a second ECO round |
| DRC, LVS, routing | clean | both levels: DRC deck, LVS and routing pass, 0 router violations | Repeater clusters, layers by resistance, and a second ECO round |
| Core skew across the hierarchy | 100 ps | 83.8 ps at SS, 45.3 ps at FF, SRAM leads included (own flat check) | Repeater clusters, layers by resistance, and a second ECO round |
| Trunk wire on trunk layers | at least 95% | 95.4% quad, 93.6% top (own check) | Repeater clusters, layers by resistance, and a second ECO round |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 99.8%, 99.6%, mutants 30 of 30 and 17 of 20; quad 99.4%, 98.7%, 28 of 30 and 17 of 20 | Repeater clusters, layers by resistance, and a second ECO round (sign-off) |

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

The test command is `make ci` (run by `.ci/run`). It runs the reference model's
tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
four-state reset check, lme_quad through placement with its floorplan check,
and `signoff run --early` on the placed lme_quad and the synthesized lme_top.
Build results go to build/, which the flow fills from the committed files alone.
