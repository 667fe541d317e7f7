Quercus-UTX verification
========================

The block is verified against a bit-exact Python model written from :doc:`specification`
and :doc:`interface`. The model generates each test case's inputs and the DAC words it
expects, and a self-checking SystemVerilog testbench drives the inputs into the RTL and
compares every DAC word and every register read with them. The testbench is written from
the same documents by another author than the RTL.

Test cases
----------

``model/gen_cases.py`` writes every case under ``tests/cases/NAME/``. The files are
generated and committed with their generator. A case has three files.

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
cycles ``c`` to ``c + n - 1``, and is followed by ``n`` lines of 64 hex digits, the
concatenation of ``dac_xi``, ``dac_xq``, ``dac_yi`` and ``dac_yq`` in that cycle.
Outside every burst ``dac_burst`` is low and every DAC code is 0.

The generator keeps every case clear of the windows in which the specification leaves the
cycle open: a register access is assumed to take between 2 and 10 ``clk_cfg`` cycles, a
commit is never within that window of a grant being armed, a payload word is complete
either well before or well after it is due, and grants keep more than 16 cycles from
the lead-time and overlap bounds unless they test them.

Runs
----

============  ===========================================================================
Run           What it shows
============  ===========================================================================
workload      sustained back-to-back bursts with ramps and pilots, bit-exact. Prints
              ``FIGURE symbol_rate_mbd``, ``FIGURE lanes`` and ``FIGURE start_latency_cycles``
              and fails on any underrun. Its activity gives the power figure.
config        register map, reset values, errors, commit and the shadow-write refusal
coefficients  all coefficients reloaded while bursts run back to back, each burst shaped
              by one whole set
grants        late, overlapping, back-to-back and wrapping grants, unsynchronized grants,
              and the payload of every dropped grant removed from the stream
underrun      a payload word missing when due, filler sent, the late word removed, the
              burst ending on time
frequency     frequency word and trim changes between and within bursts, bit-exact
sign          phase advance per sample at the DAC port for a known frequency word,
              measured without the model
core_reset    core reset in mid-traffic and in mid-access, short and long, zero codes and
              ``dac_burst`` low from the first cycle, an access in the first cycle after
              the reset ends, no access repeated
cfg_reset     configuration reset in mid-access, short and long, bursts unaffected, an
              access in the first cycle after the reset ends, no access repeated
============  ===========================================================================
