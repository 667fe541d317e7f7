Quercus-UTX specification
=========================

Quercus-UTX is the upstream burst transmitter of a coherent PON ONU. It takes coded
payload and grant descriptors from the FEC, builds DP-QPSK bursts with preamble, pilots
and power ramps, shapes them with a 16-tap root-raised-cosine filter, rotates every
sample against the carrier offset that the receive DSP measures, and drives 8-bit codes
into the DAC serializer. It is one flat ASAP7 block, ``quercus_utx``, with a 1.0625 GHz
core clock ``clk_core`` and a 125 MHz configuration clock ``clk_cfg``.

The ports and registers are specified in :doc:`interface`. This document gives the
function, the formats, the pipeline, the clocking and the floorplan.

Rates and sizing
----------------

=================================  ==========================================
Item                               Value
=================================  ==========================================
core clock ``clk_core``            1.0625 GHz, constrained at 941 ps
configuration clock ``clk_cfg``    125 MHz, asynchronous to the core
lanes per polarization ``LANES``   6 samples per polarization per cycle
symbols per polarization           ``LANES/2`` = 3 per cycle
symbol rate                        3.1875 GBd per polarization, 12.75 Gb/s
payload rate in a burst            12 bits per cycle on average
DAC port                           4 rails x 6 samples x 8 bits = 192 bits
=================================  ==========================================

``LANES`` is the only sizing parameter and must be even. The FEC port carries 16 bits
per cycle, which is exactly ``2 x LANES`` at 8 lanes, so 10 lanes could not sustain a
burst. The symbol rate is ``LANES/2`` times the clock and the DAC port is
``32 x LANES`` bits wide. The RTL and the model serve ``LANES`` of 6 and 8, as described
under `Lane count of six`_.

Burst structure and the pipeline are given below in 4-cycle words, as at 8 lanes. At 6
lanes the unit of the memories and the FIFO is still the 64-bit word of 16 symbols, and
the cycle counts follow `Lane count of six`_.

Lane count decision
~~~~~~~~~~~~~~~~~~~

The lane count is decided, and the block is built with 6 lanes. The sizing rule took the
count once, at the first synthesis, as whichever of 6 and 8 comes nearer the planned
50,000 placed cells. That synthesis gave 70,168 cells at 8 lanes and 55,283 at 6 (run
``synth-lanes``), and the signed-off block places 51,233 cells at 6 (run
``signoff-6ba34af``). The two slices that 8 lanes add come to about 14,900 cells.

=======================  ===================  ===================================
Lanes                    Symbol rate          Source
=======================  ===================  ===================================
8, the planned count     4.25 GBd, 17 Gb/s    rate item of the requirements
6, the built count       3.1875 GBd,          lane-count formula, ``3 x 1062.5``
                         12.75 Gb/s           MBd
6, measured              3188.1 MBd           ``workload`` run of
                                              ``signoff-6ba34af``
=======================  ===================  ===================================

The block therefore sends 3.1875 GBd per polarization and not the 4.25 GBd of the rate
item. The lane-count item accepts 6 to 10 lanes with the rate following from the count,
and the sign-off goal is written per lane (at least 531.25 MBd a lane), so 6 lanes meet
it. The DAC port is 192 bits wide. The 8-lane derivative ``quercus_utx_l8`` sends the
4.25 GBd of the rate item on a 256-bit DAC port (`8-lane derivative`_).

Burst structure
---------------

A burst is a whole number of 4-cycle words. The word is the unit of the pattern and ramp
memories and of the payload FIFO, and the grant length counts payload words.

For a grant of length ``L`` (1 to 4095 payload words) and the settings that the burst
uses, with ``P`` preamble words, ``R`` ramp words and pilot period ``K``:

* the number of pilot words is ``N = floor((L - 1) / K)`` for ``K > 0``, and 0 for
  ``K = 0``;
* the body holds ``B = L + N`` words, a pilot word following every ``K`` payload words
  but never the last one;
* the burst holds ``W = P + B + R`` words and lasts ``4 W`` cycles;
* the FEC delivers exactly ``4 L`` beats for the grant.

The words of a burst, in order:

===============  ======================  =========================================
Segment          Words                   Symbols
===============  ======================  =========================================
preamble         ``0`` to ``P - 1``      pattern word ``i`` at pattern address ``i``
body             ``P`` to ``P + B - 1``  payload words in FIFO order, pilot ``j``
                                         (``j = 0, 1, ...``) at pattern address
                                         ``192 + (j mod 64)``
tail             last ``R`` words        tail word ``t`` at pattern address ``t``
===============  ======================  =========================================

The gain of each cycle is 7 bits. Burst words ``0`` to ``R - 1`` take the ramp-up
profile, from ramp memory word ``w``. The last ``R`` words (the tail) take the
ramp-down profile, from ramp memory word ``32 + t``. Every other word takes
``TX_GAIN``. Where a burst is shorter than ``2 R`` words the ramp-up profile wins.
Cycle ``j`` (0 to 3) of a word takes bits ``7j+6`` to ``7j`` of the ramp word.
``P`` should be at least ``R``, so that the ramp-up stays within the preamble.

Lane count of six
~~~~~~~~~~~~~~~~~

With ``G = LANES/2`` symbols per polarization per cycle, the burst's symbols form one
stream per polarization, the 16 symbols of each word in turn, and cycle ``b`` carries
symbols ``G b`` to ``G b + G - 1``. A burst of ``W`` words lasts ``C = ceil(16 W / G)``
cycles, which is ``4 W`` at 8 lanes. Symbols past the last word in the last cycle are
+1+j. Gains are counted in cycles: cycles ``0`` to ``4R - 1`` take ramp word
``b div 4``, position ``b mod 4``, the last ``4R`` cycles take ramp word
``32 + (t div 4)`` for cycle ``t`` of the ramp-down, and the rest ``TX_GAIN``. The
accumulator steps by ``2 G f``. Every other rule is unchanged.

Symbol mapping
--------------

A symbol is two bits, the I bit and the Q bit. The Gray QPSK mapper turns a 0 into +1
and a 1 into -1, separately for I and Q. The framer reads the bits from three sources.

* Payload beat ``fec_data[15:0]``: bits 7 to 0 are the X polarization, bits 15 to 8
  the Y polarization. Symbol ``j`` (0 to 3, earliest first) of X has its I bit at
  ``2j`` and its Q bit at ``2j+1``. Y uses ``8+2j`` and ``9+2j``.
