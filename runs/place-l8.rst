Slice columns and placement of the derivative
=============================================

The derivative ``quercus_utx_l8`` now holds each slice in a column over its DAC pins
(specification, section Slice columns). We took it through floorplan, scan insertion,
global placement, placement, clock tree and global route three times, and read the worst
paths and the global router's congestion report after each. Every stage ran on 4 threads::

  make global-route DESIGN=quercus_utx_l8

===========  ======================================  =======================================
Run          Floorplan and placement                 Outcome
===========  ======================================  =======================================
1            columns from the core's west edge,      clock tree -31.6 ps at SS, frequency
             2 um channels                           input flops far from their pins
2 (7e03463)  5.4 um west end, 1 um channels          clock tree +10.6 ps, global route
                                                     stalled on overflow over the cluster
3            as run 2, coefficient registers held    worse on every figure, not kept
             in the spine in global placement
===========  ======================================  =======================================

Columns and regions
-------------------

Synthesis names the slices' cells under their instance paths, so the flow finds
51,550 of the 61,612 cells in the eight slices. The floorplan keeps the column boxes on
the block. Global placement makes a region and a group of each column with the slice's
cells in it, and removes them after placement. The floorplan check then counts each
slice's registers inside its column. In run 2 every slice had all of its registers
(654 to 667) inside, and all 32 DAC pins under its column.

The global placer reports each region's utilization against its free area, and counts
the 665 um2 of the macro channel, which has no rows, as fixed area in every region. The
columns of run 2 (1,701 um2 in the west) therefore read 94.4% where their real fill is
57%, and the placer raised its target density from 0.62::

  [INFO GPL-0019] Utilization:                    94.452 %
  [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
  [INFO GPL-0110] Timing-driven: new target density: 0.84725565

The columns filled evenly all the same (picture below), so we left it. A column narrower
than 23.7 um would read over 100%.

Run 1: the frequency port
-------------------------

With the columns starting at the core's west edge, every cell outside the slices was kept
to the 1 um strips between the columns and the spine during global placement. Placement
ended at -6.3 ps with ideal clocks, and after the clock tree the frequency port missed at
-31.6 ps at SS (flow figure). The ``u_nco.received`` flops that capture
``freq_word`` stood in the channels at x = 54 and 81 um and in the spine at 169 um, up to
170 um from their pins at the west end of the north half::

  freq_valid -> u_utx.u_nco.received[14]$_SDFFE_PN0P_/D   -8.9 ps (SS, placement parasitics)

The specification puts the configuration domain and the frequency input flops at the
west end beside their pins. Run 2 therefore starts the west columns 5.4 um from the core
edge and narrows the channels to 1 um.

Run 2: congestion over the cluster
----------------------------------

===============================  ==================  ==================
Figure                           Run 1               Run 2
===============================  ==================  ==================
placed cells                     64,299              65,136
WNS at placement, ideal clocks   -6.3 ps             +8.1 ps
setup WNS after the tree (SS)    -31.6 ps            +10.6 ps
hold WNS after the tree (SS/FF)  +29.9 / +15.0 ps    +19.6 / +15.1 ps
``clk_core`` insertion (SS)      360 to 416 ps       389 to 457 ps
port registers from the mean     34.5 ps             21.4 ps
===============================  ==================  ==================

Global routing of run 2 was still in its 20th extra congestion iteration after 14 minutes,
at about 40 s an iteration against three for the release, and we stopped it. A separate
route of the same database with three iterations and congestion allowed gave::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              332697        176477           53.04%             4 /  0 / 380
  M4              489931        266051           54.30%             5 /  0 / 1041
  M6              380240        126404           33.24%             5 /  0 / 1943
  Total          2649301        933540           35.24%            17 /  3 / 3394

Nearly all of the overflow was horizontal, and 2,994 of its 3,394 tracks lay between
x = 110 and 140 um, over ``u_pattern_x`` and ``u_fifo0``, where the macros' obstructions
leave M6 as the only east-west layer. We traced the nets of the overflowing cells back
through their buffers. Most ended at a ``shadow_coef`` register. The 160 coefficient
registers, which feed every slice's filter, had followed their write data
(``acc_wdata``) to the register port, and stood at the west end (median x = 4 um). Their
nets to slices 4 to 7 crossed the die over the cluster.

Run 3: coefficient registers in the spine
-----------------------------------------

Run 3 placed the 160 coefficient registers in a block of ten columns in the middle of the
spine (x = 130 to 156 um, y = 13.5 um up) and held them there during global placement.
They stayed (median x = 145 um), but every other figure got worse:

===============================  ==================  ==================
Figure                           Run 2               Run 3
===============================  ==================  ==================
WNS at placement, ideal clocks   +8.1 ps             -69.1 ps
setup WNS after the tree (SS)    +10.6 ps            -36.8 ps
port registers from the mean     21.4 ps             44.0 ps
overflow, 3 iterations           3,394               5,122
===============================  ==================  ==================

The worst paths at placement ran from ``u_payload_fifo.balance`` to the framer, 22 to
24 levels inside the spine, which the block now crowded. The overflow moved rather than
fell: 2,210 tracks now lay at x = 150 to 160 um over ``u_fifo1`` and 1,722 at 130 to
140 um, and M6 alone carried 2,831. The full global route was still in its 58th extra
iteration after 100 minutes and we stopped it. The committed flow is that of run 2.

Reading
-------

The layout does not yet route. Both runs keep every cell outside the slices to the
spine, the 1 um channels and the west end during global placement, so the spine is
packed and the nets between the two halves and the west end run east-west through the
spine and over the cluster, whose macros leave M6 as the only horizontal layer above
them. The placer's target density is one figure for the whole die, so the raise from 0.62
to 0.85 that the regions' utilization reading caused (run 2) packed the spine as densely
as the columns. We have not separated this from the routes of the broadcasts. The next
steps are to measure the horizontal demand across the cluster by net class
(coefficients, phases, symbols, register port, payload), and to try a second, incremental
global placement at 0.62 without the regions after the first, before another full run. Detailed routing was not started.

Picture
-------

.. image:: place-l8.png
   :width: 100%

The picture is the placed database of run 2, drawn by ``make unit-picture`` with every
standard cell in the colour of its unit.

Not run
-------

* No detailed route, ECO, GDS or sign-off run of the derivative.
* The floorplan check and its selftest ran on the placed databases of runs 1 and 2
  (every slice 100% of its registers inside its column, 32 of 32 DAC pins under it), and
  its selftest ``slice_column`` failed as it must on the database of run 1. The other place checks, the early sign-off
  and the scan simulation were not run on these databases.
