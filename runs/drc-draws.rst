DRC draws on the final GDS
==========================

On ASAP7 the sign-off ``drc`` check runs the flow's KLayout deck on a sample of the die.
The die is split into squares of about 10 um, and the deck runs on 36 of them or a fifth,
whichever is more. A ``--seed`` picks another sample. The ``drc_stock_markers`` figure
counts the markers in rules that stock blocks also break, and every other marker fails
the check.

quercus_utx
-----------

The check ran with seeds 0 to 6 on the release's final GDS from the clean build of run
``signoff-7a203b4``, the file that run judged (SHA-256
``98596f66993fc56554d098885ceef1c9b6f585783710599a8f7f3e5e45522f55``). The runs went two
at a time, each on 4 cores, with its own output folder::

  signoff run signoff/quercus_utx.toml --only drc --seed N -j 4 -D flow_build=/var/cache/quercus_utx/clean/quercus_utx --out build/drc-quercus_utx-N

The logs of the sign-off run name no seed. The run with ``--seed 0`` drew the same windows
and wrote a ``violations.txt`` identical to that of run ``signoff-7a203b4``, so the default
draw is seed 0. Each run took 696 to 802 s. Every draw passed, with lines such as::

  PASS  drc          3 of 3 items passed, 788 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x28, fakeram_256x64
          note: the deck ran on 38 of the die's 189 windows; --seed draws others
          note: 19988 markers lie in 16 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL quercus_utx (not signed off): 1 passed; not run: lock, design, ...

Windows
~~~~~~~

The die of 261.36 by 65.34 um is split into 27 columns and 7 rows, so a square is 9.68 um
wide and 9.334 um high. Column c spans x = 9.68c to 9.68(c + 1) um and row r spans
y = 9.334r to 9.334(r + 1) um, counted from the lower left corner. The logs name a window
by its index alone (``window0.gds`` to ``window37.gds``). Each window's square was read
from the extent of the vias in its GDS, which the check cuts with a 0.6 um margin around
the square. Every marker counted in each ``violations.txt`` lies in one of the squares
found this way. Squares in log order, as (column, row)::

  seed 0  11,1 22,1 1,3 24,3 20,5 7,4 8,2 18,5 12,0 6,4 7,3 6,5 17,2 23,2 20,3 21,1 6,1 19,5 7,2
          0,3 23,4 20,6 0,4 17,5 21,2 21,0 23,0 21,5 7,6 8,6 25,6 17,6 13,0 24,0 3,6 14,1 5,0 26,2
  seed 1  9,3 3,1 2,1 4,3 7,4 18,4 8,2 20,2 12,0 6,4 4,1 7,3 17,2 4,2 7,5 7,2 24,6 19,3 24,2
          20,1 22,4 23,4 2,4 5,1 17,4 21,2 9,5 21,0 23,0 2,2 4,0 25,6 6,6 13,0 19,6 26,3 23,6 26,2
  seed 2  22,1 8,1 7,1 24,5 15,1 4,3 7,4 23,5 18,4 18,5 18,2 6,4 17,1 16,1 17,2 23,3 9,6 7,5 9,1
          23,2 6,1 4,5 2,5 11,0 1,0 23,4 19,4 3,5 9,0 25,6 17,0 3,0 22,6 21,6 24,0 3,6 5,0 2,6
  seed 3  5,3 1,3 24,5 9,3 15,1 6,3 23,5 20,2 17,2 4,2 18,1 9,6 7,5 23,2 21,1 6,1 4,5 11,0 24,4
          18,3 3,2 22,4 10,0 2,4 17,4 3,3 0,4 15,0 21,2 0,2 1,5 2,0 17,3 24,1 19,0 26,3 10,2 26,6
  seed 4  5,3 1,3 5,2 4,3 7,4 8,2 18,5 4,1 16,1 7,3 25,2 4,2 23,3 9,6 23,2 19,2 16,0 7,2 11,0
          18,3 1,0 4,4 10,0 22,0 5,1 17,4 19,4 15,0 1,5 22,5 21,5 6,0 25,6 7,0 24,0 3,6 26,4 13,3
  seed 5  11,1 9,2 22,1 5,3 7,1 8,3 5,2 2,1 23,5 18,2 7,3 25,2 7,5 7,2 24,4 24,2 20,1 0,3 2,4
          14,0 5,1 20,6 17,4 19,4 21,3 25,4 0,2 21,0 18,0 8,6 2,2 17,0 22,6 8,0 24,0 14,1 25,1 26,6
  seed 6  11,1 9,2 22,1 8,3 24,5 2,1 20,5 6,3 20,4 18,5 20,2 12,0 7,3 6,5 18,1 9,6 6,2 2,5 25,5
          24,6 19,3 18,3 1,0 22,4 5,4 3,4 5,1 0,2 22,5 1,2 8,6 5,5 21,6 4,6 26,3 23,6 16,2 13,2