* Payload word: four beats, the first accepted beat at bits 15 to 0 and the fourth at
  bits 63 to 48. Beat ``q`` of a word is sent in cycle ``q`` of its burst word.
* Pattern word: 32 bits for one polarization, 16 symbols over 4 cycles. Symbol ``j``
  (0 to 15) has its I bit at ``2j`` and its Q bit at ``2j+1``, and is symbol
  ``j mod 4`` of cycle ``j div 4``. ``u_pattern_x`` holds the X words and
  ``u_pattern_y`` the Y words of the same address.
* Filler, sent when a payload word has not arrived in time: all bits zero, so every
  symbol is +1+j.

Symbol ``m`` of a burst is counted from the first symbol of the burst, so cycle ``b``
carries symbols ``4b`` to ``4b+3`` of each polarization.

Shaping filter
--------------

Each rail (XI, XQ, YI, YQ) is filtered on its own. The filter upsamples by two and
convolves with 16 taps ``h[0]`` to ``h[15]``, 10-bit two's complement values from the
active coefficient bank. Sample ``n`` of a burst (``n = 8b + k`` for lane ``k`` of
cycle ``b``) is

.. math::

   S[n] = \sum_{i=0}^{7} h[2i + (n \bmod 2)] \, s[\lfloor n/2 \rfloor - i]

where ``s[m]`` is the rail's symbol value, +1 or -1, and 0 for ``m < 0``. The filter
memory is cleared at every burst start, so no symbol of an earlier burst reaches a new
one. ``S`` lies within -4096 and 4096, the upper end reached by eight taps of -512
against symbols of -1. The filter output is rounded half up and
saturated to 10 bits:

.. math::

   F = \mathrm{sat}_{10}\left(\left\lfloor (S + 1) / 2 \right\rfloor\right),
   \qquad \mathrm{sat}_{10}(x) = \min(511, \max(-512, x))

The default taps, loaded by reset into both banks, are a root-raised-cosine response
with a roll-off of 0.25 over 8 symbols, centred between taps 7 and 8 and scaled to a
peak of 511:

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
h0    h1    h2    h3    h4    h5    h6    h7    h8    h9    h10   h11   h12   h13   h14   h15
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
5     -23   3     51    -30   -108  129   511   511   129   -108  -30   51    3     -23   5
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The sum of the magnitudes of each polyphase branch is 860, so the default taps reach
``|F| = 430`` and never saturate.

NCO and coefficients
--------------------

``freq_word`` is the receive DSP's estimate of the downstream carrier's frequency in its
baseband, in units of 2^-24 cycles per sample (506.6 Hz at 8.5 GS/s), two's complement.
The ONU laser is both the receiver's LO and the transmitter, so the upstream is shifted
by the same frequency. The effective frequency is

.. math::

   f = (f_{rx} + \mathrm{FREQ\_TRIM}) \bmod 2^{24}

with ``FREQ_TRIM`` from the active settings. The phase of lane ``k`` in burst cycle
``b`` is

.. math::

   \varphi_k(b) = (a(b) + k f(b)) \bmod 2^{24}, \qquad a(0) = \mathrm{NCO\_PRESET},
   \qquad a(b+1) = (a(b) + 8 f(b)) \bmod 2^{24}

where ``f(b)`` is the effective frequency that applies to the DAC cycle of burst cycle
``b``. A frequency word presented with ``freq_valid`` in cycle ``t`` applies to every
DAC cycle from ``t + 13`` on. The step ``8f`` and the eight offsets ``kf`` switch in
the same cycle, so the phase is continuous across a change. Before the first word after
a core reset ``f_rx`` is 0. In hardware the accumulator is the only loop,
``acc_next = start ? preset : acc + step``. The step and offsets are computed in a
pipeline outside the loop and outside the NCO's clock gate, once for the active trim
and once for the shadow trim, so a committed trim is in force from the first sample of
the burst that applies it.

The sine table has 64 entries of 7 bits, sampled at bin centres:

.. math::

   T[i] = \mathrm{round}\left(127 \sin\left(\frac{(i + 0.5)\pi}{128}\right)\right),
   \qquad i = 0 \ldots 63

It runs from 2 to 127. The top 8 phase bits address it, with quadrant
``q = phi[23:22]`` and index ``i = phi[21:16]``:

=========  ==============  ==============
quadrant   sine            cosine
=========  ==============  ==============
0          ``+T[i]``       ``+T[63-i]``
1          ``+T[63-i]``    ``-T[i]``
2          ``-T[i]``       ``-T[63-i]``
3          ``-T[63-i]``    ``+T[i]``
=========  ==============  ==============

The rotator coefficients scale the magnitude by the cycle's gain ``g`` (0 to 127),
round half up and restore the sign:

.. math::

   c = \mathrm{sign}(\cos) \left\lfloor \frac{g |\cos| + 64}{128} \right\rfloor,
   \qquad s = \mathrm{sign}(\sin) \left\lfloor \frac{g |\sin| + 64}{128} \right\rfloor

Both lie within -127 and 127 and are 8-bit two's complement. All lanes of a cycle share
``g``.

Rotator and output formatter
----------------------------

Each lane slice rotates both polarizations by ``exp(+j phi)``. With ``I`` and ``Q`` the
filter outputs ``F`` of a polarization's two rails,

.. math::

   P_I = I c - Q s, \qquad P_Q = Q c + I s

The products fit 18 bits. The formatter divides by 512, rounds half to even and
saturates to the DAC code range:

.. math::

   D = \min(127, \max(-128, \mathrm{rne}(P / 512)))

A DAC code is 8-bit two's complement. Sample ``k`` of rail XI is ``dac_xi[8k+7:8k]``,
and likewise for XQ, YI and YQ. Outside a burst every code is 0 and ``dac_burst`` is
low. With ``g = 127``, ``|c|`` reaches 126, so the peaks of the default filter
(``|I + jQ|`` up to 608) saturate. The ramp profiles and ``TX_GAIN`` set the level.

Framer
------

Time base
~~~~~~~~~

