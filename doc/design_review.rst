Quercus-UTX design review
=========================

The plan was reviewed against the requirements before design work, by working concrete
cases through it. A second reading of the plan added the cases R2-1 to R2-6, and the cases
from L-1 on came from the runs of the design and from later changes to it. The review of
the 8-lane derivative ``quercus_utx_l8`` added DR-11 to DR-14, and the review of its
functional ECO ``quercus_utx_l8_eco1`` (DAC rail inversion) added DR-15 to DR-22.
Cycles in those rows count from ``n_S``, the cycle in which the time counter equals the
start of the burst that applies a commit. The review of revision B ``quercus_utx_l8b``
added DR-23 to DR-26 (run ``signoff-l8b-a89ddde``). Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. Test names
are runs of the top-level testbench (``+test=NAME``) unless the row names a flow run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A first synthesis above 50,000 cells sets 6 lanes, which drops the rate to
       3187.5 MBd and the DAC port to 192 bits, and the four-cycle words no longer
       fit 3 symbols a cycle.
     - high
     - 8 lanes stays the plan. The lane count is set once from the first synthesis,
       to whichever of 6 and 8 is nearer 50,000 cells. Rate and port width follow the
       lane-count formula, and the framer's symbol stream serves both. 10 lanes is
       excluded by the 16-bit FEC port.
     - first synthesis at both lane counts (runs table); ``workload`` figures
   * - DR-2
     - A one-sided reset leaves one toggle at 1, so the held write is performed again
       after the reset, or a phantom access with reset values is performed.
     - high
     - Each side sees the other's reset and returns its handshake to idle before the
       link comes up. A pending access at a core reset completes with ``cfg_err``.
     - ``core_reset``, ``cfg_reset``
   * - DR-3
     - The synchronous reset never reaches flops behind a closed clock gate, so the DAC
       register and ``dac_burst`` can come up high and key the laser.
     - high
     - Every gate enable is ORed with the synchronized reset, a slice's gate closes
       only after zero codes have drained, and ``dac_burst`` is clocked ungated.
     - gate-level runs from random and all-ones starts; four-state reset simulation;
       ``core_reset``
   * - DR-4
     - A grant whose start has passed waits a whole wrap of the time counter (987 us),
       and one inside the active burst cuts it short or waits the same wrap.
     - high
     - Starts are compared as signed distances modulo 2^20. Late and overlapping
       grants are dropped and counted.
     - ``grants``
   * - DR-5
     - The offset registers keep an old frequency while the step is new, so each
       cycle's samples form a sawtooth, for words that arrive while the NCO is gated.
     - high
     - Every word is captured ungated. Step and offsets are recomputed outside the
       gate and switch in the same cycle, for the active and the shadow trim.
     - ``frequency``
   * - DR-6
     - Multiplying by ``exp(-j phi)`` doubles the carrier offset at the OLT, and a
       model written from the same text repeats the error.
     - high
     - ``freq_word`` is defined as the received carrier's baseband frequency and the
       rotator multiplies by ``exp(+j phi)``.
     - ``sign``, which measures the phase advance without the model
   * - DR-7
     - A start between two coefficient writes shapes a burst with half old and half
       new taps.
     - medium
     - Settings go to shadow registers and take effect with the first grant armed
       after a commit.
     - ``coefficients``, ``config``
   * - DR-8
     - The gain product was registered twice, so the first burst cycle was rotated
       with a stale phase and gain.
     - medium
     - The accumulator holds the preset 10 cycles before the first sample and the
       coefficient path is aligned to the data path. The first sample's phase is the
       preset.
     - ``workload`` (first and last samples of every burst, ``start_latency_cycles``)
   * - DR-9
     - A 15 um channel with halos leaves 11 um of rows without taps, and the ramp
       macro does not fit in it.
     - medium
     - The channel is for routing only, under a soft blockage, and ``u_ramp`` stands
       in the spine below the FIFO pair.
     - floorplan check in CI; placement check of the sign-off run
   * - DR-10
     - A 1 ps timescale rounds the 470.5 ps half period, and a correct block measures
       4246 MBd.
     - medium
     - The testbench clock has exactly the period it is given.
     - ``workload`` figures ``symbol_rate_mbd`` and ``lanes``
   * - R2-1
     - A dropped grant's payload stays in the FIFO, so every later burst carries the
       previous grant's data.
     - high
     - Every grant owns the next ``L`` words of the payload stream. A dropped grant's
       words are removed at the head of the stream, before the next burst reads.
     - ``grants`` (grants A, B, C with B dropped, C checked bit-exact)
   * - R2-2
     - The time counter cannot be aligned with the grant source's time base, so after
       a core reset alone grants are dropped or sent far from their slot.
     - high
     - A grant of length 0 sets the counter a fixed 3 cycles after its handshake.
       After a core reset every other grant is dropped until one has arrived.
     - ``grants``, ``core_reset``
   * - R2-3
     - A core reset shorter than a ``clk_cfg`` period is missed by the configuration
       side, which keeps its request toggle at 1, so the last write is performed again.
     - high
     - The core holds its down flag after reset until the configuration side has seen
       it and returned its toggle to idle, and serves nothing until the handshake has
       completed. The mirror holds for a configuration reset.
     - ``core_reset`` (3 ns reset), ``cfg_reset`` (3 ns reset)
   * - R2-4
     - A payload underrun has no defined outcome, so the burst either shifts all later
       payload or overruns its slot.
     - high
     - The burst sends filler for a missing word, keeps its end time, counts the word,
       and the late word is removed from the stream. The workload run fails on any
       underrun.
     - ``underrun``, ``workload``
   * - R2-5
     - The grant length could mean payload or time on the fibre, so the FEC and the
       framer disagree by the preamble, pilots and ramps.
     - medium
     - The length counts payload words. The specification gives the number of beats
       and the burst's cycles as formulas.
     - ``grants``, ``workload`` (burst windows checked cycle by cycle)
   * - R2-6
     - Shadow writes while a commit is pending are copied at the next start, so a
       burst can mix two coefficient sets.
     - medium
     - Shadow writes are refused with ``cfg_err`` while a commit is pending.
     - ``config``
   * - L-1
     - The active taps and the symbol window stood once in the spine, so each of 80 tap
       flops fed the filters of three slices, up to 120 um away, and the placed design
       kept 549 endpoints within 50 ps of the period.
     - medium
     - Each slice keeps its own copy of the window and of its active taps, loaded from
       the broadcast. Latency is unchanged.
     - run ``place-margin``
   * - L-2
     - The floorplan set the macros' x from the cluster's centre, so M5 tracks ran along
       the inner edges of macro pins and the detailed router stopped with DRT-0255.
     - high
     - Each macro's pin edge is placed at a set distance from the M5 tracks.
     - runs ``route-pin-access`` and ``route-e62b14e``
   * - L-3
     - The sizing rule chose 6 lanes, which give 3.1875 GBd against the 4.25 GBd that
       the requirements name for four symbols a cycle.
     - medium
     - The block is built with 6 lanes, and the count is settled. The lane-count item
       accepts them, the sign-off goal is written per lane, and 8 lanes would add about
       14,900 cells to a frozen outline. The specification and the README state the
       decision and both rates.
     - run ``synth-lanes``; ``workload`` figures of run ``signoff-6ba34af`` (3188.1 MBd
       at 6 lanes)
   * - L-4
     - The outline was fixed at RTL freeze in the specification alone, so a later
       floorplan change could move the die that the chip plans for and still sign off.
     - medium
     - The sign-off limits hold the die area between 17,077 and 17,078 um2, the
       261.36 by 65.34 um outline.
     - ``goals`` check of the next sign-off run; run ``signoff-6ba34af``, made before
       the goal was added, measured 17,077.26 um2
   * - L-5
     - The fakeram macros have one typical Liberty view each, with flat tables and no
       layout, yet SRAM-path slack, macro power, the drop at the macros, DRC and LVS were
       reported as measured. The worst hold into a macro at FF (+10.8 ps) is within
       0.1 ps of the block's worst.
     - medium
     - Every such figure is marked as an estimate, with the reason, in the README, the
       specification and the sign-off record. The integration notes require the chip to
       replace the views and run timing, DRC and LVS again.
     - notes of the ``slack``, ``power``, ``drc`` and ``lvs`` checks in run
       ``signoff-6ba34af``
   * - L-6
     - The sign-off record gave 25.0 mW for five macros against the requirements'
       2 mW per active SRAM, with no make-up, so the drop figure could not be read
       against that assumption.
     - low
     - The record and the specification give the make-up, which is each macro's
       Liberty power for the workload (2.99 mW, mostly clock-pin energy) plus the 2 mW
       that the limits add. The drop analysis draws the full 46.0 mW, with 4.99 mW in
       each macro.
     - instance power table and drop-analysis inputs of run ``signoff-6ba34af``
   * - L-7
     - The flow reported clock arrivals with the clock port's driving cell and the OCV
       derates in them, and for the pooled sinks alone, so chip integration had no
       insertion delay or skew that matches the block's timing views.
     - medium
     - ``make clock-figures`` times the final database with its SPEF, one corner a
       session, without the driving cell on the clock ports and without derates, and
       reports registers and SRAM clock pins apart. It fails on a clock that is not
       defined or reaches no sink. The TT maximum equals the view's
       ``max_clock_tree_path`` (230.4 ps).
     - ``clock-figures`` and ``clock-figures-selftest`` in run ``signoff-7a203b4``
   * - L-8
     - The ECO stage's hold repair had never acted on a routed database.
     - medium
     - The stage ran once on a copy of the routed database at a 17 um reach. It moved
       27 registers, added three hold buffers and routed clean, and sign-off timing and
       routing passed. The run also showed that the stage checks a leaf's fanout before
       any move, so 12 registers went to one leaf (6 to 18 sinks, clock-pin slew
       38.5 ps at TT against 60). No buffered path had been failing, so recovery of a
       real hold miss is still not shown.
     - run ``eco-exercise``
   * - L-9
     - CI took about 21 minutes against the 20 aimed at, with every step in turn.
     - low
     - The flow through placement runs in its own make, started first, and the tests
       and assertion runs go beside it. Each check and selftest case on the placed
       database is a target of its own and they run three at a time. No synthesis or
       simulation was found to run twice, and no check was dropped.
     - two timed CI sequences in clean clones (1,281 s before, 964 s after); ``.ci/run``
       at the landing commit
   * - L-10
     - The chip had no pin table from the routed block, so the delivered pin order could
       differ from the layout without any check failing.
     - medium
     - ``make pin-table`` writes every port's edge, layer, centre and size from the final
       database and fails unless the order equals the committed pin order. The committed
       table is compared with the built one by the sign-off run. ``make signoff``
       builds the table before that run, once its rule followed the included files (the
       first try expanded the prerequisite empty and the check found no table).
     - ``rebuilt`` and ``pin-table-selftest`` in run ``signoff-7a203b4``
   * - L-11
     - The drop figure gave one worst point per rail and did not say whether the slices'
       datapath or the macros set it.
     - low
     - ``make ir-map`` draws the drop of both rails from the sign-off run's node
       voltages with the units and macros marked. The worst drop on both rails is at the
       macros, which draw their whole power at one node each, and the slices average
       0.23% to 0.35%.
     - ``ir-map`` and ``ir-map-selftest`` in run ``signoff-7a203b4``; record
       ``ir-drop-7a203b4``
   * - L-12
     - The framer judged a grant's overlap from the start value of the burst in the
       sequencer, which a sync does not move, and started the armed grant when the
       counter equalled its start whatever the sequencer was doing. A sync that moved
       the counter 199 cycles forward under burst A let grant B, judged after the sync
       or armed before it to join A, start inside A: A was cut after 350 of its 550
       cycles, B loaded its length while A's unread words were still at the head of the
       stream, and every later burst carried the wrong words. The same rule dropped a
       grant almost half a wrap ahead of a running burst's start, and the specification
       had been brought into line with it on the belief that it cut no burst.
     - high
     - Rule 3 compares the grant's start, on the counter of cycle ``n_E + 1``, with the
       running burst's last cycle, using that burst's own symbols left. The armed grant
       is judged again in every cycle and is dropped as overlapping when the counter
       reaches its start while the burst in the sequencer still runs on, so a burst
       that has started always runs to its end. A grant up to 2^19 - 1 cycles ahead is
       armed.
     - ``sync_grants`` at both lane counts and in the ECO's patched bench, which fails
       on the RTL before the mend (6 lanes: burst A cut at burst cycle 351; 8 lanes: the
       framer's fetch assertion) and passes after it; ``grants``, whose grant M is now
       armed
   * - L-13
     - The release's placer left slices 0, 1, 2 and 4 in two patches each and part of
       slice 1 under the cluster, so some DAC outputs travelled up to 100 um to their
       pins. Timing was met, but nothing held a slice to the floorplan's column.
     - medium
     - In the derivative each slice is held in a column over its 32 DAC pins by a
       placement region during global placement. Synthesis names the slices' cells so
       that the flow finds them in the flat netlist, the DAC pins are spread under the
       columns, and the scan chains walk the columns. The floorplan check reports the
       share of each slice's registers inside its column and holds it to 95%. The
       release keeps its placement.
     - ``check-floorplan`` on the derivative's placed and final databases and its
       selftest ``slice_column`` (slice 0's column moved off its pins and registers);
       run ``place-l8``
   * - L-14
     - The ECO stage compared a leaf's fanout limit with the sinks that the leaf had
       before any move and never looked at the slew that the moves caused, so twelve
       registers went to one leaf in run ``eco-exercise`` (6 to 18 sinks, clock-pin slew
       38.5 ps at TT).
     - medium
     - Each move is made on the netlist at once and kept only if the receiving leaf,
       with every register moved onto it so far, stays within 32 sinks and 30 ps of
       clock-pin slew at SS on placement parasitics. Otherwise the next nearer leaf is
       tried. On the case of ``eco-exercise`` the stage then moves 23 registers, and the
       crowded leaf takes 8 and reads 29.9 ps against 35.7 ps on the same estimate. The
       release's stage moved nothing, and its ECO database keeps its checksum.
     - ``check-eco`` and its selftest ``eco_crowded`` (the moves as the stage made them
       before, twelve onto one leaf), on both levels
   * - L-15
     - With the slice columns held in global placement, every other cell of the
       derivative is kept to the spine, the 1 um channels and the west end. The
       frequency input flops landed up to 170 um from their pins (-31.6 ps after the
       clock tree), and the global route of the next placement did not converge, with
       its overflow horizontal over ``u_pattern_x`` and ``u_fifo0``, where M6 alone runs
       east-west, and in the spine. The 160 coefficient registers had followed their
       write data to the west end, so their nets to the east slices crossed the cluster.
     - high
     - A 5.4 um west end holds the configuration domain and the frequency input flops
       (+10.6 ps after the tree). Holding the coefficient registers in the spine made
       placement (-69.1 ps) and congestion (5,122 against 3,394) worse and was not
       kept. A count of the nets across the cluster found 1,507 at its middle against
       about 1,450 tracks: the scan enable's tree (164), the scan walk through the
       spine in strips of rows (200), the coefficient registers (167), and spine cells
       spilled into the channels all over the die. The placer also read each column
       94% full (57% real), counting the macro channel's soft blockage in every
       region. The spine now has a 10 um flank either side of the cluster, the
       blockage stands aside in global placement, the scan enable has a buffer for
       each slice and the rest, and the walk takes the spine in upright strips: 715
       nets at the middle, no overflow after 5 iterations, +10.2 ps setup at SS on the
       global routes. Closed: the flow routed with no router violation in 2,246 s and
       signed off (setup +24.7 ps at SS).
     - runs ``place-l8``, ``place-l8-flanks`` and ``signoff-l8-ff9f415``
   * - L-16
     - The derivative's scan enable buffers carried the names of their nets. The final
       netlist then declared ``scan_en_core`` as a wire and a cell: the sign-off's
       netlist reader stopped, so ``rtl``, ``structure``, ``crossings``, ``equiv``,
       ``power``, ``ir`` and the final gate-level runs did not run, and extraction lost
       the nine nets.
     - high
     - The buffers are named ``scan_en_buffer_PART``. The placement check fails on any
       cell named as a net; it failed on the placed database of run ``place-l8-flanks``
       and passes on the release's.
     - run ``route-l8``; ``check-place``
   * - L-17
     - On the derivative's first routed database the sign-off missed hold at FF by
       0.255 fs on ``fec_data[11]`` to ``u_payload_fifo.hold_word[59]``, where the flow
       read +7.0 ps: detailed routing and extraction took the whole 15 ps hold margin
       of the repair on the global routes.
     - medium
     - The derivative's hold margin is 22 ps. Closed: the sign-off run of the fixed flow
       in a clean checkout read hold at FF at +10.1 ps in both modes (the flow +10.1 ps),
       and +37.9 ps at SS.
     - runs ``route-l8`` and ``signoff-l8-ff9f415``
   * - L-18
     - ``make signoff`` with no level exports the release's build folder, design JSON
       and RTL list, so the derivative's make inherited them: from an empty build
       folder its synthesis read the release's JSON with the derivative's top and
       stopped (``'quercus_utx_l8' is not a valid top-level module``).
     - high
     - Each level's make starts without those three variables and derives its own.
     - ``make signoff`` with no level in a clean checkout (run ``signoff-l8-ff9f415``)
   * - L-19
     - The hand-off SDC script read ``flow/constraints/LEVEL_MODE.sdc``, which the
       derivative does not have, since it uses the release's constraints: ``make handoff
       DESIGN=quercus_utx_l8`` stopped at its first SDC. Both levels' hand-off logs also
       shared one folder, while ``make signoff`` with no level builds both pin tables at
       once.
     - medium
     - make passes the constraints file that the rule depends on (the base level's for a
       derivative) to the script; the derivative's views go to a folder of their own,
       ``build/handoff/quercus_utx_l8``. The release's hand-off SDC is byte for byte the
       same.
     - ``make handoff`` for both levels (run ``release-1.1``)
   * - L-20
     - A sync that left an armed grant's start behind the counter left the grant armed,
       because only equality started it. It would have started 2^20 - x cycles later,
       at a time the grant source never granted, and the grants queued behind it were
       never sent. A sync within a few cycles of the arming could also bring the start
       before ``W`` was ready.
     - high
     - The armed grant is dropped as late, and counted in ``DROP_LATE``, in the first
       cycle in which its start lies behind the counter, and when the counter reaches its
       start before cycle ``n_E + 8``. Its words are removed, a commit it had taken
       passes to the next armed grant, and the next grant is evaluated in the next
       cycle. A sync exactly onto its start still starts it.
     - ``sync_grants`` at both lane counts and in the ECO's patched bench (grant G with
       x = 1 and a sync back, x = 100, the grants queued behind it, syncs in the check,
       judge and first armed cycles, a dropped grant that had taken a commit)
   * - L-21
     - The words owed at the head of the payload stream were counted in 16 bits in the
       framer and in a 17-bit signed balance in the FIFO. Dropped grants owing more than
       65,535 words, which 17 late grants of 4,095 words reach within about 50 cycles,
       wrapped the count, and the FIFO then read words that were not in the stream.
       Wider counts alone would only move the wrap.
     - high
     - The framer counts the words of the grants taken less the words received and holds
       ``grant_ready`` low while that count is 49,152 or more, so at most 57,342 words are
       ever owed. Assertions in the framer and the FIFO hold both bounds.
     - ``owed_words`` at both lane counts and in the ECO's patched bench, which fails on
       the RTL before the mend and passes after it
   * - L-22
     - The port budgets count from the register whose clock arrival lies nearest the
       mean, chosen when the constraints are read, and every stage read them before any
       parasitics, so the choice followed arrivals without wires. On revision B's final
       database of record ``signoff-988646b`` such a session, as the ECO plan's, took a
       register 407 ps late at SS where sign-off took one at 355 ps: the plan read
       ``scan_out[10]`` at +37.3 ps, and sign-off at -14.1 ps.
     - medium
     - Revision B's stages read the constraints on the placement estimate with the
       tree's clock wires, and the ECO plan after its extraction. The recovery after
       global route then left the incremental router congested (GRT-0116), so that stage
       routes in full where this happens. The ECO plan gives the cells of a path still
       under its setup margin their LVT twin, since the path that the plan then found
       (-4.1 ps, the same figure as sign-off's) had no recovered cell. The release's,
       derivative's and ECO's stages and the final stage keep the old order (README,
       Open). Closed for revision B: output setup met and setup +6.4 ps at SS (record
       ``signoff-d9940dd``).
     - setup slack at SS in both modes of the revision's sign-off run
   * - L-23
     - The revision's clock tree clusters up to 20 sinks within 60 um, and one cluster
       put the core reset synchronizer 70 um and three registers 44 um from their leaf
       buffer: those five clock pins signed off at 75.1 ps of slew at TT against 60
       (record ``signoff-988646b``). The ECO stage's sink moves found every nearer leaf
       over its own limits.
     - medium
     - After the tree, each register more than 40 um from its leaf buffer moves to a new
       buffer of the same master on that buffer's input net, at the centre of the far
       registers within 40 um of the farthest one (11 buffers for 35 registers). Closed:
       clock-pin slew 51.5 ps at TT in both modes, and the ECO stage moved no sink (record
       ``signoff-d9940dd``).
     - clock-pin slew at TT in both modes of the revision's sign-off run
   * - DR-11
     - The shared testbench builds its case folder from the run name alone. At 8 lanes
       ``+test=workload`` opens the 6-lane expected words (48 hex digits a word), so
       every run stops and the bench, gate-level simulation, mutants, coverage and the
       goals fail. Renaming the runs would lose the figures, which the bench prints in
       ``workload`` and judges in ``sign`` only. The reset and scan simulations name
       the 6-lane top and width.
     - high
     - Each level's design JSON passes the lane count, the top's name and the case
       folder to the bench as defines, and the bench overrides no parameter and fails
       to build without them. The 8-lane cases are generated by the model at 8 lanes
       into ``tests/cases/lanes8``, listed under that bench's data. The reset and scan
       simulations take the same defines.
     - ``signoff run --only lock,design,bench,mutants,coverage`` on both
       configurations; reset and scan simulations of both levels
   * - DR-12
     - The latency table was read as having one spare cycle, where the release measures
       12 of the 14 allowed and one of the 12 is already an idle stage. A stage added for
       the longer broadcasts would move the first DAC word to 13 cycles and a frequency
       word to 14, against the model, the cases and the testbench, and a stage in a
       shared module would change the release's netlist.
     - high
     - The derivative keeps both latencies. If the broadcasts need a repeater, the idle
       stage moves from the formatter onto both the symbol and the coefficient
       broadcasts, by a parameter that only the derivative's top sets (specification,
       section Latency and the spare stage).
     - ``workload`` (``start_latency_cycles`` 12) and ``frequency``, bit-exact at both
       lane counts; checksum of the release's synthesized netlist before and after the
       derivative's changes (run ``synth-l8``)
   * - DR-13
     - An outline sized from the placed cell area misses the 54% starting utilization,
       since placement grew the release's cell area by 12.7% (6,633.8 to
       7,477.2 um2). The derivative's core would start near 49%.
     - medium
     - The outline is sized as the release's was, from the synthesized cell area plus
       the macros at 54%, and frozen with the derivative's RTL.
     - the floorplan check's band of 53.5% to 54.5% and its selftest ``utilization``
       (run ``synth-l8``); the die-area goal added at the derivative's RTL freeze
   * - DR-14
     - A cell ceiling raised for the derivative (125,000 was proposed) would loosen a
       limit, where the release's 100,000 is twice the requirements' 50,000 and the
       derivative synthesizes to 61,612 cells.
     - medium
     - The derivative's limits keep the ceiling at 100,000.
     - sign-off size check on the derivative's synthesized netlist, 58,156 cells
       without buffers against 150,000 (run ``synth-l8``)
   * - DR-15
     - Burst B joins burst A and applies a commit that sets an inversion bit. Active bits
       loaded with the framer's other settings at the start would invert A's last ten codes,
       and loaded as pending clears (end of ``n_S + 5``) its last five. Loaded from the
       shadow copy at the end of ``n_S + 10`` instead, they would carry into B a shadow write
       accepted in ``n_S + 6`` to ``n_S + 9``, after pending has stopped refusing writes.
     - high
     - The framer stages the shadow value with the taps (``symbols_load``, ``n_S + 4``),
       while pending still refuses writes, and a load line delays ``commit_done`` by five
       cycles so that the active bits load from the staging register at the end of
       ``n_S + 10``. Closed: ``invert`` passed on the ECO's RTL and both netlists
       (run ``signoff-eco1-bdc303e``) and failed on the derivative's RTL (run ``invert-unpatched``).
     - ``invert`` (joined bursts with a changed setting, a shadow write refused while the
       commit is pending and one accepted just after it clears), bit-exact against the
       patched model
   * - DR-16
     - The locked ``config`` cases of both lane counts read 0x016 expecting ``cfg_err`` and
       write 0xFFFFFFFF to it. A register at that address would answer without error and
       take all four bits, and a later commit would send a whole burst inverted, so the
       ``config`` run would fail.
     - high
     - ``DAC_INVERT`` is at 0x017, and 0x016 and 0x01F stay unmapped. No locked case
       touches 0x017 to 0x01E. Closed: every existing run passed on the ECO's RTL and
       netlists with the cases unchanged (run ``signoff-eco1-bdc303e``).
     - every existing run of the patched testbench on the ECO's RTL and netlists, with the
       cases unchanged
   * - DR-17
     - 241 of the register block's 373 flops sit behind 22 write-enable clock gates. A new
       bit hung on a coefficient gate's leaf would be clocked only when that coefficient is
       written. New bits behind a gate in the patched RTL would put a clock gate into the
       reference netlist that a splice of data logic does not add, and ``equiv`` would fail
       on their clock or next state.
     - high
     - The new flops are written through a data enable (a mux), without a clock gate, and
       each hangs on an ungated leaf near it. Closed: ``equiv``, ``frozen`` and ``invert`` on the
       netlists passed (run ``signoff-eco1-bdc303e``).
     - ``equiv`` and ``frozen`` of the ECO's sign-off run; writes and read-backs of
       ``invert`` on the ECO's netlists
   * - DR-18
     - Copying the whole cone of each DAC bit adds two cells a bit and leaves the existing
       valid gate dead, and the read-data and error cones bring the coefficient read mux
       along. Removing the dead cells (about 260 start cells) fails ``frozen``, keeping them
       leaves dead logic in the hand-off netlist, and the copies come to about 620 cells
       before flops and buffers, over the ceiling of 700 first proposed.
     - high
     - The new logic is spliced into the existing cones, with one XOR a bit ahead of the
       existing valid gate and added terms in the read mux and the address decode, so that
       no start cell dies. The ``cells_added`` ceiling is twice the count of the first
       patch. Closed: no start cell moved, removed or resized, 403 cells
       added against 806 (run ``signoff-eco1-bdc303e``).
     - ``frozen`` (no start cell moved or removed) and the ``cells_added`` goal of the
       ECO's sign-off run
   * - DR-19
     - The flow had no slew or hold repair after the splice. Each active bit drives 64 XOR
       inputs across the eight slice columns, about 284 um, which one flop cannot drive
       within the slew and capacitance limits. The new scan links may hang on other leaves
       than their neighbours, while the derivative signed off with +10.1 ps hold at FF, and
       an earlier ECO of the release missed hold by 12.3 ps on a moved register's scan path
       (run ``signoff-ac0b9ab``).
     - high
     - After the new cells are placed, ``repair_design`` buffers the new nets and hold is
       repaired on the new endpoints, scan links included, with every start cell locked.
       The buffers are counted in the cell estimate. Closed: 70 buffers on the mask nets and 7 hold buffers,
       ``electrical`` and ``slack`` passed with hold +10.3 ps at FF (run ``signoff-eco1-bdc303e``).
     - ``electrical`` and ``slack`` (hold at FF in both modes) of the ECO's sign-off run
   * - DR-20
     - The patch left out files. The active bits reach the formatter through a new port of
       the lane slice and the top's slice loop, and the staging of DR-15 is in the framer.
     - low
     - The patch covers the register block, the framer, the lane slice, the formatter and
       the top's slice loop, and is applied to the copy in the ECO's build folder only.
       Closed: the copy built and ``rtl`` passed (run ``signoff-eco1-bdc303e``).
     - every existing run and ``invert`` on the patched RTL; ``rtl`` of the ECO's sign-off
       run
   * - DR-21
     - ``make signoff`` builds the levels side by side, and the derivative's final
       database appears only after about an hour. The ECO would start on a missing file, or
       build the derivative's stages a second time in the same folder.
     - low
     - The ECO's make starts after the derivative's make has returned, and writes only into
       the ECO's own build folder. Closed by ``make signoff`` from a clean checkout
       (run ``signoff-eco1-bdc303e``).
     - ``make signoff`` from a clean checkout with an empty build folder
   * - DR-22
     - The nearest chain to a new flop of the register block can be chain 15, which belongs
       to ``clk_cfg`` at the west end. A core flop on it breaks the floorplan check's domain
       rule for chains.
     - low
     - The new flops join the nearest core chain, 0 to 14. Closed: 11 flops joined chain 6 and 6 chain 7, and both
       checks passed (run ``signoff-eco1-bdc303e``).
     - the scan shift simulation through all 16 chains of the ECO's final netlist; the
       chain check of ``check-floorplan`` on its routed database
   * - DR-23
     - The plan kept about 1% of the cells as spares, some 630 at the derivative's size,
       in groups in the slice columns, the spine and the west end. A spare NAND2 with its
       inputs on a tie cell and its output open takes part in no burst, access or test,
       and the 27 or more spare flops would be on no chain, although every flop but those
       of the reset synchronizers is scanned.
     - medium
     - Revision B has no spare cells, and a later change is made as the ECO was, with new
       cells in free sites. The cell area goal is 9,550 um2, below the ECO's 9,661.0 um2,
       with no room kept for spares. Closed: the scan shift simulation passed through all
       16 chains (7,264 flops) and the cell area is 9,472.6 um2 (run
       ``signoff-l8b-a89ddde``).
     - the scan shift simulation through all 16 chains of the revision's final netlist,
       with its flop count held to the netlist's scan flops; ``cell_area_um2`` of the
       revision's sign-off run
   * - DR-24
     - The specification and the interface gave the rail inversion for
       ``quercus_utx_l8_eco1`` alone. A check written from the interface for revision B
       would take the derivative's map, in which 0x017 is unmapped, and expect a write of
       0x5 there to end with ``cfg_err``. The revision takes the write, and the burst that
       applies the next commit sends XI and YI inverted.
     - low
     - The sections on the rail inversion in both documents name ``quercus_utx_l8_eco1``
       and ``quercus_utx_l8b``, and keep 0x017 unmapped in the release and the derivative.
       Closed: ``invert`` and ``config`` passed on the revision's RTL and both netlists
       (run ``signoff-l8b-a89ddde``).
     - ``invert`` and ``config`` of the revision's bench
   * - DR-25
     - The plan locked the model's and the testbench's patches, but not the changes to the
       case generator, which writes the ``invert`` cases in the build copy. A change there
       could leave codes 127 and -128 out of the cases while every locked file stayed the
       same.
     - low
     - The generator's changes are in ``model.patch``. The model, the generator, the cases
       of both lane counts, ``model.patch`` and ``tb.patch`` are locked with the testbench
       (the lock holds 77 files), and the ``invert`` run counts the full-scale codes that it
       reaches (4,621 in the patched bench).
     - ``signoff run --only lock`` of the revision
   * - DR-26
     - Power recovery leaves each path at a setup floor, and the plan took the floors from
       the derivative's correlation of stage and sign-off slack, where every driver had
       been sized for timing. A path from the spine into slice 0 whose x2 driver recovery
       replaces by an x1 has about twice the driver resistance, so the same wire-load
       error gives about twice the delay error, and the path can sign off negative at SS
       with OCV. The post-route ECO stage repaired hold alone.
     - medium
     - The floors are measured per path class on a first recovered run of the revision,
       and each is kept as a number in the level's settings with the run that gave it. The
       post-route ECO stage repairs setup at SS as well: it upsizes only cells that
       recovery made smaller, and gives the cells of a path still under its margin their
       LVT twin (L-22). The floors come from run ``route-l8b``; setup at SS passed in both
       modes at +6.4 ps, after the ECO stage had given six cells their LVT twin (record
       ``signoff-d9940dd``).
     - setup slack at SS in both modes of the revision's sign-off run; the record of the
       first recovered run with the measured gaps
