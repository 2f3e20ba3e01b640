Timing models in a parent
=========================

Commit d447a97 added ``make views-parent``. It was run on two view folders, each first rebuilt by ``make views`` of
that commit at 4 threads, beside the release run and a sign-off run on the machine:

* A0: the final database of the release run's clone (commit eb05990's `make gds`, byte-identical to the third pass's).
  ``make views`` took 353 s and ``make views-parent`` 211 s.
* B0: the B0 ECO database of commit 3f92160 with its repair route (runs/eco_b0.rst). ``make views`` took 363 s and
  ``make views-parent`` 148 s.

Every read-back check of ``make views`` passed on both, and every check of ``make views-parent`` passed on both. For each
corner, the flat session took 46 to 81 s and the parent session a few seconds.

Boundary slack
--------------

Worst slack in ps at zero port delays, func mode, from the parent with the model and from the flat block, with the
clocks, uncertainty, case analysis, loads and derates of the func view. A0 and B0 give the same lines to 0.1 ps. The
parent session's lines for A0::

  ok   parent ss: clk_core  in  setup slack  1191.1 ps, flat  1169.2 ps, difference +21.9 ps
  ok   parent ss: clk_core  in  hold  slack  -198.2 ps, flat  -213.6 ps, difference +15.4 ps
  ok   parent ss: clk_core  out setup slack   605.4 ps, flat   618.1 ps, difference -12.7 ps
  ok   parent ss: clk_core  out hold  slack   468.1 ps, flat   433.2 ps, difference +34.9 ps
  ok   parent ss: clk_sched in  setup slack  1326.1 ps, flat  1289.0 ps, difference +37.1 ps
  ok   parent ss: clk_sched in  hold  slack   -94.4 ps, flat  -104.9 ps, difference +10.5 ps
  ok   parent ss: clk_sched out setup slack  1377.4 ps, flat  1388.5 ps, difference -11.1 ps
  ok   parent ss: clk_sched out hold  slack   247.8 ps, flat   225.1 ps, difference +22.7 ps
  ok   parent tt: clk_core  in  setup slack  1206.5 ps, flat  1190.7 ps, difference +15.8 ps
  ok   parent tt: clk_core  in  hold  slack  -152.6 ps, flat  -163.9 ps, difference +11.3 ps
  ok   parent tt: clk_core  out setup slack   747.8 ps, flat   755.7 ps, difference -7.9 ps
  ok   parent tt: clk_core  out hold  slack   347.6 ps, flat   322.6 ps, difference +25.0 ps
  ok   parent tt: clk_sched in  setup slack  1503.2 ps, flat  1477.4 ps, difference +25.8 ps
  ok   parent tt: clk_sched in  hold  slack   -74.6 ps, flat   -82.8 ps, difference +8.2 ps
  ok   parent tt: clk_sched out setup slack  1510.3 ps, flat  1518.2 ps, difference -7.9 ps
  ok   parent tt: clk_sched out hold  slack   183.0 ps, flat   167.1 ps, difference +15.9 ps
  ok   parent ff: clk_core  in  setup slack  1211.1 ps, flat  1200.1 ps, difference +11.0 ps
  ok   parent ff: clk_core  in  hold  slack  -128.4 ps, flat  -137.5 ps, difference +9.1 ps
  ok   parent ff: clk_core  out setup slack   823.5 ps, flat   829.3 ps, difference -5.8 ps
  ok   parent ff: clk_core  out hold  slack   276.1 ps, flat   257.8 ps, difference +18.3 ps
  ok   parent ff: clk_sched in  setup slack  1591.7 ps, flat  1571.9 ps, difference +19.8 ps
  ok   parent ff: clk_sched in  hold  slack   -68.1 ps, flat   -75.0 ps, difference +6.9 ps
  ok   parent ff: clk_sched out setup slack  1577.7 ps, flat  1583.4 ps, difference -5.7 ps
  ok   parent ff: clk_sched out hold  slack   144.9 ps, flat   133.2 ps, difference +11.7 ps

The differences shrink from SS to FF as the delays do, and their sign follows the check:

* Each output of a model has one clock-to-output table (s_axis_tready at FF: 295 ps at the smallest load), the slowest
  path's, so hold at an output reads a path that is slower than the fastest one, and the model is optimistic there.
* A run of the parent at FF without the derates (flow/views_parent.tcl with an empty list of extra commands, run by
  hand) gave +9.3 ps on s_axis_tready setup and +33.2 ps on its hold, and the same figures at both input groups as
  with them. The derates thus act on the model's delay arcs and not on its setup and hold
  arcs, whose difference at the inputs (+6.9 to +37.1 ps) is about 5% of the clock's insertion inside the block, the
  early derate that flat timing gives the capturing clock.

Before the check was settled, a first version measured the flat figures in the model's own session and could not
replace the budgets' input delays, which name a reference pin (OpenSTA cannot unset them). The flat figures therefore
come from a session of their own, which reads the written func view without its port delays.

The check on a bad input
------------------------

A copy of the A0 folder whose chennai_gre_ff.lib was the SS model, with its library renamed chennai_gre_ff, as a view
written with several corners loaded would be. ``make views-parent VIEWS_CORNERS=ff`` on it exited with an error::

  ok   parent ff: clk_core  in  setup slack  1191.1 ps, flat  1200.1 ps, difference -9.0 ps
  FAIL parent ff: clk_core  in  hold  slack  -198.2 ps, flat  -137.5 ps, difference -60.7 ps
  FAIL parent ff: clk_core  out setup slack   605.4 ps, flat   829.3 ps, difference -223.9 ps
  FAIL parent ff: clk_core  out hold  slack   468.1 ps, flat   257.8 ps, difference +210.3 ps
  FAIL parent ff: clk_sched in  setup slack  1326.1 ps, flat  1571.9 ps, difference -245.8 ps
  ok   parent ff: clk_sched in  hold  slack   -94.4 ps, flat   -75.0 ps, difference -19.4 ps
  FAIL parent ff: clk_sched out setup slack  1377.4 ps, flat  1583.4 ps, difference -206.0 ps
  FAIL parent ff: clk_sched out hold  slack   247.8 ps, flat   133.2 ps, difference +114.6 ps
  parent: 6 checks failed at ff
  views-parent: ff failed (exit 1), see .../work/parent_ff.log

Not run
-------

Flat timing of a parent with the block's netlist and parasitics in place of the model, and the models in a parent
whose own clock tree and derates differ from the block's.