The framer counts core cycles in a 20-bit time counter (987 us per wrap). Grants name
their start on this counter. A grant of length 0 is a time sync: it does not enter the
queue, and the counter reads the grant's start value 3 cycles after the cycle of its
handshake, then counts on. After a core reset the counter starts at 0 and the framer is
not synchronized. Every grant with a non-zero length that arrives before the first sync
is dropped and counted. This lets the grant source align the block with its own time
base after any reset.

A sync should be sent while the framer is idle. A sync while a grant is armed or queued
moves the counter under it, and those grants are then compared with the new time. A
burst that has started runs on unchanged to its end. Rule 3 under `Grant handling`_
compares a grant with the end of the running burst on the current count, and the armed
grant is judged again in every cycle, so that a sync can make it late or overlapping but
never lets it cut a burst or wait for a wrap of the counter.

Grant handling
~~~~~~~~~~~~~~

Grants enter a 4-entry queue. The head of the queue is evaluated in a cycle ``n_E`` in
which no grant is armed and no earlier grant is still being judged. The judgement takes
two register stages, so the grant is dropped or armed at the end of cycle ``n_E + 2``.
A grant that waits in the queue behind a grant dropped by the judgement is evaluated in
cycle ``n_E + 3`` of the dropped grant. A grant is evaluated at most 4 cycles after it
reaches the head of the queue with no grant armed, and the armed slot frees in the cycle
after the armed grant starts.

The armed grant starts when the time counter equals its start. Let ``n_S`` be that
cycle and ``C`` the burst's length in cycles, which is ``4 W`` at 8 lanes
(`Lane count of six`_). The burst is in the sequencer in cycles ``n_S + 1`` to
``n_S + C``. ``dac_burst`` is high in cycles ``n_S + 12`` to ``n_S + 12 + C - 1``, and
the DAC word of cycle ``n_S + 12 + b`` is burst cycle ``b``. The start latency is
therefore 12 cycles, within the 14 that the requirements allow.

For a grant evaluated in cycle ``n_E``, ``d`` is the signed distance, modulo 2^20, from
the time counter in cycle ``n_E + 1`` to the grant's start. The rules apply in this
order:

#. a grant that arrived before the first sync is dropped as unsynchronized;
#. a grant with ``d < 8`` is dropped as late, so no grant waits for a wrap of the
   counter;
#. a grant is dropped as overlapping if a burst is in the sequencer and cycle
   ``n_E + 1 + d`` comes before that burst's last cycle, so no burst is cut short or
   runs into another. A grant judged while the sequencer is idle is not compared with
   any earlier burst;
#. otherwise the grant is armed. ``W`` is computed at this point from the settings
   that the burst will use, and is ready in cycle ``n_E + 8``.

Rule 3 counts from the counter of cycle ``n_E + 1``, whatever a sync does later. Only the
burst in the sequencer needs comparing, because the armed slot is empty at every
evaluation. Without a sync, rule 3 drops exactly the grants that start before the end
``E = S + C`` of the last burst, where ``S`` is its start. A grant that starts at ``E``
joins that burst without a gap, and ``dac_burst`` then stays high across the join. After
a sync that moves the counter under a running burst, the end is taken on the new count,
and after the sequencer has gone idle no earlier burst counts.

The framer forms rule 3 without a division. In cycle ``n_E + 1`` it registers whether
bits 19 to 16 of ``d`` are all zero, and ``G`` times bits 15 to 0 of ``d``, where
``G = LANES/2``. In cycle ``n_E + 2`` the grant overlaps if a burst is in the sequencer,
``d`` is below 2^16 and ``G d`` is less than the symbols that the burst has left. That
holds exactly when ``n_E + 1 + d`` comes before the burst's last cycle. A ``d`` of 2^16
or more never overlaps, because ``C`` stays below 2^16 (45,371 cycles at most, at 6 lanes
with every length field at its largest).

Armed grant
~~~~~~~~~~~

The armed grant is judged again in every cycle ``k`` from ``n_E + 3``, with ``a`` the
signed distance, modulo 2^20, from the time counter in cycle ``k`` to its start:

* ``a < 0``: it is dropped as late in cycle ``k``. Without a sync ``a`` only counts down
  to 0, so this happens in the first cycle in which the counter shows a sync value that
  has passed the start (or lies 2^19 cycles or more before it), or in cycle ``n_E + 3``
  when that value came in cycle ``n_E + 2``;
* ``a = 0`` before cycle ``n_E + 8``, when ``W`` is not ready: it is dropped as late;
* ``a = 0`` while a burst is in the sequencer that still runs in cycle ``k + 1``: it is
  dropped as overlapping;
* ``a = 0`` otherwise: the burst starts, ``n_S = k``. A sync that sets the counter
  exactly onto the armed start still starts it in that cycle;
* ``a > 0``: it stays armed.

Only a sync can bring about one of the three drops. Such a drop counts in ``DROP_LATE``
or ``DROP_OVERLAP`` like a drop at the judgement in the same cycle, its words are removed
from the stream as those of any dropped grant (`Payload stream`_), and the next grant in
the queue is evaluated in cycle ``k + 1``. If the grant had taken a pending commit, the
commit passes to the next grant that is armed.

Payload stream
~~~~~~~~~~~~~~

The payload is one stream of words in grant order. Every grant owns the next ``L``
words of the stream, whether it is sent or dropped. A dropped grant's words are removed
at the head of the stream, before the next burst reads, so a later burst always carries
its own payload. Words of a grant dropped while a burst is still reading its payload lie
behind that burst's words, so they are removed at the burst's last payload read. Words
of any other dropped grant are removed as they arrive. Until then they take FIFO space
like any other beat.

A burst reads its payload words in order, one per 4 cycles. The framer reads each
payload, pattern and ramp word between 20 and 8 cycles before the first sample that uses
it reaches the DAC port. If a payload word has not been completed by the FEC at that
point, the burst sends filler in its place, counts one underrun word, and removes that
word from the stream when it arrives. The burst keeps its granted length and end time.

The words of the grants taken that the FEC has not yet sent are the owed words. The
framer counts them and holds ``grant_ready`` low while they reach 49,152 (the interface,
Payload and grants, gives the cycles). Two grants of 4,095 words can still be taken as the
count reaches the limit, so at most 57,341 words are owed by the grants taken, and the FIFO
never owes more than 57,342 words at the head of the stream. No input that the ports take
can wrap the 16-bit counts of owed words or the FIFO's 17-bit balance, which assertions
check. A grant source that sends payload long after its grants, or not at all for
dropped grants, finds the grant port closed until the FEC catches up.

