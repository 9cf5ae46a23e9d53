Repeater clusters, layers by resistance, and a second ECO round
================================================================

This pass changed lme_top's placement repair, its global route and the
post-route ECO, then built both levels once with ``make signoff`` in a fresh
clone with an empty build folder (commit 02a099f). lme_top was first rebuilt
stage by stage from its placement in the working build, about an hour ahead
of the clean build, and the working build then ran the ECO with the changes
that the clean build's first round showed to be needed (a crossing pre-pass
and a second round). The clean build's figures are the ones in README; the
second round has not been through a clean build.

Where the time went in the earlier clean build
----------------------------------------------

The clean build of a3ccae8 (run record Trunk on its own layers, and the clean
build) missed setup at SS by 7.9 ps from u_packet_tx into the rsp slice and by
13.6 ps from u_quad3's scan_out[0] to the scan_out[30] port, and had 21 data
pins over 80 ps. Its layout, read with OpenDB and the sign-off parasitics:

- The u_packet_tx to rsp slice path had 19 repeaters from placement, at 2 to
  3 um from each other in three clusters: in the strip (y 235 um), in the
  channel between u_quad2 and u_quad3 (y 118 to 126 um) and at the south edge.
  They had been laid along the Steiner route from the strip to the south
  edge, which crosses u_quad2 and u_quad3, and the legalizer had moved those
  over a quad to the nearest free row. 14 BUFx2 on the worst path added about
  20 ps each.
- The scan_out[30] path ran 437 um up the east channel on M3, in eleven nets
  of 25 to 56 um; the net from input107 to place17635 (100.6 ps at SS) lay on
  78.7 um of M3 there. Repair had timed these nets on the M6/M7 estimate.
- The slew misses on nets over a quad were wire, not driver: wire27722/A read
  108.6 ps at SS behind a BUFx16f whose output slew was 15 ps, on 111 um of M7
  with 1,574 ohm and 29.5 fF, 0.27 fF a micron against 0.15 in the platform's
  estimate, most of it coupling to the next tracks.

Changes
-------

Placement (flow/place.tcl), lme_top only: a repeater whose one-load input net
is driven by another repeater less than 6 um away is removed after the first
and after the second repair_design, and repair_design runs again. The
working build removed 690 and then 260, and 243 stood in clusters after setup
repair.

Global route (flow/global_route.tcl), lme_top only: ``-resistance_aware`` with
the 20% critical nets, on the main route and on the incremental routes after
repair; the ECO's incremental route at lme_top too.

ECO (flow/eco.tcl):

- setup margin back to 10 ps at lme_top. A trial with 30 ps, on the route of
  the earlier flow, reached -18.0 ps and ended at -31.7 ps after hold repair,
  with and without buffer removal; its detailed route then stopped with
  DRT-0206 (checkConnectivity) in post-processing, after 3 violations were left
  at the end of its iterations. The trial's command line, copied from make's
  recipe, wrote its main log to the file that the trial also redirected to,
  and the log was lost, so the net is not known.
- a two-pin net that crosses a quad and is still over 72 ps behind a BUFx16f
  is routed with three times the minimum spacing on M6 and M7 (rule
  data_spaced), set for the detailed route only.
- after commit 02a099f, in the working build only: before repair, each
  crossing net over 72 ps on the extraction gets a BUFx16f driver where its
  driver is a buffer and the spaced rule, and is kept from repair_design and
  setup repair, which had put BUFx6f in front of such crossings; and lme_top
  runs a second round (5_3_eco on 5_2_eco), whose extraction covers the nets
  that the first round could only estimate.

Placement and global route, lme_top
-----------------------------------

Working build, 7 threads, against the clean build of a3ccae8. Both clean
builds gave the same placement figures as their working builds.

.. list-table::
   :header-rows: 1

   * - lme_top
     - Clean build of a3ccae8
     - This flow
   * - Placement: cells, cell area
     - 30,359, 4,674.7 um2
     - 29,841, 4,641.6 um2
   * - Placement: SLVT, WNS (estimate)
     - 5.2%, -3.6 ps
     - 3.3%, +0.6 ps
   * - Global route, before repair: WNS, TNS
     - -331.5 ps, -2,634.4 ps
     - -38.9 ps, -254.3 ps
   * - Global route, after repair: WNS, TNS
     - -115.4 ps, -7,159.4 ps
     - -98.5 ps, -6,225.9 ps
   * - Global route: wire, overflow
     - 481,744 um, 0
     - 468,219 um, 0
   * - Global route: usage of M3, M6, M7
     - 28.6%, 9.2%, 6.6%
     - 27.7%, 10.6%, 7.4%

