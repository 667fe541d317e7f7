Hold and power baseline of the derivative for revision B
========================================================

Revision B sets its hold repair margins from the measured difference between the stage
estimates and sign-off's extraction, and picks its power levers from the workload's power by
unit and cell kind. We measured both on the clean checkout's build of commit bdc303e,
without building or changing any stage. The derivative's ``4_cts.odb`` and ``5_global.odb``
gave the stage slack, and its ``6_final.odb`` with the SPEF that sign-off extracted from it
in the same build gave the extracted slack. The ECO's ``6_final.odb`` with the power report
of run ``signoff-eco1-bdc303e`` gave the power. The figures come from ``make
recovery-baseline`` with ``RECOVERY_LEVEL_BUILD``, ``RECOVERY_SIGNOFF``,
``RECOVERY_ECO_BUILD`` and ``RECOVERY_ECO_SIGNOFF`` pointed at that build's level and
sign-off folders. The run took 4 minutes with ``make -j2``, two sessions of 4 threads at a
time. The scripts are in ``flow/recovery/`` and write their tables and ``baseline.txt`` to
``build/recovery/``.

Method
------

- Stage slack is read as the flow's repair sees it. Both corners share one session, with
  ``read_constraints``, the kit's RC, M5 for clock wires, ``estimate_parasitics -placement``
  at the clock tree or ``-global_routing`` on the saved global routes, and the test controls
  free, so that the scan inputs and the functional inputs are timed at once.
- Extracted slack is read one corner a session with that corner's views, the functional
  constraints for functional endpoints and the shift constraints for scan links. The SPEF is
  read before the constraints and again after them, as sign-off does.
- Each endpoint's worst hold path gives its slack and its startpoint. Every endpoint up to
  1,000 ps is written, so that an endpoint close at one run finds its slack at the other, and
  an endpoint counts when it is below 60 ps at the stage or at sign-off.
- The classes are taken in this order: scan links (the SI pin of a scan flop or a
  ``scan_out`` port), input ports (the path starts at an input port), macro pins (a path end
  on an SRAM pin), flop to flop in a slice (both ends under the same ``u_utx.g_slice[k]``) and
  spine (everything else, the other output ports included).
- The gap is sign-off slack less stage slack, so a negative gap means that sign-off reads
  less hold slack than the stage did.
- The slack before repair is read from ``4_cts.odb`` with every hold buffer taken out in the
  session and its loads returned to its input net. The database is not saved.

Agreement with sign-off
-----------------------

The stage sessions read the flow's own worst hold slack, 49.3 and 22.0 ps at SS and FF on
``4_cts.odb`` and 52.1 and 22.0 ps on ``5_global.odb``. Our worst extracted hold slack
equals the worst slack of sign-off's ``hold.rpt`` at both corners and in both modes, and
the figures of run ``signoff-l8-ff9f415`` (+37.9 ps at SS, +10.1 ps at FF).

======  =====  =============  ======================
Corner  Mode   Measured (ps)  Sign-off hold.rpt (ps)
======  =====  =============  ======================
SS      func   37.93          37.9
SS      shift  37.93          37.9
FF      func   10.07          10.1
FF      shift  10.07          10.1
======  =====  =============  ======================

The first shift-mode sessions read the kit's register views and found only 3,515 endpoints
and 48.4 ps at SS, against sign-off's 15,106 endpoints and 37.9 ps. Sign-off reads its own
copies of the SEQ views, in which the clock gates' CLK to GCLK arcs carry no ``when``
condition. With the kit's views the registers of the slices had no hold paths in shift
mode. ``hold_signoff.tcl`` therefore reads each view that sign-off holds a copy of from
there. The functional worst slack was the same with either view.

Hold gap per class
------------------

Gap at the clock tree stage, ``4_cts.odb`` against sign-off (ps). The last three columns
count the endpoints whose sign-off slack is below 0, 5 and 10 ps.

