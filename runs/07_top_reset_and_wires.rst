Reset stage and wire model of lme_top
=====================================

The first placement of lme_top left -84.9 ps on the reset gating of cfg_ready
and rsp_valid and 250 slew violations on nets that cross the quads. Four
changes took placement to +2.0 ps with 23 slew violations, and made global
routing of the top possible. Each placement below is ``make place
LEVEL=lme_top`` on 6 threads (about 5 minutes).

Reset stage
-----------

The strip's synchronised reset gated both port handshakes across 230 um, in
the 413 ps that the 500 ps port budget leaves. We first gave each packet slice
a reset synchroniser of its own. Synthesis merged the three equal
synchronisers into one register, placed in the south channel, which then drove
the synchronous reset of the whole strip: -332 ps. Yosys merges such registers
whatever keep attribute they carry, so the slices now take the reset through
one register each that clears with core_rst_n and loads the strip's
synchronised reset. The slices leave reset one edge after the strip, and
cfg_ready rises at the fourth edge after core_rst_n (specification, Reset
scheme; interface, reset table). The bench checks that edge exactly.

Wire model and placement buffers
--------------------------------

With the platform's average signal wire (32 ohm/um), repair put a buffer
every few microns on the runs across the quads, and the legaliser could only
push those buffers into the side columns, 60 to 200 um from where repair had
put them. lme_top now estimates signal wires on M6 and M7, where its long nets
run (the quad's abstract leaves only M7 over a quad). Placement also removes
every buffer tree that timing-driven placement left on a net into or out of
the slice region before the slices are moved there. One tree had put the
loads next to a slice behind a buffer in the strip.

Scan budgets in func mode
-------------------------

After the clock tree, the chain ends of u_quad3 missed the func-mode scan
budget by 254 ps on their way to the north edge across the whole block. Scan
ports carry nothing in func mode, so their outside share there is now 100 ps
instead of 470 ps. They stay timed. The stitcher also follows clock paths of
up to 64 stages, since the top's tree is deeper than 16.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - FastRoute, M2 to M7
     - 257 nets that cross a quad put on M3 over it (43,152 overflowing edges
       on M3, 3% of M7 in use); no convergence after 100 iterations
   * - CUGR (-use_cugr)
     - crossing nets on M7, but 988 nets left with overflow and detours of
       up to 118 fF on clock leaves (3 ns of clock slew); not used
   * - FastRoute, M2 to M8 with M8 at no capacity
     - M7 used over the quads, no guide above M7; 595 overflowing edges after
       two iterations, over and between the map buffers
   * - the same, map buffers back to back, routing reserve set to zero over
       the strip's SRAMs
     - the region setting raised M6 to 181% of its tracks (GRT-0113
       underflows), and FastRoute did not converge in 50 and 9 more
       iterations; the setting was taken out again
   * - the same, map buffers back to back, reserve as elsewhere
     - 0 overflowing edges after three iterations

With M7 as the highest layer of the range, FastRoute gave M7 no capacity over
the quads. With M8 or M9 added, M7 over the quads is used and nothing lands on
M8. The map buffers had faced each other across a 10 um channel with their 540
pins, which overflowed there. They now stand back to back with their pins
towards their own halves of the strip, and the result store faces west. The
stage allows a residue of up to 1,000 overflowing edges at lme_top and stops
after three iterations, since each further one took about a minute without
gain. On this floorplan none was left.
