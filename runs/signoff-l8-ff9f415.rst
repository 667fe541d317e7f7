Sign-off of the derivative from a clean checkout, commit ff9f415
=================================================================

A clean clone of commit ff9f415 with an empty build folder ran both levels side by side,
the derivative recorded, detailed routing on 8 threads and every other stage on 4::

  make signoff SIGNOFF_RECORD=quercus_utx_l8

The clone stood outside the project's home, where the sign-off command found no locked
copy to compare, so its first pass ran every check but ``lock``, which it reported as
not applicable. With the locked copy reachable, the same command
ran again in the same clone: every flow stage was up to date by its content stamp, and
the sign-off run and the project's checks ran again in full. Both passes gave the same
figures, and both wrote the same rows to ``runs/signoff.csv``. The lines below are from
the second pass::

  SIGNOFF PASS quercus_utx: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS quercus_utx_l8: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable to the derivative because that run wrote its rows. The
pending list was empty, and the derivative's limits held the outline goal (die area
20,477 to 20,478 um2). The release's sign-off compared its figures with its record
(``PASS record 19 of 19``), and its synthesized netlist kept the checksum
``18b20dacaf92a0de5550cfd23e1d4155``.

The flow
--------

The derivative's flow is that of run ``route-l8`` with the two fixes of commit de8c415
(scan enable buffers named apart from their nets, a 22 ps hold margin). Its placement is
that of run ``place-l8-flanks``, with the same cell count and slack.

=================  ========  ==========================================================
Stage              Time (s)  Result
=================  ========  ==========================================================
synthesis          47        61,612 cells
floorplan, scan    12
global placement   668       slice regions, channel blockage aside
placement          50        65,073 cells, 58.0%
clock tree         291       setup +9.7 ps at SS, hold +49.3 (SS) and +22.0 ps (FF);
                             2,112 hold buffers, then 4
global route       224       no overflow; setup +14.2 ps, hold +52.1 and +22.0 ps;
                             61 hold buffers
detailed route     2,246     violations 11,022, 1,205, 473, 10, 3, 3, 0
ECO                22        no register moved, no hold buffer
final, GDS         116       setup +23.0 ps at SS, hold +44.2 and +10.1 ps
=================  ========  ==========================================================

The ECO stage found no clock sink beyond its reach, so its hold repair recovered
nothing here either.

Figures
-------

From the sign-off run (its figures line and ``report.json``) and the project's checks on
the same database.

======================================  ==========================================================
Figure                                  Value
======================================  ==========================================================
setup at SS, ``func``                   +24.7 ps, ``u_utx.u_nco.received[13]`` to
                                        ``u_utx.u_nco.frequency_shadow[23]``
setup at TT and FF                      +155.7 and +209.5 ps
hold at SS, both modes                  +37.9 ps
hold at FF, both modes                  +10.1 ps, ``u_utx.acc_wdata[3]`` to the macro
                                        ``u_pattern_x`` (an SRAM path, an estimate); the
                                        first register path ``scan_in[4]`` to
                                        ``g_slice[2].u_slice.products[22]``, +10.2 ps
port registers from the mean arrival    31.1 ps (limit 47.05)
clock-pin slew                          32.2 ps (limit 60)
static drop, VDD                        1.45%, 10.2 mV, at ``u_utx.u_framer.input_grant[16]``
                                        in the spine (107.6, 69.9) um
static drop, VSS                        1.51%, 10.5 mV, at ``clkbuf_0_clk_core`` (135.3,
                                        26.5) um, under the macro channel
power at TT, ``workload`` run           49.19 mW: macros 24.96 (estimate), internal 29.97,
                                        switching 8.55, leakage 0.66, clock network 5.30
placed cells                            66,771 (757 in the clock tree); 143,225 instances
                                        with tap, fill and decap cells
cell area and utilization               9,597.8 um2 of standard cells, 60.1% of the core
                                        with the macros' 2,194.5 um2
