Detailed routing stopped on macro pins
======================================

The first detailed routes of the design of commit 514dcfd stopped in the router's first
iteration, each with an error on a macro pin::

  [ERROR DRT-0255] Maze Route cannot find path of net u_framer.pattern_x_rdata\[6\]
    in worker of routeBox ( 95760 23940 ) ( 99750 27930 ).
  [ERROR DRT-0255] Maze Route cannot find path of net acc_wdata\[16\] ...
  [ERROR DRT-0255] Maze Route cannot find path of net net3748 in worker of routeBox
    ( 135660 47880 ) ( 139650 51870 ).

Cause
-----

The macros' signal pins are 24 nm (36 nm on the ramp macro) squares of M4 on the pin
edge, and M5 tracks run every 48 nm from x = 12 nm. The floorplan put the macro
origins on M4 tracks in y but took x from the cluster's centre. Every failing pin had an
M5 track exactly along its inner edge, inside the macro:

==========================  ==========  ============  ==================
Macro                       Pin edge    Pin           M5 track at
==========================  ==========  ============  ==================
``u_pattern_x`` (R0)        98.100      98.100-124    98.124 (inner)
``u_fifo1`` (R0)            138.180     138.180-204   138.204 (inner)
``u_ramp`` (R0), 2nd try    123.336     123.336-372   123.372 (inner)
``u_fifo0`` (MY), routed    123.180     123.156-180   123.180 (outer)
==========================  ==========  ============  ==================

The placement of run ``place-6lanes``, whose ``u_pattern_x`` edge lay at 95.400 with no
track on either pin edge, routed without this error in a trial.

Fix
---

A first try put each pin edge half a pin inside from a track. That cleared the 24 nm pins
and moved the fault to the ramp macro's 36 nm pins. The floorplan now puts every macro's
pin edge on an M5 track (the west edge of an R0 macro, the east edge of an MY one), so
the next track lies 48 nm inside the macro, beyond every pin. Abutting macros stand a few
nanometres apart and the channel is 15.024 um wide.

A third try, not committed, put the cluster's 24 nm pins 12 nm inside the nearest track
outside the macro, as in the placement that routed, and the ramp macro's pins 29 nm
inside, as in the routed trial. The router stopped again in its first iteration on the
ramp macro::

  [ERROR DRT-0255] Maze Route cannot find path of net u_framer.ramp_rdata\[16\]
    in worker of routeBox ( 119700 7980 ) ( 123690 11970 ).

So the track offset alone does not decide access to the ramp macro's pins. Its place
against the macro grid's M5 straps, which follow the macro, and against the core grid's
straps is the next thing to read.