Settings and commit
~~~~~~~~~~~~~~~~~~~

The settings that shape a burst are ``PREAMBLE_WORDS``, ``RAMP_WORDS``, ``PILOT_PERIOD``,
``TX_GAIN``, ``FREQ_TRIM``, ``NCO_PRESET`` and the 16 coefficients. Register writes go
to a shadow copy. A write to ``COMMIT`` marks the shadow copy pending. The first grant
that is armed after the commit write uses the shadow settings for its whole burst, and
they become the active settings at its start. Every stage switches with the burst's
first sample, so a burst that follows without a gap still ends with the old settings.

While a commit is pending, writes to the shadow registers are refused with ``cfg_err``,
so a burst never mixes two sets. Pending clears at most 16 cycles after the start of the
burst that applies the settings. A commit written while one is pending changes nothing.

Memories
--------

================================  ================  ==========================================
Instance                          Macro             Use
================================  ================  ==========================================
``u_fifo0``, ``u_fifo1``          fakeram_256x64    payload FIFO, even and odd words
``u_pattern_x``, ``u_pattern_y``  fakeram7_256x32   preamble (0 to 191) and pilot (192 to 255) words
``u_ramp``                        fakeram7_64x28    ramp-up (0 to 31) and ramp-down (32 to 63) profiles
================================  ================  ==========================================

The FIFO holds 512 words in its macros, 2048 beats or 32,768 bits, which is 1.93 us at
17 Gb/s. A holding register and the packing register take up to 7 beats more. Word
``w`` of the FIFO lies in ``u_fifo0`` or ``u_fifo1`` by its lowest address bit, so a
burst read and a FIFO write meet on one macro at most once per word. All macros are
single-port. Burst reads have priority. A register access to a pattern or ramp macro
waits in a holding register for a cycle without a burst read, which comes within 4
cycles. The macros are not reset, and their content survives a core reset.

SRAM views and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

The macros are the kit's fakeram stand-ins, and the chip will replace them with its own
SRAM views. The views installed with the ASAP7 platform hold the following.

=================  ===========================  =================  ===========  ============
Macro              Instances                    LEF size (um)      Signal pins  Liberty area
=================  ===========================  =================  ===========  ============
fakeram_256x64     ``u_fifo0``, ``u_fifo1``     16.72 x 42.00      139          687.971
fakeram7_256x32    ``u_pattern_x``,             8.36 x 42.00       75           343.985
                   ``u_pattern_y``
fakeram7_64x28     ``u_ramp``                   14.63 x 6.00       65           75.247
=================  ===========================  =================  ===========  ============

* The Liberty is one file for each macro, with a single operating condition
  (``tt_1.0_25.0``, 0.7 V, 25 C) and no supply pins. There is no slow or fast view, so
  the flow and the sign-off read the same file at SS, TT and FF.
* The clock-to-output delay from ``clk`` to ``rd_out`` is 218 ps, the same at every
  slew and load. The output transition runs from 9 ps at 5 fF to 227 ps at 500 fF.
  Every input has a setup and a hold of 50 ps, flat, and the minimum period is 157 ps.
  ``clk`` loads 25 fF and every other input 5 fF.
* The power tables give 1.345 pJ at each edge of ``clk``, 0.013 pJ at each edge of any
  other input, and 128.9 uW of leakage. The three macros carry the same figures
  whatever their size.
* The LEF has class BLOCK, signal pins on M4 along the west edge, VDD and VSS as M4 rails
  across the full width every 0.768 um, an obstruction over the whole outline on M1 to
  M4, and no antenna data.
* There is no layout. The kit ships no GDS for any fakeram macro, so the macros are
  empty cells in the block's GDS.

Every figure that rests on these views is an estimate, because the views are typical
only, flat, the same for every size and without layout:

* Setup and hold of paths into and out of the macros. The constraints derate the
  macros' cell delays by 10% early and late in place of slow and fast views. In run
  ``signoff-6ba34af`` the worst setup into a macro was +44.6 ps at SS (``we_in`` of
  ``u_pattern_y``) and the worst hold +10.8 ps at FF (``wd_in[7]`` of ``u_fifo1``),
  within 0.1 ps of the worst hold of the block.
* Macro power, which makes up more than half of the block's power (`Power make-up`_).
* The static drop at the macros, where both rails have their worst drop.
* DRC and LVS inside the macros, which were not checked. The deck and the trace judged
  the metal around the macro outlines and the LEF pins only.

Pipeline and latency
--------------------

Edges are counted from the cycle ``n_S`` in which the time counter equals the start.

====  ==============================================  ====================================
Edge  Data path                                       Coefficient path
====  ==============================================  ====================================
1     start strobe registered                         start strobe
2     pattern address and enable at the macro         accumulator preset
3     pattern or payload word registered              eight phases registered
4     symbols mapped and selected                     phases broadcast to the slices
5     symbols broadcast to the slices                 table lookup registered
6     filter partial sums                             gain product registered
7     filter sum, rounded and saturated               coefficients at the rotator
8     rotator partial products                        
9     rotator sums                                    
10    round half to even and saturate                 
11    spare, for a repeater stage                     
12    DAC port register, ``dac_burst`` rises          
====  ==============================================  ====================================

The table shows one arrangement. The RTL may place its registers differently, with two
rules: the first burst word reaches the DAC port at edge 12, and the accumulator holds
the burst's preset in the cycle after edge 2, 10 cycles before its first sample. A
frequency word presented in cycle ``t`` is in the accumulator's step in cycle ``t + 3``,
which gives the 13-cycle frequency latency above.

Clocks, resets and modes
------------------------

==========  =============  ===========  ===========  =========
Mode        ``clk_core``   ``clk_cfg``  test_mode    scan_en
==========  =============  ===========  ===========  =========
func        941 ps         8 ns         0            0
shift       10 ns          10 ns        1            1
==========  =============  ===========  ===========  =========

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Setup is timed at
SS, hold at SS and FF, with 5% OCV. There are no generated clocks.

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_cfg_n``. Each is
asserted asynchronously and released through ``utx_reset_sync``. In ``test_mode`` the
synchronizer is bypassed, so scan controls the reset. Every other flop takes the
synchronized reset synchronously, since no ASAP7 scan flop has an asynchronous reset.
Every clock gate's enable is ORed with the synchronized reset, so the reset reaches
flops behind a closed gate. A slice's gate closes only after its pipeline has drained
zero codes into the DAC register, and ``dac_burst`` is clocked ungated.