The seven draws together covered 131 distinct squares of the 189.

======  ==================  ===========  ==============
Seed    Shared with seed 0  New squares  Covered so far
======  ==================  ===========  ==============
0       38                  38           38
1       14                  24           62
2       12                  23           85
3       7                   17           102
4       11                  11           113
5       10                  8            121
6       8                   10           131
======  ==================  ===========  ==============

The number of draws that took each square, with a dot for none::

  column  000000000011111111112222222
          012345678901234567890123456
  row 6   ..131.1134.......1.12222242
  row 5   .2212124.1.......141222331.
  row 4   2.311134.........4231.33211
  row 3   23.1332522...1...13211.21.3
  row 2   31213214321..1..142133.4222
  row 1   ..31243211.3..22212.224.11.
  row 0   .3111211112332121211.3124..

Of the 58 squares that no draw took, 30 lie wholly or partly over the five SRAM macros
(columns 10 to 16, rows 1 to 6) and 28 hold standard cells alone. No square was taken by
every draw, and the sampling goes on adding squares slowly (8 and 10 new ones in the last
two draws).

Markers
~~~~~~~

Markers per rule, from each ``violations.txt``. Every rule in the table is in the
command's stock list, so all of them count as ``drc_stock_markers``.

==============  ======  ======  ======  ======  ======  ======  ======
Rule            Seed 0  Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6
==============  ======  ======  ======  ======  ======  ======  ======
LIG.LISD.S.7    12      12      4       24      0       12      0
LIG.S.4-5       1,435   1,468   1,486   1,563   1,601   1,492   1,356
LIG.SDT.S.8     2       2       0       4       0       2       0
M1.S.2          1,588   1,639   1,660   1,691   1,742   1,665   1,502
M1.S.4-5        0       0       1       0       0       0       0
M1.S.6          82      68      78      67      83      65      74
M4.S.3          7       8       11      13      8       5       7
M4.S.4          3       4       1       5       2       3       3
M4.S.5          203     204     188     226     178     237     289
M5.S.5          16      8       12      10      4       18      18
M8.S.8          3       0       0       0       0       3       0
V0.S.1          17      18      7       16      8       22      16
V1.S.4          261     273     285     311     295     302     274
V2.M3.AUX.2     2,234   2,274   2,241   2,265   2,253   2,258   2,152
V4.M5.AUX.2     4,584   4,580   4,482   4,620   4,506   4,612   4,368
V5.M6.AUX.2     912     776     779     880     780     876     817
V6.M7.AUX.2     3,410   3,234   3,428   3,337   3,234   3,422   3,163
V7.M8.AUX.2     5,024   3,815   4,725   4,956   5,250   4,464   4,137
Rules broken    17      16      16      16      14      17      14
Stock markers   19,793  18,383  19,388  19,988  19,944  19,458  18,176
Other markers   0       0       0       0       0       0       0
drc check       pass    pass    pass    pass    pass    pass    pass
==============  ======  ======  ======  ======  ======  ======  ======

No draw counted a marker outside the stock rules, so ``drc_violations`` was 0 every time.

Markers that the command does not count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deck's own databases (``windowN.lyrdb``) also hold markers in the 0.6 um margin
around each square and on the LEF pins of the macros, and the command leaves both out. In
the seven draws they hold 440 distinct markers in 11 rules outside the stock list. The
place of each one was found in the full GDS with KLayout, and the macros' places were read
from ``6_final.odb`` with OpenROAD.

============  =======  ==========================================  ==========================
Rule          Markers  Place                                       Full GDS at the place
============  =======  ==========================================  ==========================
M4.S.2        12       macro pins, squares (10,2) and (16,2)       the kit's macro abstract
GCUT.AUX.1    302      margin                                      every GCUT shape on a gate
M4.W.5        52       margin, 51 VIA34 pads and one wire stub     at least 112 nm wide
M2.A.1        35       margin, M2 stubs under V1 and V2 vias       at least 666 nm2
V1.M2.EN.2    32       margin                                      enclosure at least 14 nm
M5.W.5        2        margin, (83.520, 27.372)                    88 nm high
M1.A.1        1        margin, (163.944, 1.384)                    4,806 nm2
M3.A.1        1        margin, (193.104, 27.401)                   27,792 nm2
M3.W.1        1        margin, (193.104, 27.401)                   18 by 1,544 nm
M3.S.2        1        margin, (71.154, 55.381)                    pads on long wires
M3.S.6        1        margin, (71.154, 55.381)                    pads on long wires
============  =======  ==========================================  ==========================

