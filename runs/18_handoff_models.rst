Hand-off models of release 1.1
==============================

The first 1.1 hand-off (MANIFEST from commit 08389bb) held three timing
models a level. There was no model for hold at SS, and the clock-to-output
arcs of lme_top_fast.lib were shifted from the earliest arrival while
OpenROAD's table reads close to the latest, so that model did not serve
hold at FF either. The writer of commit a97cb19 writes four models a level,
one for each corner and check, and the hand-off step stops on a model
whose output arcs do not serve its check (flow/scripts/check_model.py,
with its cases in make ci).

The run
-------

Commit a09f31e, on a new machine with an empty build folder (15 cores,
8 threads a run). ``make final views LEVEL=lme_quad``, ``make eco-final``,
``make final LEVEL=lme_top`` and ``make eco-top`` rebuilt both layouts and
the ECO, with the GDS of the 1.1 hand-off: lme_quad.gds b6cd00ea...d44b and
lme_top.gds 4e82dcbb...79ae4 (release 1.0.1's quad 318a6cc2...f551 and top
1c670865...8ea0 as before). The sign-off runs gave SIGNOFF PASS for
lme_quad_eco (29 checks) and lme_top_eco (30), and the release runs
SIGNOFF PASS (30 and 31). ``make eco-own-checks`` failed on lme_top's
trunk share alone, which stays pending. ``make eco-xcheck`` passed and
``make eco-xcheck-fail`` failed on both bad inputs, as it must.
``make eco-handoff`` then packaged both levels into build/handoff/1.1
(MANIFEST from commit a09f31e, sign-off verdict PASS).

Every model's output arcs, read at 4 fF by the hand-off step:

.. list-table::
   :header-rows: 1

   * - Model
     - Serves
     - Arcs
     - Closest
   * - lme_quad_slow.lib
     - setup
     - 814
     - +0.00 ps, cpy_data[124] rise, 407.1 ps
   * - lme_quad_slow_hold.lib
     - hold
     - 814
     - +0.00 ps, cpy_data[124] rise, 387.3 ps
   * - lme_quad_typical.lib
     - setup
     - 814
     - +0.00 ps, cpy_data[114] rise, 305.3 ps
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
     - +0.00 ps, fwd_data[488] fall, 569.8 ps
   * - lme_top_typical.lib
     - setup
     - 1,642
     - +0.00 ps, mrg_offset[24] fall, 253.4 ps
   * - lme_top_fast.lib
     - hold
     - 1,642
     - +0.00 ps, fwd_data[490] rise, 355.0 ps

Each line of the check read "arcs read -0.0 to +0.0 ps from the measured
arrival". lme_top_slow_hold.lib reads fwd_data[488] 123.5 ps earlier than
lme_top_slow.lib, which is what a hold check at SS needs and the first
hand-off did not carry.

What was not run
----------------

- The old writer of commit 08389bb was to be run again on the same
  databases, with its models checked against the new arrivals. The script
  that ran it passed the library list to env unquoted, so every session
  stopped before reading a database and no old model was written. The
  check therefore has not been seen refusing the old lme_top models on this
  layout. It has been seen refusing them in its cases (make ci) and
  refusing the flow's quad views as hold models. The same writer was run
  afterwards on release 1.0.1's databases, and the check refused each of its
  models there (run record Hand-off of release 1.0.1 with four models a
  level).
- lme_top's sign-off and layout still time the quads by the flow's views,
  whose output arcs are not shifted (integration notes, Hand-off views).
  The flat timing check stands in for hold across the hierarchy.
- No chip-level timing run reads the new models.
