IR drop map of run signoff-7a203b4
==================================

``make ir-map``, run by ``make signoff`` in the clean checkout, read the node voltages
that the sign-off run ``signoff-7a203b4`` wrote
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` under ``build/signoff/quercus_utx``, one
node for each of the 120,637 instances) and the run's power of each instance
(``power/instances.tsv``). The units come from the final database of the same run
(``6_final.odb``, with the checksum that the run's report lists). The script stops if a
voltage file does not cover exactly the instances of that database. The map was first
drawn from the files of run ``signoff-6ba34af``, and every figure below is the same in
both runs, since the clean checkout rebuilt the same database.

.. image:: ir-drop-7a203b4.png
   :width: 100%

The map shows the largest drop of any node in each 1 um bin, the five macros filled with
the drop at their own node, the unit regions as black outlines, and the named rotator and
coefficient registers as dots. The worst node of each rail is starred.

What the analysis is
--------------------

The sign-off command's IR check is static. Its OpenROAD script sets the power of every
instance from the ``workload`` run at TT, adds the configuration's 2 mW to each macro,
feeds each net over its 12 M9 pin shapes and solves the grid once. From its VDD log::

  Total power      : 4.60e-02 W
  Supply voltage   : 7.00e-01 V
  Worstcase IR drop: 9.83e-03 V
  Percentage drop  : 1.40 %

The 46.0 mW are 36.0 mW of cells and macros from the power report plus the 5 x 2 mW. A
static analysis solves the grid for the average current, without the switching activity
in time, so the map is not a dynamic drop ("Fast IR Drop Estimation with Machine
Learning", Section 1 and Section 2.1.1). Peaks from the six rotators switching in the
same clock edge are not covered by it.

Where the drop is
-----------------

We found the worst node of both rails at a macro, not in the datapath:

* VDD 1.405% (9.83 mV) at ``u_ramp`` (132.08, 11.76 um), in the spine below the channel;
* VSS 1.222% (8.56 mV) at ``u_pattern_y`` (159.26, 43.01 um), east end of the cluster;
* the worst standard cell is 1.02% on both rails, a spine cell by the north edge at
  (95.1, 63.5 um), beside ``u_pattern_x``.

The voltage file has one node per instance, so each macro draws its whole 5.0 mW at one
node. Each of the five is a point load larger than any slice's 2.6 to 2.9 mW of cells, and
the cells next to the cluster share its drop. All 158 cells above 0.7% on VDD lie between
x = 88 and 174 um, beside or below the cluster, and so do 645 of the 665 on VSS. The drop
follows the current drawn in a region and the resistance of the grid to it ("Fast IR
Drop Estimation with Machine Learning", Section 2.1.4 and Section 3.2), and here the
largest currents are the macros' point loads.

The slices stay well inside the limit. Their mean drop is 0.23% to 0.35%, and the highest
cell of each slice lies beside the cluster (x = 95 um or 154 to 170 um). The rotator
registers average 0.27%, the same as their slices. The coefficient registers average
0.34%, because many lie in the spine near the cluster, but they draw almost no power in
this workload, since the taps are loaded once and then held. So neither the broadcast
coefficients nor the rotators form a static hotspot. Section 3.3 of the same review
describes high-toggle clusters as hotspots of dynamic drop, which this run does not
measure.

=======================  ======  ========  ========  ========  ========  ========
Unit                     Cells   Power     VDD mean  VDD max   VSS mean  VSS max
                                 (mW)      (%)       (%)       (%)       (%)
=======================  ======  ========  ========  ========  ========  ========
spine                    11,296  4.63      0.351     1.024     0.364     1.024
slice 0                  6,943   2.86      0.236     0.721     0.228     0.885
slice 1                  6,728   2.76      0.289     0.671     0.257     0.578
slice 2                  6,619   2.70      0.309     0.681     0.288     0.757
slice 3                  7,140   2.85      0.274     0.644     0.264     0.753
slice 4                  6,222   2.64      0.334     0.915     0.346     0.978
slice 5                  6,245   2.60      0.285     0.634     0.327     0.776
``u_fifo0``              macro   3.00      0.862               0.897
``u_fifo1``              macro   3.00      0.879               0.921
``u_pattern_x``          macro   2.99      0.931               1.043
``u_pattern_y``          macro   2.99      1.176               1.222
``u_ramp``               macro   2.99      1.405               1.026
rotator registers        1,224   1.73      0.269     0.456     0.266     0.467
coefficient registers    640     0.003     0.345     0.592     0.343     0.592
=======================  ======  ========  ========  ========  ========  ========

Power is the power report's, so the macros' figures leave out the 2 mW that the IR run
adds to each. The limit is 3% per rail.

How the units are found
-----------------------

Only registers and a few named instances keep their hierarchical name in the flat
netlist (6,390 of 51,233 cells). Every other cell takes the unit of the nearest named
cell through nets of at most 24 pins, so that clocks, resets and the coefficient
broadcast do not carry a unit across the block. This gives 40 cells no unit, all of them
repair buffers on shared nets. Cells at the border of two units can be given to either,
so the outlines are drawn from the unit that holds the most cell area in each 3 um bin.

The unit picture shows that placement did not keep each slice in one column. Slices 0, 1,
2 and 4 each lie in two patches, and part of slice 1 lies under the macro cluster.

Not checked
-----------

* No dynamic or vector-based drop was run, and the current files were not judged for
  electromigration.
* The macro power rests on typical-only fakeram Liberty plus the configuration's 2 mW,
  so the macro figures are estimates.
* The register names mark only the rotator and coefficient registers, not the logic
  between them.

``make ir-map-selftest`` damaged four copies of the VDD file, and the map stopped on each
with its own message::

  truncated: ... VDD.voltage.csv: rows for 59999 of the database's 120637 instances
  garbled: ... VDD.voltage.csv line 1000: cannot parse 'FILLER_229_1308,VDD,M1,71.7390,62.9100,0.69x'
  column: ... VDD.voltage.csv: no column Voltage
  empty: ... VDD.voltage.csv: empty file
