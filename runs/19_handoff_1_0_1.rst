Hand-off of release 1.0.1 with four models a level
==================================================

Release 1.0.1's first hand-off (MANIFEST from commit 4b7883e) held three
timing models a level, from the writer that preceded commit a97cb19:
lme_top_slow.lib with the late arrival and the aging term, no
lme_top_slow_hold.lib, an lme_top_fast.lib whose clock-to-output arcs were
shifted from the earliest arrival while OpenROAD's table reads close to the
latest, and, for lme_quad, copies of the flow's views. This run packages
release 1.0.1's hand-off again from the same databases with the current
writer, and checks the first hand-off's models against the arrivals that
the new one measured.

The run
-------

Commit 320e63d, 15 cores, 8 threads a run, on the build folder that holds
release 1.0.1's databases as rebuilt at commit a09f31e (run record Hand-off
models of release 1.1): lme_quad 6_final.gds 318a6cc2...f551 and lme_top
1c670865...8ea0, the GDS of release 1.0.1.

- ``make release-lme_quad``: SIGNOFF PASS, 29 checks (setup +15.5 ps,
  hold +9.4 ps, power 36.8 mW).
- ``make release-lme_top``, started beside lme_quad's run: SIGNOFF FAIL on
  two checks. levels found no run of lme_quad that had judged the quad's
  GDS, since that run had not finished, and record read the power without
  the quads (27.7 mW against the recorded 175.0 mW). Run again after
  lme_quad's run had ended: SIGNOFF PASS, 30 checks (setup +6.0 ps, hold
  +8.7 ps, power 175.0 mW). ``make release`` runs the two one after the
  other and is not affected.
- ``make own-checks``: every check passed except lme_top's trunk share,
  94.9% (7,235.8 of 7,621.5 um on M6 and M7), which stays pending. Flat
  timing: setup +3.7 ps and hold +0.9 ps at SS, hold +7.0 ps at FF.
- ``make handoff`` at each level from its release report: build/handoff/
  lme_quad (27 files) and build/handoff/lme_top (34 files), each MANIFEST
  "from commit 320e63d, sign-off verdict PASS", with the release 1.0.1 GDS
  above. ``sha256sum -c MANIFEST`` passed on every file of both.

Every model's output arcs, read at 4 fF by the hand-off step
(runs/excerpts/handoff_1_0_1_models.txt, section 1):

.. list-table::
   :header-rows: 1

   * - Model
     - Serves
     - Arcs
     - Closest
   * - lme_quad_slow.lib
     - setup
     - 814
     - +0.00 ps, cpy_data[119] rise, 407.6 ps
   * - lme_quad_slow_hold.lib
     - hold
     - 814
     - +0.00 ps, cpy_data[106] rise, 375.7 ps
   * - lme_quad_typical.lib
     - setup
     - 814
     - +0.00 ps, cpy_data[94] fall, 288.4 ps
   * - lme_quad_fast.lib
     - hold
     - 814
     - +0.00 ps, fwd_data[112] rise, 248.2 ps
   * - lme_top_slow.lib
     - setup
     - 1,642
     - +0.00 ps, fwd_data[488] fall, 693.3 ps
   * - lme_top_slow_hold.lib
     - hold
     - 1,642
     - +0.00 ps, fwd_data[479] fall, 601.9 ps
   * - lme_top_typical.lib
     - setup
     - 1,642
     - +0.00 ps, fwd_data[24] rise, 511.2 ps
   * - lme_top_fast.lib
     - hold
     - 1,642
     - +0.00 ps, fwd_data[506] fall, 351.0 ps

Each line of the check read "arcs read -0.0 to +0.0 ps from the measured
arrival".

The first hand-off's models
---------------------------

runs/excerpts/model_checks.sh wrote lme_top's three models again with the
writer of commit 4b7883e (``git archive 4b7883e``, one corner a session,
on the same databases), and ran the output arc check on them and on the
quad's flow views against the arrivals of the new hand-off (sections 2 and
3 of the excerpt). The check refuses every one of them:

.. list-table::
   :header-rows: 1

   * - First hand-off's model
     - Taken as
     - Arcs read, against the arrival
     - Refused arcs
   * - lme_top_slow.lib
     - setup, SS
     - -1.5 to +23.7 ps
     - 4 of 1,642 early
   * - lme_top_slow.lib
     - hold, SS
     - +75.6 to +367.1 ps
     - 1,642 late
   * - lme_top_typical.lib
     - setup, TT
     - -0.7 to +15.0 ps
     - 2 of 1,642 early
   * - lme_top_fast.lib
     - hold, FF
     - +11.3 to +176.7 ps
     - 1,642 late
   * - lme_quad_slow.lib
     - setup, SS
     - -9.1 to +11.4 ps
     - 14 of 814 early
   * - lme_quad_slow.lib
     - hold, SS
     - +8.5 to +76.3 ps
     - 814 late
   * - lme_quad_typical.lib
     - setup, TT
     - -5.9 to +7.4 ps
     - 14 of 814 early
   * - lme_quad_fast.lib
     - hold, FF
     - +4.1 to +37.2 ps
     - 814 late

A chip that took the first lme_top_fast.lib for hold at FF would have read
every output of lme_top between 11.3 and 176.7 ps later than it arrives,
and had no model for hold at SS. The first lme_top_slow.lib also reads up
to 1.5 ps early at four outputs, so it did not quite serve setup either.

Section 4 of the excerpt checks release 1.1's quad views in the same way
against the arrivals of the 1.1 hand-off: -9.1 to +11.4 ps as the SS setup
model (18 of 814 early), +8.5 to +73.8 ps at SS and +4.1 to +36.4 ps at FF
as hold models. These are the figures that the integration notes give for
the views that lme_top's layout and sign-off read.

What was not run
----------------

- No layout stage ran. The databases are those of release 1.0.1 as rebuilt
  at commit a09f31e, with release 1.0.1's GDS at both levels; the
  databases of the release's own build at commit 4b7883e were not read.
- lme_top's sign-off and layout time the quads by the flow's views, which
  the check refuses as hold models (above). The flat timing check times
  both levels through the quads' netlists and parasitics and stands in for
  hold across the hierarchy.
- No chip-level timing run reads the new models.
