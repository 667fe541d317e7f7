ECO hold repair on the routed database
======================================

Run ``eco-exercise`` took the routed database of run ``signoff-6ba34af`` and ran the ECO
stage on it at a reach short enough for the stage to act, so that its hold repair worked on
a routed design for the first time. The flow files are those of commit 3f3315a. Only the
reach differed, set to 17 um in the environment. The ECO and final stages ran on a copy of
the build folder, and the sign-off command then judged timing and routing on that copy::

  ECO_LEAF_REACH=17 ROUTE_THREADS=6 make FLOW_BUILD=build/eco_exercise eco gds
  signoff run signoff/quercus_utx.toml --only timing,routing -D flow_build=build/eco_exercise --out build/signoff_eco

Detailed routing in the ECO ran on 6 threads and every other step on 4. Only ``5_eco``,
``6_final`` and ``6_gds`` ran. The stage took 4,028 s, of which the detailed route took
59 minutes, the final stage 194 s and the GDS 14 s.

Choice of reach
---------------

We measured the distance of every register clock pin from its leaf driver on
``5_route.odb``, centre to centre as the stage measures it. One register stands beyond
30 um (``g_slice[2].u_slice.filtered[22]`` at 56.1 um), the next at 28.8 um, and then
comes a group of ``g_slice[1].u_slice.taps`` registers between 22 and 27 um. At the
committed 60 um nothing moves.

=========  ==============  =======
Reach      Beyond reach    Moved
=========  ==============  =======
30 um      1               1
25 um      6               6
20 um      18              17
17 um      30              27
16 um      44              38
=========  ==============  =======

The hold part of the stage was tried first in memory on the same database, with an
uncommitted script that stops before legalization. At 20 um it added one buffer. At
17 um it added three buffers over two rounds, so we chose 17 um.

Moves and hold buffers
----------------------

Of the 30 registers beyond 17 um, 27 moved and 3 were left with no nearer leaf
(``u_cfg_reset.stage[0]``, ``u_cfg_reset.stage[1]`` and
``u_payload_fifo.write_pointer[5]``). The moved registers stood 17.3 to 56.1 um from
their leaf driver before and at most 21.9 um after. From the moves report::

  g_slice\[2\].u_slice.filtered\[22\]$_DFF_P_ 56.1 um from clknet_leaf_27_g_slice\[2\].u_slice.gated_clk, moved to clknet_leaf_22_g_slice\[2\].u_slice.gated_clk at 17.1 um
  g_slice\[1\].u_slice.taps\[3\]$_SDFF_PN0_ 26.8 um from clknet_3_7__leaf_g_slice\[1\].u_slice.bank_clk, moved to clknet_3_5__leaf_g_slice\[1\].u_slice.bank_clk at 21.9 um

The hold repair put three ``BUFx2_ASAP7_75t_R`` cells on two scan inputs. The slack in the
table is the one that triggered each buffer, on placement parasitics against the 15 ps
margin. The buffer names carry a counter that the resizer appends.

==================  =====  ======================================================  ========
Buffer              Round  Endpoint                                                Slack
==================  =====  ======================================================  ========
``eco_hold_15694``  1      ``g_slice[1].u_slice.u_filter.partial_carry[2][0]/SI``  +1.9 ps
``eco_hold_25695``  1      ``g_slice[4].u_slice.phase_stage[0]/SI``                +12.5 ps
``eco_hold_35696``  2      ``g_slice[1].u_slice.u_filter.partial_carry[2][0]/SI``  +14.3 ps
==================  =====  ======================================================  ========

On placement parasitics no path from a moved register was negative before the repair,
so the buffers were placed for margin and not to fix a violation. Legalization moved the three buffers by at most
0.4 um, and the fill was placed again (67,702 cells).

The detailed route reached zero violations after its fourth iteration::

  [INFO DRT-0199]   Number of violations = 300.
  [INFO DRT-0199]   Number of violations = 219.
  [INFO DRT-0199]   Number of violations = 217.
  [INFO DRT-0199]   Number of violations = 0.

