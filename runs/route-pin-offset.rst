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
as in run ``route-e62b14e``. The places of these violations were not read in this run,
since the router writes its report only at the end; a route of the same global routes
with a report after each iteration was started to read them. The pin offsets stay, since
they remove the stacked vias that run ``route-e62b14e`` showed, but routing of the current
design is still open.

Against run ``route-e62b14e`` the port registers of ``clk_core`` moved from 36.2 to 56.4
ps from the mean arrival, over the sign-off bar of 47.05 ps, with the same clock-tree
scripts: the tree follows the placement, which changed with the macros' offsets.
