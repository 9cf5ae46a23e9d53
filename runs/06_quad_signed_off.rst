Fourth pass of lme_quad: signed off
===================================

The fourth pass rebuilt lme_quad from synthesis to its views (``make final
views LEVEL=lme_quad``, 23 min on 8 threads) with two more changes, and the
whole sign-off passed (``signoff run signoff/lme_quad.toml -j 6 --record``,
13 min 24 s). Its figures are the quad's first row in runs/signoff.csv.

Changes
-------

- The clock nets are split once more after the bank clock taps are placed. A
  tap hangs on a net high in the tree and far from that net's other loads, and
  two tap inputs had reached 70.6 ps. A split puts one buffer ahead of the tap
  and of the registers alike, so the lead of each SRAM over its registers
  stays.
- The post-route ECO stage (flow/eco.tcl) runs between detailed routing and
  fill. It repairs slew, setup and hold on the extracted routing and routes the
  changed nets again. Here it added 17 cells, resized 4 and rerouted 43 nets
  in 6 minutes, with 0 router markers after.

Sign-off, before and after
--------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Third pass
     - Fourth pass
   * - Setup at SS
     - +9.5 ps
     - +12.7 ps
   * - Hold at SS / TT / FF
     - +24.2 / +18.4 / +10.0 ps
     - +27.3 / +18.5 / +11.3 ps
   * - Clock tree pins over 50 ps at SS (own check)
     - 2 of 6,181, worst 70.6 ps
     - 0 of 6,197, worst 45.2 ps
   * - Data slew over 80 ps at SS
     - 2 pins, worst 94.4 ps
     - none (ECO: 3 pins, worst 83.1 ps, before repair)
   * - Static IR drop on VDD (limit 1.0%)
     - 0.66%
     - 0.66%
   * - Clock pin slew at TT (limit 50 ps)
     - passes
     - 35.8 ps
   * - Port skew on core_clk (limit 47 ps)
     - 31.9 ps
     - 41.7 ps
   * - Power (workload, TT)
     - 36.3 mW
     - 36.6 mW
   * - Verdict
     - FAIL (electrical, and bench checks run against a bench that was
       being changed)
     - PASS, 27 checks, 6 not applicable

The verdict line::

  SIGNOFF PASS lme_quad: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bench, gate-level simulation, coverage (99.4% of lines, 98.7% of
branches) and mutant checks ran with the bench that now builds the result
latency corner case. Trunk wire on M5 and M6 is still 89.9% by the own check
(95% asked), the rest lying on M2 to M4 where the trunk buffers' pins are
reached. That item stays open in signoff/pending.

.. image:: lme_quad_route.png
   :width: 600
