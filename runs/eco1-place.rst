ECO quercus_utx_l8_eco1: splice, placement and repair
=====================================================

The ECO's first three stages at commit 497ff30, on the derivative's final database as
make rebuilt it (setup +23.0 ps at SS, hold +44.2 and +10.1 ps at SS and FF on its final
reports, as in run ``signoff-l8-ff9f415``). The three stages ran in 1, 1 and 2 minutes.
The clean checkout of run ``signoff-eco1-bdc303e`` wrote the same placement database
(checksum aee16e86) and the same repaired one (f1b84952). The figures are from the stages' reports in ``build/quercus_utx_l8_eco1/reports``
and from the placement-parasitic timing of ``eco_3_repair.odb``; nothing here is routed.

Splice
------

The patched RTL's synthesis (62,033 cells, 7,268 registers against the derivative's
61,612 and 7,251) named the 17 new registers. Synthesis merges the load line's first stage
with ``done_seen``, so the splice reads ``done_seen`` for it. Every other cell is written by
the script into the existing cones, and no start cell is removed.

=====================  =====  ==========================================================
Cell                   Count  Function
=====================  =====  ==========================================================
XNOR2x1                256    one a DAC bit, ahead of the DAC register's existing gate
SDFHx1                 17     select, shadow (4), staging (4), load line (4), active (4)
NOR2x1                 23     resets of the new flops, write and error terms, read terms
AO22x1                 13     data enables of the 12 held bits, error response
OR2x2                  6      write enable, error select, read data terms (4)
INVx1                  5      address bit 4, pending, read, taps load, active load
OR3x1                  2      access terms of the write and the read
NOR3x1, AND5x1,        4      decode of 0x017
AND4x1, AND3x1
**total**              326
=====================  =====  ==========================================================

A first check of the splice with ``signoff run --only equiv`` on a scratch copy of an
earlier database passed outputs, resets and macros with only the unclocked new registers
failing, which led to the clock connections of the placement stage.

Placement
---------

Each new cell went to the free site nearest its placed neighbours, the XNOR gates first, so
each stands beside its DAC register's gate in its slice's column (mean x 19.7 um for slice
0's gates, 42.2, 64.3 and 87.9 um for slices 1 to 3, 201.9 to 274.1 um for slices 4 to 7).
The 17 new flops sit together near x = 101 to 111 um, y = 5 to 34 um, between the register
block's and the framer's own flops. Sites under fill cells are
free: the 326 cells displaced 558 fill cells and left slivers that took 201 new fill cells
of the derivative's kinds and flavours. Every new flop hangs on the nearest ungated leaf of
``clk_core`` with fewer than 32 sinks (1.5 to 4.0 um from the leaf driver, 12 to 19 sinks
before), and joins the chain of the nearest core flop right after it: 11 into chain 6 and 6
into chain 7, none into chain 15.

Repair
------

The four mask nets each fan out to 64 XNOR gates from x = 6.6 to 284.6 um. One BUFx4 for each slice
and rail (32) drives the slice's eight gates of that rail, and ``repair_design`` on the
trunks added 38 buffers, with every start cell and net that loads no new net held by
dont_touch. Hold on paths from, to and through the new cells was mended with BUFx2 at the
endpoints in four rounds: the scan link into ``shadow_freq_trim[0]``, whose clock gate puts
it later than the new flop's ungated leaf, read -17.3 ps and took four buffers; three more
endpoints under the 22 ps margin took one each. The repair displaced another 118 fill cells.
The 640 start fill cells removed in all are the exceptions of the ``[frozen]`` table with the
17 new flops.

======================================  ==========  ==========
New paths on placement parasitics       SS (ps)     FF (ps)
======================================  ==========  ==========
setup, from the new flops (DAC rails)   +262.9      +588.6
setup, to the new flops                 +230.1
setup, through the new gates            +73.8
hold, from the new flops                +68.1       +24.1
hold, to the new flops                  +63.2       +22.2
hold, through the new gates             +73.4       +29.2
======================================  ==========  ==========

The worst setup path through the new gates is the read data of ``acc_rdata[3]`` through the
added OR term (+73.8 ps at SS). ``report_check_types`` found no slew, capacitance or fanout
violation. The new cells come to 403 before fill: 326 from the splice, 32 slice buffers, 38
trunk buffers and 7 hold buffers.