======  =======================  =========  =====  =====  =======  ====  ===  ===  ====
Corner  Class                    Endpoints  Mean   Min    5th pct  Max   < 0  < 5  < 10
======  =======================  =========  =====  =====  =======  ====  ===  ===  ====
SS      scan links               19         -5.3   -38.5  -36.8    37.5  0    0    0
SS      flop to flop in a slice  0
SS      spine                    6          -6.9   -56.5  -43.1    16.4  0    0    0
SS      input ports              5          -15.0  -36.1  -36.0    -0.6  0    0    0
SS      macro pins               0
FF      scan links               7,239      -0.2   -57.6  -2.1     17.4  0    0    0
FF      flop to flop in a slice  1,174      -0.8   -7.0   -3.0     6.1   0    0    0
FF      spine                    1,374      2.0    -20.3  -1.5     13.0  0    0    0
FF      input ports              143        -9.5   -30.8  -22.0    7.0   0    0    0
FF      macro pins               246        -2.6   -19.6  -10.9    48.8  0    0    0
======  =======================  =========  =====  =====  =======  ====  ===  ===  ====

Gap at the global route stage, ``5_global.odb`` against sign-off (ps).

======  =======================  =========  =====  =====  =======  ====  ===  ===  ====
Corner  Class                    Endpoints  Mean   Min    5th pct  Max   < 0  < 5  < 10
======  =======================  =========  =====  =====  =======  ====  ===  ===  ====
SS      scan links               17         -10.2  -36.0  -34.2    13.9  0    0    0
SS      flop to flop in a slice  0
SS      spine                    5          -3.9   -11.9  -10.6    -0.2  0    0    0
SS      input ports              5          -16.5  -37.3  -37.1    -2.2  0    0    0
SS      macro pins               0
FF      scan links               7,234      -1.1   -29.7  -3.1     10.6  0    0    0
FF      flop to flop in a slice  1,165      -1.5   -9.7   -3.8     2.2   0    0    0
FF      spine                    1,389      0.4    -9.0   -2.9     12.8  0    0    0
FF      input ports              143        -10.1  -26.6  -20.8    0.3   0    0    0
FF      macro pins               239        -7.4   -19.4  -14.2    11.1  0    0    0
======  =======================  =========  =====  =====  =======  ====  ===  ===  ====

No endpoint reads less than 10 ps at sign-off, and every endpoint of both tables matched an
endpoint of the other run. Hold binds at FF alone, because the least extracted slack at SS
is 37.9 ps. Most scan links, slice paths and spine paths keep their slack within a few ps.
The input ports lose 10 ps on average at both stages, and the macro pins lose 7 ps on
average from global route on. The large minimums of the tables belong to endpoints far above
the margin (the scan link with the worst gap, ``g_slice[7].u_slice.taps[42]``, has 117.4 ps
at the clock tree and 59.9 ps at sign-off), so they do not set a margin. The global routes
halve the worst gap of the scan links and of the spine.

The worst extracted hold path of each class at FF:

=======================  ========  =====  ========  ==========================================
Class                    Sign-off  4_cts  5_global  Path
=======================  ========  =====  ========  ==========================================
macro pins               10.1      22.3   24.6      ``u_utx.acc_wdata[3]`` to the ``u_pattern_x``
                                                    SRAM's ``wd_in[3]``
scan links               10.2      31.2   24.6      ``scan_in[4]`` to ``g_slice[2].u_slice``
                                                    ``.products[22]/SI``
input ports              13.4      36.0   34.4      ``freq_word[8]`` to ``u_nco.received[8]``
flop to flop in a slice  20.6      23.6   23.9      ``g_slice[0]``, ``u_rotator_x.saved_i[0]``
                                                    to ``products[0]``
spine                    22.8      26.1   24.7      ``u_framer.active_gain[0]`` to ``gain[0]``
=======================  ========  =====  ========  ==========================================

Hold buffers
------------

The resizer names its hold buffers ``hold<n>``. ``3_place.odb`` holds none, ``4_cts.odb``
2,116 and ``5_global.odb`` 2,177, and all 2,177 are still in ``6_final.odb``. The logs
agree. ``4_cts.log`` reports 2,112 buffers in the first round and 4 in the second, and
``5_global.log`` reports 61. The stated total of 2,173 in run ``signoff-l8-ff9f415`` leaves
out the second round's 4. Every hold buffer is a ``BUFx2_ASAP7_75t_R`` of 0.0729 um2.