A reset of one domain alone leaves the other running. While the core is in reset
``fec_ready`` and ``grant_ready`` are low, ``freq_valid`` is ignored, the DAC port
drives zero codes with ``dac_burst`` low, and accesses to core resources complete with
``cfg_err``. A core reset clears the queue, the armed grant, the FIFO, the counters, the
settings (to their reset values) and the time synchronization. While the configuration
domain is in reset ``cfg_ack`` stays low and the core keeps transmitting with its
current settings.

Register crossing
~~~~~~~~~~~~~~~~~

Accesses cross by one scheme. The configuration side toggles a request with address,
data and direction held. The core side synchronizes the toggle, performs the access and
toggles a response with read data and error held. The configuration side synchronizes
the response and pulses ``cfg_ack``.

Each side also sends a link state. After its own reset a side holds a down flag until
the other side has seen it and returned its toggles to idle, and neither side performs
an access while the link is down. The handshake is complete in both directions before
the link is up, so a reset of either side, however short, neither repeats nor invents
an access:

#. After a core reset the core raises ``core_down``. The configuration side, seeing it,
   returns its request toggle to 0, ends a pending access with ``cfg_err`` and raises
   ``cfg_saw_down``. The core then clears ``core_down``, and the configuration side
   clears ``cfg_saw_down`` when it sees that. The core serves requests only once
   ``cfg_saw_down`` has fallen again.
#. After a configuration reset the mirror sequence runs with ``cfg_down`` and
   ``core_saw_down``. The core returns its copy of the request toggle and its response
   toggle to 0.

A reset changes a toggle and its down flag at the same edge, and two synchronizers can
deliver them a cycle apart. Each side therefore compares the other's toggle one flop
after its synchronizer, so the down flag always arrives first and no toggle left by a
reset is taken for a request or a response.

While the link is down, the configuration side completes accesses to core resources
with ``cfg_err`` at once. Right after its own reset it holds them instead until the
link is up, also when the core is in reset at the same time. The link is up within 12 ``clk_cfg`` cycles after the later of the two
resets ends.

Scan and clock gating
---------------------

There are 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chains 0 to 14
hold the core domain, balanced and stitched by location, and chain 15 the configuration
domain. The RTL ties ``scan_out`` low and the flow replaces flops by scan flops and
stitches the chains after placement. ASAP7's SDFH has only an inverted output, so a
chain inverts at every stage it passes. Reset synchronizer flops are not scanned.

Clock gates (``utx_clock_gate``, the kit's ICG with its test enable on ``scan_en``)
switch each lane slice and the NCO accumulator off outside bursts, and the coefficient,
shadow and register banks on their write enables.

Floorplan
---------

The synthesis of commit 514dcfd at 6 lanes gave 48,773 cells of 6,633.8 um2, and the
five macros take 2,194.5 um2. At 54% starting utilization the core is 259.20 by
63.18 um inside a die of 261.36 by 65.34 um, with a 1.08 um margin all round
(run ``place-margin``). The RTL froze at commit 514dcfd, and the outline is fixed from
then on. The sign-off limits hold the die area between 17,077 and 17,078 um2, and the
signed-off layout has this outline, 17,077.26 um2 (run ``signoff-7a203b4``, the first with the goal in the limits).

::

  north  grant_* over PX and F0, fec_* and clk_core over the channel
  +-----------+-----------+----------------------------------+-----------+-----------+
  | slice 0   | slice 1 2 | PX | F0 | channel | F1 | PY       | slice 3 4 | slice 5   |
  | (west end:|           |  macros flush north, 42 um tall  |           |           |
  | freq, cfg |           |  framer, FIFO control, mapper,   |           |           |
  |  inputs)  |           |  NCO, ramp macro, coefficients   |           |           |
  +-----------+-----------+----------------------------------+-----------+-----------+
  south  dac_* of slice k below slice k, dac_burst in the middle

* The four 42 um macros stand unrotated, flush with the north core edge, in a cluster
  of 65 um in the middle: ``u_pattern_x`` (R0, pins west), ``u_fifo0`` (MY, pins
  east), a channel of 15 um under the payload pins, ``u_fifo1`` (R0, pins west),
  ``u_pattern_y`` (MY, pins east). The channel is for routing only, under a soft
  blockage, because halos leave it less than 14 um of rows.
* The spine below the macros, about 20 um high, holds the framer, FIFO control,
  symbol selection, NCO accumulator and the shadow coefficient bank, so every broadcast
  runs at most half the length of the block. Each slice keeps its own copy of the
  symbol window and of the active taps that its lanes use, loaded from the broadcast,
  so that no register feeds the filters of several slices. ``u_ramp`` stands unrotated in the spine below the channel.
* Slices 0 to 2 lie west of the cluster and 3 to 5 east, each about 32 um wide and the
  full height, with its DAC pins directly south. The flow takes the slice count from
  the width of the DAC port. Placement has no fences for the slices, and the signed-off
  layout does not keep each one in its column: slices 0, 1, 2 and 4 each lie in two
  patches, part of slice 1 under the macro cluster and part of slice 2 east of it
  (unit picture of run ``signoff-7a203b4``). Every timing limit is met as placed.
* The configuration domain, its synchronizers and the frequency input flops sit at the
  west end beside their pins.

Power grid
----------

Signals route on M1 to M7. M8 and M9 carry power from the top, and the supply pins are
M9 straps. Straps on M5 to M7 and the M1 and M2 rails bring the supply to the cells, and
a macro grid reaches the macros' M4 pins. Static drop is at most 3% of the supply per
rail at the workload's average power. The rotators are spread over six slices rather
than packed together.

Power make-up
~~~~~~~~~~~~~

The requirements assume 2 mW for each active SRAM macro. The sign-off limits state it as
a fixed power for each macro, and the sign-off command adds it to each instance on top
of the power that the macro's Liberty gives for the workload's activity. Each macro is
therefore counted at about 5.0 mW, two and a half times the assumption. The power at TT
of the ``workload`` run in run ``signoff-6ba34af`` is made up as follows.

=======================================  ========  =========================================
Part                                     mW        Origin
=======================================  ========  =========================================
macros, internal power from Liberty      14.30     2.86 each, the clock pin's 1.345 pJ at
                                                   both edges of every 1.0625 GHz cycle
macros, leakage from Liberty             0.64      128.9 uW each
macros, switching at their pins          0.01
macros, added by the limits              10.00     2 mW each
macros in all                            24.96     about 4.99 each, estimate
standard cells                           21.04     clock network 5.27, registers 6.77,
                                                   other logic 9.00
block                                    46.00
=======================================  ========  =========================================

The macros are clocked in every cycle, so their Liberty power hardly depends on the
accesses. The static drop analysis draws the whole 46.0 mW at 0.7 V, with 4.99 mW in
each macro instance. The drop figures therefore rest on more macro current than the
requirements assume, and they are estimates for the reasons under
`SRAM views and estimates`_.

8-lane derivative
-----------------

The derivative ``quercus_utx_l8`` is the same design at ``LANES = 8``. Its top
instantiates ``quercus_utx`` as ``u_utx`` with ``LANES = 8`` and has the same port names,
so the shared RTL and the release's netlist stay as they are. Clocks, modes, corners,
port budgets, layers and limits are those of the release, and so are the register map,
the burst format and every latency. Flat names in its netlist carry the ``u_utx.``
prefix.

===============================  ============================  ============================
Item                             ``quercus_utx`` (6 lanes)     ``quercus_utx_l8``
===============================  ============================  ============================
symbols per polarization         3 a cycle                     4 a cycle
symbol rate                      3.1875 GBd, 12.75 Gb/s        4.25 GBd, 17 Gb/s
DAC port                         192 bits, ``dac_xi[47:0]``    256 bits, ``dac_xi[63:0]``
                                 and so on                     and so on
ports                            388                           452
cells, synthesized               48,773                        61,612
cells without buffers            45,987                        58,156
registers, synthesized           5,912                         7,251
cell area, synthesized (um2)     6,633.8                       8,412.0
power at TT, ``workload``        46.0 mW                       49.19 mW (about 52 mW
                                                               estimated before layout)
===============================  ============================  ============================

Both synthesis figures come from the project's synthesis script on the frozen RTL (runs
``signoff-7a203b4`` and ``synth-l8``). The configuration domain keeps its 94 registers,
so the core domain has 7,157. The first placement, with the release's settings and no
slice regions, gave 63,492 cells (run ``synth-l8``), inside the ceiling of 100,000 that
the limits keep from the release. The power estimate takes the release's macro power
(24.96 mW) and scales its standard-cell power (21.04 mW) by the cell area; the sign-off
run of the routed derivative measured 49.19 mW at TT, 24.96 mW of it in the macros (run
``signoff-l8-ff9f415``).

