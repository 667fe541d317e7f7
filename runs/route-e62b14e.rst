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
8,941 violations to 0 in seven iterations.

Where the violations lie
------------------------

A second detailed route of the same global routes, stopped after its fifth iteration with
the router's report written at each one, had 785 violations left. 755 of them lie between
x = 123.0 and 123.6 um, that is, on the pin edges of ``u_fifo0`` (123.204 to 123.228, MY)
and ``u_ramp`` (123.372 to 123.408, R0); 26 more lie on the pin edge of ``u_fifo1``
(138.252)::

  x (um)   violations     layers
  123.4        662        M5 eolKeepOut and shorts, V4/V5 cut spacing (ramp pins)
  123.3         48
  123.2         41        M5 shorts and keep-outs (fifo0 pins)
  138.2         22        (fifo1 pins)

Each pin edge lies on an M5 track (the placement of commit 33afc7f), and that track is the
only one that crosses the pins. The router drops every pin's via onto it, so the vias of
neighbouring pins stack in one M5 column: the ramp macro's 36 nm pins, 48 nm apart, give
most of the shorts. In the placement that routed, no track crossed the 24 nm pins (they lay
12 nm from a track on each side) and the ramp's pins lay 5 nm inside a track, so the router
reached them on M4. The floorplan now puts every pin at those offsets (run
``route-pin-offset``).