========  =======================  =======  ==========
Stage     Class served             Buffers  Area (um2)
========  =======================  =======  ==========
4_cts     scan links               1,581    115.25
4_cts     flop to flop in a slice  1        0.07
4_cts     spine                    14       1.02
4_cts     input ports              197      14.36
4_cts     macro pins               323      23.55
5_global  scan links               54       3.94
5_global  spine                    4        0.29
5_global  macro pins               3        0.22
both      all                      2,177    158.70
========  =======================  =======  ==========

A buffer serves the endpoints in its timing fanout, and it is counted with the class of the
one with the least stage slack. Three quarters of the buffers serve scan links, whose paths
are a flop's output to its neighbour's SI pin.

Margins
-------

The margin matters only where the repair sets the slack. We therefore read each class's gap
on the endpoints that the clock-tree repair had to raise (below 22 ps at a corner without
hold buffers), at the corner where each has the least slack after repair. Before repair
1,564 endpoints were below 22 ps at FF, and the 84 below 22 ps at SS were among them. The
repair's own log found 1,595 endpoints in its first round. The worst gap then fixes a safe
margin, and the 1st percentile a lean one, each with a cushion of 3 ps. Misses are the
raised endpoints whose gap exceeds the lean margin, which the post-route ECO stage must fix.
An endpoint whose slack before repair lies between a new margin and 22 ps needs no buffer,
and the buffers that serve only such endpoints are saved.

=======================  ======  =====  =====  ======  =====  =====  ======  ======  =====  =====
Class                    Raised  Worst  1st    Safe    Left   Saved  Lean    Misses  Left   Saved
                                 gap    pct    margin  alone         margin          alone
=======================  ======  =====  =====  ======  =====  =====  ======  ======  =====  =====
scan links               1,265   -21.0  -6.1   24      0      0      10      4       1,050  1,031
flop to flop in a slice  1       -3.0   -3.0   6       1      1      6       0       1      1
spine                    39      -0.5   -0.3   4       37     2      4       0       37     2
input ports              81      -16.1  -16.0  20      5      6      20      0       5      6
macro pins               178     -15.8  -14.3  19      6      3      18      0       9      5
=======================  ======  =====  =====  ======  =====  =====  ======  ======  =====  =====

The same endpoints read against ``5_global.odb`` give safe and lean margins for the global
route repair of 18 and 11 ps for scan links, 7 for slice paths, 10 for the spine, 26 and 25
for input ports, and 23 and 21 for macro pins.

Power by unit and kind
----------------------

The ECO's workload at TT, from ``power/instances.tsv`` of run ``signoff-eco1-bdc303e``, with
2.0 mW added for each of the five macros as sign-off does. The totals are the run's
49.29 mW and 24.96 mW for the macros. A buffer or inverter is in the clock network when one
of its pins is on a net of type CLOCK, which takes in the tree's dummy loads, and every ICG
is too. Registers are the DFF and SDF cells.

=======================  =====  =====
Kind                     mW     Share
=======================  =====  =====
macros (estimate)        24.96  50.6%
combinational logic      11.05  22.4%
registers                7.82   15.9%
clock network            5.28   10.7%
hold buffers             0.19   0.4%
all                      49.29  100%
=======================  =====  =====