Outline
~~~~~~~

The outline is sized as the release's was: the synthesized cell area plus the macros'
2,194.5 um2 at 54% starting utilization, in a die of aspect 4:1 with the 1.08 um core
margin all round. That gives a core of 284.04 by 69.39 um inside a die of 286.20 by
71.55 um (20,477.61 um2), at 53.8% starting utilization (run ``synth-l8``). Sizing from
the placed cell area instead would miss the target, because placement grew the release's
cell area by 12.7% (6,633.8 to 7,477.2 um2), and the core would then start near 49%.
The outline is frozen with the derivative's RTL, and the die area then joins the limits
as a goal.

Slice columns
~~~~~~~~~~~~~

The floorplan keeps the release's topology: the macro cluster over the middle of the
north edge, the ramp macro in the spine below its channel, slices 0 to 3 west of the
cluster and 4 to 7 east. Each slice is about 25 um wide and the full core height, with
its 32 DAC pins (8 bits of each rail) directly south. The release's placer left slices
0, 1, 2 and 4 in two patches each and part of slice 1 under the cluster, so some DAC
outputs travelled up to 100 um to their pins. The derivative therefore holds each slice
in its column by a placement region, and the floorplan check reports for each slice the
share of its registers inside its column. Clock and repair buffers join no region, so
the columns leave channels for them.

The slices west of the cluster share the core from a 5.4 um strip at the west end to the
spine's west flank, and those east of it the core from the east flank to the east end. The
flanks are 10 um strips of full core height beside the cluster's halo that belong to the spine:
the spine's cells fill the core under the cluster and, without the flanks, spilled into the
channels all over the die, where their nets crossed the cluster. Each column is its slice's
share less 0.5 um on either side, over the full core height: 22.02 um wide in the west and
23.31 um in the east, by 69.39 um. The 1 um channels between the columns, the west end, the
flanks and the spine take no slice cell in global placement. The west end holds the
configuration domain and the frequency input flops beside their pins, as in the release.
The global placer counts a placement blockage as fixed area inside every region, so the
macro channel's soft blockage stands aside during global placement. The scan enable reaches
each column, the west end and the spine through a buffer of its own among its loads.
The slice's 32 DAC pins are spread under its column alone. Synthesis names every cell of a slice under the slice's instance path
(``u_utx.g_slice[3].u_slice.cell_1234``), so that the flow finds the slice's cells in the
flat netlist. Only the names differ from an unnamed synthesis, and the release keeps its
unnamed netlist.

The regions hold the slices during global placement only. The legalizer keeps every
cell outside a region's group out of the region, the repair and clock buffers among them,
so the regions are removed again before repair, and legalization then moves the slices'
cells by a few sites at most. The columns stay on the block as a property, from which the
scan stitch and the floorplan check read them.

The ramp macro's grid reaches the supply only through the M9 straps that cross it. On the
wider outline the macro, centred under the channel, fell between two VSS straps and its
VSS pins were left open, so the derivative's floorplan moves it 10.8 um west, one pitch
of the M7 strap pairs and half the M9 pitch, which puts a strap of each net over it.

Latency and the spare stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps both latencies exactly: 12 cycles from the grant start to the first
DAC word and 13 cycles for a frequency word (`Pipeline and latency`_). The model, the
test cases and the testbench count these figures at both lane counts.

The broadcasts from the spine reach the far edges of slices 0 and 7 across about 195 um,
against 181 um in the release. If placed timing needs a repeater on them, the spare
stage of the latency table (edge 11, in the formatter) moves to the slice inputs. It
then registers every broadcast that meets at the rotator, the symbols with their valid
and first flags and the phases with their carry, valid and the gain, so that data and
coefficients still arrive together and neither latency changes. The move is made by a
parameter whose default keeps the release's arrangement, which only the derivative's
top sets, so the 6-lane netlist does not change.

