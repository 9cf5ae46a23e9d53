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

**Status: lme_quad signed off, lme_top not yet.** lme_quad passes the whole
sign-off (SIGNOFF PASS, its row in runs/signoff.csv) after a rebuild with a
balanced clock tree. lme_top has been through its second full pass (run record
Balanced clock trees and the second pass of lme_top): setup, hold, clocks, IR
drop, LVS and the layout netlist against the RTL now pass, and flat timing across
the hierarchy passes at SS and FF with 89.4 ps of core_clk skew. It still misses
data slew at its scan outputs, one M6 short at u_quad2's east edge, one clock
tree pin 1.1 ps over 50 ps, and the trunk-layer share at both levels. Every miss
stands in signoff/pending with its figure. The RTL was frozen at commit 3e2936c
(specification, RTL freeze) and changed once since, with its reason in the
commit (lme_command, the constant bit 31 of the first response word).

Beyond signoff, `make signoff` runs the project's own checks: clock slew at
every pin of the trees, trunk wire on the trunk layers, flat timing and skew
across the hierarchy, the scan shift through every chain and the floorplan
targets. Their misses are in signoff/pending as well. The figures below come
from runs built stage by stage; a clean `make signoff` from an empty build/ has
not been run on this commit.

## Targets and results

Figures name their run record in runs/ by title. "Placed" figures use the
placer's wire estimates and ideal clocks.

| Target | Specification | Measured | Run record |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with aging | 941.17 ps | lme_quad setup +13.2 ps (sign-off); lme_top +2.5 ps (sign-off), +2.8 ps flat across the hierarchy (own check) | Balanced clock trees and the second pass of lme_top |
| Hold, SS and FF | no violation | lme_quad +10.6 ps (sign-off, worst corner); lme_top +10.9 ps (sign-off, worst corner), flat +13.0 ps SS and +7.0 ps FF (own check) | Balanced clock trees and the second pass of lme_top |
| Lane latency, port to port | at most 4, equal on all lanes | 4 cycles, spread 0 | bench, workload run |
| Result latency | at most 1,500 cycles | 570 (workload), 1,405 (corner case in the latency run) | bench, workload and latency runs |
| Stall at the minimum dwell | none | 0 cycles | bench, workload run |
| Accepted words | every word | ratio 1.0 | bench, workload run |
| Partition utilization | 52% | 53.6% placed, 56.3% routed | own check targets |
| Partition outline | about 1.6:1 | 169.344 x 105.84 um (1.60:1) | own check targets |
| Block outline | about 1:2.8 | 192.672 x 546.48 um (1:2.84) | own check targets |
| Top channels | at most 12 um | 10.8 um | own check targets |
| SLVT cells | at most 35% | 1.3% quad, 7.0% top, 2.6% of the whole engine (routed) | own check targets, Balanced clock trees and the second pass of lme_top |
| Clock transition | 50 ps | quad: 47.6 ps at SS on all 6,533 tree pins (own check); top: 51.1 ps at SS at one of 7,834 tree pins, 47.9 ps at TT, 47.5 ps at FF (own check) | Balanced clock trees and the second pass of lme_top |
| Data transition | 80 ps | quad: none over; top: 22 pins over at SS, worst 149.2 ps at scan_out[8] (sign-off) | Balanced clock trees and the second pass of lme_top |
| Static IR drop | 1.0% a quad, 1.5% top | quad 0.79% VDD, 0.69% VSS; top 1.21% VDD, 1.08% VSS (sign-off) | Balanced clock trees and the second pass of lme_top |
| DRC, LVS, routing | clean | quad clean; top DRC and LVS pass, 1 M6 short at u_quad2's east edge in the router's report | Balanced clock trees and the second pass of lme_top |
| Core skew across the hierarchy | 100 ps | 89.4 ps at SS, 56.7 ps at FF, SRAM leads included (own flat check); lme_quad alone 59.8 ps and 33.7 ps | Balanced clock trees and the second pass of lme_top |
| Trunk wire on trunk layers | at least 95% | 89.6% quad, 82.3% top (own check) | Balanced clock trees and the second pass of lme_top |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | top 99.8%, 99.6%, mutants 30 of 30 and 18 of 20; quad 99.4%, 98.7%, 28 of 30 and 17 of 20 | signoff --only design,bench,coverage,mutants on both levels; Fourth pass of lme_quad |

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
