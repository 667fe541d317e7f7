Route of commit e6831b3
=======================

The flow from the floorplan of commit e6831b3, which puts every macro pin between two M5
tracks (the 24 nm pins 12 nm and the ramp macro's 36 nm pins 5 nm east of a track, the
offsets of the trial that routed clean). Detailed routing ran on 8 threads and was stopped
after its fourteenth iteration, since it had stopped converging.

=======================  ==========================================================
Stage                    Figures
=======================  ==========================================================
clock tree               51,527 cells (719 in the clock tree), setup WNS +21.5 ps at
                         SS, hold WNS +36.1 ps at SS and +15.0 ps at FF;
                         ``clk_core`` 370.7 to 459.6 ps at SS, port registers
                         56.4 ps from the mean arrival (limit 47.05 ps, 5% of the
                         period); ``clk_cfg`` port registers 1.7 ps
global route             51,760 cells, 0.1% SLVT, setup WNS -1.5 ps at SS, hold WNS
                         +38.3 ps at SS and +12.9 ps at FF
detailed route           9,747 violations after the first iteration, 1,752 after the
                         second, then 889, 857, 841, 819, 816, 803 (five times) and
                         798 after the fourteenth
=======================  ==========================================================

Result
------

The pin offsets alone did not bring the router to convergence: the count stayed near 800,
as in run ``route-e62b14e``. A second route of the same global routes, with the router's
report after each iteration, had 1,209 violations after its third iteration, 774 of them
at x = 123 um and y = 10 to 15 um, beside the ramp macro's pins (pin edge at 123.377),
and 68 more just above::

  violations by layer and kind, third iteration
  M5 eolKeepOut 416   M4 eolKeepOut 178   M5 short 91   V4 cut spacing 91   M4 short 90

There a pair of the core grid's M7 straps (121.608 to 123.240) ends 0.14 um west of the
pin edge, and its via stacks down to the M6 straps at y = 12.2 to 12.9 um lie on the pins'
way out. In the trial placement that routed, the nearest M7 pair lay 1 um inside the
macro, east of its pins. The floorplan of the next commit keeps the ramp macro's pin
edge 1.5 um from every M7 pair (pin edge at 124.769); it has not yet been routed.

Against run ``route-e62b14e`` the port registers of ``clk_core`` moved from 36.2 to 56.4
ps from the mean arrival, over the sign-off bar of 47.05 ps, with the same clock-tree
scripts: the tree follows the placement, which changed with the macros' offsets.

Clock tree and global route of commit 6d85847
---------------------------------------------

With the ramp macro moved and its own power grid, the same scripts gave after the tree
setup WNS 0.0 ps at SS, hold WNS +43.9 ps at SS and +15.0 ps at FF, and ``clk_core`` port
registers 84.2 ps from the mean arrival (limit 47.05 ps); on global routes setup WNS
+10.4 ps at SS and hold WNS +45.9 ps at SS and +15.0 ps at FF. Its detailed route had not
run when this record was written. The port-register offset moves with each placement, from
36.2 to 84.2 ps over three runs of the same tree scripts, so the tree does not yet control
it.
