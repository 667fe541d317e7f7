Sign-off of every level with the framer and payload FIFO mend
=============================================================

The mend of the framer and payload FIFO (design review L-12, L-20, L-21) changed the RTL
that every level shares, so every level was laid out again. A clone of commit 988646b,
whose build folder started empty, ran::

  make signoff SIGNOFF_RECORD="quercus_utx quercus_utx_l8 quercus_utx_l8_eco1 quercus_utx_l8b"

on a machine of 15 cores and 47 GB, detailed routing on 8 threads and every other stage on
4, with two detailed routes at most at a time. Three levels needed flow fixes on the way,
each committed and pulled into the same checkout, after which each level's own make
started again from the stages whose inputs had changed:

- revision B's clock tree stopped with EST-0104 (inconsistent parasitics state) at the
  first delay buffer of the port-register balance, after the balance of gated and ungated
  branches had bypassed a head delay buffer. The balance now makes its delay buffers in the
  database (commit d831ff0);
- the derivative's ECO stage moved registers for the first time and its detailed route
  stopped with DRT-1231 on a scan enable pin that no move touched
  (``u_utx.g_slice[2].u_slice.dac_xi[3]``). The stage now frees such a net and routes
  again, as the ECO and revision B did (commit 7b43da9);
- the release's ECO check selftest passed its damaged input (12 registers moved onto one
  leaf read 28.5 ps against the 30 ps limit). The damage now moves 20 (commit 7b43da9),
  and the selftest failed on it, as it must (35 sinks and 33.9 ps).

The release was not built again at the later commits. Its clock tree stage, run again from
its placed database with the flow of commit 7b43da9, wrote a ``4_cts.odb`` byte-identical to
the one of the sign-off (checksum 0b36615b), and its ECO stage moved no register, so the later
flow takes the same path through every stage. The derivative's clock tree stage ran again at
7b43da9 and came out byte-identical as well, so its global and detailed routes were kept.

Release level
-------------

::

  SIGNOFF PASS quercus_utx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed (scan shift through 16 chains and 5,908 flops, the reset
simulations, check-final, the floorplan check, the pin table with 388 ports, the clock
figures, the drop map, the unit picture), and every selftest failed on its damaged input.
Stage times: global placement 271 s, clock tree 201 s, global route 159 s, detailed route
1,768 s (18.1 GB at its peak).

Derivative
----------

::

  SIGNOFF PASS quercus_utx_l8: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed, the slice columns among them (100% of each slice's registers in its
column, 32 of 32 DAC pins under each). The ECO stage moved five registers of the NCO
accumulator, 60 um from their leaf, onto leaves 5 to 10 um away (12 to 16 sinks, at most
26.9 ps at SS on placement parasitics), and added 8 hold buffers. Its detailed route, after
freeing the pin above, started with 6,554 violations and ended with none (2,501 s with the
failed first attempt).

ECO
---

::

  SIGNOFF FAIL quercus_utx_l8_eco1 (not signed off): 29 passed; failed: rtl; not applicable: antenna, levels, faults, record

and, with the tool rows on the pending list::

  SIGNOFF OPEN quercus_utx_l8_eco1 (not signed off): 30 passed; open: rtl; not applicable: antenna, levels, faults

The ECO stages ran on the derivative's new final database. ``eco_3_repair`` first stopped
(DPL-0033): ``repair_design`` had sized ``u_utx.u_regs.eco1_select_bit4`` from INVx1 to
INVx2 in its fill site, against a hold buffer of the derivative. Holding the new cells
against sizing stopped ``repair_design`` from buffering their nets (RSZ-3006), so the stage
now places a new cell that grew in the nearest fill gap that takes it and fills its old site
(commit a18f58f; one cell). The splice added 410 cells (goal at most 806), the route
rerouted 726 nets and freed one pin without access, and ``frozen`` found no change to the
derivative's cells, ports, pins, outline or clock tree.

``rtl`` failed on register pairing, not on a difference that any proof found::

  fail registers: 1372 of 7448 registers' next states differ from the RTL
  note: 384 registers of the RTL have no partner: ... u_utx.u_nco.offset[0][22], [21], [20], [19] ...
  note: 108 registers of the final netlist have no partner: u_utx.u_framer.segment[2], u_utx.u_nco.offset[0][24] ...

The ECO's netlist keeps the derivative's synthesis. ``equiv`` in the same run proves it equal
to the synthesis of the patched RTL (7,285 of 7,285 registers, 273 of 273 macro inputs),
that synthesis has the same checksum as revision B's (9ca8d694), and revision B's ``rtl``
check proves the same netlist equal to the patched RTL (8,301 of 8,301 registers). The item
stands as a tool row in ``signoff/pending``. Every own check passed.

