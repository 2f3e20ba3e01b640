Release run
===========

Release 1.1 candidate, stopped
------------------------------

A clean clone of commit 5de24a3 started `make signoff` from an empty build folder at 8 threads at 17:35. It was
stopped at 18:06, during A0 placement, for the following reason. The whole B0 sign-off of the same ECO in the
development build (runs/eco_b0.rst, run 7) failed parasitics on 3 nets that the extraction split. The fix (run 9 there)
changes the ECO stage, so that candidate could not be the release. Release 1.1 has not been run.

Release 1.0
-----------

Release 1.0 is commit d61f68a. One `make signoff` in a clean clone of that commit built and signed off both revisions
from an empty build folder, at 8 threads, in 12,224 s (3 h 24 min), with sign-off runs and the views running beside
it for part of the time. Its log ends::

  make signoff: A0 passed, B0 did not pass

A0 passed its own checks and gave SIGNOFF PASS. B0 failed only on the listed miss, M1, in its own GDS XOR and in
signoff's frozen check; every other B0 check and sign-off item passed.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Result
   * - A0 synthesis to GDS
     - 20:42, 108 min after the start
     - final DEF, final netlist and synthesized netlist equal the third pass's byte for byte (SHA-256
       83a771886d050423..., edfe0e0d1327361a... and 2066506f5748f67c...); detailed route 36 min, peak 19.3 GB
   * - A0 `make check-final` and sign-off
     - 21:11
     - every own check passed; SIGNOFF PASS, 28 passed, record 17 of 17
   * - B0 RTL copy, patch and resynthesis
     - 21:16
     -
   * - B0 ECO stage
     - 21:38, 22 min
     - 0 unrouted nets, 0 router violations; 18 new M1 pads past their pins; the B0 DEF and netlist equal those of the
       B0 run of record (runs/eco_b0.rst) byte for byte (SHA-256 5856b528296bcc82... and 12df87cee4459c6b...)
   * - B0 GDS and `make b0-checks`
     - about 21:50
     - gate count passed (12 and 4 gates, all spares, every component keeps master and place); GDS XOR failed on M1
       alone (18 differences, 0.0036 um2; every front-end layer 0); scan shift passed (chain 3 at 1,579 flops);
       floorplan and chains passed; spare coverage passed (24.5 um, SDFHx1)
   * - B0 sign-off
     - 22:18
     - SIGNOFF OPEN, 28 passed, open: frozen (layer/M1, the pending row); record 17 of 17

The B0 sign-off in the clone reads lock as not applicable, since the clone has no lock to compare with; in the project
folder the same B0 database gave 29 passed with lock among them (signoff_b0.rst, and a run of signoff 1.6d below).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - A0, `make signoff` of d61f68a from an empty folder
     - SIGNOFF PASS, 28 passed, own checks passed
   * - A0, ``signoff run --release`` on that build
     - SIGNOFF PASS with the release bars: 28 passed, record 17 of 17
   * - B0, `make signoff` of d61f68a from an empty folder
     - SIGNOFF OPEN, 28 passed, frozen open on layer/M1; own checks: GDS XOR failed on M1, the rest passed
   * - B0, ``signoff run --release`` on that build
     - SIGNOFF FAIL with the release bars: 28 passed, record 17 of 17, frozen failed on layer/M1 (the listed miss)

The B0 --release run was first started beside the B0 sign-off of `make signoff`, the A0 --release run and the views.
The kernel ended it for lack of memory after 576 s (it had the highest OOM score, so that the release run went on), and
it was run again alone afterwards.

Views
~~~~~

``make views`` of d61f68a in the same clone built every view of A0 (319 s) and B0 (320 s), and every read-back check
passed. ``make views-parent`` of commit d447a97 then passed on both folders with the figures of views_parent.rst to
0.1 ps.

signoff 1.6d on the earlier builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command on this machine was at version 1.6d this session. Before the release run it was run on the builds
of the earlier records: A0 of the first release clone (below) gave SIGNOFF PASS, 28 passed, record 17 of 17; B0 of
runs/eco_b0.rst gave SIGNOFF OPEN, 29 passed with lock, frozen open on layer/M1 alone.

Earlier release attempt
~~~~~~~~~~~~~~~~~~~~~~~

The first attempt, in the session before, was made in two steps in one clone, at 8 threads, beside other runs on the
machine:

1. A clean clone of commit eb05990 ran `make gds` from an empty build folder in 97 minutes. Its final DEF, final
   netlist and synthesized netlist equal those of the third pass byte for byte (SHA-256 83a771886d050423...,
   edfe0e0d1327361a... and 2066506f5748f67c...), so A0 rebuilds exactly from the committed files.
2. The clone then moved to commit 3f92160, whose A0 inputs are unchanged, and ran `make signoff`. Every A0 stage was up
   to date by content, so the run started at `make check-final`.

A0 of the attempt
^^^^^^^^^^^^^^^^^

``make check-final`` passed (floorplan and chains, spares, SLVT share, scan shift, four-state simulation, SRAM input
hold), and the sign-off gave::

  SIGNOFF PASS chennai_gre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  make signoff: A0 own checks and signoff passed

The record item passed 17 of 17 figures against runs/signoff.csv. ``signoff run signoff/chennai_gre.toml --release``
was run in the same clone on the same build (see the verdicts below).

B0 of the attempt
^^^^^^^^^^^^^^^^^

The same `make signoff` went on to the B0 targets. The patched RTL copy and its resynthesis were built. The ECO stage
then repeated the route attempts of runs/eco_b0.rst message for message, and its last route took 717 s. The kernel
then ended the session for lack of memory at the start of the repair route, while two sign-off runs and the views ran
beside it. The run then stopped with `make signoff: A0 passed, B0 did not pass`. The B0 GDS, checks and sign-off
were therefore not run in this clone. The B0 figures of the README come from the same ECO stage of commit 3f92160 on
the third pass's database (identical to this clone's A0) in a build folder of its own (runs/eco_b0.rst,
runs/signoff_b0.rst). At commit 3f92160, runs/signoff.csv had no B0 rows yet, so the release run's B0 record item
could not have passed there either. Commit 409d2a7 adds them.

Verdicts of the attempt
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - A0, `make signoff` at 3f92160 (release clone)
     - SIGNOFF PASS, 28 passed, own checks passed
   * - A0, ``signoff run --release`` (release clone)
     - SIGNOFF PASS with the release bars: 28 passed, record 17 of 17
   * - B0, ``signoff run --record`` (ECO of 3f92160 on the third pass's database)
     - SIGNOFF OPEN, 28 passed, frozen open on layer/M1
   * - B0, ``signoff run --release`` (same database)
     - SIGNOFF FAIL: 29 passed, frozen failed on layer/M1 (the release bars allow no open item)
   * - B0, `make signoff` at 3f92160 (release clone)
     - not reached: the ECO session was ended by the kernel for lack of memory in the repair route

CI (.ci/run on a clean clone of commit 3f92160 with an empty HOME) passed 6 of 6 steps in 36 minutes beside these runs.
At that point release 1.0 was not made, because no single `make signoff` had built both revisions.
