Release 1.2
===========

Release 1.2 is the ECO ``quercus_utx_l8_eco1``, with the release level ``quercus_utx``
and the derivative ``quercus_utx_l8`` as release 1.1 holds them. Its clean checkout is
that of run ``signoff-eco1-bdc303e``, at commit bdc303e, with the ECO's figures of that
run in ``runs/signoff.csv`` (the same rows as commit 465b9a1). There the ECO's views were
built and its sign-off ran under the release bars::

  make handoff DESIGN=quercus_utx_l8_eco1
  signoff run signoff/quercus_utx_l8_eco1.toml --release --out build/signoff_release/quercus_utx_l8_eco1

The run took 9 minutes and printed::

  PASS  rebuilt      2 of 2 items passed, 0 s
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 218 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS quercus_utx_l8_eco1: 31 passed; not applicable: antenna, levels, faults

The pending list was empty, and ``record`` held every figure of the run to its row.
``build/handoff/quercus_utx_l8_eco1`` holds the GDS, LEF, Liberty at SS, TT and FF (each
written in a session of its own), the netlist with and without physical cells, the SPEF,
the SDC of both modes and the pin table, which is byte-identical to the derivative's
committed ``handoff/quercus_utx_l8_pins.csv``. The GDS carries its write time, so its
checksum is that of this build only.

The release level and the derivative were not built again for the release: in the same
checkout their sign-off runs had passed with their records unchanged (19 and 18 items)
and their synthesized netlists kept their checksums, and their release views are those
of release 1.1.
