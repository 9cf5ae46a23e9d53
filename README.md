# Alkalurops-LME

Alkalurops-LME is the lane margining and eye-map engine of a 16-lane PCIe 5.0/CXL
retimer. It forwards each lane's sampled words to the transmit path, steps every
lane's shadow sampler over a 32 by 32 grid of phase and slicer offset, counts
disagreeing bits and data transitions into SRAM maps, and walks each finished map
at a programmed bit error ratio to report the eye's row edges, height, width and
area. It is built in the ASAP7 kit at 1.0625 GHz at the slow corner with an aging
derate, as four hardened lane quads (lme_quad) under a top level (lme_top) with
19 SRAM macros.

![lme_quad after routing](runs/lme_quad_route.png)

**Status: not signed off.** Both levels are synthesized and placed at full size.
lme_quad has been through clock tree, routing, GDS and two whole sign-off runs.
The second meets timing at every corner and routes clean, and fails on clock
slew (51.4 ps on 5 pins), 16 data pins over 80 ps and IR drop (1.007%);
signoff/pending lists each miss with its figure. lme_top has not been routed. Every target that no
run has measured yet says so below.

## Targets and results

Figures name their run record in runs/ by title. "Placed" figures use the
placer's wire estimates and ideal clocks.

| Target | Specification | Measured | Run record |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with aging | 941.17 ps | lme_quad setup +11.4 ps (sign-off, routed); lme_top -85 ps (placed) | Second pass of lme_quad; First placement |
| Hold, SS and FF | no violation | lme_quad +21.1 ps SS, +7.6 ps FF | Second pass of lme_quad |
| Lane latency, port to port | at most 4, equal on all lanes | 4 cycles, spread 0 | bench, workload run |
| Result latency | at most 1,500 cycles | 570 (workload), 989 (both buffers taken) | bench, workload and latency runs |
| Stall at the minimum dwell | none | 0 cycles | bench, workload run |
| Accepted words | every word | ratio 1.0 | bench, workload run |
| Partition utilization | 52% | 53.6% placed, 55.7% routed | First placement; Second pass of lme_quad |
| Partition outline | about 1.6:1 | 169.344 x 105.84 um (1.60:1) | First placement |
| Block outline | about 1:2.8 | 192.672 x 546.48 um (1:2.84) | First placement |
| Top channels | at most 12 um | 10.8 to 11.7 um | First placement |
| SLVT cells | at most 35% | 1.0% quad (routed), 11.9% top (placed) | own check targets; First placement |
| Clock transition | 50 ps | quad: 51.4 ps at TT on 5 register pins (sign-off), 78.7 ps at SS on 65 tree pins (own check) | Second pass of lme_quad |
| Data transition | 80 ps | 16 pins over in the quad, worst 102.5 ps | Second pass of lme_quad |
| Static IR drop | 1.0% a quad, 1.5% top | 1.007% quad; top not run | Second pass of lme_quad |
| DRC, LVS, routing | clean | quad clean, 0 router markers; top not run | Second pass of lme_quad |
| Core skew across the hierarchy | 100 ps | quad alone 95.2 ps at SS (own flat check); flat top not run | Second pass of lme_quad |
| Trunk wire on trunk layers | at least 95% | 90.1% (quad, own check) | Second pass of lme_quad |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.4%, 98.1% (quad run); mutants 30 of 30 and 17 of 20 at lme_top after the bench was strengthened, 27 of 30 and 14 of 20 at lme_quad before | First full pass of lme_quad; signoff --only mutants on lme_top |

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
    make handoff LEVEL=lme_quad      # GDS, LEF, Liberty, netlist, SPEF and SDC for integration
    make signoff                     # every level to GDS, then signoff and the own checks

The test command is `make ci` (run by `.ci/run`). It runs the reference model's
tests, `signoff run --only lock,design,bench,mutants` on both levels, the
four-state reset check, lme_quad through placement with its floorplan check,
and `signoff run --early` on the placed lme_quad and the synthesized lme_top.
Build results go to build/, which the flow fills from the committed files alone.
