Sign-off of the ECO quercus_utx_l8_eco1 from a clean checkout
=============================================================

A clone of commit 39d62f6 with an empty build folder ran ``make signoff
SIGNOFF_RECORD=quercus_utx_l8_eco1``. In that first pass the release passed its sign-off
and own checks, and the derivative's detailed route was stopped by hand because three
detailed routes at once had run the machine out of memory, so the ECO found no start
database. The checkout moved to commit 7fc42b9 (ECO flow only) and the same command ran
again: the release's and the derivative's stages stood or went on from where they were
(the derivative from its detailed route), both were signed off side by side, and the
ECO's make started after the derivative's had returned. The checkout moved to commit
8daf1d7 (the ECO's ``[frozen]`` table and goal) before the ECO's make started and to
bdc303e (the chain listing of the ECO's placement) while its route ran. No input of a
stage of the release or the derivative changed in those commits. The scan check then ran
the placement stage again for its listing, which wrote the same database (checksum
aee16e86), so the later stages stood.

::

  SIGNOFF PASS quercus_utx: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS quercus_utx_l8: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS quercus_utx_l8_eco1: 30 passed; not applicable: antenna, levels, faults, record

Every own check of the three levels passed, and each selftest failed on its damaged input
as it must: scan shift through all 16 chains (7,264 flops for the ECO), the four-state
reset simulation of the patched RTL and of the ECO's synthesized and final netlists,
check-final with the slice columns, the clock figures at SS, TT and FF, the drop map and
the pin table. The release's and the derivative's synthesized netlists kept their
checksums (``18b20dac...`` and ``27ee60e1...``) and their records passed (19 and 18
items). The ECO's figures are its rows of ``runs/signoff.csv``. Its final database has the
checksum 8918ebc7, the same as the same flow wrote in the development checkout.

The flow
--------

==============  ========  ==============================================================
Stage           Time (s)  Result
==============  ========  ==============================================================
synthesis       44        62,033 cells, 7,268 registers (patched RTL, the reference)
eco_1_splice    3         326 cells spliced, 17 of them registers
eco_2_place     69        326 cells in fill sites, 558 fill cells displaced
eco_3_repair    147       32 slice buffers, 38 trunk buffers, 7 hold buffers
5_eco           1,475     724 nets rerouted, one freed pin, one detailed route, 0 violations
final, GDS      121       setup +23.5 ps at SS, hold +43.8 and +11.0 ps (flow's figures)
==============  ========  ==============================================================

Figures
-------

From the sign-off run and the project's checks, against the derivative's run
``signoff-l8-ff9f415``.

======================================  ========================  ========================
Figure                                  ``quercus_utx_l8``        ``quercus_utx_l8_eco1``
======================================  ========================  ========================
cells added, removed, resized, moved    (start)                   403, 0, 0, 0
nets rerouted                           (start)                   978
setup at SS, ``func``                   +24.7 ps                  +23.5 ps, ``commit_pending``
                                                                  to ``divisor_triple[12]``
setup at TT and FF                      +155.7 and +209.5 ps      +155.7 and +209.8 ps
hold at SS, both modes                  +37.9 ps                  +37.9 ps
hold at FF, both modes                  +10.1 ps                  +10.3 ps, ``scan_in[4]`` to
                                                                  ``g_slice[2]...products[22]``
port registers from the mean arrival    31.1 ps                   31.2 ps (limit 47.05)
clock-pin slew at TT                    32.2 ps                   32.2 ps (limit 60)
static drop, VDD                        1.45%, 10.2 mV            1.45%, 10.2 mV, same place
static drop, VSS                        1.51%, 10.5 mV            1.52%, 10.6 mV, same place
power at TT, ``workload`` run           49.19 mW                  49.29 mW
  internal, switching, leakage          29.97, 8.55, 0.66         30.03, 8.60, 0.66
  clock network, macros (estimate)      5.30, 24.96               5.31, 24.96
placed cells                            66,771                    67,174
instances with tap, fill and decap      143,225                   143,195
cell area                               9,597.8 um2               9,661.0 um2
wire length                             355,806 um                359,201 um, none on M8, M9
SLVT share                              0.13%                     191 of 143,195, 0.13%
DRC                                     0, 47 windows             0, 47 windows; 24,942
                                                                  markers in 18 stock rules
LVS                                     0 shorts, 0 opens         0 shorts, 0 opens of 67,012
scan chains                             16, 7,247 flops           16, 7,264 flops
slice registers inside their column     100%                      100%
======================================  ========================  ========================

The worst setup path moved to ``commit_pending``, which now also drives the ECO's write
and error terms (+23.5 ps against the derivative's +24.7 ps on the NCO path). The ECO's
own paths keep more than 70 ps of setup and 22 ps of hold on placement parasitics (run
``eco1-place``). ``frozen`` found no change in ports, pins, pin order, outline, the place
of any start cell or the clock tree beyond the 17 listed flops, and none on M8 and M9.
``equiv`` proved all 7,268 registers' next states, clocks and resets and the 293 outputs
against the patched RTL's netlist, and ``rtl`` compared the final netlist with the
patched RTL. The bench passed its 10 runs on the RTL and on both netlists.

Clocks
~~~~~~

``make clock-figures DESIGN=quercus_utx_l8_eco1``, one corner a session, without OCV
derates and with no driving cell on the clock ports (the derivative's figures in run
``signoff-l8-ff9f415``):

============  ======  =========  =====  ========  =========  ========  =========
Clock         Corner  Sinks      Count  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
============  ======  =========  =====  ========  =========  ========  =========
``clk_core``  SS      registers  7,174  275.0     288.3      336.6     61.6
``clk_core``  SS      macros     5      296.4     315.6      328.6     32.2
``clk_core``  TT      registers  7,174  204.3     216.3      249.6     45.3
``clk_core``  TT      macros     5      223.7     243.2      256.4     32.7
``clk_core``  FF      registers  7,174  163.4     175.1      204.4     40.9
``clk_core``  FF      macros     5      182.8     202.4      215.8     33.1
``clk_cfg``   SS      registers  94     58.8      59.9       61.0      2.2
``clk_cfg``   TT      registers  94     44.3      45.3       46.4      2.1
``clk_cfg``   FF      registers  94     36.0      37.0       38.0      2.0
============  ======  =========  =====  ========  =========  ========  =========

The macro figures rest on the SRAMs' typical view and are estimates.

Layout
------

``runs/signoff-eco1-bdc303e.png`` is the final database by unit with the ECO's 403
cells in black, and ``runs/ir-drop-eco1-bdc303e.png`` the drop map with them marked. The
drop map puts the worst VSS node at the clock root buffer in slice 7, as for the
derivative, since it gives units to unnamed cells through their nets.

Not checked: the deck's other 185 windows of the ECO's GDS, and the markers of the 18
stock-broken rules.
