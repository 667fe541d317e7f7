Sign-off of commit 6ba34af
==========================

``make signoff SIGNOFF_ARGS=--record`` at commit 6ba34af, from synthesis: the floorplan of
commit b4c31c0
(the ramp macro's grid with its own M7 and M8), the clock-tree stage of commit 5432316,
the macro pin alignment of commit ac0b9ab and the ECO stage of commit 830ea86, with an
empty pending list. The sign-off command ran every check in both modes (``func`` and
``shift``) at SS, TT and FF and printed ``SIGNOFF PASS quercus_utx: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``; ``record`` wrote the
figures to ``runs/signoff.csv``. Detailed routing ran on 8 threads, every other stage on 4.

.. image:: signoff-6ba34af.png
   :width: 100%

The routed block, supply straps and fill hidden: the macro cluster under the north
edge (the two FIFO macros labelled), the ramp macro in the spine below the channel, and
three lane slices on each side.

=================================  ==========================================================
Figure                             Value
=================================  ==========================================================
placed cells                       51,233 (720 in the clock trees), utilization 59.4%
cell area                          7,477.2 um2, macros 2,194.5 um2
detailed route                     violations 8,806, 596, 291, 3, 3, 0 over six iterations;
                                   261,129 um of wire, 479,618 vias, nothing above M7
ECO stage                          no clock sink beyond 60 um of its leaf driver: no change
setup, sign-off                    +30.9 ps at SS (``skip_words[3]`` to
                                   ``u_framer.word_avail``), +172.8 ps at TT
hold, sign-off                     +35.6 ps at SS, +10.8 ps at FF (scan path
                                   ``g_slice[4].u_slice.negative[22]`` to
                                   ``u_payload_fifo.fifo1_word[61]``), both modes
port registers, ``clk_core``       20.0 ps from the mean at SS, 16.5 at TT, 14.6 at FF (limit
                                   47.05), 0 of 345 over
clock-pin slew at TT               30.0 ps at worst (limit 60)
static IR drop                     VDD 1.41% (9.8 mV, ramp macro), VSS 1.22% (8.6 mV,
                                   ``u_pattern_y``), limit 3%
power at TT, ``workload`` run      46.0 mW: macros 25.0, clock 5.3, leakage 0.66
DRC, LVS                           deck clean (258 rules); 0 shorts, 0 opens of 51,131 nets;
                                   the fakeram macros are empty cells in the GDS
=================================  ==========================================================

The flow's own report after routing (``6_final.txt``) read setup +30.9 ps at SS, hold
+35.6 ps at SS and +10.8 ps at FF, and ``clk_core`` port registers 20.1 ps from the mean
at SS, the same as the sign-off command within 0.1 ps.

Worst setup path at SS, from the flow's report::

  Startpoint: skip_words[3]$_SDFF_PN0_ (clocked by clk_core)
  Endpoint: u_framer.word_avail$_SDFF_PN0_ (clocked by clk_core)
                            1191.3   data arrival time
                            1222.2   data required time
                              30.9   slack (MET)

Drop at the ramp macro
----------------------

Against run ``signoff-ac0b9ab`` (3.50% on VSS, 2.83% on VDD at the ramp macro) the grid
change alone moved the drop: a drop analysis of the floorplans with 2 mW in each macro
and no other current read 10.9 mV on VSS at the ramp macro before the change and 3.3 mV
after it. That analysis was an uncommitted OpenROAD script run on the two floorplan
databases, no sign-off; the figures above are the sign-off command's.

The project's own checks in the same target: the scan shift simulation through the 16
chains of the final netlist and its two damaged copies, the reset simulation of the RTL
and the final netlist, and check-final with its self-test; their results are in the
README's table.
