Sign-off of revision B with the port budgets read on parasitics
================================================================

Revision B ``quercus_utx_l8b`` was laid out again in the clean checkout of record
``signoff-988646b``, its build folder kept, whose stages up to placement stood
unchanged, and signed off. The release level, the derivative and the
ECO were not run again: none of the files that this run changed is an input of their
stages.

Causes found on record signoff-988646b's databases
--------------------------------------------------

- The port budgets count from the register whose clock arrival lies nearest the mean,
  chosen when the constraints are read (``at_mean_arrival``). Every stage read them
  before any parasitics. On the revision's final database a session that did so, as the
  ECO plan did, took ``u_utx.shadow_coef[33]``, 407 ps at SS on the extraction, where
  sign-off took ``u_utx.u_framer.divisor[5]`` at 355 ps: ``scan_out[10]`` read +37.3 ps
  there and -14.1 ps in sign-off, on the same SPEF. Read after the SPEF, the same session
  read -12.0 ps (two corners loaded against sign-off's one).
- The clock tree's cluster of up to 20 sinks within 60 um put the core reset
  synchronizer (x = 3.2 um) and three registers (x = 28.9 um) on a leaf buffer at
  x = 72.8 um; the five clock pins read 75.1 ps of slew at TT.

Runs
----

- Commit 6246ad8 (constraints read on the placement estimate in revision B's stages and
  after the extraction in the ECO plan; registers over 40 um from their leaf buffer on
  a new buffer of the same master): the clock tree and its recovery ran, and the
  recovery stage after global route stopped with GRT-0116 at the end of its incremental
  route. A full route of the same legalized placement (scratch session) ended with no
  overflow after 6 extra iterations.
- Commit 544990b (the recovery stage routes in full where the incremental route ends
  with GRT-0116): every stage to GDS and ``make DESIGN=quercus_utx_l8b signoff``. The
  leaf-span step made 11 buffers for 35 registers; the recovery stage's first route was
  congested and routed in full (setup -56.0 ps at SS on the new routes), and its second
  phase repaired to +10.2 ps. Sign-off: ``SIGNOFF FAIL`` with the clock-pin slew at 51.5 ps
  and output setup met, so both pending rows failed as having nothing under them, and one
  new miss, setup -4.1 ps at SS from ``u_utx.acc_write`` to the enable of
  ``u_regs.g_coef[14]``'s clock gate through RVT cells that recovery had not changed. The
  ECO plan read the same -4.1 ps and had no recovered cell to restore.
- Commit d9940dd (the ECO plan gives cells on paths under its setup margin their LVT
  twin, which has the same outline and pins; the revision's pending rows removed): the
  ECO stage and the final stages ran again, and ``make DESIGN=quercus_utx_l8b
  SIGNOFF_ARGS=--record signoff`` printed::

    SIGNOFF PASS quercus_utx_l8b: 29 passed; not applicable: frozen, antenna, levels, faults, record

  and every own check passed, each selftest failing on its damaged input (scan shift
  through all 16 chains, the reset simulations of the RTL and the final netlist,
  check-final, the pin table, the clock figures, the drop map, the ECO stage's check).

Figures of the signed-off layout (sign-off run at d9940dd)
-----------------------------------------------------------

============================================  =====================================
Figure                                        Value
============================================  =====================================
setup at SS, functional                       +6.4 ps
hold at SS / FF                               +36.2 / +4.0 ps
power at TT, ``workload`` run                 48.05 mW (clock network 4.15)
cell area                                     9,523.6 um2
clock-pin slew at TT                          51.5 ps (limit 60)
port registers from the mean arrival, SS      44.6 ps (limit 47.05)
static drop                                   1.56% VDD, 2.57% VSS
cells                                         66,068 (LVT 5.9%, SLVT 0.2%)
ECO stage                                     0 sink moves, 0 restores, 0 hold
                                              buffers, 6 LVT twins (plan +6.4 ps)
hold buffers (``hold*`` instances)            1,344 (167 input class, 129 macro
                                              class, 1,048 block-wide)
mutants                                       30 of 30 and 20 of 20
============================================  =====================================

The final stage's own report, whose shared script still reads the constraints before
any parasitics, reads setup -5.7 ps at SS on the input ``fec_data[4]``; sign-off passes
that path. Hold buffers rose from 1,285 to 1,344, most in the input class (134 to 167),
since the flow now sees the input budgets that sign-off sees.

Pictures: ``signoff-l8b-d9940dd.png`` (final layout) and ``ir-drop-l8b-d9940dd.png``
(drop map).
