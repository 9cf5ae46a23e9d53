First placement of both levels
==============================

Both levels went through floorplan, power grid and timing-driven placement
(``make place LEVEL=lme_quad``, then ``LEVEL=lme_top``) with the func SDC at the
slow corner, the aging derate and estimated parasitics, clocks still ideal.

lme_quad
--------

The first run at D = 16 placed global and detailed placement only and missed
by 88 ps, on the 78 bank read-modify-write paths into ``wd_in``. The SRAM's
clock-to-output (254 ps with the derate) and a few wire buffers on the 40 to
70 um from ``rd_out`` to ``wd_in`` along the bank edge take the rest. We added
``repair_timing -setup`` and a second detailed placement to the stage, which
brought the quad to +12 ps with no other change.

lme_top
-------

The top missed by 264 ps (TNS -13.0 ns). Every failing path is a packet port::

  rsp_data out                         -264 ps
  rsp_ready to u_packet_tx registers   -199 ps
  cfg_ready out                        -164 ps
  cfg_data, cfg_valid to u_packet_rx   -123 ps

The packet ports are on the south edge, about 230 um from the strip across
u_quad2, a channel and u_quad3, where no repair buffer can sit. The same nets
carry most of the 180 slew violations (``rsp_data`` up to 999 ps). The cause
is the floorplan, not the logic: the path has 441 ps inside the budget and one
unbuffered wire of that length takes about 220 ps. The fix that followed is a
register slice at the packet ports, placed in the south channel (next record).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Cells (no taps)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Runtime
   * - lme_quad, no repair
     - 169.344 x 105.840
     - not kept
     - not kept
     - -88
     - not kept
     - not kept
   * - lme_quad, with repair
     - 169.344 x 105.840
     - 25,733
     - 53.6%
     - +12.2
     - 0
     - 135 s
   * - lme_top
     - 192.672 x 546.480
     - 31,748
     - 75.8% (quads as macros)
     - -264.3
     - -13,008
     - 427 s

A one-off global route of each placed database showed no overflow (18.9% and
15% congestion). The top used a timing model of the placed quad without a
clock tree, so its figures are estimates. Not checked at this stage: hold,
shift mode, IR drop and DRC.

Register slices at the packet ports
-----------------------------------

Each packet stream now passes through a two-entry register slice, placed in a
region of the south channel under the ports (design review C4). The first try
with a fence region stopped the resizer (RSZ-2008) and a guide region crashed
the tool, so the placement stage moves the slice cells into the region after
global placement and lets detailed placement legalize them. The first version
of the slice also looped from the slice to the strip and back in one cycle
(-144 ps); its own state now uses only local signals.

.. list-table::
   :header-rows: 1

   * - lme_top after placement
     - Before
     - After
   * - WNS / TNS
     - -264.3 / -13,008 ps
     - -84.9 / -282.2 ps
   * - Slew violations
     - 180 (up to 999 ps)
     - 250 (up to 392 ps)
   * - Cells / utilization
     - 31,748 / 75.8%
     - 32,796 / 75.9%

The worst paths are now the synchronised reset, launched in the strip, into the
gating of cfg_ready (-84.9 ps) and rsp_valid (-82.3 ps). Most slew violations are
segments that cross one quad from a channel to the strip (about 108 um), which the
placement estimate prices at the kit's average wire RC although only M7 with about
2.6 times lower resistance is open over the quads. Neither is fixed yet, and the
top has not been routed.

.. image:: lme_quad_place.png
   :width: 600
