Release 1.1
===========

Release 1.1 holds both levels, ``quercus_utx`` and ``quercus_utx_l8``. Its clean checkout
is that of run ``signoff-l8-ff9f415``: a clone of commit ff9f415 with an empty build folder,
in which ``make signoff SIGNOFF_RECORD=quercus_utx_l8`` built both levels to GDS, ran both
sign-off runs and both levels' own checks, and passed. The same checkout was then moved on
to commit 1c1aa57, whose changes since ff9f415 are the derivative's recorded figures, its
records and the hand-off SDC script (review L-19); none of them is an input of a flow stage.
There, both levels' views were built and each level's sign-off ran under the release
bars::

  make handoff
  make handoff DESIGN=quercus_utx_l8
  signoff run signoff/quercus_utx.toml --release --out build/signoff_release/quercus_utx
  signoff run signoff/quercus_utx_l8.toml --release --out build/signoff_release/quercus_utx_l8

The two release runs went side by side (605 and 717 s) and printed::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS quercus_utx: 30 passed; not applicable: frozen, antenna, levels, faults

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS quercus_utx_l8: 30 passed; not applicable: frozen, antenna, levels, faults

Both release runs were repeated in the same checkout at commit 289aa22, after the
records and documents of the release had landed (no input of a flow stage or of the
sign-off changed), and printed the same two ``SIGNOFF PASS`` lines (557 and 652 s). The
tag ``v1.1`` is the commit that adds this paragraph, which changes this record alone.

Each report marks its run as a release, with no check left out (``not_run`` empty) and an
empty pending list. ``record`` found the figures within their bounds of
``runs/signoff.csv``: the release's rows of release 1.0 and the derivative's rows of run
``signoff-l8-ff9f415``.

The release level
-----------------

The release level's design is that of release 1.0. Its synthesized netlist has the
checksum ``18b20dacaf92a0de5550cfd23e1d4155``, its ``3_global.odb`` the checksum
09069af0 of the earlier runs, and every recorded sign-off figure equals its row of
``runs/signoff.csv`` to the digits recorded. Its eleven hand-off views have the byte
counts of the release 1.0 table, view for view (``quercus_utx.gds`` 63,039,018, ...,
``quercus_utx_pins.csv`` 17,983), and the hand-off SDC of ``func`` written before and
after the L-19 fix is the same file. The GDS's SHA-256 is
``c429a6fa464236ff73ecfb38cfac01c30a579f20892262976d9358db37eba0a4``; it differs from
release 1.0's file (``98596f66...`` in run ``drc-draws``) since the flow's GDS writer
stamps the write time into its 146 library and structure headers. The two files were
not compared with those stamps set aside, because release 1.0's file was not kept.

The derivative's hand-off
-------------------------

``make handoff DESIGN=quercus_utx_l8`` built 11 views into ``build/handoff/quercus_utx_l8``:

===================================  ============  ===========================================
View                                 Size (bytes)  Contents
===================================  ============  ===========================================
``quercus_utx_l8.gds``               81,983,224    layout, fakeram macros as empty cells
``quercus_utx_l8.lef``               68,253        abstract
``quercus_utx_l8_ss.lib``            421,262       timing view at SS
``quercus_utx_l8_tt.lib``            420,603       timing view at TT
``quercus_utx_l8_ff.lib``            419,921       timing view at FF
``quercus_utx_l8.v``                 8,963,623     final netlist
``quercus_utx_l8_physical.v``        15,936,906    final netlist with physical cells and
                                                   supply ports
``quercus_utx_l8.spef``              93,090,177    parasitics
``quercus_utx_l8_func.sdc``          193,501       functional constraints, written back
``quercus_utx_l8_shift.sdc``         192,418       shift constraints, written back
``quercus_utx_l8_pins.csv``          20,905        pin table, equal to the committed one
===================================  ============  ===========================================

The GDS is the file of the sign-off run and the DRC draws (SHA-256 ``e1d17329...``).

Not checked
-----------

No tool outside the flow has read either level's Liberty and SDC views. The fakeram
macros have no layout and a typical Liberty view alone, so SRAM-path slack, macro power
and the drop at the macros are estimates for both levels, and the chip must run timing,
DRC and LVS again with its own SRAM views. The kit has no antenna rules. The DRC deck
ran on 38 of the release's 189 windows and 47 of the derivative's 232 in the sign-off
runs, and on 131 and 167 in seven draws each (run ``drc-draws``); the release's draws
were made on release 1.0's GDS.
