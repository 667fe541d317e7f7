Release 1.3
===========

Release 1.3 holds the release level ``quercus_utx`` and the derivative ``quercus_utx_l8``
with the framer and payload FIFO mend (design review L-12, L-20, L-21), as record
``signoff-988646b`` laid them out and signed them off. In that clean checkout, at commits
a18f58f to 340f305, which differ only in pending rows of other levels, each level's views
were built and its sign-off ran under the release bars::

  make handoff
  signoff run signoff/quercus_utx.toml --release --out build/signoff_release/quercus_utx
  make DESIGN=quercus_utx_l8 handoff
  signoff run signoff/quercus_utx_l8.toml --release --out build/signoff_release/quercus_utx_l8

The release level's run printed::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS quercus_utx: 30 passed; not applicable: frozen, antenna, levels, faults

and the derivative's::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS quercus_utx_l8: 30 passed; not applicable: frozen, antenna, levels, faults

``make handoff`` for the release level found its clock tree stage out of date, since
``flow/lib/cts.tcl`` had changed after the sign-off, and ran it again: the new
``4_cts.odb`` had the checksum of the signed-off one (0b36615b), so global and detailed
routing were kept, and the ECO stage, run again for its changed script, wrote the same
``5_eco.odb`` (b40bf55b), so the final stages were kept as well. The views of each level
(GDS, LEF, timing views at SS, TT and FF each from a session of its own, netlists with and
without physical cells, SPEF, both modes' SDC and the pin table) are in ``build/handoff``
and ``build/handoff/quercus_utx_l8``.

The ECO and revision B are not in the release: both have items open on ``signoff/pending``.