Revision B
----------

::

  SIGNOFF FAIL quercus_utx_l8b (not signed off): 26 passed; failed: slack, electrical; open: clocks; not applicable: frozen, antenna, levels, faults, record

and, with the pending rows keyed by item::

  SIGNOFF OPEN quercus_utx_l8b (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, levels, faults

The clock tree first stopped with EST-0104 (above). With the fix, the stages ran through:

=============  ============================================================================
Stage          Result (flow's figures)
=============  ============================================================================
4_cts          34 port registers delayed, setup +11.9 ps at SS, hold +11.0 ps at FF,
               clock network 600 cells; the port balance left two registers 36.6 ps out
4_recover      1,442 cells recovered (963 held), setup -13.1 ps on ``freq_valid`` paths,
               as the stage's fresh session read them before and after recovery
5_global       setup +10.2 ps, hold +11.0 ps
5_recover      355 cells recovered, setup +10.2 ps, hold +11.0 ps, two slews of 338.8 ps
               on placement parasitics
5_route        2,085 s, clean
5_eco          7 sink moves; on its extraction setup -15.9 ps and hold -5.3 ps at FF, 8
               recovered cells restored and one delay buffer (planned +3.8 and +3.6 ps);
               the fix route ended with no violation in the router's report (3,361 s)
=============  ============================================================================

The electrical check failed only on the pending row of the last layout's data slews, under
which nothing failed (worst data slew 246.2 ps at SS against 320). Two misses remain:

- clock-pin slew 75.1 ps at TT on 5 pins, worst ``u_utx.u_core_reset.stage[0]``, a sink of
  ``clknet_leaf_4_clk_core_regs``. That leaf runs from x = 3.2 um (both reset synchronizer
  flops) to x = 99.8 um with its buffer at 72.8 um. The port balance left the
  synchronizers on their leaf, as it now must, but the tree's clusters (up to 20 sinks
  within 60 um) built the leaf so;
- output setup -14.1 ps at SS in functional mode, ``u_utx.g_slice[5].u_slice.negative[16]``
  to ``scan_out[10]``, through ``wire5996`` and ``wire5995``, which recovery took from
  BUFx3 (low Vt) to BUFx2 (regular Vt). The ECO stage's plan on its own extraction saw the
  path above its 5 ps margin and restored other cells.

Every own check passed. The drop map and its selftest failed at first, because the second
sign-off run (with the new pending rows) had emptied the folder that they read while the
level's make was still running its checks; ``make DESIGN=quercus_utx_l8b ir-map
ir-map-selftest`` after that run passed.

Power 47.96 mW (goal at most 48.5; clock network 4.05 mW against the derivative's 5.27) and
cell area 9,517.2 um2 (goal at most 9,550) are met. The final database holds 1,285 cells
named as hold repairs name them, against 2,284 in the derivative's.

Figures
-------

=================================  ===============  ==================  =======================  ===================
Figure                             ``quercus_utx``  ``quercus_utx_l8``  ``quercus_utx_l8_eco1``  ``quercus_utx_l8b``
=================================  ===============  ==================  =======================  ===================
setup at SS, func (ps)             +10.7            +29.3               +3.4                     -14.1
hold at SS and FF, func (ps)       +38.0, +7.0      +38.5, +12.9        +38.6, +12.6             +29.6, +3.5
port registers from the mean (ps)  20.8             27.9                27.3                     41.7
clock-pin slew at TT (ps)          31.3             29.4                29.4                     75.1
power at TT (mW)                   45.95            49.18               49.28                    47.96
clock network power (mW)           5.18             5.27                5.28                     4.05
static drop VDD, VSS (%)           1.41, 1.51       1.42, 1.63          1.42, 1.69               1.61, 2.36
placed cells                       51,205           66,983              67,393                   65,991
cell area (um2)                    7,478.1          9,619.6             9,683.3                  9,517.2
wire length (um)                   261,061          349,681             353,042                  364,057
scan flops                         5,908            7,264               7,281                    7,281
router violations                  0                0                   0                        0
=================================  ===============  ==================  =======================  ===================

The unit pictures of the release and the derivative are ``doc/quercus_utx_units.png`` and
``doc/quercus_utx_l8_units.png``, the drop maps ``runs/ir-drop-988646b.png`` (release) and
``runs/ir-drop-l8-988646b.png``, and revision B's unit picture ``runs/signoff-l8b-988646b.png``. Not run: DRC draws beyond the sign-off's own windows, a
second clean build of the release at the final commit (its clock tree stage alone was run
again). ``.ci/run`` passed in 927 s in a clean clone of commit ca19369 with an empty ``HOME``.
