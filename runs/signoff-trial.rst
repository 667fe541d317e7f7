Sign-off trial on an earlier routed database
============================================

To learn which layout checks the routed block will meet before the current design routes,
the sign-off command judged the routed trial database of an earlier netlist (the placement
of run ``place-6lanes``, routed to 0 violations as in run ``route-trial``, with an
uncommitted variant of the clock-tree script)::

  signoff run signoff/quercus_utx.toml -D flow_build=TRIAL --only layout,decks,timing

The netlist is not the current RTL's, so its figures judge the floorplan, the power grid,
the flow's stages and the constraints, not the current design; the logic and function
checks were left out.

=================  ============================================================
Check              Result
=================  ============================================================
placement          pass
macros             pass
grid               pass
routing            pass
antenna            pass
power              pass: 45.9 mW, of which 25.0 mW in the macros and 4.8 mW in
                   the clock
drc                pass (the fakeram macros are black boxes with no layout)
lvs                pass (the kit has no LVS deck: the command traced the metal and
                   vias to the cells' pins and extracted no device)
corners            pass
parasitics         pass
slack              pass, both modes, every corner: setup +1.1 ps at SS, hold
                   +10.4 ps at FF
electrical         pass
constrained        pass
exceptions         pass
sdc                pass
clocks             miss: ``clk_core`` port registers 66.3 ps from the mean arrival
                   at SS (59.9 at TT, 56.4 at FF), limit 47.05 ps; 4 of 392 over
ir                 miss: 3.79% on VDD (26.6 mV) and 3.96% on VSS (27.7 mV), both at
                   the ramp macro; limit 3%. The worst standard cell read 9 mV
                   (1.3%)
=================  ============================================================

Causes and changes
------------------

The ramp macro is 6 um tall, so one M6 strap of each net of the core grid crosses it, and
its supply current reaches M7 through that strap alone. The power
grid of the next floorplan gives the ramp macro a grid of its own: M5 straps at half the
pitch and two M6 straps of each net, in phase with the core's, joined to the M7 strap above.
Without halo, the core's M6 straps run up to the macro. That change is committed and has
not yet been through routing or the drop analysis.

The port-register offset follows the clock tree, whose scripts are the committed ones in
run ``route-pin-offset`` (56.4 ps after the tree) and an uncommitted variant here; both
miss the bar, so the tree's leaf balancing for port registers is open.
