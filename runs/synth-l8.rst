First synthesis and placement at 8 lanes
========================================

The derivative ``quercus_utx_l8`` is the release's RTL at ``LANES = 8`` under a top of its
own. We synthesized it with the project's script, ran the early sign-off and the size
check on the netlist, and took it through floorplan, scan insertion, global placement
with chain stitching and placement, with every setting of the release. The layout was
not tuned. The stages ran before commit 3aaef13 with the flow files that it holds, and
``make place DESIGN=quercus_utx_l8`` at 3aaef13 found every stage up to date by its
content stamp.

::

  make synth DESIGN=quercus_utx_l8
  make signoff-early-synth signoff-size DESIGN=quercus_utx_l8
  make place DESIGN=quercus_utx_l8
  make signoff-early DESIGN=quercus_utx_l8
  make -k -j2 check-place check-floorplan DESIGN=quercus_utx_l8
  make -k -j3 check-floorplan-selftest check-place-selftest DESIGN=quercus_utx_l8
  make scan-sim scan-sim-selftest reset-sim reset-sim-selftest DESIGN=quercus_utx_l8
  make synth FLOW_BUILD=build/synth_release_check

Synthesis
---------

Yosys with ABC at SS, RVT and LVT, 941 ps. The release's figures are from the same script
at the same commit (``build/synth_release_check``), whose netlist has the checksum of the
release's, 18b20dacaf92a0de5550cfd23e1d4155.

========================  ====================  ==================  ======
Figure                    ``quercus_utx`` (6)   ``quercus_utx_l8``  Ratio
========================  ====================  ==================  ======
cells                     48,773                61,612              1.263
cells without buffers     45,987                58,156              1.265
registers                 5,912                 7,251               1.226
cell area (um2)           6,633.8               8,412.0             1.268
run time                  74 s                  96 s
========================  ====================  ==================  ======

The registers are 7,247 flops that become scan flops and the four flops of the two reset
synchronizers. The plan expected about 60,500 cells, from the 58,312 of run
``synth-lanes`` before the release's last RTL changes.

Outline
-------

The floorplan sizes the core from the synthesized cell area and the 2,194.5 um2 of the
macros at 54%, and makes the die 4:1 with the 1.08 um core margin all round. The core
height is rounded to whole rows (0.27 um) and the die width to whole sites (0.054 um).

==================  ==================  ====================
Figure              Derived             Floorplan report
==================  ==================  ====================
core area needed    19,641.7 um2
die                 286.20 x 71.55 um   286.200 x 71.550 um
core                284.04 x 69.39 um   284.040 x 69.390 um
utilization         53.81%              0.5381
==================  ==================  ====================

Note that the die is 4:1 and the core 4.09:1, as in the release (261.36 by 65.34 um
die). The floorplan check reads 0.5382 with the tie cells, inside the 53.5% to 54.5% that
the derivative needs.

Early sign-off
--------------

Both early runs end ``SIGNOFF PARTIAL`` with every check that they run passing, on the
release's constraints and the derivative's crossing and port entries as they were.

=====================  ===========================  ===========================
Check                  netlist (75 s)               placed database (116 s)
=====================  ===========================  ===========================
lock                   2 of 2                       2 of 2
placement              N/A (no taps)                2 of 2 (taps)
sdc                    21 of 21                     21 of 21
constrained            19 of 19                     19 of 19
exceptions             3 of 3                       3 of 3
timed endpoints        15,708                       30,234
=====================  ===========================  ===========================

Both note that ``rst_core_n`` and ``rst_cfg_n`` are timed by ``set_max_delay`` alone.

Placement
---------

The first placement was legal and met timing, but ``check-place`` failed on the supply of
the ramp macro:

::

  [WARNING PSM-0039] Unconnected instance u_utx.u_framer.u_ramp.u_macro/VSS at location (143.124um, 14.496um).
  [ERROR PSM-0069] Check connectivity failed on VSS.
  FAIL  check_power_grid VSS PSM-0069

