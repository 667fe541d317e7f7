First recovered run of revision B
=================================

The first pass of ``quercus_utx_l8b`` from synthesis to the ECO stage, in the development
checkout, with the hold margins of record ``recovery-baseline`` and one setup floor of
10 ps for every path class at both recovery stages. It decided the clock tree's clustering,
moved power recovery into stages of its own, and gave the setup floors of the committed
flow. Detailed routing ran on 8 threads and every other stage on 4.

Synthesis of the ECO's patched copy gave the ECO's netlist exactly (checksum
``1c4f4917``), 65,528 placed cells and 9,312.7 um2 of cells at placement.

Clock tree
----------

The derivative's tree spent 5.3 mW of the ECO's workload power, 3.9 mW of it in 496 leaf
buffers (record ``recovery-baseline``). Three trees were built on the revision's placement,
each with the tree stage's repairs at the new hold margins:

=======================  =======  ===========  ================  ============  ============
Clustering               Tree     Spread at    Port registers    Setup TNS at  Hold buffers
                         buffers  SS (ps)      from mean (ps)    SS before     (block
                                                                 repair (ps)   margin)
=======================  =======  ===========  ================  ============  ============
tool's choice (10 to 30  729      70.9         21.6              -2,699        621
sinks, 50 um)
20 sinks, 60 um          538      76.7         41.2              -17,229       623
30 sinks, 80 um          416      101.6        83.8              -7,141        903
=======================  =======  ===========  ================  ============  ============

The 30-sink tree leaves port registers 84 ps from the mean arrival, over the sign-off
limit of 47.05 ps, and needs half as many hold buffers again. The 20-sink tree saves 191
buffers of the 729 (about 45 um2 and, at the derivative's 6.6 uW a leaf, 1.3 mW) for the
same hold repair; its worst port register, 41.2 ps from the mean, is the core reset
synchronizer, which the balance step moves between two leaves. We kept the 20-sink tree.

Tool faults met
---------------

- ``repair_timing -recover_power`` stopped with Signal 11 in ``RecoverPower`` in the
  clock-tree session and then in a session of its own. It runs once ``report_power`` has
  run in the session. Recovery stands in stages of its own, ``4_recover`` and
  ``5_recover``, and writes the power report before and after.
- The class buffers at global route made the incremental router stop with Signal 11 in
  ``addDirtyNet`` during legalization. The global route stage now repairs hold to the
  block-wide margin alone, and ``5_recover`` repairs the classes and routes the whole block
  again, which takes 33 s.
- The full route read setup at -57.3 ps on one endpoint where the incremental routes had
  read +10.3 ps, so ``5_recover`` repairs setup (10 ps margin) and hold again after it and
  routes once more.
- Legalizing with every unchanged cell locked left a new hold buffer on a locked flop
  (DPL-0033). Only the clock tree is locked now.

Stages
------

=============  =====================================================================
Stage          Result (flow's figures, SS setup, FF hold)
=============  =====================================================================
4_cts          setup +14.7 ps, hold +11.0 ps, 9,489.6 um2, 565 tree cells,
               934 hold buffers (675 block, 137 input ports, 122 macro pins)
4_recover      1,486 cells recovered, setup +7.2 ps, hold +11.1 ps, 9,460.3 um2
5_global       setup +10.3 ps (-122.0 before repair), hold +11.0 ps, 22 hold buffers,
               9,480.4 um2
5_recover      408 cells recovered, full route, setup +5.8 ps, hold +0.3 ps,
               9,469.8 um2, 974 hold buffers in all
=============  =====================================================================

The derivative had 2,177 hold buffers at the same point (record ``recovery-baseline``).

Detailed route and extraction
-----------------------------

The detailed route took 2,105 s, including its wait for a route slot, and ended with 0
violations. Before the ECO stage, the
routed block extracted with the kit's rules and the kit's cut resistances read setup
-5.4 ps at SS on two endpoints and hold -1.0 ps at FF (``make recovery-setup`` with
``RECOVERY_DATABASE`` and ``RECOVERY_PARASITICS`` on that extraction; the worst setup slack
of a one-corner session, -5.28 ps, agrees with the stage's -5.4 ps within 0.12 ps). Against
each endpoint's slack at the two recovery stages, the classes lost at most:

==========================  ====================  =======================  ============
Path class                  Loss from 4_recover   Loss from 5_recover      Endpoints
                            (ps)                  (ps)                     (5_recover)
==========================  ====================  =======================  ============
input ports                 66.9                  18.8                     72
output ports                37.2                  none (gains 7.2)         7
macro pins                  none (gains 5.5)      14.4                     16
flop to flop in a slice     56.0                  1.7                      1,492
spine                       52.6                  22.1                     390
==========================  ====================  =======================  ============

The committed floors are these losses plus 3 ps, and at least 5 ps (specification,
section Setup floors for power recovery). The clock tree's losses are large because the
global route stage repairs again after it; its floors still follow the rule.

The ECO stage
-------------

The derivative's sink check moved one port register, ``u_cdc.response_rdata[15]``, 99 um
from the leaf that the port balance had given it, and routed again. The repair on the
extraction then stopped with EST-0104 (``inconsistent parasitics state``): the resizer
will not work on read parasitics. The stage now makes its own moves on the extraction.
Recovered cells on paths under the setup margin get their first master back, and hold
misses get a delay buffer ahead of the endpoint. The stage was run again on a copy of the
routed database in a scratch folder, which is not a make target.

After this run the recovery stage was changed once more: the incremental router now starts
ahead of every change in ``5_recover``, because a second full route in the clean checkout
moved setup to -49.1 ps and hold to -8.1 ps from the routes that its repairs had seen. With
the incremental routes the clean checkout's ``5_recover`` read +10.2 ps setup at SS and
+11.0 ps hold at FF (9,472.5 um2).
