Sign-off of commit 7a203b4 from a clean checkout
================================================

We cloned commit 3e24c57 into a new checkout with an empty build folder and ran the flow
from synthesis to GDS there, detailed routing on 8 threads and every other stage on 4.
The commits that followed, up to 7a203b4, added the clock figures, the pin table, the
hand-off and the pictures and changed no input of a flow stage. ``make signoff
SIGNOFF_ARGS=--record`` at 7a203b4 in the same checkout found every stage up to date by
its content stamp, built the pin table, and ran the sign-off command and the project's
checks. The command printed::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS quercus_utx: 29 passed; not applicable: frozen, antenna, levels, faults, record

The pending list was empty and the limits held the outline goal (die area 17,077 to
17,078 um2).

The rebuilt flow
----------------

The flow gave the same design as the earlier run ``signoff-6ba34af``. The synthesized
netlist, the final DEF and the final netlist have the same checksums, the flow's reports
after the tree, global routing and the final stage are identical, and detailed routing
went through the same violation counts (8,806, 596, 291, 3, 3, 0). Every figure of the
sign-off command equals that run's, and ``runs/signoff.csv`` was written again unchanged.

===============  ============  ============================================
Stage            Time (s)      Note
===============  ============  ============================================
synthesis        86
floorplan, scan  24
placement        535           global 480, detailed 55
clock tree       420
global route     334
detailed route   4,311         8 threads, beside a second routing run
ECO, final, GDS  233           the ECO stage moved nothing at 60 um
sign-off run     about 660
own checks       about 1,200   scan and reset simulations, final checks,
                               clock figures, pictures and their selftests
===============  ============  ============================================

Figures
-------

=================================  ==========================================================
Figure                             Value
=================================  ==========================================================
die                                261.36 x 65.34 um, 17,077.26 um2 (goal 17,077 to 17,078)
placed cells                       51,233, utilization 59.4%, cell area 7,477.2 um2
setup, sign-off                    +30.9 ps at SS, +172.8 at TT, +234.6 at FF
hold, sign-off                     +35.6 ps at SS, +21.4 at TT, +10.8 at FF, both modes
port registers, ``clk_core``       20.0 ps from the mean at SS (limit 47.05)
clock-pin slew at TT               30.0 ps (limit 60)
SRAM paths, estimates              setup +44.6 ps at SS, hold +10.8 ps at FF
static IR drop, estimates          VDD 1.41% at ``u_ramp``, VSS 1.22% at ``u_pattern_y``
power at TT, ``workload`` run      46.0 mW, of which macros 24.96 (estimate), clock 5.27,
                                   leakage 0.66
routing                            0 violations, 261,129 um of wire, 479,618 vias
DRC, LVS                           deck clean; 0 shorts, 0 opens; macros empty cells
SLVT share (check-final)           94 of 120,632 instances, 0.08%
pin table                          388 ports in the committed order, equal to the
                                   committed table
=================================  ==========================================================

Clock figures from ``make clock-figures`` on the final database with its SPEF, without
derates and with no driving cell on the clock ports, in ps:

============  ======  =====  =====  =====  =====  ===============================
Clock         Corner  Min    Mean   Max    Skew   SRAM clock pins, min to max
============  ======  =====  =====  =====  =====  ===============================
``clk_core``  SS      255.0  278.2  309.9  54.9   279.5 to 292.8
``clk_core``  TT      189.8  208.8  230.4  40.7   210.5 to 226.1
``clk_core``  FF      152.2  168.9  185.2  33.0   171.3 to 188.3
``clk_cfg``   SS      64.8   68.1   70.3   5.5
``clk_cfg``   TT      48.8   52.4   54.5   5.7
``clk_cfg``   FF      39.8   43.7   45.8   6.1
============  ======  =====  =====  =====  =====  ===============================

The project's checks
--------------------

Every one passed on the final database or netlist, and each selftest failed on its
damaged input as it must:

* scan shift simulation, 16 of 16 chains and 5,908 flops; the swapped and cut netlists
  failed (chains 2 and 9, and chain 15);
* reset simulation of the RTL and the final netlist; the two damaged RTL copies left
  ``dac_burst`` and the DAC rails unknown;
* check-final and the floorplan check on the final database; the damaged copy failed on
  the SLVT share and the north edge;
* the pin table's order check; a swapped pin order failed at north position 33;
* the clock figures; constraints without ``clk_cfg`` or with it held at 0 failed;
* the drop map and the unit picture (record ``ir-drop-7a203b4``); four damaged voltage
  files stopped the map.

Estimates and what was not checked
----------------------------------

The SRAM-path slack, the macro power, the drop at the macros, and DRC and LVS inside the
macros rest on the fakeram views, which have one typical Liberty view each and no
layout, so they are estimates. The kit has no antenna rules. The DRC deck ran on 38 of
the die's 189 windows, and 19,793 markers in 17 rules that stock blocks also break were
not judged, as the command allows for ASAP7.

The first start of this run stopped at the ``rebuilt`` check, which found no pin table:
the ``signoff`` rule stood ahead of the included file that defines the table's path, so
make expanded that prerequisite empty. The rule now follows the includes (commit
7a203b4), and the run above is the second start.