=================  =====  =========  =====  ====  ======  =====
Unit               Clock  Registers  Logic  Hold  Macros  Total
=================  =====  =========  =====  ====  ======  =====
framer             0.07   0.95       0.00   0.00  14.97   15.99
payload_fifo       0.05   0.38       0.00   0.00  9.99    10.42
nco                0.00   0.29       0.00   0.00  0.00    0.29
regs               0.01   0.13       0.00   0.00  0.00    0.13
cdc                0.00   0.07       0.00   0.00  0.00    0.07
slice 0            0.00   0.72       1.31   0.00  0.00    2.03
slice 1            0.00   0.72       1.30   0.00  0.00    2.03
slice 2            0.00   0.72       1.31   0.00  0.00    2.03
slice 3            0.00   0.72       1.31   0.00  0.00    2.02
slice 4            0.00   0.71       1.29   0.00  0.00    2.00
slice 5            0.00   0.71       1.30   0.00  0.00    2.01
slice 6            0.00   0.71       1.29   0.00  0.00    2.00
slice 7            0.00   0.70       1.29   0.00  0.00    2.00
top                5.14   0.30       0.65   0.19  0.00    6.27
=================  =====  =========  =====  ====  ======  =====

Only the slices keep the instance paths of their combinational cells. The gates of the
framer, the NCO, the FIFO, the register port and the crossings are named by synthesis alone
and count with ``top``, as do the clock tree's and the repair's cells. The reset
synchronizers take less than 0.01 mW and are left out. Within the clock network, the tree's
752 buffers (all ``BUFx12``, the 25 delay buffers among them) take 5.00 mW, and the 496 leaf
buffers 3.86 mW of that. The five SRAM leaf buffers take 0.12 mW, the 491 dummy loads 0.14
mW and the 39 ICGs 0.02 mW. Among the combinational cells, those of drive 2 and more (36,961
cells) take 9.43 mW.

Levers
------

- Hold margins by class. The lean margins at the clock tree (10 ps for scan links, 6 for
  slice paths, 4 for the spine, 20 for input ports and 18 for macro pins) leave 1,102
  raised endpoints alone and save about 1,045 of the 2,116 buffers, with 4 scan links
  expected to miss for the post-route ECO stage. That count covers only the buffers whose
  endpoints need none, so the saving is a lower bound. The safe margins save about 12
  buffers, because the worst scan link already uses most of the 22 ps. At global route the
  input ports need 25 to 26 ps, more than today's 22 ps, and the macro pins 21 to 23 ps,
  while scan links, slice paths and spine can take 11, 7 and 10 ps. The repair takes one
  margin, so the class margins can be given as extra hold uncertainty on the endpoints of
  the input port and macro classes, in the stage sessions only.
- Fewer hold buffers save area more than power. Half of the buffers is about 79 um2 of the
  111 um2 that the revision's cell area target asks for, but only about 0.1 mW.
- Clock tree built for power. The tree buffers are 10.1% of the power, and the leaf buffers
  alone 7.8%. The revision's target asks for 0.79 mW less than the ECO's 49.29 mW, which a
  quarter of the leaf buffers' power would give. Smaller leaf buffers or larger sink clusters
  can address it, and the port register window and the clock-pin slew limit bound both.
- Downsizing on slack. Combinational logic is 22.4% of the power, and its cells of drive 2
  and more are 19.1%. Registers (15.9%) are all of drive 1 and macros (50.6%) are fixed, so
  these cells and the clock tree are what ``repair_timing -recover_power`` and the tree's
  settings can address.

Not measured
------------

- The gaps were read on the derivative's databases, not on the ECO's, whose 403 added
  cells were placed by its own script. TT was not timed.
- The slack before repair comes from ``4_cts.odb`` with its hold buffers taken out. The setup
  repair and the legalization of the repair rounds stay in it.
- Buffers saved on endpoints that still need repair under a smaller margin, and the misses
  that a smaller margin would bring at global route, were not counted.
- No repair was run with the new margins, and no clock tree or downsizing trial was run, so
  the power levers are shares of the ECO's power and not measured savings.
- The power of each unit's gates outside the slices was not traced through their nets.
- The SRAM power and timing rest on the macros' typical abstract views and are estimates.

What revision B took
--------------------

The revision repairs scan links and register paths at 11 ps and input ports and macro pins
at 26 and 23 ps with delay buffers at their endpoints, the safe margins of global route for
the two wide classes and the lean margin of scan links. It clusters up to 20 sinks within
60 um in its clock tree and recovers power after the clock tree and after global route.
Its first run is record ``route-l8b``.
