================================
Alkalurops-LME integration notes
================================

The chip instantiates lme_top as one hard block of 192.672 × 546.48 um. It
contains four placed copies of lme_quad (169.344 × 105.84 um each) and 19 SRAM
macros, so the chip sees only the top's views. The quad's views are handed over
as well, for an engineering change or a hierarchical check inside the block.
lme_top routes signals on M1 to M7 and its power mesh on M8 and M9, and takes
its supply at bumps on M9. Its pins are on all four edges: samples, margin
codes, clocks and resets on the west edge, forwarded words on the east, the
packet streams on the south and the test ports on the north. Port functions and
protocols are given in the *Alkalurops-LME interface*.


Hand-off views
==============

``make handoff LEVEL=lme_quad`` (or lme_top) copies the views of a routed level
into build/handoff/LEVEL/ and writes its abstract and constraints:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File
     - Content
   * - layout
     - LEVEL.gds
     - full layout, with the quads merged into lme_top
   * - abstract
     - LEVEL.lef
     - outline, pins and routing blockages
   * - timing model
     - lme_quad_slow.lib, lme_quad_typical.lib, lme_quad_fast.lib
     - one Liberty model of the quad for each corner, in func mode, with no
       derate of its own (the level above derates it)
   * - netlist
     - LEVEL.v
     - final gate-level netlist with the scan chains stitched
   * - parasitics
     - LEVEL_slow.spef, LEVEL_typical.spef, LEVEL_fast.spef
     - extracted from the routed layout, one file a corner
   * - constraints
     - LEVEL_func.sdc, LEVEL_shift.sdc
     - one file for each mode, written out with the grade settings resolved

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF. The SRAM
macros have a typical timing view only, so every timing figure through them is
an estimate.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Port
     - func
     - Requirement
   * - core_clk
     - 941.17 ps (1.0625 GHz)
     - 5.0 ns in shift. Chip jitter and skew to the block pin must fit the
       block's 28 ps setup and 8 ps hold uncertainty.
   * - phy_clk
     - 3764.7 ps (265.625 MHz)
     - asynchronous to core_clk, 5.0 ns in shift, 110 ps setup uncertainty
   * - core_rst_n
     - active low
     - asynchronous assert, low for at least 8 core_clk cycles (7.53 ns)
   * - phy_rst_n
     - active low
     - asynchronous assert, low for at least 8 phy_clk cycles (30.1 ns)

Both resets are released through synchronisers inside the block, so the chip
may release them at any time. The minimum lengths count clock edges, so each
clock must run while its reset is low. At power-up both resets must be asserted
together, each for at least its minimum, and they may then be released in either
order. A reset of one domain alone is allowed in operation, and its effects are
given in the *Alkalurops-LME interface*.


Power-up sequence
=================

1. Hold scan_en and test_mode at 0, start both clocks, and assert both resets.
2. Release the resets after their minimum lengths.
3. After the core reset, every lane zeroes its map, which takes about 520
   core_clk cycles (about 490 ns). READ_STATUS shows each lane in state 3
   (CLEAR) meanwhile, and START and CLEAR are refused BUSY. Configuration
   writes and reads work from the fourth core_clk edge after core_rst_n
   rises, when cfg_ready goes high.
4. Once READ_STATUS shows a lane IDLE, the lane can be started. A controller
   may instead retry a START that was refused BUSY.

mrg_phase and mrg_offset are undefined until a lane's first request, so the PHY
must look at them only while mrg_req is high.


Scan
====

The block has 50 scan chains with their own ports on the north edge. Scan shift
runs at 200 MHz (both clock ports at 5.0 ns) with scan_en and test_mode at 1.
test_mode bypasses the reset synchronisers, so the reset ports reach the
registers directly and the tester controls them during capture. In func both
pins must be held at 0.

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 28

   * - scan_in, scan_out bits
     - Level
     - Clock
     - Flops per chain
   * - 10q to 10q+8
     - u_quad q (q = 0 to 3)
     - core_clk
     - about 538
   * - 10q+9
     - u_quad q
     - phy_clk
     - 80
   * - 40 to 43
     - the top's own logic
     - core_clk
     - open, see below

The chain lengths are derived from the flop counts of the first synthesis, and
the stitched netlist gives the final ones. The tester gets 2.0 ns of each 5.0 ns
shift period outside the block on scan_in and scan_out, against core_clk or
phy_clk as the chain's clock.

The top's own 5,526 flops take ten chains of at most 600, so scan_in and
scan_out are 50 bits wide.


Port budgets
============

The chip must meet these budgets at the block's ports in func mode. Each input
must arrive within its delay after the clock edge and stay stable until the
edge, and each output must be captured with at most its delay outside the block.
The delays count from the mean arrival of the clock at the block's own
registers. Every port is assumed to be driven by a
BUFx2_ASAP7_75t_L and to drive at most 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Clock
     - Delay outside
     - Note
   * - smp_data, smp_shadow, smp_valid in
     - core_clk
     - 380 ps
     -
   * - fwd_data, fwd_valid out
     - core_clk
     - 470 ps
     -
   * - cfg_data, cfg_valid, cfg_last in, cfg_ready out
     - core_clk
     - 500 ps
     -
   * - rsp_data, rsp_valid, rsp_last out, rsp_ready in
     - core_clk
     - 500 ps
     -
   * - mrg_phase, mrg_offset, mrg_req out
     - phy_clk
     - 1.5 ns
     -
   * - mrg_ack in
     - none
     -
     - asynchronous, free of glitches, into two-flop synchronisers
   * - core_rst_n, phy_rst_n in
     - none
     -
     - asynchronous assert, synchronised release inside

The minimum delay of every timed port is 0.


Power and bump sites
====================

The static IR drop limit of 2.5% of the supply is shared inside the block, 1.5%
for the top and 1.0% for each quad, and covers the drop from the bump to every
cell. The drop outside the block is the chip's. The analysis takes 4.0 mW for
each 256x128 macro and 1.5 mW for the 256x32.

The analysis assumes bumps on a 50 um grid for each rail, centred on the block,
with the VSS grid half a pitch off the VDD grid in both directions. Each bump
is a 16 um pad that feeds every M9 strap of its rail under it, at points 2 um
apart along the strap. Measured from the block's lower left corner, the sites
are:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 33.8, 83.8, 133.8
     - 35.7 to 485.7 in steps of 50 (10 rows)
   * - VSS
     - 58.8, 108.8, 158.8
     - 60.7 to 510.7 in steps of 50 (10 rows)

That makes 30 sites for each rail. The sites follow from the flow's bump script
and the outline. If the chip's bumps sit elsewhere, the block's drop must be
analysed again with the chip's sites.


Status
======

Neither level is signed off. lme_quad has been through two whole sign-off runs
and its hand-off views can be built; lme_top is placed but not routed, so its
views cannot be built yet. The README keeps the current state of the flow and
of every sign-off check.