The M4.S.2 markers lie on the SRAM macros, in the draws of seeds 3 and 6. They sit at the
west edge of ``u_framer.u_pattern_x.u_macro`` (x = 98.160 and 98.184 um) and the east
edge of ``u_framer.u_pattern_y.u_macro`` (x = 163.392 and 163.416 um), at y = 22.272,
24.912 and 26.496 um. These are the pins ``rd_out[0]``, ``rd_out[5]`` and ``rd_out[8]``.
In the kit's ``fakeram7_256x32`` LEF each signal pin spans x = 0 to 0.024 um on M4, and the
VSS and VDD straps start at x = 0.048 um. These three pins lie on the same track as a
strap, 24 nm from it, where M4.S.2 asks for 40 nm. From the deck of seed 3::

  <value>edge: (98.16,24.936;98.16,24.912)</value>

The shapes belong to the kit's abstract. The router's M4 wires to these pins end inside
the pins (x = 98.148 um at the west macro), so the routing adds no spacing of its own.
The fix belongs in the SRAM views, and the flow needs no change. The ``fakeram_256x64``
LEF has the same pin and strap spacing, but no draw took a square on the FIFO macros' pin
edges (x = 123.264 and 138.312 um). The DRC must run again at every macro edge once the
real SRAM views replace the abstracts.

The other 428 markers lie in the margin and are artefacts of the cut. The cut keeps every
shape that touches the margin whole and drops the shapes just beyond it. A via pad, a
wire stub or a gate cut can then be left alone, without the shape that it joins in the
layout. For example, the M4.W.5 marker at x = 78.037 um is the 40 nm landing pad of a
VIA34. The M4 wire of ``net715`` that continues it starts at x = 78.045 um, 5 nm beyond
the margin, so the cut dropped it. At each of the 428 places the window's GDS lacks a
shape that the full GDS holds within 0.1 um. Merged with those shapes, every place meets
the rule, as given in the last column of the table. The M3 markers at (71.154, 55.381)
lie between two VIA23 pads of ``net655``, which in the full GDS sit on wires of 378 and
1,998 nm at the usual 18 nm track space.

For 359 of the 428 places, another draw took the square as a window and found nothing
there. The other 69 (46 GCUT.AUX.1, 10 M2.A.1, 10 M4.W.5 and 3 V1.M2.EN.2) lie in squares
that no draw took, and only the reading of the full GDS covers them. None of the 440
markers calls for a change to the flow.

Not run
-------

* The deck did not run on 58 squares, 28 of which hold standard cells alone. Only the
  router's own rule check, with 0 violations in run ``signoff-7a203b4``, covered them.
* DRC inside the macros was not run, because they have no layout.
* The full-GDS reading of the margin markers measured widths, areas, enclosures and
  overlaps with KLayout. It did not run the deck.
* LVS and every other check were not run on these draws.

quercus_utx_l8
--------------

The check ran with seeds 0 to 6 on the derivative's final GDS from the clean build of run
``signoff-l8-ff9f415``, the file that run judged (SHA-256
``e1d1732940be80070b4088a72b35c1a767b16ee6d3d729e134b708de3fdf8334``). Three or four runs
went side by side, each on 4 cores, with its own output folder::

  signoff run signoff/quercus_utx_l8.toml --only drc --seed N -j 4 --out build/drc-quercus_utx_l8-N

The run with ``--seed 0`` wrote a ``violations.txt`` identical to that of the sign-off
run, so the default draw is seed 0 here too. Each run took 443 to 492 s, and every draw
passed, with lines such as::

  PASS  drc          3 of 3 items passed, 443 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x28, fakeram_256x64
          note: the deck ran on 47 of the die's 232 windows; --seed draws others
          note: 23216 markers lie in 15 rules that stock blocks break too, and are not judged

Windows
~~~~~~~

