Quercus-UTX interface
=====================

This note gives what is seen at the ports and registers of ``quercus_utx``, fully enough
to verify the block from. Formats and the burst structure are in :doc:`specification`.
Cycle ``n`` is the core clock period that follows the ``n``-th rising edge. An input is
taken in cycle ``n`` when it is stable at the edge that ends cycle ``n``.

Ports
-----

========================  =====  =====  ==========  ====================================================
Port                      Dir    Bits   Clock       Function
========================  =====  =====  ==========  ====================================================
``clk_core``              in     1                  core clock, 1.0625 GHz
``rst_core_n``            in     1      async       core reset, active low
``fec_data``              in     16     clk_core    payload beat
``fec_valid``             in     1      clk_core    beat valid
``fec_ready``             out    1      clk_core    FIFO can take a beat
``grant_data``            in     32     clk_core    start time [31:12], length in payload words [11:0]
``grant_valid``           in     1      clk_core    grant valid
``grant_ready``           out    1      clk_core    grant queue can take a grant
``freq_word``             in     24     clk_core    carrier frequency estimate, two's complement
``freq_valid``            in     1      clk_core    word valid, taken in every cycle it is high
``dac_xi``                out    48     clk_core    XI samples, sample ``k`` at bits ``8k+7:8k``
``dac_xq``                out    48     clk_core    XQ samples
``dac_yi``                out    48     clk_core    YI samples
``dac_yq``                out    48     clk_core    YQ samples
``dac_burst``             out    1      clk_core    burst on the DAC port, laser enable
``clk_cfg``               in     1                  configuration clock, 125 MHz
``rst_cfg_n``             in     1      async       configuration reset, active low
``cfg_req``               in     1      clk_cfg     access request, a level
``cfg_write``             in     1      clk_cfg     1 for a write
``cfg_addr``              in     12     clk_cfg     word address
``cfg_wdata``             in     32     clk_cfg     write data
``cfg_rdata``             out    32     clk_cfg     read data, valid with ``cfg_ack``
``cfg_ack``               out    1      clk_cfg     one-cycle acknowledge
``cfg_err``               out    1      clk_cfg     error, valid with ``cfg_ack``
``test_mode``             in     1      static      scan test, 0 in function
``scan_en``               in     1      clk_core    scan shift enable
``scan_in``               in     16     both        chain inputs, chain 15 on ``clk_cfg``
``scan_out``              out    16     both        chain outputs
========================  =====  =====  ==========  ====================================================

Every output is driven from a register. ``scan_out`` is tied low in the RTL and driven
by the chains after scan insertion.

The 8-lane derivative ``quercus_utx_l8`` has the same ports and registers. Its four DAC
rails are 64 bits wide (samples 0 to 7), so it has 452 ports against the release's 388.
``quercus_utx_l8_eco1`` and revision B ``quercus_utx_l8b`` have the derivative's ports and
one register more (`Rail inversion in quercus_utx_l8_eco1 and quercus_utx_l8b`_).

Payload and grants
------------------

Both are valid/ready ports. A beat or grant moves in a cycle in which valid and ready
are both high. The payload port has no burst marker. The FEC sends the ``4 L`` beats of
each grant in grant order, and may send them before or after the grant itself. The FIFO
holds 2055 beats (2048 in its macros, 7 in registers). ``fec_ready`` falls in the cycle
after the beat that fills it is taken, and is high again in the second cycle after a
burst reads a word from the FIFO. A grant dropped while its words lie at the head of the
FIFO frees them too, and ``fec_ready`` is then high again in the sixth cycle after the
cycle of the drop.

A core reset empties the payload stream. The first beat taken after it is the first beat
of the first grant of non-zero length taken after it, so the FEC starts its stream again
with that grant.

``grant_ready`` is high in cycle ``c`` while the 4-entry grant queue has room and the
grants taken up to cycle ``c - 2`` owe fewer than 49,152 payload words, counted as their
words less the words whose fourth beat was taken up to cycle ``c - 2`` (specification,
Payload stream). A grant of length 0 is a time sync and sets the time counter to its start
value in the third cycle after its handshake cycle. The time counter then advances by one
every cycle, modulo 2^20.

A burst starts in the cycle ``n_S`` in which the time counter equals its start.
``dac_burst`` is high from cycle ``n_S + 12`` for ``4 W`` cycles, and the DAC words in
those cycles are the burst's samples. The port widths follow the lane count
(``32 x LANES`` bits in all), and a burst of ``W`` words lasts ``ceil(16 W / 3)`` cycles
at 6 lanes in place of ``4 W``.

Frequency word
--------------

