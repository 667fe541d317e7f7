First synthesis at 8 and 6 lanes
================================

We synthesized the full RTL once at each lane count that the specification allows, to
set ``LANES`` by the sizing rule: the value whose count comes nearer the planned 50,000
placed cells. Both runs used the project's synthesis script (``flow/lib/synth.tcl``,
Yosys with ABC at the SS corner, RVT and LVT, 941 ps), on the RTL of commit 1fe34be,
with only the top's ``LANES`` default changed.

========================  ===========  ===========
Figure                    LANES = 8    LANES = 6
========================  ===========  ===========
cells                     70,168       55,283
cells without buffers     66,344       52,192
registers                 8,032        6,518
cell area (um2)           9,439.7      7,410.0
========================  ===========  ===========

Placement adds port buffers, repair buffers and tap cells to these counts, so both
placed counts will lie above them. Six lanes come nearer 50,000, and the top's default
is now ``LANES = 6``.

The plan expected about 50,000 cells at 8 lanes. The difference lies in the lane
slices: every lane has its own 16-tap sums for four rails and four 8-bit products in its
rotator. The two slices that 8 lanes add come to 14,885 cells, about 7,400 each.

What the choice costs: 6 lanes give 3.1875 GBd per polarization, where the
requirements' rate item names 4.25 GBd at four symbols a cycle. The sign-off goal on
the symbol rate is written per lane (531.25 MBd times the lane count), and it is met at
6 lanes by the ``workload`` run.

After the datapath was restructured for timing (commit 8f2b8e1), the same script gave
46,668 cells at 6 lanes and 58,312 at 8. With placement adding about 3,800 cells at 6
lanes (run ``place-6lanes``), 6 lanes still come nearer 50,000, and the choice stands.
