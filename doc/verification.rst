Quercus-UTX verification
========================

The block is verified against a bit-exact Python model written from :doc:`specification`
and :doc:`interface`. The model generates each test case's inputs and the DAC words it
expects, and a self-checking SystemVerilog testbench drives the inputs into the RTL and
compares every DAC word and every register read with them. The testbench is written from
the same documents by another author than the RTL.

One testbench, ``tb/quercus_utx_tb.sv``, serves both levels, the release ``quercus_utx``
at 6 lanes and the derivative ``quercus_utx_l8`` at 8. Each level's design JSON gives the
bench its lane count, the top's name and its case folder as the defines ``UTX_LANES``,
``UTX_TOP`` and ``UTX_CASES``. The bench overrides no parameter of the design and does not
build without the three defines. Both levels have the same eleven runs.

==================  ==================================  =====  ========================
Level               Design JSON                         Lanes  Case folder
==================  ==================================  =====  ========================
``quercus_utx``     ``design.json``                     6      ``tests/cases``
``quercus_utx_l8``  ``designs/quercus_utx_l8.json``     8      ``tests/cases/lanes8``
==================  ==================================  =====  ========================

A burst of ``W`` words lasts ``ceil(16 W / 3)`` cycles at 6 lanes and ``4 W`` at 8, and
the DAC port is 192 or 256 bits wide. The model serves both lane counts, and
``model/test_model.py`` (pytest) checks its arithmetic, the burst structure and the grant
fates at both.

Test cases
----------

``python3 model/gen_cases.py`` writes the 6-lane cases, one folder a run under
``tests/cases/NAME/``, and ``python3 model/gen_cases.py --lanes 8 --out tests/cases/lanes8``
writes the 8-lane cases under ``tests/cases/lanes8/NAME/``. Run names after the options
limit it to those runs. The files are generated and committed with their generator, and
each opens with a comment line that says so and gives the generator's lane option. The
testbench skips lines that start with ``#`` and fails on any other line that it cannot
parse. A case has three files.

``stim.txt`` holds one event per line, in order of cycle. Cycle 0 is the first core
cycle after the testbench releases ``rst_core_n`` at the start of the run, and cycles
count on through later resets. Numbers are decimal unless the field says hex.

====================================  ===================================================================
Event                                 Meaning
====================================  ===================================================================
``GRANT c start_hex len``             present a grant from cycle ``c`` until it is accepted, in order
``BEATS c count``                     the next ``count`` beats of ``payload.hex`` may be sent from cycle ``c``
``FREQ c word_hex``                   drive ``freq_valid`` with the word in cycle ``c`` only
``CFGW c addr_hex data_hex err``      register write, issued after cycle ``c`` and after every earlier
                                      register access has completed, expecting ``cfg_err = err``
``CFGR c addr_hex data_hex err``      register read, likewise, expecting the data (``x`` for any) and error
``CORE_RESET c ps``                   hold ``rst_core_n`` low for ``ps`` picoseconds from cycle ``c``
``CFG_RESET c ps``                    hold ``rst_cfg_n`` low for ``ps`` picoseconds from cycle ``c``
``END c``                             end of the run
====================================  ===================================================================

``payload.hex`` holds the payload beats in order, four hex digits a line. Beats are sent
in order whenever they are released and ``fec_ready`` is high.

``expect.txt`` holds the bursts. A line ``BURST c n`` says that ``dac_burst`` is high in
cycles ``c`` to ``c + n - 1``, and is followed by ``n`` lines of ``8 x LANES`` hex digits,
the concatenation of ``dac_xi``, ``dac_xq``, ``dac_yi`` and ``dac_yq`` in that cycle.
Outside every burst ``dac_burst`` is low and every DAC code is 0.

The generator keeps every case clear of the windows in which the specification leaves the
cycle open: a register access is assumed to take between 2 and 10 ``clk_cfg`` cycles, a
commit is never within that window of a grant being armed, a payload word is complete
either well before or well after it is due, grants keep more than 16 cycles from the
lead-time and overlap bounds unless they test them, a grant evaluated near a sync has
the same fate and start for every evaluation cycle that the ports allow, no time sync
can meet a low ``grant_ready``, and the FEC sends every word that a waiting grant needs.
The model refuses a case that meets one of these windows, and the generator then reports
the reason and writes no files for that case.