die area                                20,477.6 um2, 286.20 x 71.55 um
wire length                             355,806 um on M2 to M7
SLVT share                              191 of 143,225 instances, 0.13% (limit 25%);
                                        84 of the 66,771 placed cells
DRC                                     0 counted; 47 of the die's 232 windows; 24,900
                                        markers in 18 stock rules not judged
LVS                                     0 shorts, 0 opens of 66,609 nets, 454 port labels
scan chains                             16 of 16 through the final netlist, 7,247 flops
                                        (15 of 477 on ``clk_core``, one of 92 on
                                        ``clk_cfg``)
slice registers inside their column     100% for each of the 8 slices
======================================  ==========================================================

Clocks
~~~~~~

``make clock-figures`` on the final database with its SPEF, one corner a session,
without OCV derates and with no driving cell on the clock ports:

============  ======  =========  =====  ========  =========  ========  =========
Clock         Corner  Sinks      Count  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
============  ======  =========  =====  ========  =========  ========  =========
``clk_core``  SS      registers  7,157  274.3     287.7      336.0     61.7
``clk_core``  SS      macros     5      296.0     315.0      327.9     32.0
``clk_core``  TT      registers  7,157  203.7     215.8      249.1     45.5
``clk_core``  TT      macros     5      223.3     242.8      255.9     32.6
``clk_core``  FF      registers  7,157  162.9     174.6      203.8     41.0
``clk_core``  FF      macros     5      182.4     202.0      215.3     32.9
``clk_cfg``   SS      registers  94     58.8      59.9       61.1      2.2
``clk_cfg``   TT      registers  94     44.3      45.3       46.4      2.1
``clk_cfg``   FF      registers  94     35.9      37.0       38.0      2.1
============  ======  =========  =====  ========  =========  ========  =========

The macro figures rest on the SRAMs' typical view and are estimates.

Static drop by unit
~~~~~~~~~~~~~~~~~~~

``make ir-map`` on the node voltages of the sign-off run, in % of 0.7 V:

=======================  ======  ========  ==========  =========  ==========  =========
Unit                     Cells   Power mW  VDD mean %  VDD max %  VSS mean %  VSS max %
=======================  ======  ========  ==========  =========  ==========  =========
spine                    12,112  4.743     0.357       1.451      0.288       1.483
slices 0 to 7, each      6,703   2.378     0.259       0.525      0.200       0.378
                         to      to        to          to         to          to
                         6,908   2.518     0.362       1.263      0.286       1.507
macro ``u_ramp``         1       2.988     1.399       1.399      1.035       1.035
macro ``u_pattern_y``    1       2.989     1.293       1.293      1.112       1.112
rotator registers        1,632   2.070     0.262       0.466      0.246       0.415
coefficient registers    640     0.003     0.376       0.669      0.212       0.363
=======================  ======  ========  ==========  =========  ==========  =========

The map gives the worst VSS node to slice 7: ``clkbuf_0_clk_core``, the clock tree's
root buffer, stands in the spine under the macro channel, but a cell without a unit in
its name takes the unit of a named cell through its nets, and the root buffer's nets
reach every slice. The unit borders of the map are approximate for that reason.

.. image:: ir-drop-l8-ff9f415.png
   :width: 100%

Layout
------

.. image:: signoff-l8-ff9f415.png
   :width: 100%

The routed database, from the flow's final report (``6_final_small.png``). The picture
of the cells by unit, drawn by ``make unit-picture`` from the same database, is
``doc/quercus_utx_l8_units.png``; the drop map above is drawn by ``make ir-map``.

Not run
-------

* The DRC deck ran on 47 of the die's 232 windows in this run; further draws are in run
  ``drc-draws``.
* The ECO stage's hold repair moved nothing, so it has still not been seen to recover a
  real hold miss.
* The fakeram macros have no layout and a typical view alone: SRAM timing at SS and FF,
  DRC and LVS inside them, and their power are estimates or not checked, as for the
  release.