Sign-off timing and routing
---------------------------

The sign-off command printed ``SIGNOFF PARTIAL quercus_utx (not signed off): 9 passed``
with parasitics, electrical, corners, slack, routing, clocks, constrained, exceptions and
sdc all passing. Its figures line read::

  figures: wire_length_um=2.6096e+05 period_ns=0.941 setup_slack_ns=0.031033 hold_slack_ns=0.0105 timed_endpoints=24742 exceptions=16 excepted_endpoints=3198 max_delays_ns=10.941

Slack from ``report.json`` in ps:

======  ======  ==========  ==========
Mode    Corner  Setup       Hold
======  ======  ==========  ==========
func    SS      +31.0       +36.5
func    TT      +170.7      +21.2
func    FF      +235.9      +10.5
shift   SS      +4,128.1    +36.5
shift   TT      +4,247.3    +21.2
shift   FF      +4,312.5    +10.5
======  ======  ==========  ==========

The worst paths are the same as in run ``signoff-6ba34af``, and none starts at a moved
register. From ``report.json``::

  pass hold/func/FF | 0.0105 ns (at least 0), g_slice[4].u_slice.negative[22]$_DFF_P_/QN to u_payload_fifo.fifo1_word[61]$_DFF_P_/SI
  pass opens | 0 of 51132 signal nets open
  pass rules | 0 violations
  pass slew/func/TT | 38.473 ps (at most 60), g_slice[1].u_slice.taps[3]$_SDFF_PN0_/CLK; 0 of 5912 pins over

We also timed the final database with its SPEF using an uncommitted OpenSTA script, with
the test controls free as the stage has them. The worst hold slack from the 27 moved
registers was +17.9 ps at FF and +41.0 ps at SS (``g_slice[0].u_slice.u_rotator_y.saved_q[12]/SI``).
The two buffered endpoints read +29.3 ps (``partial_carry[2][0]``) and +24.9 ps
(``phase_stage[0]``) at FF.

Against the signed-off run
--------------------------

===================================  ===================  ===================
Figure                               ``signoff-6ba34af``  ``eco-exercise``
===================================  ===================  ===================
reach                                60 um                17 um
registers moved                      0                    27
hold buffers                         0                    3
placed cells                         51,233               51,236
cell area                            7,477.2 um2          7,477.4 um2
router violations at the end         0                    0
wire, vias                           261,129 um, 479,618  260,962 um, 479,783
setup at SS, TT, FF (func)           +30.9, +172.8,       +31.0, +170.7,
                                     +234.6 ps            +235.9 ps
hold at SS, TT, FF (both modes)      +35.6, +21.4,        +36.5, +21.2,
                                     +10.8 ps             +10.5 ps
clock-pin slew at TT, worst          30.0 ps              38.5 ps
``clk_core`` port registers at SS    20.0 ps              20.1 ps
routing check                        pass                 pass
===================================  ===================  ===================

Notes
-----

* Twelve ``g_slice[1].u_slice.taps`` registers moved to the same leaf
  (``clknet_3_5__leaf_g_slice[1].u_slice.bank_clk``), which grew from 6 to 18 sinks and
  brought each of them only about 5 um nearer. The worst clock-pin slew at TT rose from
  30.0 to 38.5 ps on one of them. The stage compares the fanout limit with the sinks that
  a leaf had before the moves, so a group of moves can exceed it.
* The stamps of a copied build folder name the original folder, so in the copy every stage
  from the floorplan on first read as changed. We rewrote the folder name in the copy's
  stamps, keeping their dates, and ``make route`` then ran nothing.
* The ECO route writes no report for each iteration, so the types of the 300, 219 and 217
  violations are not known.

Not run
-------

* The other sign-off checks, among them DRC and LVS on the new GDS, IR drop, power,
  gate-level simulation and equivalence, were not run on this database.
* The timing views (``6_final_*.lib``) were not built.
* Since no path from a moved register missed hold before the repair, this run shows that
  the buffers are inserted, legalized and routed cleanly and that timing holds after
  extraction. It does not show the repair recovering a violation.