The model also refuses a case in which the payload FIFO could hold more than 2040 beats,
8 short of its 2048 macro beats and 15 short of the 2055 that the interface states. It
counts every accepted beat until the latest cycle at which its word leaves the FIFO:

* a word that a burst reads leaves at the latest cycle of its read, 8 cycles before the
  word's first sample reaches the DAC port;
* a late word, and a word of a grant dropped while no burst reads payload, leaves 8 cycles
  after it arrives or after the drop, whichever is later;
* a word of a grant dropped while a burst still reads its payload lies behind that burst's
  words and leaves at the latest cycle of the burst's last payload read, or 8 cycles after
  it arrives if that is later. A drop within the window of that last read is refused.

The testbench relies on this count and fails a run in any cycle outside a core reset in
which a released beat waits while ``fec_ready`` is low. The margin of at least 15 beats
allows ``fec_ready`` that many cycles to follow a word that has left.

Runs
----

Every run is one ``+test=NAME`` of the same testbench. All eleven together simulate in
3.7 s at 6 lanes and 3.8 s at 8 on the RTL (``rtl_simulation_s`` of the test runs below),
well inside the 40 s that each design JSON allows.

============  ===========================================================================
Run           What it shows
============  ===========================================================================
workload      16 sustained bursts, most of them back to back, with ramps and pilots,
              bit-exact. Prints ``FIGURE symbol_rate_mbd``, ``FIGURE lanes`` and
              ``FIGURE start_latency_cycles`` and fails on any underrun. Its activity
              gives the power figure.
config        register map, reset values, unmapped and read-only addresses, commit and
              the shadow-write refusal. Word 0 and every word with one address bit set
              are written and read back in each memory. A burst with 32 preamble words
              and 32 ramp words runs while register reads and writes of both memories
              are issued back to back.
coefficients  all coefficients reloaded while bursts run back to back (36 bursts at 6
              lanes, 48 at 8), each burst shaped by one whole set. Four full-scale sets
              (all -512, all +511, and -512 and +511 alternating from tap to tap and
              from tap pair to tap pair) shape payload of constant and alternating
              symbol runs, which drive every polyphase sum of every rail to both of its
              ends, ``S = +4096`` and ``-4096`` for taps of -512. The generator checks
              that the ends are reached.
grants        late, overlapping, back-to-back and wrapping grants, unsynchronized grants,
              a full queue, and the payload of every dropped grant removed from the
              stream. Burst C joins burst A after the grant between them is dropped.
              A late grant of 3585 words (length bits 11 to 9 set) is followed by a
              burst that must carry its own payload. Last, grant Q (200 words) is dropped
              while burst P (120 words) reads its payload, with the FIFO at the 2040-beat
              limit of the model's count throughout. The FEC tops the FIFO up after
              each of P's reads and refills the 804 beats of Q's words and P's last word
              from the cycle after the latest cycle of P's last payload read. Burst R
              (510 words) follows, and ``UNDERRUN`` reads 0. The run ends with the three
              parts on the overlap rule that are described under `Overlap rule`_.
sync_grants   syncs under running bursts and armed grants, described under
              `Overlap rule`_, bit-exact with ``DROP_LATE``, ``DROP_OVERLAP``,
              ``BURSTS``, ``COMMIT`` and ``STATUS`` read after each part
owed_words    the bound on owed payload words. Late grants owing 65,537 words with no
              payload wait at the port in pairs as the FEC catches up. A filler burst of
              40 words follows (``UNDERRUN`` 40), then a burst with its own payload.
              Last, 16 bursts of 4,095 words and one of 36 run back to back with no
              payload: the fourteenth grant waits with 53,235 words owed, 13 bursts
              send filler, and the last four grants are taken late and dropped.
underrun      a payload word missing when due, filler sent, the late word removed, the
              burst ending on time
