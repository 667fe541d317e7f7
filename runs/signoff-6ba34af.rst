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
SRAM paths, estimates              setup +44.6 ps at SS, hold +10.8 ps at FF
static IR drop, estimates          VDD 1.41% (9.8 mV, ramp macro), VSS 1.22% (8.6 mV,
                                   ``u_pattern_y``), limit 3%, and 7.2 mV (1.02%) at
                                   the worst standard cell on either rail
power at TT, ``workload`` run      46.0 mW, of which macros 24.96 (estimate), clock 5.27,
                                   leakage 0.66
SLVT share (check-final)           94 of 120,632 instances, 0.08%
DRC, LVS                           deck clean (258 rules); 0 shorts, 0 opens of 51,131 nets;
                                   the fakeram macros are empty cells in the GDS, so
                                   neither check saw inside them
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

Figures that rest on the SRAM views
-----------------------------------

The five fakeram macros have one typical Liberty view each (0.7 V, 25 C), with flat
tables that are the same for all three sizes, and no layout. The sign-off command said
so in its own notes::

  PASS  slack        42 of 42 items passed, 194 s
          note: paths that touch fakeram7_256x32, fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
  PASS  power        4 of 4 items passed, 562 s
          note: the power of fakeram7_256x32, fakeram7_64x28, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  drc          3 of 3 items passed, 697 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x28, fakeram_256x64

The following figures of this run are therefore estimates:

* SRAM-path slack. The constraints derate the macros' delays by 10% at every corner in
  place of slow and fast views, and the macros' setup and hold are a flat 50 ps. The
  worst path into a macro had +44.6 ps of setup at SS (``u_framer.symbols_left[9]`` to
  ``we_in`` of ``u_pattern_y``) and +10.8 ps of hold at FF
  (``u_payload_fifo.hold_word[7]`` to ``wd_in[7]`` of ``u_fifo1``). That hold lies
  within 0.1 ps of the block's worst, so a real FF view of the macro can move the
  block's hold figure. Paths out of the macros start at a flat 218 ps clock-to-output
  and are estimates in the same way.
* Macro power, 24.96 mW of the 46.0 mW (below).
* The static drop at the macros, where both rails have their worst drop. Away from the
  macros the worst drop is 7.2 mV (1.02%) on either rail.
* DRC and LVS inside the macros, which neither check saw.

These figures were read from the command's timing tables (``timing/MODE/CORNER/sta.tsv``)
and drop maps (``ir/NET.voltage.csv``) in its output folder, not from a separate run.

Power make-up
-------------

The 24.96 mW of macro power is the macros' own Liberty power for the ``workload``
activity, 14.96 mW, and the 2 mW for each instance that the limits state under
``[power]``. The sign-off command adds that figure to each instance on top of Liberty,
so each macro stands at about 4.99 mW against the 2 mW that the requirements assume. Its
table of instances reads, in watts::

  instance                        cell             internal_w  switching_w  leakage_w  total_w
  u_framer.u_pattern_x.u_macro    fakeram7_256x32  0.0028591   1.10e-06     0.0001289  0.0029891
  u_framer.u_pattern_y.u_macro    fakeram7_256x32  0.0028591   3.13e-07     0.0001289  0.0029883
  u_framer.u_ramp.u_macro         fakeram7_64x28   0.0028588   1.61e-07     0.0001289  0.0029879
  u_payload_fifo.u_fifo0.u_macro  fakeram_256x64   0.0028626   4.62e-06     0.0001289  0.0029961
  u_payload_fifo.u_fifo1.u_macro  fakeram_256x64   0.0028626   3.70e-06     0.0001289  0.0029952

The internal power is the clock pin's 1.345 pJ at both edges of every cycle (2.86 mW at
1.0625 GHz), because the macros are clocked in every cycle and an access adds only
0.013 pJ at each input edge. The block's 46.0 mW is the Liberty power of every instance,
35.99 mW (internal 28.10, switching 7.24, leakage 0.66), and the 10.0 mW that the limits
add.

=================================  ==========
Part                               mW
=================================  ==========
macros, Liberty                    14.96
macros, added by the limits        10.00
clock network                      5.27
registers                          6.77
other standard cells               9.00
block                              46.00
=================================  ==========

The drop analysis drew the same power. Its input for each net lists every instance with
its power, 46.0 mW in all and 4.988 to 4.996 mW for each macro, and feeds the net over
its 12 M9 pin shapes with ideal supplies::

  Net              : VDD
  Total power      : 4.60e-02 W
  Supply voltage   : 7.00e-01 V
  Worstcase IR drop: 9.83e-03 V
  Percentage drop  : 1.40 %
