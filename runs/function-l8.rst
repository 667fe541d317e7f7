Function of both levels at 9eec96c
==================================

With the 8-lane derivative ``quercus_utx_l8`` added, one testbench, one model and one set
of own simulations serve both levels. We ran ``.ci/run`` in a clean clone of commit
9eec96c with an empty ``HOME`` and an empty build folder. It passed in 835 s, and its
runs give the figures below. The release's and the derivative's gate-level simulation
and the derivative's goals ran afterwards in the working checkout, on the same RTL,
bench and cases.

::

  make -j3 test assert-sim assert-sim-selftest
  make assert-sim DESIGN=quercus_utx_l8
  make -j2 signoff-early-synth signoff-size DESIGN=quercus_utx_l8
  signoff run signoff/quercus_utx.toml --only gatesim
  signoff run signoff/quercus_utx_l8.toml --only gatesim
  signoff run signoff/quercus_utx_l8.toml --only bench,goals

Bench, mutants and coverage
---------------------------

Each level's ``signoff run --only lock,design,bench,mutants,coverage`` ended ``SIGNOFF
PARTIAL`` with all five checks passing, the two side by side on seven cores each.

===============================  ====================  ====================  ============
Figure                           ``quercus_utx``       ``quercus_utx_l8``    Bar
===============================  ====================  ====================  ============
runs bit-exact                   9 of 9                9 of 9                every run
``symbol_rate_mbd``              3188.1                4250.8                4250 (l8)
``lanes``                        6                     8                     8 (l8)
``start_latency_cycles``         12                    12                    14
mutants, all modules             28 of 30              29 of 30              26 of 30
mutants, control logic           20 of 20              20 of 20              14 of 20
lines, branches                  755/755, 292/292      755/755, 292/292      90%
nine runs simulated              1.6 s                 1.9 s                 40 s
check time                       166 s mutants         199 s mutants
===============================  ====================  ====================  ============

The derivative's goals passed on its bench figures (``goals`` 4 of 4: rate 4250.8 against
at least 4250, lanes exactly 8, latency 12 against at most 14). The frequency run is
bit-exact at both lane counts, so a frequency word takes 13 cycles at both.

The survivors are listed in the verification notes (section Mutants and coverage). At 6
lanes they are the FIFO's ``balance_base > 17'sd1`` constant and the formatter's compare
at 127, both of which no port can see. At 8 lanes it is the reset term of the NCO clock
gate's enable stuck at 0: no flop behind that gate has a reset and the accumulator is
preset at every burst start, so the ports see no difference, and the prover did not
decide it in its time. Two mutants of the 8-lane draw were set aside by the check's own
rule (idle RAM pins or scan mode) and redrawn.

Overlap rule
------------

The ``grants`` run of both levels now holds the two situations in which the RTL's
overlap rule differs from the old wording of the specification, a sync back while the
sequencer is idle and a grant almost half a wrap ahead of a running burst, and a sync
back under a running burst. With the cases generated from the old rule the RTL fails the
run, and with the new rule it passes (assertions on):

=====================================  ===================  ===================
Model rule                             6 lanes              8 lanes
=====================================  ===================  ===================
old, end of the last armed burst       FAIL, 895 checks     FAIL, 671 checks
old in the idle sync only              FAIL, 450            FAIL, 338
old in the half wrap only              FAIL, 447            FAIL, 335
new, the RTL's rule                    PASS                 PASS
=====================================  ===================  ===================

Only the ``grants`` cases changed. The ``workload`` case, whose figures are recorded, and
every other case are byte-identical to those before the change.

Simulations and netlists
------------------------

==================================  ========================  ========================
Run                                 ``quercus_utx``           ``quercus_utx_l8``
==================================  ========================  ========================
assertion runs, nine                pass                      pass
assertion selftest (broken FIFO)    fails as it must          fails as it must, outside
                                                              CI
gate-level, synthesized netlist     9 of 9 runs, 4 starts     9 of 9 runs, 4 starts
gate-level, final netlist           9 of 9 runs, 4 starts     no layout, item fails
synthesized netlist checksum        18b20dac...4155           90e1c02a...8fb
==================================  ========================  ========================

The release's synthesized netlist, built from the empty build folder of the clean clone,
has the checksum of the signed-off release (18b20dacaf92a0de5550cfd23e1d4155), so the
derivative's changes left it as it was. The release's gate-level run passed all 18 items
on its synthesized and final netlists with the new ``grants`` case. The derivative's run
passed its nine synthesized-netlist items and failed its final-netlist item, since the
derivative has no layout yet.

Not run
-------

* The reset and scan simulations are outside CI. They have benches of their own, which
  read no case file, and ran for both levels with the benches of commit affd944 (run
  ``synth-l8``).
* CI runs the assertion selftest for the release only. It passed for both levels in the
  working checkout.

Repeat at dbc1480
-----------------

``.ci/run`` passed again in a clean clone of commit dbc1480, which adds the reset
simulation of the derivative on its RTL and synthesized netlist and of the release on its
RTL, and the floorplan check's band of 53.5% to 54.5% with its selftest. It took 889 s.
The bench, mutant and coverage figures came out the same, the simulation times within
0.15 s (1.7 and 2.0 s), and the release's synthesized netlist again had
the checksum 18b20dacaf92a0de5550cfd23e1d4155.