Scan
~~~~

The derivative has the same 16 chains. In the first placement the 15 core chains hold
477 flops each, 7,155 in all, and chain 15 holds the configuration domain's 92. The
core chains walk the core from west to east: each column in 2 um strips of rows, and the
flops between two columns (the west end, the channels, and the spine between slices 3 and 4)
in 2 um upright strips, so that the walk crosses the spine once. The walk is cut into 15
chains of equal length, so that a chain keeps to one or two slices.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen from commit b953466 on, at the RTL of commit 0f7313f, the
last that changed it: its placement met setup at SS by +51.1 ps with ideal clocks and its
global route had no overflow (run ``place-l8-flanks``). The spare stage of the broadcasts
stays where the release has it, since no broadcast from the spine needed a repeater. A
later change to the RTL needs a reason from a report, a review or a failing test, and
leaves the release's synthesized netlist unchanged.

DAC rail inversion ECO
----------------------

The configuration ``quercus_utx_l8_eco1`` is the 8-lane derivative with one functional
change, made as an ECO on the derivative's signed-off database. It lets the chip swap the
differential pair of any of the four DAC rails in its package or board routing. Revision B
``quercus_utx_l8b`` has exactly the same function, register map and switching cycles,
built by synthesis from the same patched sources (`Revision B`_). This section applies
to ``quercus_utx_l8_eco1`` and ``quercus_utx_l8b``. The release and the derivative have no
such register, and 0x017 is unmapped in them. Every other rule of this specification holds
for both levels as for the derivative.

An offset-binary DAC turns the code ``c`` into level ``c + 128`` of 0 to 255, and a
swapped pair turns level ``n`` into ``255 - n``. The ones' complement ``~c`` has level
``127 - c``, which the swapped pair turns back into ``c + 128``. A rail whose pair is
swapped is therefore sent inverted.

The RTL of both levels is the derivative's with a patch to the register block, the framer,
the lane slice, the formatter and the slice loop of ``quercus_utx``. The build applies the
patch to a copy in each level's own build folder, and the frozen RTL stays as it is.

Rail inversion register
~~~~~~~~~~~~~~~~~~~~~~~

=========  ==============  ======  ====  =====  ===================================================
Address    Name            Access  Bits  Reset  Function
=========  ==============  ======  ====  =====  ===================================================
0x017      ``DAC_INVERT``  shadow  4     0      rails sent inverted, [0] XI, [1] XQ, [2] YI, [3] YQ
=========  ==============  ======  ====  =====  ===================================================

``DAC_INVERT`` is one of the settings that shape a burst and follows the rules under
`Settings and commit`_. A write goes to the shadow copy and is refused with ``cfg_err``
while a commit is pending. A read returns the shadow value. The first grant armed after a
commit write uses the committed value for its whole burst. Addresses 0x016 and 0x01F stay
unmapped, because the ``config`` cases of both lane counts probe them as unmapped
addresses.

Inverted codes
~~~~~~~~~~~~~~

Within a burst, every code ``D`` of a rail whose bit is set is sent as ``~D``, which is
``-D - 1``. For example 127 is sent as -128, -128 as 127 and 0 as -1. ``D`` is the rounded
and saturated code of `Rotator and output formatter`_. Outside a burst every code is 0 and ``dac_burst`` is low, whatever the
setting.

In the RTL each lane slice has one XOR per code bit between the formatter's spare stage and
the DAC register, ahead of the register's valid gating, and the DAC port stays registered.
The four active bits drive the 256 XORs, each bit the 64 of its rail across the eight
slices. The latencies stay as they are, 12 cycles from the grant start to the first DAC word
and 13 cycles for a frequency word.

Switching at a commit
~~~~~~~~~~~~~~~~~~~~~

The setting passes through three 4-bit registers: the shadow copy in the register block, a
staging register in the framer and the active bits at the XOR gates. The staging register
loads from the shadow copy together with the taps (``symbols_load``). The commit is still
pending in that cycle, so no shadow write made after the commit write can reach the staging
register. ``commit_done`` follows ``symbols_load`` by one cycle, and a load line delays it by
five cycles more. The active bits load from the staging register when the line's output is
high. The DAC register then takes the first code of the committing burst with the new setting, while a
burst that the committing burst joins without a gap ends with the old one.

Cycles count from ``n_S``, the cycle in which the time counter equals the start of the
burst that applies the commit (`Grant handling`_). A signal in the table is high in the
cycle listed, and a register loads at the end of that cycle.

==============  ==================================  =================================================
Cycle           Signal                              Event
==============  ==================================  =================================================
``n_S``         ``start_hit``                       the framer's other active settings load
``n_S + 1``     ``burst_start``, ``burst_apply``    first sequencer cycle of the burst
``n_S + 4``     ``symbols_load``                    the slices' taps and the staging register load
``n_S + 5``     ``commit_done``                     pending clears. A shadow write performed in this
                                                    cycle is still refused
``n_S + 6``                                         pending reads 0, and a shadow write is accepted
                                                    for the next commit
``n_S + 10``    ``invert_line[5]``                  the active bits load. The DAC register takes the
                                                    last code of a joined earlier burst, with the
                                                    old setting
``n_S + 11``                                        the DAC register takes the burst's first code,
                                                    with the new setting
``n_S + 12``    ``dac_burst``                       the first code is at the DAC port
==============  ==================================  =================================================

The staging register holds the committed value from the end of ``n_S + 4`` to the end of
``n_S + 10``. The next burst that applies a commit must not load it before then, which means
that it must start at ``n_S + 6`` or later. The commit rules keep two committing bursts much
further apart, and the RTL has no check of its own for the spacing. A commit written while
pending is high changes nothing, in ``n_S + 5`` too, so the next commit write is performed in
``n_S + 6`` at the earliest. The grant that applies it is evaluated after that write and
starts at least 9 cycles after its evaluation (rule 2 under `Grant handling`_), at
``n_S + 16`` or later. Software that reads pending low before it commits adds a register
access, because the register crossing performs two accesses in the core at least five
``clk_cfg`` cycles (40 ns, 43 core cycles) apart.

Resets of the setting
~~~~~~~~~~~~~~~~~~~~~

