Release run
===========

The release run is meant to build and sign off both revisions with one `make signoff` in a clean checkout. It was
made in two steps in one clone, at 8 threads, beside other runs on the machine:

1. A clean clone of commit eb05990 ran `make gds` from an empty build folder in 97 minutes. Its final DEF, final
   netlist and synthesized netlist equal those of the third pass byte for byte (SHA-256 83a771886d050423...,
   edfe0e0d1327361a... and 2066506f5748f67c...), so A0 rebuilds exactly from the committed files.
2. The clone then moved to commit 3f92160, whose A0 inputs are unchanged, and ran `make signoff`. Every A0 stage was up
   to date by content, so the run started at `make check-final`.

A0
--

``make check-final`` passed (floorplan and chains, spares, SLVT share, scan shift, four-state simulation, SRAM input
hold), and the sign-off gave::

  SIGNOFF PASS chennai_gre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  make signoff: A0 own checks and signoff passed

The record item passed 17 of 17 figures against runs/signoff.csv. ``signoff run signoff/chennai_gre.toml --release``
was run in the same clone on the same build (see the verdicts below).

B0
--

The same `make signoff` went on to the B0 targets. The patched RTL copy and its resynthesis were built. The ECO stage
then repeated the route attempts of runs/eco_b0.rst message for message, and its last route took 717 s. The kernel
then ended the session for lack of memory at the start of the repair route, while two sign-off runs and the views ran
beside it. The run then stopped with `make signoff: A0 passed, B0 did not pass`. The B0 GDS, checks and sign-off
were therefore not run in this clone. The B0 figures of the README come from the same ECO stage of commit 3f92160 on
the third pass's database (identical to this clone's A0) in a build folder of its own (runs/eco_b0.rst,
runs/signoff_b0.rst). At commit 3f92160, runs/signoff.csv had no B0 rows yet, so the release run's B0 record item
could not have passed there either. Commit 409d2a7 adds them.

Verdicts
--------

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
Release 1.0 is not made, because B0 keeps the M1 item open.
