Sign-off of revision B from a clean checkout
============================================

A clone of commit 783a4f9 with an empty build folder ran ``make signoff
SIGNOFF_LEVELS="quercus_utx quercus_utx_l8"``, which signed off the release and the
derivative side by side and then the ECO, each with ``SIGNOFF PASS`` and every own
check passing. The checkout then moved with the revision's flow, and ``make
DESIGN=quercus_utx_l8b final`` built the revision, started again from the stage whose
inputs changed (the flow of commit f836b2a built every stage that the database holds).
The released levels' stages ran again where their settings files had changed content
(the ECO stage's settings), and wrote the same databases: the ECO's ``eco_2_place``,
``eco_3_repair`` and ``6_final.odb`` kept their checksums (aee16e86, f1b84952,
8918ebc7), and the synthesized netlists of the release and the derivative theirs
(``18b20dac...``, ``27ee60e1...``). ``make DESIGN=quercus_utx_l8b signoff`` at
commit 0f28cd6 ran the sign-off run and the own checks, and ``signoff run
signoff/quercus_utx_l8b.toml --record`` at commit a89ddde wrote the revision's rows of
``runs/signoff.csv``, with the two misses below on the pending list. No single
``make signoff`` with no level ran over all four levels at one commit.

::

  SIGNOFF PASS quercus_utx: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS quercus_utx_l8: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS quercus_utx_l8_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF FAIL quercus_utx_l8b (not signed off): 27 passed; failed: clocks, electrical, record
  SIGNOFF OPEN quercus_utx_l8b (not signed off): 27 passed; open: clocks, electrical  (the --record run)

The revision's own checks passed, each selftest failing on its damaged input: scan shift
through all 16 chains (7,264 scan flops in the netlist and in the chain listing), the
four-state reset simulation of the patched RTL and the final netlist, check-final with the
slice columns, the pin table (byte-identical to the derivative's committed one), the clock
figures at SS, TT and FF, the drop map and the ECO stage's check.

Misses
------

- ``clocks``: clock-pin slew 123.3 ps at TT (limit 60) on the two flops of the core reset
  synchronizer. The port-register balance of the clock tree counts them as port registers
  (their reset comes from a port) and moved them in six rounds between two leaves, the
  last 114 um away. The ECO stage's sink check found every nearer leaf over its slew limit
  and left them. The sign-off does not count them among the port registers.
- ``electrical``: four pins over the 320 ps slew limit at SS (worst ``wire5899/A``,
  346.8 ps), all on the net of ``_60023_``, which power recovery took from INVx2 to INVx1
  after the last ``repair_design``.
- ``record``: the first run had no row in ``runs/signoff.csv``; the recorded run wrote
  them.

Both causes are in the flow and were not mended in this checkout: the balance step should
leave the reset synchronizers alone, and the recovery stages should run ``repair_design``
after recovery. Both rows stand in ``signoff/pending``.

The ECO stage
-------------

The stage's plan on the extraction of the routed block (the kit's rules and cut
resistances) read setup +8.1 ps at SS, so no recovered cell was restored, and hold -1.8 ps
at FF on the scan input of ``u_payload_fifo.hold_word[58]``, a real miss, which one
delay buffer mended (+4.7 ps in the plan's session). Its detailed route rerouted far more
than the touched nets (11,771 violations after the first iteration) and ended with 79
metal spacing markers around slice 0's clock gate and its ``gated_clk`` net, which
the sign-off's routing check did not report (``router_violations`` 0 in the run's
figures, 47 DRC windows clean). The stage took 4,502 s with both routes and a wait for a
route slot.

Figures
-------

From the sign-off runs of the clean checkout; the ECO's column repeats run
``signoff-eco1-bdc303e`` (the same database, rebuilt).

=================================  ========================  ===================
Figure                             ``signoff-eco1-bdc303e``  ``quercus_utx_l8b``
=================================  ========================  ===================
power at TT, workload run (mW)     49.29                     47.88
  internal, switching, leakage     30.03, 8.60, 0.66         28.90, 8.32, 0.66
  clock network                    5.31                      4.02
  registers                        7.82                      7.78
  combinational logic              11.21                     11.13
  macros (estimate)                24.96                     24.96
cell area (um2)                    9,661.0                   9,472.6
placed cells                       67,174                    65,446
setup at SS, func (ps)             23.5                      4.8
hold at SS, func and shift (ps)    37.9, 37.9                28.3, 28.3
hold at FF, func and shift (ps)    10.3, 10.3                4.1, 4.1
static drop (% VDD, worst rail)    1.52                      1.40
clock latency at SS (ps)           338.3                     315.5
clock skew (ps)                    62.8                      72.0
port registers from the mean (ps)  31.2                      39.9
clock-pin slew at TT (ps)          32.2                      123.3
wire length (um)                   359,201                   365,532
router violations                  0                         0
=================================  ========================  ===================

=================================  ========================  ===================
Figure                             ``signoff-eco1-bdc303e``  ``quercus_utx_l8b``
=================================  ========================  ===================
hold buffers after the clock tree  2,116                     934
  after recovery                   (none)                    938
  after global route               2,177                     964
  after global route recovery      (none)                    970
  in the ECO stage                 0                         1
tree buffers created by CTS        729 (revision's trial)    538
SLVT cells                         0.13%                     105, 0.2% of cells
=================================  ========================  ===================

The derivative's hold buffers are those of record ``recovery-baseline`` (the ECO adds 7
of its own). The revision's 971 are under half of the derivative's 2,173 by the flow's
log count. The revision meets its goals: 47.88 mW against at most 48.5 and 9,472.6 um2
against at most 9,550. The clock network gave 1.29 mW of the 1.41 mW.

Clocks
~~~~~~

``make clock-figures DESIGN=quercus_utx_l8b``, one corner a session, without derates:

======  ======  =========  =====  ========  =========  ========  =========
Clock   Corner  Sinks      Count  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
======  ======  =========  =====  ========  =========  ========  =========
clk_core  SS    registers  7,174  242.3     264.0      313.0     70.7
clk_core  SS    macros     5      272.3     300.6      318.9     46.6
clk_core  TT    registers  7,174  180.4     198.0      243.9     63.5
clk_core  FF    registers  7,174  143.2     160.2      204.9     61.8
clk_cfg   SS    registers  94     59.6      60.8       62.9      3.3
======  ======  =========  =====  ========  =========  ========  =========

Layout
------

``runs/signoff-l8b-a89ddde.png`` is the final database by unit and
``runs/signoff-l8b-a89ddde-routed.png`` the routed layout; ``runs/ir-drop-l8b-a89ddde.png``
is the drop map (worst 1.40% VDD at the ramp macro, 1.36% VSS at a clock buffer of the
spine). The pictures were drawn at commit 0f28cd6 from the same database, and carry that
run name.

Not checked: the deck's other windows of the GDS, the 79 router markers beyond the
router's own report, and a second pass of the flow with the two causes mended.
