Timing margin at placement
==========================

The design of run ``place-6lanes`` met 941 ps at placement with 549 endpoints within
50 ps, and a trial clock tree and global route on it read WNS -78 ps before repair. We
looked for the causes in the placed paths and changed the synthesis and the RTL. Every
row is ``make place`` at SS with OCV, uncertainty and scan flops, and ideal clocks. The
last row is commit 514dcfd.

.. image:: place-margin.png
   :width: 100%

Causes and fixes
----------------

* ABC's default script ran ``dc2``, which rebuilt the 14- to 24-bit adds as ripple
  chains (a 14-bit add 15 levels deep instead of 10). Its delay target changed only the
  cell sizes: 941 and 720 ps gave the same 41,102 gates. The script now maps from
  delay-aware choices (``&st; &dch; &nf``) at a target derived from the period: 941 ps
  less 28 of uncertainty, 100 of clock-to-Q, 45 of setup, 70 for the wires and buffers
  of placement and 50 of margin, which is 648 ps.
* The symbol window and the active taps were one bank in the spine, and each of 80 tap
  flops fed the filters of three slices, up to 120 um away. Each slice now keeps its own
  copy, loaded from the broadcast, and synthesis keeps the slice boundary through ABC.
* Late control signals: ``fec_valid`` into the FIFO's beat slots, the burst start into
  the NCO offsets, and the ramp-memory enables are now resolved ahead of their selects.
* Placement repair now aims at 50 ps of setup margin, for the clock tree and routing.

Runs
----

=======================================  ======  =========  ======  =====  ===========  =====
Run                                      Cells   Area um2   WNS ps  TNS    within 50 ps SLVT
=======================================  ======  =========  ======  =====  ===========  =====
``place-6lanes`` (b3c664c)               50,478  7,013.0    +0.3    0      549          329
ABC script and per-slice banks, 718 ps   50,034  7,173.1    +2.6    0      74           4
and the late control signals             50,381  7,216.5    +17.8   0      -            1
and the 648 ps target                    50,331  7,208.0    +19.0   0      13           18
flat slices (not kept)                   48,047  7,085.1    +5.6    0      17           0
and the 50 ps repair margin (514dcfd)    50,335  7,208.3    +56.4   0      -            0
=======================================  ======  =========  ======  =====  ===========  =====

Before timing repair, after global placement, the change reads WNS -194.7 to -6.8 ps
and TNS -17.3 ns to -6.8 ps.

The cell area at synthesis grew 5.4%, so the floorplan, which sizes the outline from it
at 54% utilization, grew from 255.96 by 63.99 um to 261.36 by 65.34 um.

Not checked here: hold and routed timing, which follow the clock tree.
