Placement at 6 lanes
====================

The first runs of the whole flow from synthesis to the placed database, at 941 ps, on
the 6-lane RTL. The last row is the run ``make ci-place`` at commit b3c664c, whose
figures the README quotes.

.. image:: place-6lanes.png
   :width: 100%

Runs
----

=====  ===========  =====================================  =================================================
Run    Netlist      Result                                 Cause and fix
=====  ===========  =====================================  =================================================
1      55,283       floorplan stopped: no ``u_pattern_x``   The macro query matched the wrapper's own name.
                                                           It now matches the wrapper instance anywhere in
                                                           the path. The slice count comes from the DAC
                                                           port's width (6 slices, 3 on each side).
2      55,283       repair stuck for 20 minutes at         Synthesis alone was already 363 ps short, with the
                    WNS -473 ps, TNS -212 ns; stopped      framer's owed-word sum at 34 levels. The RTL was
                                                           restructured (filter carry-save rows, Booth digits
                                                           in the rotator, registered NCO lane phases, the
                                                           FIFO balance), which also cut the cells to 46,668.
3      46,668       repair reached 0, then DPL-0036 on     The FEC pins lie over the macro channel, which has
                    19 port buffers                        no rows, so their buffers move about 45 um. The
                                                           legalizer's reach is now 60 um.
4      46,668       WNS -10.2 ps, TNS -168 ps, 5,420       ``scan_en`` was under case analysis, so repair
                    slew misses, all on ``scan_en``        skipped its 5,389 loads (76 ns slew). The flow
                                                           leaves it free; the sign-off modes still hold it.
5      46,668       WNS +1.1 ps, TNS 0; 10,022 supply      Cells added by placement and repair had no supply
                    pins open (``check-place``)            connection. Every stage runs ``global_connect``.
6      46,743       WNS +0.3 ps, TNS 0, every check of     (``make ci-place`` at b3c664c)
                    ``ci-place`` passes
=====  ===========  =====================================  =================================================

Figures of run 6
----------------

Setup is at SS with OCV derates (5%, 10% on the macros), 28 ps uncertainty, scan flops
and clock gates in, and ideal clocks.

==============================  =====================
Figure                          Value
==============================  =====================
cells after synthesis           46,743
die                             255.96 x 63.99 um
core                            253.80 x 61.83 um
utilization at the floorplan    54.09%
placed cells                    50,478
placed utilization              58.67%
RVT, LVT, SLVT cells            96.8%, 2.6%, 0.6%
scan flops                      5,389 in 16 chains
setup WNS, TNS                  +0.3 ps, 0
global-route estimate           0 overflow, 21% of the tracks (run 5, scratch)
==============================  =====================

The groups nearest the limit, from the run 5 report (slack of the worst path and the
number of endpoints within 60 ps):

::

  from             to               endpoints  wns_ps levels
  slice.filter     slice                  212     1.1     20
  slice            slice                   23     1.4     16
  framer           framer.pattern_y         2     2.2     20
  framer           framer                  87     3.3     21
  slice            slice.filter           216     5.0     16
  nco              nco                      8     7.4     20

In the ``slice -> slice.filter`` group a register of slice 0 feeds slice 4, about
120 um away: flat synthesis merged equal registers of different slices. This and the
adder structure that ABC chose at a 941 ps target are the next timing work, since the
clock tree takes about 80 ps more at SS.

Not checked here: hold, which needs the clock tree, and the routed parasitics.