frequency     frequency word and trim changes between and within bursts, bit-exact. The
              eighth burst runs at frequency 0 with its preset one step below a sine
              table bin. The ninth applies a commit of a trim against the word 0x2000
              that gives the largest frequency whose step stays within one table bin,
              trim 0xAAA at 6 lanes (lane 3 has the offset ``3f = 0x7FFE``) and trim
              0xFFFFFF at 8 (offset 0x5FFD). Its preset places lane 3 0x400 above a
              table bin edge in the first two burst cycles, which run without ramps,
              so an offset short by 0x800 moves it into the bin below. The generator
              checks that both cycles change bin and coefficients.
sign          phase advance per sample at the DAC port for a known frequency word,
              measured without the model
core_reset    core reset in mid-traffic and in mid-access, short and long, zero codes and
              ``dac_burst`` low from the first cycle, an access in the first cycle after
              the reset ends, no access repeated. The first half of the initial reset is
              held in test mode, where the reset synchronizers are bypassed.
cfg_reset     configuration reset in mid-access, short and long, bursts unaffected (16
              bursts at 6 lanes, 21 at 8), an access in the first cycle after the reset
              ends, no access repeated. Two resets, one short and one long, follow a
              commit that is the core's odd access since the last reset. Seven further
              short resets are each followed by a read that starts in ``clk_cfg`` cycle
              0 to 6 after the reset synchronizer releases, and every one must be held
              and served without ``cfg_err``.
============  ===========================================================================

Checks made in every run:

* every DAC word in every cycle, inside and outside bursts, and ``dac_burst``;
* no unknown value on ``dac_*``, ``fec_ready``, ``grant_ready``, ``cfg_ack`` and
  ``cfg_err`` once reset has acted;
* zero codes, ``dac_burst`` low and both ready outputs low in a core reset and the cycle
  after it, and ``cfg_ack`` low in a configuration reset;
* ``cfg_ack`` one cycle long, only for a request, with ``cfg_err`` and the read data
  expected, and read data 0 for a write or an error;
* every grant accepted, every released beat taken and every access completed by
  ``END``, with a watchdog and a time-out of 256 ``clk_cfg`` cycles per access;
* no released beat refused by a low ``fec_ready`` outside a core reset, by the FIFO count
  above.

Overlap rule
~~~~~~~~~~~~

The framer compares a grant with the end of the burst in its sequencer on the counter of
the cycle after its evaluation, and judges the armed grant again in every cycle, as the
grant handling of :doc:`specification` states. The last three parts of ``grants`` cover
syncs and distant starts at both lane counts:

* Burst S runs when a sync moves the counter back by 2^17. Grant T, due 120 cycles later
  on the new count, starts before S's end and is dropped as overlapping. A second sync
  after S moves the counter forward again, and burst U follows.
* After U has left the sequencer, a sync moves the counter back so that grant V starts
  about halfway through U's old window. V is armed and sent, and ``DROP_OVERLAP`` and
  ``BURSTS`` are read after it.
* Grant M arrives 150 cycles into burst K with a start 2^19 - 60 cycles ahead of the
  counter. It is not late and lies after K's end, so it is armed, and a sync 200 cycles
  before its start brings it on. ``DROP_OVERLAP`` and ``BURSTS`` are read after it.

``sync_grants`` covers the syncs that move the counter under a running burst or an armed
grant, at both lane counts:

* A sync 34 cycles into burst A puts the counter 199 cycles ahead. Grant B, due at A's
  end on the old count, is judged after the sync and dropped as overlapping, A runs to
  its end, and grant C joins A on the new count with its own payload. Grant E, armed to
  join burst D before such a sync, is dropped as overlapping when its start comes during
  D, and its words are removed behind D's.
* Grant Y is armed to join burst X, and a sync in X's last cycles leaves Y's start behind
  the counter, brings it before X's end, onto X's end or 5 cycles after it, or comes after
  Y has started.
* A sync lands in the check, judge or first armed cycle of grant J, with J at the head of
  an empty queue or behind a grant dropped as late. J falls behind the counter, comes due
  before its burst length is ready (cycle ``n_E + 8``), or is moved 500 cycles on, and the
  grant after it is sent.
* Grant G, armed 3000 cycles ahead with a pending commit, is left one cycle behind the
  counter by a sync and dropped as late. G2 takes the commit, and a sync back to 100
  cycles before G's start does not bring G back. G3 lies 50,000 cycles before G and is
  dropped as late. Grant H is left 100 cycles behind and dropped, and H2 starts 100 cycles
  after that sync.
