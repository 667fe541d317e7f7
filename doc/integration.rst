Quercus-UTX integration notes
=============================

``quercus_utx`` is the upstream burst transmitter of the ONU, a flat ASAP7 block with a
1.0625 GHz core clock, a 125 MHz configuration clock, five fakeram SRAM macros and 6 lanes
per polarization (3.1875 GBd). Releases 1.0 (commit 7a203b4) and 1.1 hold the block as it
was first signed off. Release 1.3 holds it laid out again with the mended framer and
payload FIFO (commit 6e36e55) in run ``signoff-988646b``, and the chip takes it from there.
``make handoff`` builds the views from the signed-off database. Every figure below names
the run that gave it. The 8-lane derivative ``quercus_utx_l8``, released with it in 1.3,
has a section of its own at the end.

Outline and placement
---------------------

The die is 261.36 by 65.34 um (17,077.26 um2), a 4:1 rectangle with its long edges north
and south. The core is 259.20 by 63.18 um, with a 1.08 um margin all round. The outline
is frozen and is a goal of the sign-off limits.

The block is placed in R0, between two neighbours:

* the upstream FEC along the north edge, which sends payload and grants;
* the DAC serializer along the south edge, which abuts the block and takes the sample
  port.

The receive DSP lies at the far end of the row and sends the frequency word to the west
edge, which also holds the register port, the resets and the test ports. The east edge
has no pins. The pin order and the budgets below hold for R0 alone.

Pins
----

The block has 388 signal pins. The pin table ``quercus_utx_pins.csv`` gives each port's
edge, layer, centre and size, as ``make pin-table`` writes them from the final database,
and is the reference. It is committed as ``handoff/quercus_utx_pins.csv``, and the
sign-off run compares that copy with the one built from the routed block (run
``signoff-988646b``). The order on each edge is the flow's committed pin order, which the
table script and check-final both hold the layout to. It is summarized here.

=====  =====  ======  ============================  =================================================
Edge   Layer  Pins    Span (um)                     Order
=====  =====  ======  ============================  =================================================
north  M5     53      x 98.46 to 137.92             west to east: ``grant_data[0]`` to ``[31]``,
                                                    ``grant_valid``, ``grant_ready``, ``fec_data[0]``
                                                    to ``[7]``, ``fec_valid``, ``clk_core``,
                                                    ``fec_ready``, ``fec_data[8]`` to ``[15]``
south  M5     193     x 1.60 to 259.79              west to east: for each slice ``k`` from 0 to 5,
                                                    bits ``8k`` to ``8k+7`` of ``dac_xi``,
                                                    ``dac_xq``, ``dac_yi`` and ``dac_yq``, with
                                                    ``dac_burst`` between slices 2 and 3
west   M4     142     y 64.04 to 1.31               north to south: ``freq_word[23]`` to ``[0]``,
                                                    ``freq_valid``, ``rst_core_n``, ``clk_cfg``,
                                                    ``rst_cfg_n``, ``cfg_req``, ``cfg_write``,
                                                    ``cfg_addr[11]`` to ``[0]``, ``cfg_wdata[31]``
                                                    to ``[0]``, ``cfg_ack``, ``cfg_err``,
                                                    ``cfg_rdata[31]`` to ``[0]``, ``test_mode``,
                                                    ``scan_en``, ``scan_in[0]`` to ``[15]``,
                                                    ``scan_out[0]`` to ``[15]``
east   none   0
=====  =====  ======  ============================  =================================================

The grant pins stand over the western macros and the payload pins over the macro
channel, so ``clk_core`` enters the middle of the north edge (x = 130.76 um). The DAC
pins of slices 0 to 2 lie west of the macro cluster (x 1.60 to 95.63 um) and those of
slices 3 to 5 east of it (x 165.95 to 259.79 um). Placement did not keep every slice
above its own pins, which changes no budget, since the port timing is met as placed. Pins on M5 are
0.024 um wide and 0.5 um deep, pins on M4 0.5 um deep and 0.024 um tall.

