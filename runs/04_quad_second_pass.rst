Second pass of lme_quad
=======================

We put every fix that the first full pass called for into one new pass of
lme_quad, from the clock tree to GDS (``make final views LEVEL=lme_quad``), and
ran the whole sign-off again (``signoff run signoff/lme_quad.toml -j 8``, 7 min
23 s). Timing now passes at every corner and mode, and routing is clean. The
verdict is still SIGNOFF FAIL, on three small misses.

Changes
-------

- Scan stitching keeps both ends of every chain on flops that are not behind a
  clock gate, and never ends a chain on a synchroniser's first stage. The
  scan_in pins get a buffer each before repair. This removed the scan-input hold
  misses and the port skew at g_bank[3].op_sel.
- The tree builder's leaf clusters are held to 30 um across, and the trunk's
  double-spacing rule covers only the 27 nets above the clock gates.
- Global route is followed by repair_design, setup repair and hold repair on
  the global-route parasitics.
- The flow's final report extracts, reads and reports each corner in a session
  of its own, and now agrees with sign-off to 0.1 ps (it was 230 ps optimistic).

One idea did not work. Moving each bank's read-modify-write logic into the half
of the channel that faces its pins (about 1,400 cells a bank) congested global
routing: it reached zero overflow only after 42 iterations, setup before repair
was -356 ps, and the run stopped with GRT-0228. We took it back out. It needs a
wider pair channel, which moves the floorplan.

Sign-off, before and after
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - First full pass
     - Second pass
   * - Setup at SS
     - -83.9 ps, 94 endpoints
     - +11.4 ps
   * - Hold at SS / TT / FF
     - -47.9 / -55.6 / -64.8 ps
     - +21.1 / +18.5 / +7.6 ps
   * - Clock pin slew at TT (limit 50 ps)
     - 74.6 ps, 18 pins
     - 51.4 ps, 5 pins
   * - Port skew (limit 47 ps)
     - 69.6 to 72.7 ps
     - 25.9 ps
   * - Data slew over 80 ps at SS
     - 555 pins, worst 485 ps
     - 16 pins, worst 102.5 ps
   * - Scan ports without a buffer
     - 5
     - 0
   * - Router markers
     - 3
     - 0
   * - Static IR drop (limit 1.0%)
     - 0.94%
     - 1.007%
   * - Power
     - 36.5 mW
     - 36.1 mW

The tool's lines for what is left::

  clocks slew/func/TT 51.355 ps (at most 50), g_bank[3].u_bank.op_hit[1]$_DFF_P_/CLK; 5 of 4905 pins over
  electrical slew/func/SS 16 pins over; worst place11797/A 0.1025 ns (at most 0.08)
  ir drop/VDD 1.0073 % (at most 1), 7.05 mV at bank_clock_tap714494 (150.93, 105.03)

The 16 slow pins sit on one repair buffer tree whose routed wires came out
longer than global route priced them. The IR peak is at the clock tap buffer of
bank 3 on the north edge (150.93, 105.03 um); we have not analysed its cause
yet. Setup passes by only 11 ps on the
bank path, so keeping that logic next to the pins is still worth doing once the
channel is wider. Global route took 7 min 39 s with placement, detailed route
596 s with 0 markers.

Not run in this pass: lme_top, and a fresh mutant draw at the quad level.

.. image:: lme_quad_route.png
   :width: 600
