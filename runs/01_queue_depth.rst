Queue depth from the first synthesis
====================================

The update queue depth D is the sizing parameter of lme_quad, planned at 8 and
allowed from 4 to 16. We synthesized the quad at 4, 8 and 16 with a generic
Yosys and ABC mapping to the ASAP7 LVT cells at the slow corner, SRAMs as black
boxes, before any buffering:

.. list-table::
   :header-rows: 1

   * - D
     - Cells
     - Flops
     - Clock gates
     - Logic area (um2)
   * - 4
     - 12,352
     - 2,879
     - 26
     - 2,020
   * - 8
     - 13,820
     - 3,563
     - 42
     - 2,358
   * - 16
     - 16,206
     - 4,919
     - 74
     - 2,986

Every setting stays well under the planned 24,000 cells, so D = 16 is the
value nearest the plan and the RTL default is now 16. The project's own
synthesis at D = 16 (``make synth LEVEL=lme_quad``) gives 21,784 cells, of which
1,894 are buffers and ties, with 4,823 core_clk flops and 82 phy_clk flops.

Two things follow from D = 16. The core_clk flops need nine scan chains of at
most 600 (538 each), where eight had been planned, so the quad has ten chains
with the phy_clk one. And the queue cannot fill with the specified clocks: a
point takes at least about 44 core cycles for its margin handshake, so at most
about 12 updates arrive while a copy holds the lane's slots for up to 520
cycles. The stall logic therefore cannot be reached at D = 16, and the
testbench's stall figure is zero for that reason (see the specification,
section on the update queue).

Not run: placement at D = 4 or 8 for comparison, since the decision rests on
the cell count alone.