A word presented with ``freq_valid`` in cycle ``t`` applies to the phase of every DAC
word from cycle ``t + 13`` on, within a burst or between bursts. Words are taken in every
cycle in which ``freq_valid`` is high, and the last one wins. While the core is in reset
``freq_valid`` is ignored. If ``rst_core_n`` is first taken high in cycle ``n``, words are
taken from cycle ``n + 2`` on, and the frequency is 0 until the first of them.

Register port
-------------

An access is a level request. The master drives ``cfg_req`` high with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``, and holds them until it samples ``cfg_ack`` high.
``cfg_ack`` is high for exactly one cycle, with ``cfg_rdata`` (0 for a write or an
error) and ``cfg_err``. The block ignores ``cfg_req`` in the cycle in which ``cfg_ack``
is high, so the master may keep ``cfg_req`` high to start its next access in the
following cycle. ``cfg_ack`` comes in the next cycle for ``ID`` and ``LINK``, and at most
7 ``clk_cfg`` cycles after the cycle in which ``cfg_req`` is first taken for a core
resource, a memory included. At the rated clocks a register takes 5 cycles and a memory
up to 6, and the seventh covers a synchronizer that resolves one edge late. Only an access
right after a configuration reset waits longer, because it is held until the link is up.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Shadow registers read back their shadow value, not the
active one. Unused bits read 0 and are ignored on write.

=========  ==================  ======  =====  ============  ==================================================
Address    Name                Access  Bits   Reset         Function
=========  ==================  ======  =====  ============  ==================================================
0x000      ``ID``              RO      32     0x51555458    block identifier, served in the configuration domain
0x001      ``LINK``            RO      1      0             1 while the link to the core is up, served in the configuration domain
0x004      ``STATUS``          RO      7      0             [0] commit pending, [1] time synchronized, [2] ``dac_burst``, [3] grant armed, [6:4] grants in the queue, not yet evaluated
0x005      ``COMMIT``          RW      1      0             write: mark the shadow settings pending; read: pending
0x006      ``TIME``            RO      20     0             time counter when the access was performed
0x008      ``DROP_LATE``       RO      16     0             grants dropped as late
0x009      ``DROP_OVERLAP``    RO      16     0             grants dropped as overlapping
0x00A      ``DROP_UNSYNCED``   RO      16     0             grants dropped before the first time sync
0x00B      ``UNDERRUN``        RO      16     0             payload words replaced by filler
0x00C      ``BURSTS``          RO      16     0             bursts started
0x010      ``PREAMBLE_WORDS``  shadow  8      16            ``P``, 0 to 255, preamble words 192 and later read from the pilot addresses
0x011      ``RAMP_WORDS``      shadow  6      4             ``R``, 0 to 63, a ramp of more than 32 words takes its profile's words modulo 32
0x012      ``PILOT_PERIOD``    shadow  12     0             ``K``, 0 for no pilots
0x013      ``TX_GAIN``         shadow  7      127           gain between the ramps
0x014      ``FREQ_TRIM``       shadow  24     0             added to the frequency word
0x015      ``NCO_PRESET``      shadow  24     0             phase of lane 0 in the first burst cycle
0x020-02F  ``COEF0-15``        shadow  10     RRC set       filter taps ``h[0]`` to ``h[15]``
0x100-1FF  ``PATTERN_X``       RW      32     none          pattern memory ``u_pattern_x``
0x200-2FF  ``PATTERN_Y``       RW      32     none          pattern memory ``u_pattern_y``
0x300-33F  ``RAMP``            RW      28     none          ramp memory ``u_ramp``, gains at [6:0], [13:7], [20:14], [27:21]
=========  ==================  ======  =====  ============  ==================================================

The counters wrap at 2^16 and are cleared by a core reset. The RRC reset values of the
coefficients are listed in :doc:`specification`.

Rail inversion in ``quercus_utx_l8_eco1`` and ``quercus_utx_l8b``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two levels have the derivative's ports and map and one register more: the configuration
``quercus_utx_l8_eco1``, the derivative with its rail inversion ECO, and revision B
``quercus_utx_l8b``, which is built by synthesis from the same patched sources and has
exactly the same function and switching cycles. In the release and the derivative 0x017 is
unmapped, and 0x016 and 0x01F stay unmapped in all four levels.

=========  ==================  ======  =====  ============  ==================================================
Address    Name                Access  Bits   Reset         Function
=========  ==================  ======  =====  ============  ==================================================
0x017      ``DAC_INVERT``      shadow  4      0             rails sent inverted, [0] XI, [1] XQ, [2] YI, [3] YQ
=========  ==================  ======  =====  ============  ==================================================