Clocks
------

``clk_core`` is constrained at 941 ps and ``clk_cfg`` at 8 ns. The two are asynchronous,
and every crossing between them goes through the register port's toggle handshake. There
are no generated clocks. In shift mode both clocks run at 10 ns. Setup uncertainty is
28 ps and hold uncertainty 8 ps in every mode.

The table gives the insertion delay and skew that ``make clock-figures`` measured on the
final database with its SPEF, one corner a session (run ``signoff-988646b``). Each
figure is the arrival of the rising edge at the sinks, in ps from the clock port, without
OCV derates and with no driving cell on the clock port, as in the block's timing views,
whose ``max_clock_tree_path`` at TT is the 246.6 ps below. Skew is the latest arrival
less the earliest. The five SRAM clock pins are given apart, and their figures are
estimates.

============  ======  =========  =====  ========  =========  ========  =========
Clock         Corner  Sinks      Count  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
============  ======  =========  =====  ========  =========  ========  =========
``clk_core``  SS      registers  5,818  257.5     284.9      319.8     62.3
``clk_core``  SS      macros     5      290.8     298.4      313.1     22.4
``clk_core``  TT      registers  5,818  192.0     214.0      246.6     54.6
``clk_core``  TT      macros     5      220.2     228.1      244.0     23.8
``clk_core``  FF      registers  5,818  154.9     173.7      204.5     49.6
``clk_core``  FF      macros     5      180.0     188.3      205.0     25.1
``clk_cfg``   SS      registers  94     65.1      69.9       75.9      10.8
``clk_cfg``   TT      registers  94     49.1      54.0       59.5      10.4
``clk_cfg``   FF      registers  94     40.1      45.3       50.4      10.3
============  ======  =========  =====  ========  =========  ========  =========

The port budgets count from the mean clock arrival at the block's port registers, not
from the clock pin. The FEC and DAC neighbours must therefore balance their own
interface registers to that mean arrival at every corner, because any difference between
the two trees comes out of the budget. The tree holds the 346 port registers of
``clk_core`` within 20.8 ps of the mean at SS, 18.2 ps at TT and 18.7 ps at FF, against
a limit of 47.05 ps (run ``signoff-988646b``).

Port budgets
------------

The delays outside the block are constrained as shares of the port's clock period. A
maximum input delay is the latest arrival of the neighbour's data after the mean clock
arrival, and a maximum output delay is the time that the neighbour needs before its
capture edge. Every minimum is 0. Inputs are driven by a BUFx2_ASAP7_75t_R, outputs see
10 fF, and the DAC port 5 fF because the serializer abuts.

=================  =====================================  ==========  ============  =============
Interface          Ports                                  Clock       Input (max)   Output (max)
=================  =====================================  ==========  ============  =============
payload, grants    ``fec_*``, ``grant_*``                 clk_core    45%, 423 ps   45%, 423 ps
DAC                ``dac_*``                              clk_core                  35%, 329 ps
frequency          ``freq_word``, ``freq_valid``          clk_core    55%, 518 ps
register port      ``cfg_*``                              clk_cfg     40%, 3.2 ns   40%, 3.2 ns
scan chains 0-14   ``scan_in[14:0]``, ``scan_out[14:0]``  clk_core    40%, 376 ps   40%, 376 ps
scan chain 15      ``scan_in[15]``, ``scan_out[15]``      clk_cfg     40%, 3.2 ns   40%, 3.2 ns
scan, shift mode   ``scan_*``                             10 ns       40%, 4.0 ns   40%, 4.0 ns
=================  =====================================  ==========  ============  =============

The resets carry no budget. Each is bounded to one core period (941 ps) from its port to
the reset synchronizer, ignoring clock latency, and has no hold check. In shift mode the
bound is 10 ns. ``test_mode`` and ``scan_en`` are held by case analysis in each mode and
are not timed.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through
a two-flop synchronizer. A reset of one domain alone leaves the other running.