The global route took 13 minutes here, with 56 rip-up iterations against 11.
Repair at global route still worsens setup at lme_top (-38.9 to -98.5 ps): the
worst path after it, u_rsp_slice.skid_valid to u_packet_tx.skid_data[2], runs
through a load_slew fan-out chain of six BUFx2 and 14 wire repeaters, the
later ones from the tree's and the global route's repair_design, which no
collapse pass follows.

ECO, lme_top
------------

.. list-table::
   :header-rows: 1

   * - ECO figures (own extraction)
     - Clean build of a3ccae8
     - Clean build of 02a099f
     - Working build, first round with pre-pass
     - Working build, second round
   * - Before: setup, pins over 80 ps
     - -106.0 ps, 108
     - -70.8 ps, 202
     - -73.1 ps, 185
     - +0.9 ps, 11
   * - Crossing nets spaced
     - none
     - 5
     - 217 (214 before repair)
     - 19
   * - Nets rerouted, detailed routes
     - 884, 2
     - 1,002, 1
     - 863, 2 (DRT-1231 once)
     - 89, 1
   * - Routed: setup, hold at FF
     - -18.6 ps, +3.0 ps
     - -4.8 ps, +5.4 ps
     - +0.9 ps, +5.2 ps
     - +5.2 ps, +5.2 ps
   * - Routed: pins over 80 ps, worst
     - 20, 127.0 ps
     - 33, 137.8 ps
     - 11, 97.3 ps
     - 4, 94.7 ps
   * - Runtime
     - 1,154 s
     - 1,240 s
     - 2,995 s
     - 2,223 s

In the first round of 02a099f (working build, the same flow as the clean
build), 35 of the 42 pins over 80 ps after routing lay on crossings of 107 to
115 um of M7 whose drivers were BUFx6f that the round's own repair_design had
inserted (137.1 ps at SS at wire28221/A, on 30.0 fF and 1,584 ohm), while the
four crossings that the round had spaced read 10.8 to 16.0 fF for 110 to 148
um, and none of their pins was over. The pre-pass takes those crossings out
of repair_design's hands. With 217 spaced nets the detailed route of the
first round started at 12,553 violations and needed about 45 minutes and one
restart on DRT-1231. The second round rerouted 89 nets, but its detailed
route still took about 30 minutes, since the router's first iteration walks
the whole die (1,836 violations after it, 0 at the end).

The working build's final stage after the second round reads +6.2 ps of
setup and +17.3 ps of hold at SS on its own extraction, with 4 pins over 80
ps: wire27237/A 94.7 ps, wire25941/A 92.6 ps, wire25958/A 84.2 ps and
wire25610/A 84.0 ps. All four nets run from the strip or a channel to a side
channel round a quad's corner, on 103 to 110 um of M2 to M5 with 2,890 to
3,499 ohm, not over the quad on M7: the midpoint test calls them crossings,
so they got the spaced rule, which binds only M6 and M7, and a BUFx16f, and
no buffer. A buffer at the channel corner, outside the quad, is what they
need.

``signoff run signoff/lme_top.toml --only slack,electrical`` on that working
build (its own --out, 21:50 to 21:51) agrees: every timing item passes at
every corner and mode (setup +8.7 ps inside and +6.2 ps at scan_out[40]'s
output budget at SS, hold +17.3 ps at SS and +9.9 ps at FF), and its only failure in slack is
the pending row lme_top:slack, under which nothing fails any more; electrical
is open on the same 4 pins (94.7 ps worst at SS, 91.3 ps at FF). The working
build's lme_quad is from an earlier build of the same quad flow.

Buffers at a quad's corner
--------------------------

The ECO now gives such a net a BUFx12f at the corner of its L that lies
outside every macro, if that corner is at least a quarter of the way from
both ends, in the pre-pass and in the slew pass, ahead of the spaced rule. A
net straight over a quad has no such corner. Tried as a third round on the
working build's second round (5_4_eco, run by hand with ECO_INPUT=5_3_eco
and ECO_STAGE=5_4_eco): 6 corner buffers, 23 nets rerouted, 1,956 s, and on
its own extraction 0 pins over 80 ps (73.3 ps worst, at wire25949/A), setup
+4.6 ps, hold +5.2 ps at FF and +17.3 ps at SS, 0 router markers. In the
committed flow the corner buffers come in the first two rounds; that order
has not been run, and sign-off has not read the third round.