``DAC_INVERT`` is a shadow register like those at 0x010 to 0x02F and follows the same
commit rules. A write while a commit is pending completes with ``cfg_err`` and has no
effect, and a read returns the shadow value. The first grant armed after the commit write
uses the committed value from the first DAC word of its burst to the last. In that burst
every code of a rail whose bit is set is the ones' complement of the code that the
derivative sends (127 becomes -128), and a burst that it joins without a gap keeps the old
setting to its last word. Outside a burst every code stays 0. A core reset clears the
register, and a configuration reset alone leaves it. The cycles of the switch are given in
:doc:`specification`, section DAC rail inversion ECO.

Errors
~~~~~~

An access completes with ``cfg_err`` and has no effect when:

* its address is not in the map (read data 0);
* it writes a read-only register;
* it writes a shadow register while a commit is pending;
* it is to a core resource while the core is in reset or the link is down.

In the last case a write that was already on its way into the core when the core reset
began may have been performed. Software repeats such an access once ``LINK`` reads 1 in a
read started 4 or more ``clk_cfg`` cycles after the core reset began (integration notes,
Resets).

Where requests meet
-------------------

======================================================  ==================================================================
Case                                                    Outcome
======================================================  ==================================================================
register write to a pattern or ramp word while a        burst reads win. The write is held and performed in the first
burst reads that memory                                 free cycle, within 4 cycles. A burst read of the same word in
                                                        between returns the old word whole, a later one the new word.
                                                        Software writes the memories between bursts to know which.
register read of a pattern or ramp word in a burst      performed in a free cycle, never mixing two words
commit against a start                                  the commit applies to the first grant armed after the commit
                                                        write. A grant armed before it keeps the settings it was armed
                                                        with.
shadow write while a commit is pending                  ``cfg_err``, no effect
commit while a commit is pending                        no further effect, completes without error
grant queue full                                        ``grant_ready`` low, the grant waits at the port
grant with a start less than 8 cycles ahead of the      dropped, ``DROP_LATE`` counts it, its payload words are removed
counter in the cycle after its evaluation, or past
grant judged while a burst is in the sequencer,         dropped, ``DROP_OVERLAP`` counts it, its payload words are removed.
with a start on the counter of cycle ``n_E + 1``        A grant judged while the sequencer is idle is not compared with any
before that burst's last cycle                          burst (rule 3 of the grant handling in :doc:`specification`)
grant before the first time sync after a core reset     dropped, ``DROP_UNSYNCED`` counts it, its payload words are removed
grant start across the wrap of the time counter         the start is compared as a signed distance modulo 2^20, so a start
                                                        up to 2^19 - 1 cycles ahead is in the future
sync under a running burst                              the burst runs to its end. A grant judged after the sync is compared
                                                        with the burst's end on the new count. An armed grant whose start the
                                                        counter reaches while the burst still runs on is dropped in that
                                                        cycle, and ``DROP_OVERLAP`` counts it
sync under an armed grant                               the grant is judged again in every cycle. If its start then lies
                                                        behind the counter, or is reached before cycle ``n_E + 8``, it is
                                                        dropped as late in that cycle and ``DROP_LATE`` counts it. A sync
                                                        exactly onto its start starts it in that cycle. Its payload words
                                                        are removed, a commit it had taken passes to the next armed grant,
                                                        and the next queued grant is evaluated in the cycle after the drop
sync that moves the counter back after a burst has      a grant that then starts before that burst's old end is armed and
left the sequencer                                      sent, because that burst is over
grants owing 49,152 payload words or more               ``grant_ready`` low until the FEC has sent enough of their words, time
                                                        syncs included
back-to-back grants                                     a start equal to the end of the previous burst is accepted and the
                                                        bursts join with ``dac_burst`` high throughout
FIFO full                                               ``fec_ready`` low
FIFO empty when a payload word is due                   filler word, ``UNDERRUN`` counts it, the late word is removed when
                                                        it arrives, and the burst ends on time
frequency word within a burst                           from DAC cycle ``t + 13`` on, phase continuous
frequency word and trim commit together                 the word follows its own latency, the trim applies from the first
                                                        sample of the burst that applies the commit
core reset alone                                        as stated under the resets in :doc:`specification`. The queue,
                                                        armed grant, FIFO, counters and settings are cleared, bursts stop
                                                        at once with zero codes and ``dac_burst`` low, and a pending access
                                                        completes with ``cfg_err``
configuration reset alone                               ``cfg_ack`` stays low, bursts continue with the current settings,
                                                        an access in flight is performed once or not at all
access in the first cycle after the core reset ends     ``cfg_err`` with no effect until the link is up, then served
access in the first cycle after the configuration       held until the link is up, then served once
reset ends
unmapped address                                        ``cfg_err``, read data 0
======================================================  ==================================================================
