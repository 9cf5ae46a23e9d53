Release 1.0.1: two clean builds of one commit
=============================================

Release 1.0.1 is built from commit 4b7883e, whose RTL is that of release
1.0 and whose flow carries the changes of the record Repeatable builds,
chain ends at their ports, and the top's scan-out lines. We built it twice
from empty build folders, side by side on one machine (15 cores, 48 GB), at
``NUM_THREADS=8 ROUTE_THREADS=8``:

- build A: ``make signoff`` in the working checkout at 4b7883e with an empty
  build/, started 05:46;
- build B: ``make signoff`` in a fresh clone of 4b7883e with an empty build/,
  started 05:50.

Both builds reached GDS at both levels at 09:43 and 09:46 (about 240
minutes, four jobs sharing the machine), and signed off in the same runs.
In build A, ``make signoff`` found lme_quad's sign-off folder in use by a
separate ``signoff run signoff/lme_quad.toml --record`` with the same
command line, started by hand while lme_top was still routing, and so
counted lme_quad's sign-off as failed; that separate run gave SIGNOFF PASS.
Build B ran every step itself.

The two builds
--------------

checks/repeat_build.py (``make repeat LEVEL=... OTHER_BUILD=...``) compared
every stage database of the two builds in sorted form and the sha256 of
every file that leaves each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Stages compared
     - Files compared
     - Result
   * - lme_quad
     - 1_1_outline to 6_final (12)
     - 21, among them 6_final.gds (sha256 318a6cc2...f551), 6_final.def
       (67c68c08...4017), 6_final.v, the three SPEF files, the abstract and
       the three timing views
     - 0 differences
   * - lme_top
     - 1_1_outline to 6_final (13)
     - 13, among them 6_final.gds (sha256 1c670865...8ea0), 6_final.def
       (a637900a...6a7e), 6_final.v and the SPEF files
     - 0 differences

The three SPEF files of lme_quad are the same file: the flow extracts each
corner with the one set of extraction rules that the kit gives, so only
the corner's Liberty differs between the corners.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (02184a4)
     - Release 1.0.1 (4b7883e)
   * - lme_quad verdict (release run)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - lme_quad setup / hold (sign-off)
     - +11.3 / +9.4 ps
     - +15.5 / +9.4 ps
   * - lme_quad wire, cell area
     - 229,868 um, 4,278.21 um2
     - 229,193 um, 4,275.88 um2
   * - lme_top verdict (release run)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - lme_top setup at SS (sign-off)
     - +9.2 ps, u_quad3 to scan_out[30]
     - +6.0 ps, rsp_ready to u_rsp_slice.main_data[6]
   * - lme_top worst output in func mode at SS
     - +9.2 ps, scan_out[30]
     - +45.5 ps, rsp_valid (every scan_out port better)
   * - lme_top hold SS / FF (sign-off)
     - +9.6 / +9.5 ps
     - +10.5 / +8.7 ps
   * - flat timing at SS: setup, hold, skew (own check)
     - +11.0, +7.0, 80.7 ps
     - +3.7, +0.9, 80.2 ps
   * - flat hold at FF (own check)
     - +7.6 ps
     - +7.0 ps
   * - worst clock pin at SS (own check)
     - 44.4 ps
     - 38.6 ps (top), 43.6 ps (quad)
   * - trunk share (own check)
     - 95.4% quad, 95.4% top
     - 95.5% quad, 94.9% top: FAIL

Every other own check passed in both builds: clock slew, flat timing,
scan shift through all 60 chains, and the floorplan targets. The flat hold
at SS of +0.9 ps is the thinnest figure of the release.

Trunk share
-----------

lme_top's trunk share is 94.9% (7,235.8 of 7,621.5 um on M6 and M7), in
both builds, so the own check fails it. trunk_where.py puts 376.3 of the
385.7 um off the trunk layers within 1.5 um of a pin: 1,678 trunk pins at
about 0.22 um each. The share is therefore close to one minus 0.22 um
times the pin count over the trunk length (4.5 um of trunk wire a pin
here), and only fewer trunk pins for the same length raise it.

Three attempts at that cause have missed:

1. Buffer pairs and clock gates abutted to their drivers (release 1.0
   flow), which cut such nets' off-layer wire from 1.1 to 0.18 um each.
2. The spacing rule only on trunk nets of 10 um or more (neutral, 95.5% in
   lme_quad).
3. A slower delay cell (HB4xp67) in the balance's chains, tried at the tree
   stage of lme_top on the trial's placement: the balance's 181 chains are
   mostly single buffers (147), so it saved 8 of 264 delay cells and moved
   the latest sink from 571.1 to 593.9 ps. Dropped before routing.

The remaining lever is fewer single balance buffers (each early branch
gets one), which trades the share against skew. The item stays in
signoff/pending.

Global route of lme_top
-----------------------

The first global route of lme_top (5_1_grt) ran 12 extra iterations and
ended with no overflow on any layer and no GRT-0273, so every trunk net
kept its spacing rule. Global routing took 3 min 56 s and the stage 10 min
51 s. In the release build of 02184a4 the same stage took 39 minutes, with
three rounds of 50 extra iterations, and dropped the rule from two nets.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              805905        152785           18.96%             0 /  0 /  0
   M3             1049987        308117           29.34%             0 /  0 /  0
   M6              545128         55237           10.13%             0 /  0 /  0
   M7             1078092         68715            6.37%             0 /  0 /  0
   Total          5085534        736451           14.48%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:03:56

Scan outputs of lme_top
-----------------------

Every scan_out port met its 100 ps func-mode budget with more margin than
rsp_valid's +45.5 ps, the worst output at SS in the release run of lme_top
(release 1.0: +9.2 ps at scan_out[30]).

What failed or went unchecked
-----------------------------

- The trunk share of lme_top, above.
- The repair at global route of lme_top worsened setup from -20.5 to
  -115.5 ps (core reset fan-out to u_cfg_slice); the two ECO rounds
  recovered it to +4.9 ps on the flow's extraction. Not analysed.
- The trunk route left 12 M6 shorts on scan-out line nets at the quads'
  east edges; the main route ended with 16 markers and the first ECO round
  with 0.
- Repeatability is shown at 8 threads on one machine only.