The clean build of 02a099f
--------------------------

``make signoff`` in a fresh clone of 02a099f with an empty build folder, at 8
threads, while the working build used 6 to 7 more: started 18:04, ended 21:05
(181 minutes). lme_quad's chain to its views took 41 minutes; lme_top's
placement 4, its tree and global route 15, its detailed route 48, its ECO 20,
its final stage and reports 4; sign-off took 9.5 minutes for lme_quad and 29
for lme_top, and the own checks 10.

.. list-table::
   :header-rows: 1

   * - Sign-off, clean build of 02a099f
     - lme_quad
     - lme_top
   * - Verdict
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF OPEN, 27 passed, open: slack, electrical
   * - Setup at SS
     - +12.3 ps (bank read-modify-write path)
     - +9.4 ps inside, -5.8 ps at scan_out[42]'s output budget (2 of 821 endpoints)
   * - Hold at FF
     - +9.2 ps
     - +8.9 ps
   * - Data slew at SS
     - 73.4 ps worst, 0 over
     - 33 pins over 80 ps, worst 137.8 ps at wire28255/A
   * - Port skew at SS
     - 12.2 ps core_clk
     - 27.2 ps core_clk
   * - IR drop, VDD / VSS
     - 0.67% / 0.87%
     - 1.22% / 1.15%
   * - Power (TT, workload), cell area
     - 36.85 mW, 4,277.7 um2
     - 175.7 mW, 5,217.5 um2
   * - DRC deck, LVS, routing, RTL, mutants
     - pass (mutants 28 of 30, 17 of 20)
     - pass

.. list-table::
   :header-rows: 1

   * - Own checks, clean build of 02a099f
     - lme_quad
     - lme_top
   * - Clock slew at SS (at most 50 ps)
     - 42.7 ps, pass
     - 59.8 ps at clock_split6622344/A, 2 of 7,856 pins over (190.0 ps before)
   * - Trunk wire on the trunk layers (at least 95%)
     - pass
     - 93.6% (94.0% before)
   * - Flat timing (lme_top with the four quads)
     - n/a
     - setup -10.0 ps at SS (TNS -12.2 ps); hold +16.3 / +8.9 ps; skew 83.8 / 45.3 ps at SS / FF
   * - Scan shift
     - 10 chains
     - 50 chains
   * - Floorplan targets
     - pass
     - pass (SLVT 5.1% of the top, 2.1% of the engine)

The trunk's detour round u_quad1 is gone (190.0 to 59.8 ps at the worst clock
pin). clock_split6622344/A read 66.8 ps already after global route, so that
pin is set by the tree, not by the route. The trunk's 529 um off M6 and M7
are spread over its 688 nets at about 0.77 um each (170.7 um on M4 and M5, no
net over 7.2 um): pin access, not whole segments. The output path to
scan_out[42] starts in the strip at u_copy_arbiter.lane_reg[2] and reaches the
north edge through 25 repeaters, most of them BUFx2 numbered after the tree
(wire22503 to wire22526), the same pattern as at global route above. The flat
check's log gives the figure, not the path.

Excerpts: runs/excerpts/clean_build_02a099f_lme_top.txt (written by
runs/excerpts/make_excerpt.sh, which now picks the two paths of least slack
instead of the report's first two). The pictures runs/lme_quad_route.png and
runs/lme_top_route.png are this clean build's routed layouts.

Open after this pass
--------------------

- lme_top data slew: in the clean build 33 pins over 80 ps; with the
  pre-pass and the second round, 4 in the working build, on nets round a
  quad's corner, and none after a third round with corner buffers (own
  extraction). None of these changes has been through a clean build.
- The setup of the long repeater chains built by the tree's and global
  route's repair_design (scan_out[42] in the clean build).
- lme_top trunk share (93.6%) and clock slew at clock_split6622344/A.
- DRT-0206 in the ECO has no handling; it stopped two trial ECOs with about
  1,867 nets rerouted, none of the builds with the committed flow.
