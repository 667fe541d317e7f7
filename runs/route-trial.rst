First routed trial
==================

A trial of the back-end stages (clock tree, global and detailed routing, final views) on
the netlist of the RTL of commit e449492, the design of run ``place-6lanes``, with the
back-end scripts as they stood just before commit e67c671. It decided that the stages
reach a routed database with the router clean and setup within 2 ps at SS, and it
showed the slews after extraction that led to the repair margins of commit e62b14e. It
is not the design of the current RTL, and no sign-off run was made on it.

.. image:: route-trial.png
   :width: 100%

================================  =================================
Figure                            Value
================================  =================================
cells (clock tree 595)            52,126
SLVT share                        1.9%
utilization                       60.9%
router violations                 0
wire length                       271,780 um, 489,998 vias
setup WNS at SS, TNS              -1.3 ps, -1.3 ps
hold WNS at SS and FF             +24.3 ps, +7.0 ps
setup WNS at FF                   +250.1 ps
clk_core insertion at SS          350 to 488 ps, mean 404 ps
clk_core port registers at SS     69.0 ps from the mean
clk_cfg insertion at SS           93 to 99 ps
run time (4 threads)              tree 279 s, global route 271 s,
                                  detailed route 2,831 s
================================  =================================

Figures are from the flow's own timing after routing, with the routed parasitics. The
one failing endpoint at SS is a filter sum::

  Endpoint: g_slice[1].u_slice.u_filter.partial_sum[3][8]$_DFF_P_
                                -1.3   slack (VIOLATED)

The port registers of ``clk_core`` lie 69 ps from the mean arrival at SS, beyond the 5%
of the period that sign-off allows, so the tree needs balancing at its port registers.