The die of 286.20 by 71.55 um is split into 29 columns and 8 rows, so a square is
9.869 um wide and 8.944 um high, counted from the lower left corner as for the release.
Each window's square was read from the extent of the vias (V1 to V3) in its GDS, which
the check cuts with a 0.6 um margin (windows of 11.07 by 10.14 um inside the die). Every
marker counted in each ``violations.txt`` lies in one of the squares found this way or in
its margin; the only markers whose centre lies outside every drawn square are the three
M8.S.8 markers of four draws, 10 um long, whose centre is in square (13,1) and which
reach into a drawn neighbour. Squares in log order, as (column, row)::

  seed 0  10,6 10,7 6,2 8,3 1,3 15,2 4,5 6,3 3,2 22,3 11,2 8,6 7,5 9,3 22,6 4,6
          20,1 2,5 25,1 27,5 25,5 12,2 4,7 8,7 11,0 6,7 7,4 1,7 7,3 17,2 7,6 19,6
          23,3 3,4 19,4 24,3 23,7 27,0 9,0 14,1 0,5 21,0 28,0 18,6 18,2 21,7 28,7
  seed 1  6,2 8,2 22,2 15,2 25,3 4,5 20,2 27,2 4,2 22,3 8,6 9,3 22,1 4,6 1,5 19,2
          9,7 27,6 16,1 27,5 5,1 19,5 3,6 6,4 10,0 25,6 1,7 23,2 13,0 14,0 23,6 13,2
          24,0 15,0 23,1 3,4 28,4 6,0 28,5 25,0 26,3 21,1 5,0 21,0 18,2 0,6 11,7
  seed 2  10,6 6,2 1,2 10,5 25,2 27,2 4,2 4,3 7,5 10,2 8,1 24,5 4,6 1,1 2,5 27,6
          16,1 2,6 10,3 25,4 12,2 5,1 3,6 24,2 25,6 1,7 2,3 20,7 13,0 23,5 21,5 19,6
          1,4 24,4 21,2 7,1 23,1 19,4 21,4 28,1 26,6 1,0 14,1 23,0 28,0 12,1 26,7
  seed 3  1,2 10,5 15,2 25,3 20,3 20,2 11,2 8,6 3,3 27,3 24,5 9,5 17,1 5,2 27,6 5,5
          22,5 15,1 12,2 5,6 1,6 11,0 6,7 4,1 7,3 17,2 2,1 23,5 27,4 3,7 8,4 7,6
          1,4 23,3 24,4 19,1 28,4 26,5 0,2 3,0 0,4 21,0 28,6 18,4 28,7 0,7 0,0
  seed 4  1,2 25,2 6,3 22,3 11,1 11,2 27,3 20,6 4,3 20,5 7,5 6,5 22,6 4,6 8,5 19,2
          20,1 9,2 16,2 27,6 25,1 16,1 27,5 10,3 25,4 5,6 7,2 16,0 9,4 10,0 7,4 4,1
          7,3 14,0 3,7 13,2 19,6 23,3 3,4 19,4 26,6 22,4 26,4 27,0 28,6 18,6 18,4
  seed 5  10,6 10,7 1,2 1,3 15,2 3,2 27,2 22,3 11,2 3,3 20,6 7,5 10,2 9,3 24,5 6,5
          22,1 4,6 8,5 20,1 9,7 10,1 16,1 6,6 2,6 25,4 3,1 7,4 25,6 9,1 19,6 24,7
          23,3 3,4 0,2 5,7 23,7 26,1 27,0 17,0 0,4 21,0 28,0 12,1 18,2 18,7 15,4
  seed 6  6,2 10,5 15,2 4,5 6,3 27,2 22,3 11,1 11,2 6,1 20,6 4,3 20,5 10,2 24,5 4,6
          1,5 1,1 27,6 25,1 4,7 3,5 3,6 7,2 5,3 22,7 12,0 6,7 10,0 7,4 17,2 2,2
          13,0 23,5 19,3 19,6 24,1 7,1 20,4 8,0 2,7 0,2 1,0 14,1 18,6 21,7 26,7

The seven draws together covered 167 distinct squares of the 232.

======  ==================  ===========  ==============
Seed    Shared with seed 0  New squares  Covered so far
======  ==================  ===========  ==============
0       47                  47           47
1       12                  35           82
2       11                  27           109
3       12                  25           134
4       17                  12           146
5       20                  10           156
6       16                  11           167
======  ==================  ===========  ==============

The number of draws that took each square, with a dot for none::

  column  00000000001111111111222222222
          01234567890123456789012345678
  row 7   1312213.1221......1.12121.2.2
  row 6   112362123.3.......353.21.3252
  row 5   12213124213........1211341131
  row 4   22.4..1411.....1..23111.23112
  row 3   .2123133132........11.541212.
  row 2   34122142113532.51332211112.4.
  row 1   .211221211122.3141.13122131.1
  row 0   12.1.11.1132132111...4.111.33

