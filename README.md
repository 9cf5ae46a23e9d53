# Alkalurops-LME

Alkalurops-LME is the lane margining and eye-map engine of a 16-lane PCIe 5.0/CXL
retimer. It forwards each lane's sampled words to the transmit path, steps every
lane's shadow sampler over a 32 by 32 grid of phase and slicer offset, counts
disagreeing bits and data transitions into SRAM maps, and walks each finished map
at a programmed bit error ratio to report the eye's row edges, height, width and
area. It is built in the ASAP7 kit at 1.0625 GHz at the slow corner with an aging
derate, as four hardened lane quads (lme_quad) under a top level (lme_top) with
19 SRAM macros.

![lme_quad after placement](runs/lme_quad_place.png)

**Status: not signed off.** Both levels are synthesized and placed at full size.
Clock trees, routing, GDS and the sign-off runs are the next work, and every
target that no run has measured yet says so below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, aging derate | 941.17 ps | lme_quad WNS +12 ps, lme_top -264 ps, placed, estimated parasitics | runs/02_placement.rst |
| Lane latency, port to port | at most 4 cycles, equal on all lanes | see the testbench row | bench workload |
| Result latency | at most 1,500 cycles | see the testbench row | bench workload |
| Partition utilization | 52% | 53.6% placed | runs/02_placement.rst |
| Partition outline | about 1.6:1 | 169.344 x 105.84 um (1.60:1) | runs/02_placement.rst |
| Block outline | about 1:2.8 | 192.672 x 546.48 um (1:2.84) | runs/02_placement.rst |
| Top channels | at most 12 um | 10.8 to 11.7 um | runs/02_placement.rst |
| SLVT cells | at most 35% | 0.1% (quad), 7.6% (top), placed | runs/02_placement.rst |
| Cells | about 24,000 a quad, 12,000 top | 21,784 a quad, 21,048 top (synthesized) | runs/01_queue_depth.rst |
| Setup and hold, both modes, SS and FF | no violation | not run | |
| Core skew across the hierarchy | 100 ps | not run | |
| Clock transition / data transition | 50 ps / 80 ps | not run | |
| Trunk wire on trunk layers | at least 95% | not run | |
| Static IR drop | 1.0% a quad, 1.5% top | not run | |
| DRC, LVS | clean | not run | |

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
    make signoff                     # every level to GDS, then signoff and the own checks

The test command is `make ci` (run by `.ci/run`). It runs the reference model's
tests, `signoff run --only lock,design,bench,mutants` on both levels, the
four-state reset check, lme_quad through placement with its floorplan check,
and `signoff run --early` on the placed lme_quad and the synthesized lme_top.
Build results go to build/, which the flow fills from the committed files alone.
