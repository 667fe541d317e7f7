Spine flanks and the nets across the cluster
============================================

Run 2 of :doc:`place-l8` placed the derivative at +8.1 ps but did not route globally:
3,394 tracks of horizontal overflow after three iterations, nearly all over the cluster,
whose macros leave M6 as the only east-west layer above them. This run measured what
crosses the cluster, fixed each class of net at its cause, and reached global route with no
overflow. Flow of commit b953466, every stage on 4 threads::

  make global-route DESIGN=quercus_utx_l8

What crosses the cluster
------------------------

A probe script read run 2's placed database and counted, at vertical cut lines over the
cluster, every signal net whose pins lie on both sides of the line (a lower bound of one
track a net), grouped by what the net carries. The line at x = 143 um runs through the macro
channel, those at 125 and 160 um over the FIFO macros:

===================================  ==========  ==========  ==========
Nets across the cut (run 2)          x = 125     x = 143     x = 160
===================================  ==========  ==========  ==========
scan enable tree                     165         164         160
scan chain links                     189         200         136
coefficient registers                168         167         167
everything else                      892         976         832
total                                1,414       1,507       1,295
===================================  ==========  ==========  ==========

The global router's capacity across the cluster is about 1,450 tracks (47 gcell rows of
about 20 tracks under the cluster, 74 rows of 6 to 7 tracks of M6 over it). Four causes
stood out:

* The scan enable, one net of 7,247 loads, was buffered by repair alone, and its tree's nets
  spanned the die: buffers at x = 143 and 83 um drove slice 4's flops at x = 190 um.
* The scan stitch walked the flops outside the columns in 2 um strips of rows. The spine is
  70 um wide and 26 um tall, so each strip ran across the whole spine, and with them the
  chains crossed the middle of the cluster about 170 times.
* The placer found each column about 94% full where it was 57%, and raised the columns' target
  density to 0.87 to 0.95. The 665 um2 that it counted in every region was the soft blockage
  over the macro channel: with the blockage taken away before the placer starts, each column
  reads 57.5% (probe of the placer's initialization, same database). Placement blockages are
  counted as fixed area inside every region.
* The top level stood at 68% of its free area, and the spine's cells filled the 1 um
  channels all over the die: a register of the register block stood at x = 231 um, and a
  combinational cell of the spine at x = 204 um, with nets back to the spine.

Fixes
-----

All four are in the derivative's flow only; the release has no columns, and its
``3_global.odb`` keeps its checksum (09069af0).

* The floorplan gives the spine a 10 um flank of full core height on either side of the
  cluster's halo. The columns narrow to 22.02 um in the west and 23.31 um in the east.
* Global placement sets the placement blockages aside and puts them back afterwards; the
  channel has no rows, so nothing is placed there either way.
* Before global placement, the scan enable is split into nine parts, one buffer for each
  slice (in the slice's region) and one for the rest of the core. The first try split it by
  location after placement and stopped: the timing-driven iterations had buffered the enable
  already. The second stopped with ``GPL-0305`` (the placer diverged): the buffers that the
  timing-driven iterations keep join no region, and those among a slice's cells are held in
  the column by the top level's density. With regions, the iterations now keep no change
  (``-keep_resize_below_overflow 0``), and repair follows placement as before.
* The scan walk takes the flops between two columns (west end, channels, spine with its
  flanks) in 2 um upright strips, west to east, so that it crosses the spine once.

Outcome
-------

The same count on this run's placed database:

===================================  ==========  ==========  ==========
Nets across the cut (this run)       x = 125     x = 143     x = 160
===================================  ==========  ==========  ==========
scan enable tree                     5           7           7
scan chain links                     75          100         39
coefficient registers                160         160         160
everything else                      488         448         481
total                                728         715         687
===================================  ==========  ==========  ==========

The placer's own lines::

  [INFO GPL-0019] Utilization:                    43.601 %     (top level)
  [INFO GPL-0019] Utilization:                    63.989 %     (slice_0)
  [INFO GPL-0110] Timing-driven: new target density: 0.64       (slice_0)

and the global router's::

  [INFO GRT-0102] Start extra iteration 5/100
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4              489931        127484           26.02%             0 /  0 /  0
  M6              380240         49838           13.11%             0 /  0 /  0
  Total          2649243        612473           23.12%             0 /  0 /  0

===============================  ==================  ==================
Figure                           Run 2 (place-l8)    This run
===============================  ==================  ==================
placed cells                     65,136              65,073
WNS at placement, ideal clocks   +8.1 ps             +51.1 ps
setup WNS after the tree (SS)    +10.6 ps            +10.9 ps
hold WNS after the tree (SS/FF)  +19.6 / +15.1 ps    +31.9 / +15.0 ps
``clk_core`` insertion (SS)      389 to 457 ps       381 to 445 ps
port registers from the mean     21.4 ps             25.1 ps
global route overflow            3,394 (3 iter.)     0 after 5 iterations
setup WNS on global routes (SS)  -                   -17.5 ps before repair, +10.2 after
hold WNS on global routes        -                   +32.1 (SS) / +15.0 ps (FF)
cell area after global route     -                   9,500.8 um2 (59.6%)
===============================  ==================  ==================

Global placement took 1,016 s (590 s in run 2) while the release's placement ran beside it.
Every slice kept all of its registers in its column and its 32 DAC pins under it
(``check_floorplan.tcl`` on the placed database, 0 failures), and all 16 chains passed its
chain checks. The coefficient registers' 160 nets are the largest single class still
crossing; they were left, since the cut now holds about half its capacity.

Picture
-------

.. image:: place-l8-flanks.png
   :width: 100%

The placed database of this run, drawn by ``make unit-picture``. The spine's cells fill the
west flank and the core under the cluster; the east flank stays nearly empty.

Not run
-------

* The cut counts come from a probe script run by hand, not from a flow stage.
* The release's ``3_place.odb`` was not rebuilt after these changes; its ``3_global.odb``
  was, with the same checksum, and placement reads only that.
