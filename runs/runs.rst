Runs
====

One row a run that decided something. Figures are at the SS corner with OCV and the
specification's uncertainty, from the run's own reports. A dash is a figure that the
stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-lanes
     - 1fe34be
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,439.7 (8 lanes), 7,410.0 (6 lanes)
     - :doc:`synth-lanes`
   * - place-6lanes
     - b3c664c
     - placement
     - +0.3
     - 0
     - -
     - 0 (estimate)
     - -
     - 7,013.0
     - :doc:`place-6lanes`
   * - place-margin
     - 514dcfd
     - placement
     - +56.4
     - 0
     - -
     - -
     - -
     - 7,208.3
     - :doc:`place-margin`
   * - route-pin-access
     - 514dcfd
     - detailed route, stopped
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`route-pin-access`
   * - route-trial
     - e449492 (RTL)
     - final views
     - -1.3
     - -1.3
     - +7.0 (FF)
     - 0
     - 0
     - 7,311.0
     - :doc:`route-trial`
   * - route-e62b14e
     - e62b14e
     - detailed route, not converging
     - +9.4 (global route)
     - 0
     - +14.8 (FF)
     - 0
     - 814 (iteration 10)
     - 7,514.8
     - :doc:`route-e62b14e`
   * - route-pin-offset
     - e6831b3
     - detailed route, not converging
     - -1.5 (global route)
     - -
     - +12.9 (FF)
     - 0
     - 798 (iteration 14)
     - -
     - :doc:`route-pin-offset`
   * - signoff-trial
     - e6831b3 (earlier netlist)
     - sign-off run, layout, decks and timing
     - +1.1
     - 0
     - +10.4 (FF)
     - -
     - 0 (deck)
     - 7,320.2
     - :doc:`signoff-trial`
   * - route-5432316
     - 5432316
     - detailed route, stopped (DRT-0206)
     - +11.5 (global route)
     - 0
     - +13.7 (FF)
     - 0
     - 6,179 (iteration 0)
     - -
     - :doc:`route-connectivity`
   * - route-ac0b9ab
     - ac0b9ab
     - detailed route, clean
     - +7.1 (global route)
     - 0
     - +15.0 (FF)
     - 0
     - 0 (iteration 4)
     - 7,490.5
     - :doc:`route-connectivity`
   * - signoff-ac0b9ab
     - ac0b9ab, ECO of 508513b
     - make signoff; second sign-off run after the ECO
     - +8.0
     - 0
     - +3.3 (FF); -12.3 (FF) after the ECO
     - -
     - 0 (deck)
     - 7,490.5
     - :doc:`signoff-ac0b9ab`
   * - signoff-6ba34af
     - 6ba34af
     - make signoff, SIGNOFF PASS
     - +30.9
     - 0
     - +10.8 (FF)
     - 0
     - 0 (deck)
     - 7,477.2
     - :doc:`signoff-6ba34af`
   * - eco-exercise
     - a4b68c1, ECO of the routed database of 6ba34af at ``ECO_LEAF_REACH=17``
     - ECO to GDS; sign-off timing and routing only
     - +31.0
     - 0
     - +10.5 (FF)
     - -
     - 0 (router)
     - 7,477.4
     - :doc:`eco-exercise`
   * - signoff-7a203b4
     - 7a203b4, flow built from an empty build folder in a clean checkout of 3e24c57
     - make signoff, SIGNOFF PASS with the outline goal
     - +30.9
     - 0
     - +10.8 (FF)
     - 0
     - 0 (deck)
     - 7,477.2
     - :doc:`signoff-7a203b4`
   * - ir-drop-7a203b4
     - 7a203b4
     - static drop map of the sign-off run; VDD 1.41% at ``u_ramp``, VSS 1.22% at
       ``u_pattern_y``, slices 0.23 to 0.35% on average
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`ir-drop-7a203b4`
   * - release-1.0
     - 7a203b4
     - ``signoff run --release`` after ``make handoff``, SIGNOFF PASS
     - +30.9
     - 0
     - +10.8 (FF)
     - 0
     - 0 (deck)
     - 7,477.2
     - :doc:`release-1.0`
   * - synth-l8
     - 3aaef13
     - ``quercus_utx_l8``: synthesis (61,612 cells, 8,412.0 um2), early sign-off, placement
       without slice regions
     - +51.8
     - 0
     - -
     - -
     - -
     - 9,111.4
     - :doc:`synth-l8`
   * - function-l8
     - 9eec96c
     - ``.ci/run`` in a clean clone, 835 s: both levels' bench, mutants and coverage,
       the derivative's early run and size check; gate-level runs and the derivative's
       goals
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`function-l8`
   * - place-l8
     - 7e03463
     - global route (stopped, overflow)
     - +10.6 (clock tree)
     - 0
     - +15.1 (FF)
     - 3,394 after 3 iterations
     - -
     - 9,639.1
     - :doc:`place-l8`
   * - place-l8-flanks
     - b953466
     - global route
     - +10.2 (global route)
     - 0
     - +15.0 (FF)
     - 0 after 5 iterations
     - -
     - 9,500.8
     - :doc:`place-l8-flanks`
   * - route-l8
     - b953466
     - sign-off run (FAIL: a cell named as a net, hold at FF by 0.255 fs)
     - +34.6 (sign-off)
     - 0
     - -0.0003 (FF)
     - 0
     - 0 (router), DRC pass on 47 windows
     - 9,500.8
     - :doc:`route-l8`
   * - drc-draws
     - 7a203b4, ff9f415
     - DRC on seeds 0 to 6 of each level's GDS
     - -
     - -
     - -
     - -
     - 0 outside the stock rules
     - -
     - :doc:`drc-draws`
   * - signoff-l8-ff9f415
     - ff9f415
     - sign-off of both levels from a clean checkout (SIGNOFF PASS, derivative recorded)
     - +24.7 (sign-off)
     - 0
     - +10.1 (FF)
     - 0
     - 0 (router), DRC pass on 47 windows
     - 9,597.8
     - :doc:`signoff-l8-ff9f415`
   * - release-1.1
     - 1c1aa57
     - hand-off views and ``--release`` for both levels (SIGNOFF PASS)
     - +30.9, +24.7
     - 0
     - +10.8, +10.1 (FF)
     - -
     - as the sign-off runs
     - -
     - :doc:`release-1.1`
   * - eco1-place
     - 497ff30
     - ECO splice, placement and repair
     - +73.8 (new paths)
     - 0
     - +22.2 (FF, new paths)
     - -
     - -
     - 403 cells added
     - :doc:`eco1-place`
   * - invert-unpatched
     - 02e8d33
     - the ``invert`` run on the derivative's RTL (fails, as it must)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`invert-unpatched`
   * - signoff-eco1-bdc303e
     - bdc303e
     - clean ``make signoff`` of the three levels (SIGNOFF PASS each)
     - +23.5
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 9,661.0
     - :doc:`signoff-eco1-bdc303e`
   * - release-1.2
     - bdc303e
     - hand-off views and ``--release`` for the ECO (SIGNOFF PASS)
     - +23.5
     - 0
     - +10.3 (FF)
     - -
     - as the sign-off run
     - -
     - :doc:`release-1.2`
   * - recovery-baseline
     - 783a4f9
     - measurement on the derivative's and the ECO's databases (hold gaps, hold buffers, power by kind)
     - -
     - -
     - +10.1 (FF, sign-off's extraction)
     - -
     - -
     - -
     - :doc:`recovery-baseline`
   * - route-l8b
     - 6575d98
     - revision B, first recovered run to detailed route (ECO stage stopped, EST-0104)
     - -5.4 (extracted)
     - -10.7
     - -1.0 (FF, extracted)
     - 0
     - 0
     - 9,469.8 (5_recover)
     - :doc:`route-l8b`
   * - signoff-l8b-a89ddde
     - a89ddde
     - revision B, clean checkout, sign-off run (SIGNOFF OPEN: clocks, electrical)
     - +4.8
     - 0
     - +4.1 (FF)
     - -
     - 0 (47 windows); 79 router markers
     - 9,472.6
     - :doc:`signoff-l8b-a89ddde`
   * - signoff-988646b
     - 988646b to 340f305
     - every level with the framer mend, one clean checkout: release and derivative SIGNOFF
       PASS, ECO OPEN (rtl, tool row), revision B OPEN (clock slew, output setup)
     - +10.7, +29.3, +3.4, -14.1
     - 0, 0, 0, -14.1
     - +7.0, +12.9, +12.6, +3.5 (FF)
     - -
     - 0 (38 and 47 windows)
     - 7,478.1, 9,619.6, 9,683.3, 9,517.2
     - :doc:`signoff-988646b`
   * - release-1.3
     - 340f305
     - hand-off views and ``--release`` of the release level and the derivative (SIGNOFF PASS)
     - +10.7, +29.3
     - 0
     - +7.0, +12.9 (FF)
     - -
     - 0
     - 7,478.1, 9,619.6
     - :doc:`release-1.3`
   * - signoff-d9940dd
     - 6246ad8 to d9940dd
     - revision B from its clock tree on in the record's checkout, port budgets read on
       parasitics, leaf span, LVT twins in the ECO stage (SIGNOFF PASS)
     - +6.4
     - 0
     - +4.0 (FF)
     - 0
     - 0 (47 windows)
     - 9,523.6
     - :doc:`signoff-d9940dd`
   * - release-1.4
     - 7f4f81d
     - hand-off views and ``--release`` of revision B (SIGNOFF PASS)
     - +6.4
     - 0
     - +4.0 (FF)
     - -
     - 0
     - 9,523.6
     - :doc:`release-1.4`