The shadow copy, the staging register, the load line and the active bits are in the core
domain with the rest of the register block, and take the synchronized core reset. A core
reset alone clears them to 0 together with a pending commit, and bursts stop at once with
zero codes as in the derivative. After it no rail is inverted until a new value has been
written and committed. A configuration reset alone leaves all of them as they are, and
bursts continue with the current setting.

New flops and scan
~~~~~~~~~~~~~~~~~~

The RTL adds 18 flops: the address select and the shadow copy in the register block, and
the staging register, the five stages of the load line and the active bits in the framer.
Synthesis merges the load line's first stage with ``done_seen``, which takes ``commit_done``
under the same reset, so the netlist has 17 new flops.
They are clocked by ``clk_core`` without a clock gate. The shadow copy, the staging
register and the active bits take a new value through a data enable (a mux), so that each
flop can hang on an ungated leaf of the clock tree near it. The new flops are scan flops in
core chains 0 to 14, and never in chain 15 of the configuration domain. The ECO stitches
each into the nearest core chain, while revision B stitches them by location with every
other core flop.

Revision B
----------

Revision B, ``quercus_utx_l8b``, is the next tape-out of the derivative. It builds the
function of ``quercus_utx_l8_eco1`` again from synthesis, so that the rail inversion lies in
the base layers, and it gives back the hold and power margin that the first layout spent.
The released levels and their flows do not change. The function is the ECO's, and only
the implementation differs:

* The RTL is built from the ECO's patched sources with no other change
  (`DAC rail inversion ECO`_), and the top module is ``quercus_utx_l8``. The model, the
  testbench with its twelve runs and the cases are the ECO's.
* The outline of 286.20 by 71.55 um, the ports, pins and pin order, the macro places, the
  slice columns, the power grid and the constraint files are the derivative's. The revision
  is therefore a drop-in for the chip, with the same LEF footprint and the derivative's pin
  table.
* Hold is repaired with a margin for each path class and again after detailed routing
  (`Hold margins`_), in place of one margin for the whole block.
* Power is recovered by downsizing after the clock tree and after global route, down to a
  measured setup floor for each path class (`Setup floors for power recovery`_), and by
  fewer hold buffers.
* There are no spare cells. Every cell serves the function and every flop but those of the
  reset synchronizers is on a scan chain. We make a later change as the ECO was made, with
  new cells in free sites.

The specification's limits for the revision are the derivative's, with its bench goals and
die area, and two goals more:

=============================  =================  ==========================================
Figure                         Limit              ``quercus_utx_l8_eco1``, run
                                                  ``signoff-eco1-bdc303e``
=============================  =================  ==========================================
power at TT, ``workload`` run  at most 48.5 mW    49.29 mW, macros 24.96 (estimate)
cell area                      at most 9,550 um2  9,661.0 um2
=============================  =================  ==========================================

The macro power rests on the fakeram views and does not change with the implementation,
so the 0.79 mW must come from the 24.33 mW outside the macros.

Hold margins
~~~~~~~~~~~~

The derivative raised its hold margin from 15 to 22 ps for the whole block, to mend a miss
of 0.255 fs at FF on one input port path (:doc:`design_review`, row L-17). Its repair then
added 2,112 hold buffers after the clock tree and 61 after global route (run
``signoff-l8-ff9f415``).

The revision gives each path class a margin of its own, from the difference that we
measured on the derivative's databases between a stage's hold slack (after the clock tree
and after global route) and the sign-off's slack on extracted parasitics (run
``recovery-baseline``). Hold binds at FF alone. The difference is read on the endpoints
that the derivative's repair had to raise, and the margin is that difference plus 3 ps.
For register paths we take the first percentile, so that a few scan links may be left to
the ECO stage, and for input ports and macro pins the worst endpoint at global route, since
their difference is larger and wider. Input port paths thus no longer raise the whole
block. Whatever still misses after detailed routing is repaired by the ECO stage on
extracted parasitics, at SS and FF in both modes.

=============================  ===============  ===========  ======================
Path class                     Difference (ps)  Margin (ps)  Run
=============================  ===============  ===========  ======================
scan links                     8 (1st pct.)     11           ``recovery-baseline``
flop to flop within a slice    4                11           ``recovery-baseline``
spine                          7                11           ``recovery-baseline``
input ports                    23 (worst)       26           ``recovery-baseline``
macro pins                     20 (worst)       23           ``recovery-baseline``
=============================  ===============  ===========  ======================

Register paths share the block-wide margin of ``repair_timing``. The two other classes
get delay buffers at their endpoints until each endpoint reaches its margin, after the
clock tree and after recovery at global route.

Setup floors for power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``repair_timing -recover_power`` runs after the clock tree and after global route, and
downsizes cells on paths whose setup slack at SS stays above the floor of their class. A
downsized driver has more resistance, so the same error in the estimated wire load gives a
larger delay error at sign-off than it did in the derivative, whose drivers were never
recovered. The derivative's correlation therefore cannot set the floors. We measure them
per path class on a first recovered run of the revision, as the gap between each stage's
setup slack at SS and the sign-off's, and keep each in the level's settings with the run
that gave it.

The first recovered run had one floor of 10 ps for every class (run ``route-l8b``). We
compared each endpoint's setup slack at SS after each recovery stage with its slack on the
extraction of the routed block, and took as a class's floor the most slack that the class
lost, plus 3 ps, and at least 5 ps. The clock tree's recovery is followed by the repairs of
global route and by a second recovery, so its losses are larger and its floors only let it
downsize where slack is plentiful.

==========================  =====================  =====================  ======================
Path class                  After the clock tree   After global route     Run
                            loss / floor (ps)      loss / floor (ps)
==========================  =====================  =====================  ======================
input ports                 66.9 / 70              18.8 / 22              ``route-l8b``
output ports                37.2 / 40              none / 5               ``route-l8b``
macro pins                  none / 5               14.4 / 18              ``route-l8b``
flop to flop in a slice     56.0 / 59              1.7 / 5                ``route-l8b``
spine                       52.6 / 56              22.1 / 25              ``route-l8b``
==========================  =====================  =====================  ======================

Scan links do not bind setup, since shift runs at 10 ns.

The post-route ECO stage repairs setup at SS as well as hold, and it upsizes only cells that
recovery made smaller. The power work moves no cell to a faster threshold voltage, and the
SLVT share is still reported against its cap of 25% of cells.