* A sync sets the counter exactly onto an armed start, which starts the burst in that
  cycle. A sync 60 cycles into burst Q moves the counter back by 2^17: R0, due one cycle
  before Q's last cycle on the new count, is dropped as overlapping, and R1, 100 cycles
  after Q's end on the new count and far before Q's start value, is sent.

Each new run and the changed ``grants`` fail on the RTL before the framer was mended and
pass on the mended RTL, at both lane counts and in the ECO's patched bench:

================  ==========================================  ==========================================
Run               6 lanes, before the mend                    8 lanes and the ECO, before the mend
================  ==========================================  ==========================================
``grants``        ``DROP_OVERLAP`` reads 6, expected 5 (M)    same
``sync_grants``   burst A cut at burst cycle 351, 24 DAC      the framer's assertion that word fetches
                  codes wrong                                 are never in consecutive cycles
``owed_words``    a beat refused at cycle 1113                same
================  ==========================================  ==========================================

``model/test_model.py`` checks the same rules at both lane counts: grants almost half a
wrap ahead, syncs back while idle and under a running burst, a forward sync under a
running burst, syncs at a burst's last cycle and in the judgement (where a sync that
could change a grant's fate is refused), a grant left behind or met exactly by a sync, a
start before its burst length is ready, the commit of a dropped armed grant, and the
owed-word limit with its two-cycle lag.

Design review cases
-------------------

================  ==============  ==========================================================
Case              Run             Check
================  ==============  ==========================================================
DR-2              core_reset,     a write completed before a core reset is not performed again
                  cfg_reset       after it, and a commit before a configuration reset does not
                                  show as pending after it
DR-3              core_reset      zero codes and ``dac_burst`` low from the first cycle of
                                  every core reset and after the initial reset
DR-4              grants          late and overlapping grants are dropped and counted, a grant
                                  across the wrap of the time counter starts on time, and the
                                  overlap rule holds after a sync and half a wrap ahead
                                  (``sync_grants`` for syncs under bursts and armed grants)
DR-5              frequency       words that arrive between bursts and inside them, bit-exact
DR-6              sign            measured phase advance against the sign of the word
DR-7              coefficients,   each burst is shaped by one whole coefficient set
                  config
DR-8              workload        the first and last samples of every burst bit-exact, and
                                  ``start_latency_cycles``
DR-10             workload        ``symbol_rate_mbd`` from a clock of exactly 941 ps, which a
                                  timescale of 1ps/100fs resolves
DR-11             every run       every run passes at both lane counts, each level with the
                                  defines and case folder of its own design JSON
DR-12             workload,       ``start_latency_cycles`` 12, and frequency words applied 13
                  frequency       cycles after they arrive, bit-exact at both lane counts
R2-1              grants          A, B dropped, C bit-exact, with C joining A
R2-2              grants,         the time sync sets the counter, and grants before the first
                  core_reset      sync after a core reset are dropped as unsynchronized
R2-3              core_reset,     3 ns resets of each domain, and the access after them
                  cfg_reset       served once
R2-4              underrun,       filler, ``UNDERRUN`` and the burst's end, and no underrun
                  workload        in the workload
R2-5              grants,         burst windows checked cycle by cycle against the length
                  workload        in payload words
R2-6              config          a shadow write while a commit is pending completes with
                                  ``cfg_err`` and leaves the register unchanged
================  ==============  ==========================================================

The gate-level runs of DR-3 and the four-state reset simulation are not part of this
testbench.

Mutants and coverage
--------------------

The figures below come from ``make -j3 test`` at commit 988646b, which runs
``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage`` for each level
on its RTL, with the default mutant draw. Every check of both runs passed.

===========================  ====================  ====================  ==========
Check                        ``quercus_utx``       ``quercus_utx_l8``    Bar
===========================  ====================  ====================  ==========
mutants, all modules         28 of 30 caught       30 of 30 caught       26 of 30
mutants, control logic       20 of 20 caught       20 of 20 caught       14 of 20
line coverage                768 of 768 lines      768 of 768 lines      90%
branch coverage              296 of 296 branches   296 of 296 branches   90%
===========================  ====================  ====================  ==========

