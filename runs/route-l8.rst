First full pass of the derivative
================================

The flow of commit b953466 (run :doc:`place-l8-flanks`) taken on from its global route
through detailed route, the ECO stage, fill and GDS, and the sign-off run on the result.
Detailed routing on 8 threads, every other stage on 4::

  make gds DESIGN=quercus_utx_l8
  make signoff DESIGN=quercus_utx_l8

Flow
----

The detailed router took 5,197 s (87 minutes, 19.4 GB at its peak) and ended clean::

  [INFO DRT-0199]   Number of violations = 10911.     (initial route)
  [INFO DRT-0199]   Number of violations = 1038.
  [INFO DRT-0199]   Number of violations = 566.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.

The ECO stage moved no register (``eco_moves 0``). The flow's own figures on the final
database: setup +2.1 ps at SS (the input path ``fec_data[3]`` to
``u_payload_fifo.hold_word[51]``), hold +40.1 ps at SS and +7.0 ps at FF, 65,453 cells,
9,500.8 um2 of cells, 59.6% utilization, 73 SLVT cells (0.1%).

Sign-off
--------

``signoff run signoff/quercus_utx_l8.toml`` gave ``SIGNOFF FAIL``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  ERROR rtl          0 of 1 items passed, 18 s
  ERROR structure    0 of 1 items passed, 18 s
  ERROR crossings    0 of 1 items passed, 18 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 51 s
  PASS  grid         7 of 7 items passed, 65 s
  ERROR equiv        0 of 1 items passed, 66 s
  PASS  size         2 of 2 items passed, 67 s
  PASS  design       14 of 14 items passed, 81 s
  PASS  bench        13 of 13 items passed, 119 s
  PASS  coverage     3 of 3 items passed, 128 s
  PASS  macros       15 of 15 items passed, 128 s
  ERROR power        0 of 1 items passed, 262 s
  ERROR ir           0 of 1 items passed, 262 s
  PASS  lvs          7 of 7 items passed, 392 s
  FAIL  parasitics   0 of 3 items passed, 409 s
  PASS  electrical   13 of 13 items passed, 409 s
  PASS  corners      11 of 11 items passed, 411 s
  FAIL  slack        40 of 42 items passed, 412 s
  ERROR gatesim      9 of 10 items passed, 969 s
  PASS  drc          3 of 3 items passed, 1114 s
  PASS  routing      6 of 6 items passed, 1124 s
  PASS  clocks       16 of 16 items passed, 1134 s
  PASS  constrained  19 of 19 items passed, 1134 s
  PASS  exceptions   3 of 3 items passed, 1134 s
  PASS  sdc          21 of 21 items passed, 1135 s
  PASS  mutants      2 of 2 items passed, 1156 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s

Two causes account for every failure:

* **A cell named as a net.** Global placement named the scan enable's buffers
  ``scan_en_PART`` after their nets (run ``place-l8-flanks``). The final netlist then
  declares ``scan_en_core`` as a wire and as a cell, and Yosys stops on reading it back
  (``Cannot add cell `\scan_en_core' because a signal with the same name was already
  created``): ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and the
  final netlist's gate-level runs never started. Extraction lost the same nine nets
  (``parasitics``: 9 of 65,273 loaded nets without parasitics). Fix (commit de8c415): the
  buffers are named ``scan_en_buffer_PART``, and the placement check fails on any cell
  named as a net; it failed on this run's placed database (``9 cells named as a net``)
  and passes on the release's.
* **Hold at FF on an input port path.** ``slack`` failed hold in both modes at FF by
  0.255 fs, on ``fec_data[11]`` to ``u_payload_fifo.hold_word[59]``, where the flow read
  +7.0 ps: the repair on the global routes keeps 15 ps of hold, and detailed routing and
  the sign-off's extraction took all of it on this path. Fix (commit de8c415): the derivative's hold margin is 22 ps. This
  also may change setup on the same port paths, which the flow read at +2.1 ps and the
  sign-off at no worse than +34.6 ps (its setup figure for the whole block).

``record`` failed because ``runs/signoff.csv`` has no row of the derivative yet; it gets one
from a run with ``--record``. DRC, LVS, routing, clocks, electrical, corners, the
constraints and the goals passed; the DRC deck ran on 47 of the die's 232 windows.

The sign-off's figures line::

  die_area_um2=20478 core_area_um2=19710 cell_area_um2=9500.8 wire_length_um=3.5348e+05
  period_ns=0.941 setup_slack_ns=0.034569 hold_slack_ns=-0.000255

Picture
-------

.. image:: route-l8.png
   :width: 100%

The routed database of this run, from the flow's final report.

Not run
-------

* The project's own checks (scan and reset simulation, post-route checks, clock figures,
  IR map) did not run on this database: the sign-off's netlist reader stopped on it, and
  the fixes change the flow from global placement on.
* This GDS is superseded by the next run of the fixed flow; its DRC draw is not counted
  among the derivative's DRC draws.
