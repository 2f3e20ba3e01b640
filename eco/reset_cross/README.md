# Revision B0's reset crossing, outside the build

Release 1.1's A0 takes rst_core_n into the clk_sched synchronizer u_sched_from_core only through the clk_core
synchronizer, and resets the clk_sched logic only from the distribution register sched_rst_q. A0's RTL now carries the
change itself (rtl/gre_reset.sv), so the A0 layout has it and B0 no longer makes it by ECO.

The files here are that change as revision B0 made it on release 1.1's A0, kept for a later metal-only change of a
release 1.1 database. Neither the build nor CI reads them.

| File | Contents |
|---|---|
| b0_reset_cross.patch | the hunk of eco/b0_rtl.patch for release 1.1's rtl/gre_reset.sv |
| eco_reset_cross.tcl | the part of flow/eco_b0.tcl that makes the change from spare_40_3_AO22x1 and proves it |

Both run at commit c9c3534, where the hunk is part of eco/b0_rtl.patch and the Tcl part of flow/eco_b0.tcl:
`make b0-signoff B0_A0=<folder of release 1.1's routed A0>` there builds B0 with the layer rule, the sticky flag and
the reset crossing (B0 run R1 of runs/reset_cross.rst).