At 6 lanes one further mutant of the draw was proved equivalent and replaced. At 8 lanes
two were proved equivalent in the draw of all modules and one in that of the control
logic, and two more, which change only a macro's idle pins or a scan enable, were set
aside by the check's own rule and redrawn.
The survivors of these and earlier draws each got a test where one could catch them:

* a grant length bit 9 stuck at 0, caught by the 3585-word late grant in ``grants``;
* a ramp memory address bit stuck, caught by the walking address bits in ``config``;
* a lane offset bit of the NCO stuck at 1, caught by the zero-frequency burst in
  ``frequency``;
* the ramp word register loading in every cycle, and a register access issued in a cycle
  of a burst read, both caught by the accesses during the long burst in ``config``;
* the configuration side's down flag reset to 0, caught by the commits before the
  resets in ``cfg_reset``;
* the configuration side clearing its down flag while ``core_saw_down`` is low instead of
  high (``utx_cdc``, the clear of ``config_down``). Counting from cycle 0, the first
  ``clk_cfg`` cycle after the reset synchronizer releases, the link then comes up in
  cycle 1 and drops in cycle 2 when ``core_saw_down`` arrives, and the configuration side
  has stopped holding accesses. A read that starts in cycle 2 completes with ``cfg_err``,
  where the specification holds every access after a configuration reset until the link
  is up. The read after the third of the seven short resets in ``cfg_reset`` catches it.
  On the RTL the link comes up in cycle 5.
* bit 11 of lane 3's offset for the shadow trim stuck at 0 (``utx_nco``,
  ``factor * shadow``). A committed trim is in force from the first sample of the burst
  that applies it, so the offsets of that burst's first cycles come from the shadow sum.
  The ninth burst in ``frequency`` catches it in its second cycle, where XI, XQ and YI of
  lane 3 change.

We also broke the filter's sum to 13 bits on a copy of the RTL. The full-scale sets in
``coefficients`` fail it from the first payload cycle of a burst with taps of -512, and
the committed case before them passed it.

Survivors
~~~~~~~~~

Two mutants survive in the 6-lane draw, and a third survived in the 8-lane draw of the
RTL before the framer's mend. We found no test that can catch any of them.

The first turns the constant 1 in ``balance_base > 17'sd1`` into 3 (``utx_payload_fifo``, the ``word_avail`` of a pop
without a write). After a pop that leaves one or two words, ``word_avail`` then reads 0 for
the next cycle only, and is right again from the cycle after. The framer reads
``word_avail`` only in a payload fetch, and a pop is itself a payload fetch, so the wrong
value could only be used by a fetch in the cycle right after another fetch. The framer's own
assertion rules that out, and it holds in every run of ``make assert-sim``. No port or
register can therefore see a difference, and we list the mutant as equivalent at the ports,
a weakness of the mutant check rather than a gap in the testbench.

The second turns ``rounded[rail] > 10'sd127`` into ``> 10'sd126`` (``utx_formatter``).
The two differ only for a rounded value of exactly 127, where the saturating branch drives
0x7F and the other branch drives bits 7 to 0 of 127, also 0x7F. Every code is therefore the
same for every input. The mutant check did not prove it equivalent, so it counts as a
survivor.

The third removes the reset from the enable of the NCO's clock gate
(``utx_nco``, ``!rst_n`` stuck at 0 in ``run | phase_run | !rst_n``). The gate then stays
closed through a core reset outside a burst. No flop behind that gate has a reset: the
accumulator takes the preset at every burst start, and the phase registers are loaded
from it in the next cycle, before the slices use a phase. No port or register therefore
sees whether the gate opened during the reset, and we list the mutant as equivalent at the
ports.

Assertion simulation
--------------------

The FIFO and the framer carry SystemVerilog assertions, which the sign-off bench does not
enable. ``make assert-sim`` (``tb/assert.mk``) builds the testbench of one level, the
release by default and the derivative with ``DESIGN=quercus_utx_l8``, in
``build/assert_sim/LEVEL``. It uses Verilator ``--assert --binary --timing`` with the RTL
and bench files, defines and timescale (1ps/100fs) of the level's design JSON, the macro
models of its sign-off configuration and the kit's Verilog model of its sequential cells
(for the clock gate), and runs the eleven runs from the project root with the plusargs of
the design JSON and ``+period_ns=0.941`` last. A run passes on its ``BENCH PASS`` line
with exit status 0 and no ``%Error`` or ``%Warning`` line, and a fired assertion stops its
run with an error.

