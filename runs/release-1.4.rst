Release 1.4
===========

Release 1.4 holds revision B ``quercus_utx_l8b``, as record ``signoff-d9940dd`` laid it out
and signed it off. In that checkout, at commit 7f4f81d, which adds only the record's rows
and pictures to d9940dd, its views were built and its sign-off ran under the release
bars::

  make DESIGN=quercus_utx_l8b handoff
  signoff run signoff/quercus_utx_l8b.toml --release --out build/signoff_release/quercus_utx_l8b

``make handoff`` found every stage up to date and built the 11 views in
``build/handoff/quercus_utx_l8b`` (GDS, LEF, timing views at SS, TT and FF each from a
session of its own, netlists with and without physical cells, SPEF, both modes' SDC and the
pin table, which the sign-off run holds to the derivative's committed one). The run
printed::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS quercus_utx_l8b: 30 passed; not applicable: frozen, antenna, levels, faults

with setup +6.4 ps at SS, hold +4.0 ps at FF, 48.05 mW at TT and 9,523.6 um2 of cells.
The release level and the derivative stay at release 1.3, and the ECO at 1.2: their stages
were not run again, and no input of theirs changed.
