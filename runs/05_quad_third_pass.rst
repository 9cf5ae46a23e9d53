Third pass of lme_quad
======================

The second pass left three misses in the quad: clock pin slew under bank 3's
operand gate, IR drop at bank 3's clock taps, and 16 slow data pins on one
repair tree. We changed the clock tree and the global-route repair, rebuilt the
quad from synthesis to GDS (``make final views LEVEL=lme_quad``, 21 min 44 s on
8 threads) and ran the whole sign-off again (``signoff run
signoff/lme_quad.toml -j 6``). Clock slew and IR drop now pass, and two data
pins are left over the limit.

Causes and changes
------------------

- The tree builder gave each level one BUFx12f. Above the leaves, each of the
  four level-2 buffers drove 17 leaf buffers spread over a 40 um quadrant, 92 ps
  of transition by the placer's estimate and 78.7 ps routed. Every clock net
  whose transition is over 42 ps at SS is now split in two halves, each behind a
  new buffer halfway between the driver and the middle of its half. Every load
  under a split gains one buffer delay, so the balance holds. The split ran
  twice (14 and 5 nets, 38 buffers).
- The bank clock taps stood side by side in the two top rows, next to the north
  edge, where the largest drop of the quad was found. They now stand 2.16 um and
  more below the pin, one above the other 1.08 um apart.
- Repair after global route takes a 20% slew margin instead of 10%.

Sign-off, before and after
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass
     - Third pass
   * - Setup at SS
     - +11.4 ps
     - +9.5 ps
   * - Hold at SS / TT / FF
     - +21.1 / +18.5 / +7.6 ps
     - +24.2 / +18.4 / +10.0 ps
   * - Clock pin slew (limit 50 ps)
     - 51.4 ps at TT, 5 pins
     - passes
   * - Clock tree pins over 50 ps at SS (own check)
     - 65, worst 78.7 ps
     - 2, worst 70.6 ps
   * - Port skew (limit 47 ps)
     - 25.9 ps
     - 31.9 ps
   * - Data slew over 80 ps at SS
     - 16 pins, worst 102.5 ps
     - 2 pins, worst 94.4 ps
   * - Static IR drop on VDD (limit 1.0%)
     - 1.007%
     - 0.66%
   * - Router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Power (workload, TT)
     - 36.1 mW
     - 36.3 mW

The tool's lines for what is left::

  electrical slew/func/SS 2 pins over; worst output698/A 0.09435 ns (at most 0.08), output700/A 0.08457 ns
  ir drop/VDD 0.66371 % (at most 1), 4.65 mV at bank_clock_tap914534 (150.93, 102.33)

The two slow pins are the output buffers of scan_out[6] and scan_out[8] on the
east edge, each fed by a repair buffer about 67 um away. The two clock tree
pins over 50 ps are the inputs of two bank clock taps, which hang on nets high
in the tree and far from their other loads. The flow now splits the clock nets
once more after the taps are placed, for the next pass.

In this run the bench, gate-level simulation and mutant checks failed on every
run with "cfg_ready low in the first cycle after the core reset ended". The
bench then still expected cfg_ready one cycle earlier than lme_top gives it
since its packet slices take the reset through a register of their own (see
Reset stage and wire model of lme_top). The bench and the interface
specification were brought in line with that change afterwards, so these three
checks are not judged by this run. Coverage passed (99.4% of lines, 98.7% of
branches). Trunk wire on M5 and M6 is 90.9% by the own check, against 95%.

.. image:: lme_quad_route.png
   :width: 600