=================  ====================================  ============================================
Reset alone        While asserted                        After release
=================  ====================================  ============================================
``rst_core_n``     ``fec_ready`` and ``grant_ready``     The grant queue, armed grant, FIFO, counters,
                   low, ``freq_valid`` ignored, zero     settings and time synchronization are
                   codes on the DAC port with            cleared. The FEC starts its payload stream
                   ``dac_burst`` low, core accesses      again with the first grant taken after the
                   complete with ``cfg_err``             reset (interface, section Payload and
                                                         grants). Grants are dropped until a time
                                                         sync (a grant of length 0) arrives, and the
                                                         frequency is 0 until a word arrives. Core
                                                         accesses complete with ``cfg_err`` until
                                                         ``LINK`` reads 1 again. The pattern and ramp
                                                         memories keep their content.
``rst_cfg_n``      ``cfg_ack`` low, the core keeps       An access is held until the link is up,
                   transmitting with its current         then served once. An access in flight at
                   settings                              the reset is performed once or not at all.
=================  ====================================  ============================================

``LINK`` reads 0 within 4 ``clk_cfg`` cycles after ``rst_core_n`` falls, and the link is
up within 12 ``clk_cfg`` cycles after the later of the two resets ends. Only a read that
``cfg_req`` starts in the first 4 ``clk_cfg`` cycles after ``rst_core_n`` falls can return
a stale 1, so after a core reset software reads ``LINK`` from then on and waits for a 1.
In ``test_mode`` the synchronizers are bypassed, so the reset ports drive every register's
synchronous reset directly and the tester must hold them steady while it shifts.

Test mode and scan
------------------

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by
location after placement. Chains 0 to 14 hold the core domain and chain 15 the
configuration domain. The chain lengths are those of the placement report, and the
final netlist has the same (run ``signoff-988646b``).

==============================  ========  =====  ===========================
Chains                          Clock     Flops  ``scan_out`` against input
==============================  ========  =====  ===========================
0, 3, 7, 11                     clk_core  387    inverted
1, 2, 4, 5, 6, 8, 9, 10, 12-14  clk_core  388    as shifted in
15                              clk_cfg   92     as shifted in
==============================  ========  =====  ===========================

Every scan flop is an SDFHx1, which has only an inverted output, so the chain inverts at
every stage. Consecutive flops of a chain hold the shifted bit in alternating polarity,
and a chain with an odd number of flops returns its input inverted. The pattern
generator must take the netlist's own connections, not an assumed polarity. The four
flops of the two reset synchronizers are not scanned.