Of the 65 squares that no draw took, 29 lie wholly or partly over the five SRAM macros
and 36 hold standard cells alone.

Markers
~~~~~~~

Markers per rule, from each ``violations.txt``. Every rule in the table is in the
command's stock list, so all of them count as ``drc_stock_markers``.

================  ======  ======  ======  ======  ======  ======  ======
Rule              Seed 0  Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6
================  ======  ======  ======  ======  ======  ======  ======
GATE.ACTIVE.S.4   1       1       0       0       1       1       0
GATE.S.1          11      0       0       0       0       11      0
LIG.LISD.S.7      4       0       8       64      0       4       0
LIG.S.4-5         1,693   1,451   1,673   1,873   1,651   1,722   1,680
M1.S.2            1,827   1,648   1,850   2,009   1,811   1,855   1,824
M1.S.6            121     93      116     97      119     78      120
M4.S.3            11      12      5       13      18      20      15
M4.S.4            9       10      5       5       12      18      13
M4.S.5            633     486     451     400     405     620     488
M5.S.5            76      20      44      18      26      84      28
M8.S.8            3       0       3       0       0       3       3
V0.S.1            22      2       18      25      14      21      12
V1.S.4            338     300     384     396     348     384     345
V2.M3.AUX.2       2,689   2,580   2,689   2,772   2,752   2,670   2,720
V4.M5.AUX.2       5,410   5,286   5,482   5,544   5,504   5,556   5,472
V5.M6.AUX.2       1,584   1,020   1,114   1,073   1,088   1,658   1,136
V6.M7.AUX.2       3,947   4,249   4,270   4,040   3,997   3,992   4,067
V7.M8.AUX.2       6,521   6,058   5,308   5,682   4,498   5,051   6,289
Rules broken      18      15      16      15      15      18      15
Stock markers     24,900  23,216  23,420  24,011  22,244  23,748  24,212
Other markers     0       0       0       0       0       0       0
drc check         pass    pass    pass    pass    pass    pass    pass
================  ======  ======  ======  ======  ======  ======  ======

No draw counted a marker outside the stock rules, so ``drc_violations`` was 0 every time.
The three M8.S.8 markers lie between the M8 straps of the ramp macro's own grid (x 128.10
to 138.35 um, in the gaps at y 13.36, 14.96 and 16.56 um), a stock rule that the release's
draws met too.

Markers that the command does not count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deck's own databases (``windowN.lyrdb``) hold, in the seven draws, 603 distinct
markers in 10 rules outside the stock list. Each marker's place was compared with its
window's square and with the macros' outlines from the floorplan:

============  =======  ====================================================
Rule          Markers  Place
============  =======  ====================================================
GCUT.AUX.1    361      margin
M4.W.5        90       margin
M2.A.1        60       margin
V1.M2.EN.2    54       margin
M4.S.2        24       macro pins: west edge of ``u_utx.u_framer.u_pattern_x``
                       (x = 110.59 and 110.62 um, y 63.85 to 68.84 um) and
                       of ``u_utx.u_payload_fifo.u_fifo1`` (x = 150.77 and
                       150.79 um, y 35.44 to 44.65 um)
M2.S.2        4        margin
M2.S.6        4        margin
M1.A.1        3        margin
M3.A.1        2        margin
M3.W.1        1        margin
============  =======  ====================================================

The M4.S.2 markers are the kit's abstract, as on the release: the fakeram LEF places each
signal pin 24 nm from a supply strap on M4, where the rule asks for 40 nm. No marker of
these rules lies inside a window's own square away from a macro.

The 579 margin places were not read in the full GDS, as the release's were. Of them, 513
lie in a square that another draw took whole, where that draw counted no marker outside
the stock rules, so the deck found the layout clean at those places. The other 66 (42
GCUT.AUX.1, 8 M4.W.5, 8 V1.M2.EN.2, 7 M2.A.1 and 1 M1.A.1) lie in squares that no draw
took, and are taken as artefacts of the cut by their place and rule alone, the same rules
whose margin markers the release's reading found to be cut artefacts. M2.S.2 and M2.S.6,
which the release's draws did not show, mark the same four places, each in a square that
another draw took and found clean.

Not run
-------

* The deck did not run on 65 squares, 36 of which hold standard cells alone. Only the
  router's own rule check, with 0 violations in run ``signoff-l8-ff9f415``, covered them.
* DRC inside the macros was not run, because they have no layout.
* The derivative's margin markers were not read in the full GDS; 66 of them lie in squares
  that no draw took.
* LVS and every other check were not run on these draws.
