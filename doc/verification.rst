Quercus-UTX verification
========================

The block is verified against a bit-exact Python model written from :doc:`specification`
and :doc:`interface`. The model generates each test case's inputs and the DAC words it
expects, and a self-checking SystemVerilog testbench drives the inputs into the RTL and
compares every DAC word and every register read with them. The testbench is written from
the same documents by another author than the RTL.

The block is built with 6 lanes, so the testbench (``LANES`` in ``tb/quercus_utx_tb.sv``)
and the case generator (``LANES`` in ``model/gen_cases.py``) both use 6. A burst of ``W``
words then lasts ``ceil(16 W / 3)`` cycles and the DAC port is 192 bits wide. The model
serves 6 and 8 lanes. ``model/test_model.py`` (pytest) checks its arithmetic, the burst
structure and the grant fates at both lane counts.

Test cases
----------

``model/gen_cases.py`` writes every case under ``tests/cases/NAME/``. The files are
generated and committed with their generator, and each opens with a comment line that says
so. The testbench skips lines that start with ``#`` and fails on any other line that it
cannot parse. A case has three files.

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
either well before or well after it is due, and grants keep more than 16 cycles from
the lead-time and overlap bounds unless they test them. The model refuses a case that
meets one of these windows, and the generator then reports the reason and writes no files
for that case.

Runs
----

Every run is one ``+test=NAME`` of the same testbench. All nine together simulate in
about 1 s on the RTL.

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
coefficients  all coefficients reloaded while bursts run back to back, each burst shaped
              by one whole set
grants        late, overlapping, back-to-back and wrapping grants, unsynchronized grants,
              a full queue, and the payload of every dropped grant removed from the
              stream. Burst C joins burst A after the grant between them is dropped.
              A late grant of 3585 words (length bits 11 to 9 set) is followed by a
              burst that must carry its own payload.
underrun      a payload word missing when due, filler sent, the late word removed, the
              burst ending on time
frequency     frequency word and trim changes between and within bursts, bit-exact. The
              last burst runs at frequency 0 with its preset one step below a sine
              table bin.
sign          phase advance per sample at the DAC port for a known frequency word,
              measured without the model
core_reset    core reset in mid-traffic and in mid-access, short and long, zero codes and
              ``dac_burst`` low from the first cycle, an access in the first cycle after
              the reset ends, no access repeated. The first half of the initial reset is
              held in test mode, where the reset synchronizers are bypassed.
cfg_reset     configuration reset in mid-access, short and long, bursts unaffected, an
              access in the first cycle after the reset ends, no access repeated. Two
              resets, one short and one long, follow a commit that is the core's odd
              access since the last reset.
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
  ``END``, with a watchdog and a time-out of 256 ``clk_cfg`` cycles per access.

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
DR-4              grants          late and overlapping grants are dropped and counted, and a
                                  grant across the wrap of the time counter starts on time
DR-5              frequency       words that arrive between bursts and inside them, bit-exact
DR-6              sign            measured phase advance against the sign of the word
DR-7              coefficients,   each burst is shaped by one whole coefficient set
                  config
DR-8              workload        the first and last samples of every burst bit-exact, and
                                  ``start_latency_cycles``
DR-10             workload        ``symbol_rate_mbd`` from a clock of exactly 941 ps, which a
                                  timescale of 1ps/100fs resolves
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

The figures below come from ``signoff run signoff/quercus_utx.toml --only
lock,design,bench,mutants`` and ``--only coverage`` on the 6-lane RTL, with the default
mutant draw.

===========================  =========================  ==========
Check                        Result                     Bar
===========================  =========================  ==========
mutants, all modules         29 of 30 caught            26 of 30
mutants, control logic       20 of 20 caught            14 of 20
line coverage                709 of 709 lines           90%
branch coverage              269 of 269 branches        90%
===========================  =========================  ==========

Two further mutants of the draw were proved equivalent and replaced. The survivors of the
first draw each got a test:

* a grant length bit 9 stuck at 0, caught by the 3585-word late grant in ``grants``;
* a ramp memory address bit stuck, caught by the walking address bits in ``config``;
* a lane offset bit of the NCO stuck at 1, caught by the zero-frequency burst in
  ``frequency``;
* the ramp word register loading in every cycle, and a register access issued in a cycle
  of a burst read, both caught by the accesses during the long burst in ``config``;
* the configuration side's down flag reset to 0, caught by the commits before the
  resets in ``cfg_reset``.

One mutant survives. It inverts the condition under which the configuration side clears
its down flag after its own reset (``utx_cdc``, the clear of ``config_down``). The flag
then falls in the first cycle after the reset instead of after the handshake, and the link
shows as up for one ``clk_cfg`` cycle before ``core_saw_down`` arrives. The core has
already seen the down flag during the reset and returned its toggles to idle, so every
access is still served once and with the right data. Only a ``LINK`` read accepted in
exactly that cycle, the second after the reset synchronizer releases, would read 1. The
specification bounds the link-up time from above (12 ``clk_cfg`` cycles) but gives no
earliest cycle, so the testbench does not check it.

Not checked
-----------

* The cycle at which ``cfg_ack`` comes, and the cycle at which ``LINK`` turns 1, beyond
  the bounds of the specification.
* Register reads of ``TIME``, which are taken with any value.
* Lane counts other than 6 in the committed cases. The generator and the model serve 8,
  but the RTL is built and checked at 6 only.