For shift, ``test_mode`` and ``scan_en`` are both 1. ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` drives the scan enable of every flop and the test enable
of every clock gate, so the gates stay open while the chains shift. In function both are
0. The constraints hold two modes only, ``func`` and ``shift``. The scan shift
simulation passed through all 16 chains of the final netlist (run ``signoff-988646b``).

Power grid
----------

The supply pins are vertical M9 straps over the full height of the core, from
y = 1.071 um to 64.269 um. Each net has 12 straps, 1.6 um wide on a 21.6 um pitch.

=====  ======  ===========================  ===========================
Net    Straps  First strap, x (um)          Last strap, x (um)
=====  ======  ===========================  ===========================
VSS    12      4.28 to 5.88                 241.88 to 243.48
VDD    12      7.48 to 9.08                 245.08 to 246.68
=====  ======  ===========================  ===========================

Below them, horizontal M8 straps of the same width and pitch (VSS at y = 4.28, 25.88
and 47.48 um, VDD at 7.48, 29.08 and 50.68 um) carry the supply down to the M7, M6 and
M5 straps and the M1 and M2 rails. The macros take their supply from their M4 rails
through a grid of their own. Signals use M1 to M7 alone. The chip grid must connect to
all 24 straps, because the drop analysis fed each net at every strap with an ideal
supply.

Power and static drop
---------------------

=====================================  ===========================  ===================
Figure                                 Value                        Run
=====================================  ===========================  ===================
power at TT, ``workload`` run          45.95 mW                     ``signoff-988646b``
macros within it, estimate             24.96 mW                     ``signoff-988646b``
leakage within it                      0.66 mW                      ``signoff-988646b``
SLVT share                             88 of 120,810 instances,     ``signoff-988646b``
                                       0.07% (limit 25%)
static drop, VDD                       9.84 mV, 1.41%, at           ``signoff-988646b``
                                       ``u_ramp``
static drop, VSS                       10.60 mV, 1.51%, at the      ``signoff-988646b``
                                       clock buffers of
                                       ``u_pattern_x`` and
                                       ``u_fifo0`` in the spine,
                                       (95.31, 62.10) um
worst drop at a standard cell          VSS as above, VDD 6.91 mV,   ``signoff-988646b``
                                       0.99%
=====================================  ===========================  ===================

The limit is 3% of the 0.7 V supply on each rail, 21 mV. The chip grid's own drop down
to the M9 pins adds to the block's drop, so the limit is shared between the two levels.
The block uses 1.41% on VDD and 1.51% on VSS (run ``signoff-988646b``), which leaves
the chip 1.59% (11.2 mV) on VDD and 1.49% (10.4 mV) on VSS at the block's worst points.

The power counts each macro at its Liberty power plus the 2 mW that the sign-off limits
add, 4.99 mW in all, and the drop analysis draws the same power. Both figures rest on
the fakeram views and are estimates.

SRAM macros
-----------

The five macros are the kit's fakeram stand-ins:

* two fakeram_256x64 (``u_fifo0``, ``u_fifo1``) and two fakeram7_256x32
  (``u_pattern_x``, ``u_pattern_y``), 42 um tall and flush with the north core edge;
* one fakeram7_64x28 (``u_ramp``) in the spine below the macro channel.

Each has one typical Liberty view with flat tables and no layout, and is an empty cell
in the block's GDS. The chip must replace them with its own SRAM views (Liberty at every
corner, LEF, GDS and simulation model) and then run timing, DRC and LVS again. Power and
the static drop must be computed again with the real macro power. The constraints derate
the macros by 10% in place of slow and fast views, and that derate can go once real
views are in. A chip SRAM with another size or pin edge needs the floorplan and routing
of the block to be run again. What the kit's views hold is listed in the specification,
section SRAM views and estimates.

Checks that were not run
------------------------

==========================================  ================================================
Check                                       Reason
==========================================  ================================================
antenna                                     The kit's technology LEF has no antenna rules
                                            and the kit no diode cell, so the sign-off
                                            command marks it not applicable.
DRC and LVS inside the macros               The macros have no layout. Both checks took
                                            them as their LEF pins.
LVS device extraction                       The kit has no LVS deck. The GDS's metal and
                                            vias were traced to the cells' pins.
DRC deck outside the sampled windows        The sign-off deck ran on 38 of the die's 189
                                            windows (run ``signoff-988646b``). The
                                            router's rule check covered the whole die.
DRC rules that stock blocks break           19,134 markers in 16 such rules were not
                                            judged, as the sign-off allows for ASAP7 (run
                                            ``signoff-988646b``).
SRAM timing at SS and FF                    The macros have a typical view alone.
equivalence in test mode                    Compared with ``scan_en`` and ``test_mode`` at 0
                                            alone. The scan shift simulation covers the
                                            chains.
glitch power                                The activity came from a simulation without
                                            cell delays.
==========================================  ================================================

Hand-off views
--------------

``make handoff`` builds the following views from the signed-off database:

* GDS of the block;
* LEF abstract;
* Liberty at SS, TT and FF, each corner written in a session of its own, without the
  driving cell on the clock ports;
* the final netlist, with and without physical cells;
* SPEF;
* SDC of the ``func`` and ``shift`` modes;
* the pin table ``quercus_utx_pins.csv``.

The views are written into ``build/handoff`` and are not committed, the pin table aside.
The SDC files are read on the final database with its parasitics and written back as
plain SDC, so they name the reference register of each port budget that the layout
gave.

8-lane derivative
-----------------

``quercus_utx_l8`` is the same RTL at 8 lanes per polarization (4.25 GBd) under a top of
its own. The chip takes it from release 1.1 (the README, section Release 1.1), whose
views ``make handoff DESIGN=quercus_utx_l8`` builds into ``build/handoff/quercus_utx_l8``
from the signed-off database. Like the release, it has since been laid out again with the
mended RTL in run ``signoff-988646b``. Everything in the sections above holds for it too
(clocks and modes, port budgets, resets, test mode, the grid's layers, pitch and widths,
the SRAM macros and the checks that were not run), except what this section gives. Every
figure names the run that gave it.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 286.20 by 71.55 um (20,477.61 um2) with the same 1.08 um core margin, a core of
284.04 by 69.39 um. It is placed in R0 between the same neighbours. The block has 452
signal pins: the DAC port is 256 bits wide (``dac_xi[63:0]``, ``dac_xq``, ``dac_yi`` and
``dac_yq``), and every other port is the release's. The pin table
``quercus_utx_l8_pins.csv`` is committed as ``handoff/quercus_utx_l8_pins.csv`` and held
to the one built from the routed block by the sign-off run (run ``signoff-988646b``).

=====  =====  ======  ============================  =================================================
Edge   Layer  Pins    Span (um)                     Order
=====  =====  ======  ============================  =================================================
north  M5     53      x 110.89 to 150.35            as in the release
south  M5     257     x 7.31 to 284.27              west to east: for each slice ``k`` from 0 to 7,
                                                    bits ``8k`` to ``8k+7`` of ``dac_xi``,
                                                    ``dac_xq``, ``dac_yi`` and ``dac_yq``, with
                                                    ``dac_burst`` between slices 3 and 4
west   M4     142     y 70.24 to 1.31               as in the release
east   none   0
=====  =====  ======  ============================  =================================================

``clk_core`` enters the north edge at x = 143.20 um, over the macro channel. Each slice's
32 DAC pins are spread under its own column of the core, where placement holds the
slice's cells:

=====  ===================  =====  ===================
Slice  DAC pins, x (um)     Slice  DAC pins, x (um)
=====  ===================  =====  ===================
0      7.31 to 28.67        4      188.70 to 211.31
1      30.30 to 51.66       5      213.08 to 235.60
2      53.34 to 74.65       6      237.37 to 259.98
3      76.38 to 97.64       7      261.66 to 284.27
=====  ===================  =====  ===================

Macros
~~~~~~

The same five fakeram macros, in the same order, over the middle of the north edge:
``u_utx.u_framer.u_pattern_x`` at x = 110.57 um, ``u_utx.u_payload_fifo.u_fifo0`` at
118.98 um, ``u_utx.u_payload_fifo.u_fifo1`` at 150.74 um and ``u_utx.u_framer.u_pattern_y``
at 167.51 um, each 42 um tall and flush with the north core edge, and the ramp macro
``u_utx.u_framer.u_ramp`` at (125.01, 11.76) um, 10.8 um west of the channel's centre
so that an M9 strap of each supply crosses it. Every flat name carries the ``u_utx.``
prefix of the derivative's top. Their views are the kit's, with the estimates that the
release's section SRAM macros lists: one typical Liberty view, no layout, 10% derate in
place of slow and fast views, and 4.99 mW a macro in power and drop. The SRAM paths'
figures below are estimates for that reason (hold at FF +12.9 ps on
``u_utx.u_payload_fifo.hold_word[19]`` into ``u_fifo0``, run ``signoff-988646b``).

Power grid
~~~~~~~~~~

Each net has 13 vertical M9 straps, 1.6 um wide on the release's 21.6 um pitch, over the
full height of the core: VSS from x = 4.28 to 263.48 um and VDD from 7.48 to 266.68 um
(left edges). The chip grid must connect to all 26.

Clocks
~~~~~~

Insertion delay and skew from ``make clock-figures`` on the final database with its SPEF,
one corner a session, as for the release (run ``signoff-988646b``). The derivative's
registers' mean arrival at SS is 0.4 ps earlier than the release's (284.5 against
284.9 ps), and their skew 2.6 ps wider (64.9 against 62.3 ps), with 7,174 core registers
on the wider die.

============  ======  =========  =====  ========  =========  ========  =========
Clock         Corner  Sinks      Count  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
============  ======  =========  =====  ========  =========  ========  =========
``clk_core``  SS      registers  7,174  267.0     284.5      331.8     64.9
``clk_core``  SS      macros     5      291.9     311.3      327.6     35.6
``clk_core``  TT      registers  7,174  201.2     213.6      248.0     46.7
``clk_core``  TT      macros     5      220.9     239.0      253.2     32.4
``clk_core``  FF      registers  7,174  163.1     173.0      199.9     36.9
``clk_core``  FF      macros     5      180.7     198.5      211.2     30.5
``clk_cfg``   SS      registers  94     58.9      60.3       61.7      2.8
``clk_cfg``   TT      registers  94     44.3      45.7       47.0      2.7
``clk_cfg``   FF      registers  94     35.8      37.3       38.6      2.8
============  ======  =========  =====  ========  =========  ========  =========

The port budgets count from the mean arrival at the port registers, as for the release.
The sign-off holds the 412 port registers of ``clk_core`` within 27.9 ps of that mean at
SS (limit 47.05 ps), and the clock-pin slew at TT is 29.4 ps (limit 60 ps), run
``signoff-988646b``. The FEC and DAC neighbours balance their interface registers to
that mean at every corner.

Scan
~~~~

The same 16 chains. Chains 7 and 14 hold 479 flops each on ``clk_core`` and return their
input inverted, and the other 13 core chains hold 478 flops each and return it as shifted
in. Chain 15 holds the 92 flops of ``clk_cfg``, not inverted. The scan shift simulation
passed through all 16 chains of the final netlist, 7,264 flops (run ``signoff-988646b``).

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

=====================================  ===========================  =======================
Figure                                 Value                        Run
=====================================  ===========================  =======================
power at TT, ``workload`` run          49.18 mW                     ``signoff-988646b``
macros within it, estimate             24.96 mW                     ``signoff-988646b``
leakage within it                      0.66 mW                      ``signoff-988646b``
SLVT share                             110 of 143,487 instances,    ``signoff-988646b``
                                       0.08% (limit 25%)
static drop, VDD                       9.97 mV, 1.42%, at the       ``signoff-988646b``
                                       clock buffer of ``u_fifo0``
                                       in the spine at (107.7,
                                       69.9) um
static drop, VSS                       11.39 mV, 1.63%, at a clock  ``signoff-988646b``
                                       delay buffer just below
                                       ``u_fifo0`` at (120.9,
                                       26.5) um
=====================================  ===========================  =======================

The derivative uses 1.42% of the 3% on VDD and 1.63% on VSS, which leaves the chip
1.58% (11.0 mV) and 1.37% (9.6 mV) at the block's worst points. Each macro counts
4.99 mW in power and in the drop analysis, as in the release, so the macro figures are
estimates.

Checks that were not run
~~~~~~~~~~~~~~~~~~~~~~~~

As for the release, with two figures of the derivative's own: the sign-off deck ran on
47 of its 232 windows in run ``signoff-988646b``, and 24,179 markers in 16 rules that
stock blocks break were not judged. The further draws of run ``drc-draws`` were made on
the GDS of run ``signoff-l8-ff9f415``, not on this one.

Hand-off views
~~~~~~~~~~~~~~

``make handoff DESIGN=quercus_utx_l8`` writes the same views as for the release, named
``quercus_utx_l8.*``, into ``build/handoff/quercus_utx_l8``. The SDC files are the
release's constraints, read on the derivative's final database and written back. The
pin table is committed as ``handoff/quercus_utx_l8_pins.csv``.

DAC rail inversion ECO
----------------------

``quercus_utx_l8_eco1`` is the derivative with one register more, ``DAC_INVERT`` at
0x017, made as an ECO on the derivative's signed-off database. The chip can swap the
differential pair of any DAC rail in its package or board routing and set the rail's bit,
and the block then sends that rail's codes as their ones' complement, which the swapped
pair turns back into the intended level (specification, section DAC rail inversion ECO).
``make handoff DESIGN=quercus_utx_l8_eco1`` builds its views into
``build/handoff/quercus_utx_l8_eco1``. Everything in the derivative's section holds for the
ECO except what this section gives.

The ECO was made again on the derivative's database of run ``signoff-988646b``, and that
run's sign-off ended ``SIGNOFF OPEN``, so the ECO is not signed off. One check is held
open: ``rtl`` read 1,372 of 7,448 registers and 48 of 273 macro inputs as differing from
the patched RTL, with 384 RTL registers and 108 netlist registers left without a partner.
The check pairs registers by name, and the ECO's netlist keeps the derivative's synthesis,
whose register names differ from those of the patched RTL. ``equiv`` proved the final
netlist equal to the synthesis of the patched RTL (7,285 of 7,285 registers, 273 of 273
macro inputs). The other 30 checks passed.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- Software gets one shadow register under the commit rules: bit 0 XI, 1 XQ, 2 YI, 3 YQ,
  reset 0. It is written and read like the other shadow settings, refused with
  ``cfg_err`` while a commit is pending, and takes effect with the first burst armed
  after the commit. A core reset clears it. 0x016 and 0x01F stay unmapped.
- The outline, the pins, their order and layers and the power grid do not change. The
  ECO's pin table is held to the derivative's committed ``handoff/quercus_utx_l8_pins.csv``,
  and the ``[frozen]`` check of run ``signoff-988646b`` found no change in ports, pins,
  pin order, outline, the place of any start cell, the clock tree (less the 17 new flops
  on its leaves) or the M8 and M9 layers.
- The timing views are written again from the ECO's database. The DAC outputs stay
  registered, so their arcs keep the derivative's form. The latencies stay at 12 and 13
  cycles.
- The scan chains keep their ports. Chains 6 and 7 are longer by 3 and 14 flops (481 and
  493 flops), so chain 6 now returns its input inverted, and chain 15 is unchanged.

New cells
~~~~~~~~~

The ECO adds 410 cells and removes, moves or resizes none of the derivative's. The 256
XNOR gates stand at the south edge of each slice's column, under the slice's DAC pins
(all below y = 24.3 um, 237 of them below y = 10 um). The 17 new flops sit in the spine
at x = 99.5 to 121.8 um, y = 7.8 to 32.4 um, with 44 of the 53 decode, enable and read
cells. The other nine stand farther west, as far as x = 28.6 um. Each rail's mask runs
along the south part of the core through 40 buffers to one BUFx4 for each slice and rail
(32). Twelve hold buffers stand on scan links next to the new flops, at x = 118.2 to
122.6 um. The new cells took the sites of fill cells only, and new fill cells fill the
slivers that they left. One new inverter, which the repair made wider, was moved to a
fill gap that takes it.

Figures
~~~~~~~

=====================================  ===========================  =========================
Figure                                 Value                        Run
=====================================  ===========================  =========================
setup at SS, hold at SS and FF         +3.4, +38.6 and +12.6 ps     ``signoff-988646b``
port registers from the mean arrival   27.3 ps (limit 47.05)        ``signoff-988646b``
clock-pin slew at TT                   29.4 ps (limit 60)           ``signoff-988646b``
``clk_core`` registers at SS           7,191 sinks, 267.1 to        ``signoff-988646b``
                                       331.9 ps, skew 64.8 ps
power at TT, ``workload`` run          49.28 mW, macros 24.96       ``signoff-988646b``
                                       (estimate)
static drop                            1.42% VDD, 1.69% VSS         ``signoff-988646b``
scan chains                            16, 7,281 flops              ``signoff-988646b``
=====================================  ===========================  =========================

The worst VSS drop, 11.8 mV, lies at the same clock delay buffer below ``u_fifo0`` as
the derivative's. The sign-off deck ran on 47 of the 232 windows of the ECO's GDS, and
no further draws were made.

Revision B
----------

``quercus_utx_l8b`` is the derivative's next tape-out, with the function of
``quercus_utx_l8_eco1`` built from synthesis (specification, section Revision B). Its views
come from ``make handoff DESIGN=quercus_utx_l8b`` into ``build/handoff/quercus_utx_l8b``.
The revision is signed off and released as 1.4 (record ``signoff-d9940dd``, ``SIGNOFF
PASS`` with nothing pending, and record ``release-1.4``).

Its ``rtl`` check proved the final netlist equal to the patched RTL. Everything in the
derivative's and the ECO's sections holds for it, except what this section gives.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- Software sees the ECO's register map, with ``DAC_INVERT`` at 0x017, and the ECO's
  switching cycles. The latencies stay at 12 and 13 cycles.
- The outline, the pins, their order and layers, the macro places and the power grid are
  the derivative's, so the LEF footprint does not change. The revision's pin table is held
  to the derivative's committed ``handoff/quercus_utx_l8_pins.csv`` by its sign-off run.
- Every cell was placed and routed anew, so the timing views, the SPEF, the netlists and
  the GDS are new and must replace the ECO's. The clock tree is new too: its insertion
  delay and skew are given below, and the chip's clock balancing must use them.
- The scan chains keep their ports and their order by location, and every flop but those
  of the reset synchronizers is on a chain. There are no spare cells. A later change is
  made as the ECO was, in free sites.

Figures
~~~~~~~

=====================================  ===========================  =========================
Figure                                 Value                        Run
=====================================  ===========================  =========================
setup at SS                            +6.4 ps                      ``signoff-d9940dd``
hold at SS and FF                      +36.2 and +4.0 ps            ``signoff-d9940dd``
port registers from the mean arrival   44.6 ps (limit 47.05)        ``signoff-d9940dd``
clock-pin slew at TT                   51.5 ps (limit 60)           ``signoff-d9940dd``
``clk_core`` registers at SS           7,191 sinks, 249.4 to        ``signoff-d9940dd``
                                       352.5 ps, skew 103.1 ps
power at TT, ``workload`` run          48.05 mW, macros 24.96       ``signoff-d9940dd``
                                       (estimate)
static drop                            1.56% VDD, 2.57% VSS         ``signoff-d9940dd``
scan chains                            16, 7,281 flops              ``signoff-d9940dd``
=====================================  ===========================  =========================

The chip's clock balancing must use the revision's own insertion delay and skew. Its mean
at SS is 0.3 ps longer than the ECO's (285.3 against 285.0 ps), but its skew is 38.3 ps
wider (103.1 against 64.8 ps). The static drop on VSS, 18.0 mV at the clock delay buffer
``delaybuf_6_clk_core`` at (160.9, 26.5) um, leaves the chip 0.43% (3.0 mV) of the 3%
limit there. The VDD drop is 11.0 mV at the clock buffer of ``u_fifo1`` in the spine.
