Sign-off of commit ac0b9ab
==========================

``make signoff`` on the routed database of run ``route-ac0b9ab`` (record
``route-connectivity``): the flow to GDS, ``signoff run signoff/quercus_utx.toml`` in both
modes at SS, TT and FF, and the project's scan, reset and final checks. The pending list
still held a row for every check that waited for a routed database, so those checks
failed only on "nothing fails under the pending row: remove the row". Read without
those rows, every check passed but two:

=================  ==========================================================
Check              Result
=================  ==========================================================
clocks             miss: clock-pin slew at TT 68.8 ps on
                   ``g_slice[2].u_slice.products[61]`` (limit 60), 1 of 5,912
                   pins; port registers of ``clk_core`` 37.0 ps from the mean
                   at SS, 38.1 at TT, 39.1 at FF (limit 47.05), 0 of 345 over
ir                 miss: 3.50% on VSS (24.5 mV) at the ramp macro, limit 3%;
                   VDD 2.83% (19.8 mV), also at the ramp macro
slack              setup +8.0 ps at SS (``grant_valid`` to
                   ``u_framer.input_grant[5]``), hold +3.3 ps at FF (to the
                   ``u_pattern_y`` write data), both modes
drc, lvs           deck clean (258 rules), GDS matches the database, 0 shorts,
                   0 opens of 51,318 nets; the fakeram macros are empty cells
routing, antenna   0 violations, 0 opens, 0 shorts, nothing above M7
power              46.08 mW at TT on the ``workload`` run
placement, grid,   pass
macros, corners,
parasitics,
electrical,
gatesim, equiv,
rtl, constrained,
exceptions, sdc
=================  ==========================================================

The scan shift simulation passed through all 16 chains of the final netlist (5,908
flops) and failed, as it must, on a swapped and on a cut chain; the four-state reset
simulation passed on the RTL and the final netlist; check-final passed (SLVT 0.03%, pin
order on every edge). The check-final self-test did not fail on its SLVT damage, since
the design's share (0.03%) was under the self-test's limit of 0.1%; commit f12d636
makes the damage itself add SLVT cells.

Clock slew
----------

The register at 68.8 ps stood 96 um from the other eleven sinks of its leaf net
``clknet_leaf_13_g_slice[2].u_slice.gated_clk``. The ECO stage of commit 508513b moved
it to the nearest leaf of the same gated branch and routed the two nets again (0
violations after the fourth iteration of the incremental route, 55 minutes). A second
sign-off run on that database passed the clock slew, but the register now launched
44 ps earlier and its scan path missed hold::

  hold/func/FF: -0.01226 ns, g_slice[2].u_slice.products[61]$_DFF_P_/QN
                to shadow_coef[65]$_DFF_P_/SI; 1 of 12121 endpoints miss

That run also compared the database with a GDS streamed before the ECO, so its drc and
lvs items reported the ECO's own wires as missing; the GDS was not rebuilt by the
checks that rebuilt the database. Commit 830ea86 adds hold buffers on paths from moved
registers to the ECO; a dry run on this database put two buffers on that scan input
(+15.2 ps on placement parasitics). The IR drop is addressed by the ramp grid of commit
b4c31c0.