``make assert-sim-selftest`` copies the RTL into ``build/assert_sim/LEVEL/selftest``,
changes the FIFO so that owed words are never taken from its stored count, and succeeds
only if ``assert-sim`` then fails with the FIFO's assertion on a pop. At 6 lanes it did so
in ``grants``, ``underrun``, ``core_reset`` and ``sync_grants``, and ``owed_words`` failed
on the bench's own checks without the assertion. On the RTL at
commit 988646b every run passed at both levels, in 6.1 s for all eleven at 6 lanes and
7.2 s at 8, 4.7 s of the former in ``owed_words``, whose assertions hold the owed-word
bounds of the framer and the FIFO.

Not checked
-----------

* The cycle at which ``cfg_ack`` comes, and the cycle at which ``LINK`` turns 1, beyond
  the bounds of the specification.
* Register reads of ``TIME``, which are taken with any value.
* Lane counts other than 6 and 8, which the model refuses.
* The evaluation cycle of a grant, which is not seen at the ports. A grant that the
  overlap rule judges near a running burst's end, or that is evaluated near a sync, is
  used only where every evaluation cycle that the ports allow gives the same outcome.
* The cycle at which ``fec_ready`` rises after a word leaves the FIFO. The refused-beat
  check allows 15 cycles. On a copy of the RTL that hands the words of a dropped grant
  over 20 cycles after the burst's last payload read, ``grants`` failed on a refused beat
  in the case of grants P, Q and R and nowhere else. With 10 cycles it passed.
* The reads in ``cfg_reset`` that start in a given ``clk_cfg`` cycle after a reset are
  placed from the testbench's clock phases, which ``model/gen_cases.py`` mirrors (its
  bench clock constants). A change of the testbench's clocks must be made there too, or the
  reads fall in other cycles and still pass.

The ECO's run
-------------

The ECO ``quercus_utx_l8_eco1`` has a twelfth run, ``invert``, in its patched testbench
(``eco/quercus_utx_l8_eco1/tb.patch``), with cases that its patched generator writes
(``make sources DESIGN=quercus_utx_l8_eco1``). The other eleven runs and their cases are
the derivative's, unchanged.

============  ===========================================================================
Run           What it shows
============  ===========================================================================
invert        each rail inverted alone and all four together; a grant armed before a
              commit keeping the old setting; 24 joined bursts, each applying a changed
              setting, with a write near the start, one just after pending clears (kept
              for the next commit) and one refused while the next commit is pending;
              codes 127 and -128 on every inverted rail; 0x016 and 0x01F still
              unmapped; a configuration reset and two core resets in mid-traffic, one
              7 cycles into a committing burst. Prints ``FIGURE full_scale_codes`` and the
              counts of the writes near the clearing of pending that were refused and
              taken, and fails if either count is 0.
============  ===========================================================================

A write in the 16 cycles in which pending clears may be refused or taken, and the case
marks its error field ``x``; the register then counts as unknown until it is written
again. On the derivative's RTL the run fails at its first read of 0x017 (run
``invert-unpatched``). Weaknesses of the run:

* Where the writes near the clearing of pending land depends on the testbench's clocks and
  the register crossing's latency; the run fails only if all of them fall on one side of
  the clearing.
* The full-scale count takes every rail, not only the inverted ones; the generator checks
  the inverted rails when it writes the case.
* The write kept for the next commit is performed about 30 cycles after the clearing,
  since the model promises the clearing only within 16 cycles.
* Mutants drawn with seeds other than the default left survivors in the release's own
  code (framer pilot division, register crossing reset and abort, counter read mux, FIFO
  write enable, reset synchronizer), none in the ECO's lines. The sign-off draws with the
  default seed.

Revision B ``quercus_utx_l8b`` is built from the same patched copy of the sources, so its
bench, model, cases and twelve runs are the ECO's exactly. Its sign-off run takes the bench
on its RTL and both of its netlists. The test command runs the ECO's bench, mutants and
coverage once for both levels, and the revision's own test runs its lock and design checks.