The ramp macro's grid climbs to M8 and reaches the supply only through the M9 straps that
cross the macro. The release's rule centres the macro under the channel, and on the wider
outline it stood at x = 135.81 to 150.44 um, between the VSS straps at 133.88 and 155.48
um, so its whole VSS stack from M4 to M8 was left on its own. In the release the macro
stands at 124.77 to 139.40 um and one strap of each net crosses it. The derivative's
floorplan script now moves the macro west by 10.8 um when no strap of either net lies over
it. That is one pitch of the core's M7 pairs, so the pin edge keeps its distance from them,
and half the M9 pitch. It stands at 125.01 to 139.64 um, still in the spine below the FIFO
pair.

====================================  ===================  ===================
Figure                                ramp under channel   ramp moved 10.8 um
====================================  ===================  ===================
placed cells (2,092 taps)             63,431               63,492
placed cell area (um2)                9,109.0              9,111.4
placed utilization                    57.35%               57.36%
setup WNS, TNS (SS, ideal clocks)     +58.8 ps, 0          +51.8 ps, 0
max slew misses                       not kept             5, worst 348 ps (320)
``check-place``                       VSS open             passes
``check-floorplan``                   passes               passes
global placement, placement           667 s, 75 s          652 s, 73 s
====================================  ===================  ===================

The placed database of the second run, as the placement stage draws it (its
``3_place.png``, scaled to 1,600 pixels): the macro cluster under the north edge, the ramp
macro in the spine, and the cells spread over the core without regions.

.. image:: synth-l8.png
   :width: 100%

The worst setup path of the second run lies within slice 7, from ``gain_stage[1]`` to
``sine_low[10]`` in 12 levels, and timing repair needed only one resize and one buffer
to reach its 50 ps margin. For the release, placement gave 50,305 cells, 57.42% and
+53.2 ps.

The scan insertion replaced 7,247 flops. The 15 core chains have 477 flops each and the
configuration chain 92, and the floorplan check traces all 16 from port to port with
every scan flop on a chain and no chain ending on a synchronizer's first stage. Every
other floorplan check passed: settings, utilization, aspect, macro orientations and
order, halos, the channel's blockage, pin sides and layers.

Release netlist
---------------

The release's synthesized netlist, built by the flow of commit 6ba34af and signed off at
7a203b4 (``build/quercus_utx/1_synth.v``), has the checksum
18b20dacaf92a0de5550cfd23e1d4155. The release synthesized again with this work's changes
in place gave the same checksum (74 s). The derivative's own netlist is
90e1c02a4ad182dbae77bf135390c8fb.

Size and simulations
--------------------

The sign-off size check passed on the netlist: 58,156 cells without buffers and ties,
against 1.5 times the 100,000 cells that the limits plan (33 s). The early runs judged the
crossing entries by name only, since the crossings check needs the final netlist, and
every name that they give exists in the derivative's netlist.

The scan shift simulation passed a pattern through all 16 chains of the placed netlist,
7,247 flops, and its two damaged copies (two chains swapped, chain 15 cut) failed on
their chains. The four-state reset simulation passed on the RTL and on the synthesized
netlist, and its two damaged copies failed. The seven floorplan and placement
selftests each failed their check on the damaged input, after ``flow/damage.tcl`` was
made to find the synchronizer flop of ``chain_end`` under any top.

The floorplan check allowed the utilization 1% either side of 54% in this run, wider
than the 53.5% to 54.5% that the derivative's outline must meet. It now allows 0.5%, and
both levels pass it on their placed databases (0.5391 and 0.5382). Its new selftest
``utilization`` widens the floorplan's core by 1.5% and fails the check at both levels
(0.5312 and 0.5302), which the old band would have passed.

Not checked
-----------

* The slices' columns: no placement region holds them yet, and no check measures the
  share of each slice's registers inside its column.
* The placement's path groups name every unit ``utx.*``, because a unit is read from the
  first two ``u_`` parts of a path, and the derivative's paths begin with ``u_utx``. No
  endpoint was under zero slack, so the report was empty anyway.
* The scripts of the later stages and pictures that name the release's SDC files or
  paths (clock tree, routing, ECO, clock figures, hand-off, unit picture) have no
  settings for the derivative yet.
* Clock tree, routing, hold and the full sign-off run.
