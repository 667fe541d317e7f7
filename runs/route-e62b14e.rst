Route of commit e62b14e
=======================

The first pass of the current design through the whole flow, at commit e62b14e: the RTL
of commit 514dcfd, macro pin edges on M5 tracks (commit 33afc7f) and the repair margins
of commit e62b14e. Detailed routing ran on 8 threads.

=======================  ==========================================================
Stage                    Figures
=======================  ==========================================================
placement                50,321 cells, utilization 57.4%, setup WNS +52.3 ps at SS
clock tree               51,536 cells, setup WNS +22.0 ps at SS, TNS 0, hold WNS
                         +39.5 ps at SS and +15.0 ps at FF
                         ``clk_core``: 371 to 452 ps at SS, port registers 36.2 ps
                         from the mean; ``clk_cfg``: 113 to 117 ps
global route             0 overflow, 20.6% of the tracks, 51,761 cells (725 in the
                         clock tree, 0.1% SLVT), setup WNS +9.4 ps at SS, TNS 0,
                         hold WNS +36.7 ps at SS and +14.8 ps at FF
detailed route           9,337 violations after the first iteration, 1,607 after the
                         second, then between 829 and 814 from the sixth iteration on
=======================  ==========================================================

The router's violations after its tenth iteration, by layer::

  Viol/Layer          M4     V4     M5     V5     M6     V6
  CutSpcTbl            0     61      0     70      0      1
  EOL                  0      0      5      0      0      0
  Metal Spacing        1      0     33      0     21      0
  Short                0      0    115     16     26      0
  eolKeepOut           0      0    414      0     51      0

The trial of run ``route-trial``, with the macros at their earlier places, fell from
8,941 violations to 0 in seven iterations. Most of the violations here are end-of-line
keep-outs on M5, the layer by which the router leaves the macros' M4 pins. Their places
were not read, since the router writes its report only at the end. The likely cause is
the new macro placement of commit 33afc7f, whose M5 track on each pin's outer edge puts
the router's vias against the macro's edge. This is the next work: read the violations'
places, and choose the macro offset that keeps the M5 tracks off both edges of the 24
and 36 nm pins, which both earlier placements that routed had.
