First full pass of lme_quad
===========================

lme_quad went from its placed database through scan stitching, clock tree,
repair, global and detailed routing, fill, GDS and views (``make final views
LEVEL=lme_quad``), and then through the whole sign-off run
(``signoff run signoff/lme_quad.toml -j 8``). The verdict is SIGNOFF FAIL: 22
checks pass, 5 fail and ``record`` has no row yet.

Passing include equivalence, the RTL match, crossings, gate-level simulation,
coverage (99.4% of lines, 98.1% of branches), mutants (90% and 70%), DRC, LVS,
power (36.5 mW) and static IR drop (0.94% against the quad's 1.0% share).

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
     - Note
   * - 4_cts, estimated wires
     - 28,790
     - +13.7 / +236
     - +21.8 / +8.0
     - 2,501 hold buffers, bank clock pins 30 to 49 ps early
   * - 5_1 global route
     - 28,815
     - -172 / +65
     - -4.9 / -30.8
     - overflow 0 after 19 extra iterations
   * - 5_route
     - 28,815
     -
     -
     - 3 markers left after 64 iterations, 997 s
   * - 6_final, flow's own extraction
     - 61,089 with fill
     - +148 / +296
     - -44 / -26
     - not trusted, see below

Sign-off findings
-----------------

The tool's own lines::

  slack setup/func/SS -0.083942 ns, g_bank[3].u_bank.op_sel[0] to u_sram.u_ram/wd_in[71]; 94 of 10432 endpoints miss
  slack hold/func/FF -0.064756 ns, scan_in[2] to g_bank[3].u_bank.op_sel[1]/SI; 13 of 10413 endpoints miss
  clocks slew/func/TT 74.614 ps (at most 50), g_bank[3].u_bank.op_hit[1]/CLK; 18 of 4905 pins over
  clocks port_skew/func/SS/core_clk 0.069604 ns (at most 0.047059), g_bank[3].u_bank.op_sel[1]/CLK
  electrical slew/func/SS 555 pins over; worst _22876_/A1 0.4846 ns (at most 0.08)
  electrical port_buffers 5 ports meet logic with no buffer: scan_in[4], scan_in[5], scan_in[6], scan_in[7], scan_in[9]
  routing rules/Rect_Only/M5 3, core_clk at 84.672 0.156 um
  structure unread_input ctl_desc[17], ctl_desc[35]

Diagnosis, item by item:

- Setup at SS is the bank read-modify-write path. Its logic is spread over about
  73 um along the SRAM pin edge, and global routing detours some of its nets (one
  reached 53 fF). The flow's own final figure was 230 ps more optimistic than
  sign-off because it extracted both corners in one session, so the flow must
  extract each corner on its own before its numbers mean anything.
- Hold on the scan inputs: the chains were stitched again after the tree, and the
  first flop of each chain then sat right behind its port with a minimum input
  delay of 0 and no port buffer.
- The 555 slew misses follow from running no ``repair_design`` after global
  route.
- The clock slew misses sit under one bank's operand clock gate, which the tree
  builder does not buffer to 50 ps.
- The three routing markers come from the trunk's non-default rule, which used
  five times the minimum width. This kit accepts no even multiple of it, so the
  rule is now minimum width with double spacing (not routed yet).
- The two unread inputs are the top bits of the window counts. The sequencer keeps
  count - 1 in five bits, so the sign-off configuration now lists them with that
  reason.

Not run in this pass: lme_top, and the project's own checks of trunk layers and
flat skew. A one-off measurement put about 84% of the trunk wire on M5 and M6,
below the 95% target, and is not a committed check.

.. image:: lme_quad_route.png
   :width: 600
