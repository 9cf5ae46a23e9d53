First full pass of lme_top
==========================

lme_top went from placement to GDS for the first time (``make final
LEVEL=lme_top`` stage by stage, with the quad's signed-off views) and through
the whole sign-off (``signoff run signoff/lme_top.toml -j 8``, 31 min, most
of it the deck). The verdict was SIGNOFF FAIL with 19 checks passing. Timing at the
packet ports, data slew, IR drop, routing and LVS fail. The figures below are
this run's, and every miss is listed in signoff/pending.

Flow
----

The floorplan, the reset stage and the global route are described in Reset
stage and wire model of lme_top. Detailed routing ended with 0 violations after
31 minutes on 8 threads. The post-route ECO then found 551 data pins over
80 ps and setup at -83.2 ps on the extracted routing. It repaired 491 nets,
but rerouted with a fresh global route, since the incremental route stopped on
the first net that setup repair changed (GRT-0703), and it left the routing
with 180 pins over, setup at -63.9 ps and 2 router markers after 64 iterations
(33 minutes).

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup at SS
     - -82.1 ps, rsp_ready to u_rsp_slice.skid_data[31], 100 endpoints
   * - Output setup at SS
     - -43.2 ps, u_rsp_slice.reset_stage to rsp_valid, 4 endpoints
   * - Hold (flow report)
     - +14.8 ps SS, +8.3 ps FF
   * - Data slew over 80 ps at SS
     - 190 pins, worst 157.7 ps at scan_out[8]
   * - Static IR drop
     - VDD 1.74% at u_quad0, VSS 13.99% at a clock buffer in the strip
       (limit 1.5%)
   * - Routing
     - 2 M6 spacing markers at the east edges of u_quad1 and u_quad2
   * - LVS and DRC
     - LVS failed before tracing: u_quad2 and u_quad3 stood a quad's height too
       low in the GDS. DRC found the same, and front-end rule markers (ACTIVE,
       FIN) where u_quad2 then overlapped u_quad3
   * - Port skew on core_clk (limit 47 ps)
     - 68.7 ps at SS, 141 of 156 port registers over
   * - Exceptions
     - the four clock-crossing exceptions of the SDC match no path, since the
       crossings lie inside the quads
   * - Crossings
     - core_rst_n and phy_rst_n reach the quads' reset pins, which the reset
       scheme does not accept as synchronisers
   * - Layout netlist against the RTL
     - 4 of 5,752 registers' next states differ (u_command.queue[0..3][31]),
       and u_command.response_word[0][31] has no partner; cause not found yet
   * - Bench, coverage, gate-level simulation, power, equivalence, macros,
       mutants
     - pass
   * - Clock slew at every tree pin (own check)
     - 18 of 7,244 pins over 50 ps at SS, worst 73.1 ps at u_quad2/phy_clk
   * - Trunk wire on M6 and M7 (own check)
     - 85.9%, against 95%
   * - Flat timing (own check, both netlists, each quad's SPEF)
     - setup -85.0 ps at SS; core_clk skew 218.5 ps at SS and 138.6 ps at FF,
       from u_quad2's bank 0 SRAM clock (387.5 ps) to the strip's status
       registers (606.0 ps)
   * - Scan shift (own check)
     - all 50 chains shift
   * - Floorplan targets (own check)
     - pass: SLVT 5.3%, 1:2.84, channels 10.8 um

Causes found so far
-------------------

- LVS: KLayout's DEF reader did not take lme_quad from its abstract (it warned
  and made a dummy macro), so it placed the FS quads at their DEF points without
  the orientation's offset. The stream script now moves every block instance
  to its DEF box. On the GDS written by it, ``signoff run --only lvs``
  passes (8 items). The deck has not been run on it yet.
- Setup at the packet ports: the M6/M7 wire model of lme_top suits the runs
  across the quads and is optimistic for the short nets in the slice region,
  where the rsp_ready fan-out to 33 slice registers lost 90 ps between
  placement and global route.
- Skew: the top's tree puts the strip's registers about 600 ps after the
  clock port, and the quads' trees start about 140 ps after it, so the top's
  registers come up to 218 ps after the quads' SRAM clocks.
- The VSS drop of 14% points at a break in the VSS grid of the strip, which we
  have not looked into yet.
- Exceptions and crossings: the SDC now declares the clock crossings only
  when the hierarchy is timed flat, and the configuration lists the quads'
  reset pins as crossings of their own, ahead of the top's reset entry, which
  now names core_rst_n alone. ``signoff run --only crossings`` then passes
  (7 items), and so does ``--only exceptions`` (4 items).

Not run: the deck on the corrected GDS, a whole second sign-off, and any
repair of the items above.

.. image:: lme_top_route.png
   :width: 300
