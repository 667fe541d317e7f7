Release 1.0
===========

Release 1.0 is commit 7a203b4. In the clean checkout of run ``signoff-7a203b4``, after
``make signoff`` had passed, ``make handoff`` built the views from the signed-off
database, and then we ran::

  signoff run signoff/quercus_utx.toml --release --out build/signoff_release

The command printed::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS quercus_utx: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release, with no check left out and an empty pending list.
Every figure equals that of run ``signoff-7a203b4``, and the ``record`` check found the
19 recorded figures within their bounds of ``runs/signoff.csv``.

The hand-off
------------

``make handoff`` built 11 views into ``build/handoff`` in about five minutes, most of it
the three timing views, each written in an OpenROAD session of its own.

================================  ============  ===========================================
View                              Size (bytes)  Contents
================================  ============  ===========================================
``quercus_utx.gds``               63,039,018    layout, fakeram macros as empty cells
``quercus_utx.lef``               58,883        abstract
``quercus_utx_ss.lib``            351,520       timing view at SS
``quercus_utx_tt.lib``            350,912       timing view at TT
``quercus_utx_ff.lib``            350,274       timing view at FF
``quercus_utx.v``                 5,828,071     final netlist
``quercus_utx_physical.v``        11,869,592    final netlist with physical cells and
                                                supply ports
``quercus_utx.spef``              68,140,840    parasitics
``quercus_utx_func.sdc``          172,758       functional constraints, written back
``quercus_utx_shift.sdc``         164,067       shift constraints, written back
``quercus_utx_pins.csv``          17,983        pin table, equal to the committed one
================================  ============  ===========================================

Not checked
-----------

No tool outside the flow has read the Liberty and SDC views. The fakeram macros have no
layout and a typical Liberty view alone, so the SRAM-path slack, the macro power and the
drop at the macros are estimates, and the chip must run timing, DRC and LVS again with
its own SRAM views. The kit has no antenna rules. The DRC deck ran on 38 of the die's 189
windows, and 19,793 markers in 17 rules that stock blocks also break were not judged.
