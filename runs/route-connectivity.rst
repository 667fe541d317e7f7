Route of commit 5432316
=======================

The flow of commit 5432316 from synthesis: the floorplan of commit 6d85847 (ramp macro
clear of the M7 straps, its own power grid) and the clock-tree stage that legalizes and
locks the tree and then holds the port registers to the mean arrival. Detailed routing
ran on 8 threads and stopped at the end of its first iteration.

=======================  ==========================================================
Stage                    Figures
=======================  ==========================================================
placement                50,060 cells, utilization 56.9%, setup WNS +56.6 ps at SS
clock tree               setup WNS +15.8 ps at SS, hold WNS +42.4 ps at SS and +15.0
                         ps at FF; ``clk_core`` sinks 5,823, arrival spread 103.4 ps
                         at SS; port registers 20.4 ps from the mean at SS and 15.6
                         ps at FF; ``clk_cfg`` port registers 2.9 ps
global route             setup WNS +11.5 ps at SS, hold WNS +44.9 ps at SS and +13.7
                         ps at FF; port registers of ``clk_core`` -19.4 to +20.5 ps
                         from the mean at SS on global-route parasitics
detailed route           6,179 violations after the first iteration, then stopped:
                         ``[ERROR DRT-0206] checkConnectivity error``
=======================  ==========================================================

Clock tree
----------

A first run of the new port-register step measured the offsets right after the tree
builder and brought them to 23.6 ps; after the repairs that followed they read 73.5 ps,
and the mean arrival had moved from 357.8 to 395.8 ps. The tree builder leaves its
buffers where it computed them, on top of other cells, and the first legalization moved
them by up to 32 um. The stage now legalizes the tree before it measures anything and
locks the tree's cells through the later legalizations; the port-register offset then
stayed at 20.4 ps through the repairs. Fifteen late port registers of the payload FIFO
moved to nearer leaf nets of the register tree (``4_cts.port_registers.txt``).

Router stop
-----------

The router left one net unconnected after its first iteration::

  Error: net5082 1 pin not visited #guides = 28
  INSTTERM: (INST/CELL/TERM/NET) hold5100 BUFx2_ASAP7_75t_R Y net5082

The net's other pin is ``wd_in[15]`` of ``u_pattern_y`` (mirrored), an M4 rectangle at
x 163.416 to 163.440 and y 47.868 to 47.892. The router reached it by a VIA45 at
(163.452, 47.880), on the M5 track just east of the pin, whose M4 enclosure overlaps the
pin by 11 nm. Its pin-access summary had::

  #macroGenAp            = 4632
  #macroValidPlanarAp    = 0
  #macroValidViaAp       = 493

So no macro pin had a planar access on M4, its preferred direction. The M4 tracks run
at y = 12 + 48k nm, and the floorplan put the macro origins on them, which puts the
lower edge of every pin (48 nm above the origin, 24 nm tall) on a track and its centre
between two. Commit ac0b9ab sets each macro 12 nm lower, so that every pin's centre lies
on an M4 track.

Route of commit ac0b9ab
-----------------------

The same flow with the macros 12 nm lower, from the floorplan on (run
``route-ac0b9ab``). The router's pin access then found a planar M4 access for every
macro pin, and the route converged in five iterations::

  #macroGenAp            = 558
  #macroValidPlanarAp    = 558
  #macroValidViaAp       = 0
  violations after each iteration: 8,658, 764, 328, 7, 0

=======================  ==========================================================
Stage                    Figures
=======================  ==========================================================
clock tree               setup WNS +10.9 ps at SS, hold WNS +35.3 ps at SS and +15.0
                         ps at FF; ``clk_core`` mean arrival 390.4 ps at SS, spread
                         72.6 ps, port registers 24.5 ps from the mean at SS and 27.2
                         ps at FF (no port register needed a change);
                         ``clk_cfg`` port registers 2.4 ps
global route             51,421 cells (722 in the clock tree), utilization 59.4%,
                         0.0% SLVT (15 cells), setup WNS +7.1 ps at SS, hold WNS
                         +40.3 ps at SS and +15.0 ps at FF, no overflow
detailed route           0 violations after the fifth iteration; 263,235 um of wire,
                         481,708 vias; 41 minutes on 8 threads
=======================  ==========================================================
