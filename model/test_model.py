import math

import pytest

import quercus_utx_model as model
from quercus_utx_model import Event, Settings


# ROUNDING AND SATURATION

@pytest.mark.parametrize("product, code", [
    (255, 0), (256, 0), (257, 1), (768, 2), (1280, 2), (1792, 4),
    (-256, 0), (-768, -2), (-1280, -2), (-257, -1),
])
def test_round_half_even(product, code):
    assert model.dac_code(product) == code


@pytest.mark.parametrize("product, code", [
    (127 * 512, 127), (127 * 512 + 255, 127), (65280, 127), (131071, 127),
    (-128 * 512, -128), (-128 * 512 - 256, -128), (-131072, -128),
])
def test_dac_saturation(product, code):
    assert model.dac_code(product) == code


@pytest.mark.parametrize("total, output", [
    (1, 1), (-1, 0), (-2, -1), (3, 2), (-3, -1), (538, 269),
    (1022, 511), (1023, 511), (4088, 511), (-1024, -512), (-1025, -512), (-4096, -512),
])
def test_filter_rounding(total, output):
    assert model.filter_output(total) == output


# SINE TABLE AND QUADRANTS

def test_table_values():
    table = model.SINE_TABLE
    assert len(table) == 64
    assert (table[0], table[10], table[32], table[63]) == (2, 32, 91, 127)
    assert all(a <= b for a, b in zip(table, table[1:]))


@pytest.mark.parametrize("phase, sine, cosine", [
    (0x000000, 2, 127), (0x3F0000, 127, 2), (0x0AFFFF, 32, 123),
    (0x400000, 127, -2), (0x800000, -2, -127), (0xC00000, -127, 2), (0xFFFFFF, -2, 127),
])
def test_quadrants(phase, sine, cosine):
    assert model.sine_cosine(phase) == (sine, cosine)


@pytest.mark.parametrize("gain, value, scaled", [
    (127, 127, 126), (127, -127, -126), (127, 2, 2), (64, -3, -2), (1, 64, 1), (1, 63, 0), (0, 127, 0),
])
def test_gain_scaling(gain, value, scaled):
    assert model.scale_by_gain(gain, value) == scaled


# FILTER AND BURST

def test_default_filter_sums():
    taps = model.DEFAULT_COEFFICIENTS
    assert sum(abs(tap) for tap in taps[0::2]) == 860
    assert sum(abs(tap) for tap in taps[1::2]) == 860
    assert model.filter_rail([1] * 8, taps, 16)[:2] == [3, -11]
    assert model.filter_rail([1] * 8, taps, 16)[14:] == [269, 269]
    assert model.filter_rail([1, -1] * 4, taps, 16)[14:] == [-268, 268]


def test_burst_structure():
    settings = Settings(preamble_words=3, ramp_words=2, pilot_period=5)
    assert model.pilot_count(10, 5) == 1
    assert model.pilot_count(11, 5) == 2
    assert model.burst_word_count(settings, 10) == 3 + 10 + 1 + 2
    layout = model.burst_layout(settings, 11)
    assert layout[3:9] == [("payload", i) for i in range(5)] + [("pattern", 192)]
    assert layout[-3:] == [("payload", 10), ("pattern", 0), ("pattern", 1)]
    assert model.burst_cycles(settings, 10, lanes=6) == -(-16 * 16 // 3)
    assert model.burst_cycles(settings, 10, lanes=8) == 4 * 16


def test_pilot_address_wraps():
    layout = model.burst_layout(Settings(preamble_words=0, ramp_words=0, pilot_period=1), 70)
    pilots = [address for kind, address in layout if kind == "pattern"]
    assert len(pilots) == 69
    assert pilots[63:66] == [255, 192, 193]


def test_ramp_gains():
    settings = Settings(ramp_words=1, tx_gain=99)
    ramp = {0: 1 | 2 << 7 | 3 << 14 | 4 << 21, 32: 5 | 6 << 7 | 7 << 14 | 8 << 21}
    assert model.cycle_gains(settings, 12, ramp) == [1, 2, 3, 4, 99, 99, 99, 99, 5, 6, 7, 8]
    assert model.cycle_gains(settings, 4, ramp) == [1, 2, 3, 4]


def test_payload_bit_order():
    x, y = model.word_symbols("payload", 0x0102, None)
    assert x[0] == (0, 1) and x[1] == (0, 0)
    assert y[0] == (1, 0)
    x, _ = model.word_symbols("payload", 1 << 48, None)
    assert x[12] == (1, 0)


@pytest.mark.parametrize("lanes", [6, 8])
def test_first_sample_of_a_constant_burst(lanes):
    settings = Settings(preamble_words=0, ramp_words=0)
    cycles = model.burst_samples(settings, [("payload", 0, None)], {}, [0] * 6, lanes=lanes)
    xi, xq, yi, yq = cycles[0]
    assert (xi[0], xq[0]) == (1, 1)
    assert model.dac_hex(cycles[0])[2 * lanes - 2:2 * lanes] == "01"


@pytest.mark.parametrize("lanes", [6, 8])
def test_phase_advances_counterclockwise(lanes):
    settings = Settings(preamble_words=0, ramp_words=0, coefficients=(400, 400) + (0,) * 14)
    cycles = model.burst_samples(settings, [("payload", 0, None)] * 4, {}, [0x040000] * 24, lanes=lanes)
    angles = []
    for xi, xq, _, _ in cycles[1:]:
        angles += [math.degrees(math.atan2(q, i)) for i, q in zip(xi, xq)]
    steps = [(b - a) % 360 for a, b in zip(angles, angles[1:])]
    assert abs(sum(steps) / len(steps) - 360 / 64) < 0.2


@pytest.mark.parametrize("lanes, cycles", [(6, 16), (8, 12)])
def test_lane_count(lanes, cycles):
    settings = Settings(preamble_words=0, ramp_words=0)
    samples = model.burst_samples(settings, [("payload", 0, None)] * 3, {}, [0x1000] * 16, lanes=lanes)
    assert len(samples) == cycles
    assert len(model.dac_hex(samples[0])) == 8 * lanes


# FRAMER AND REGISTERS

def small_burst_setup():
    return [
        Event("CFGW", 150, address=model.REG_PREAMBLE_WORDS, data=0),
        Event("CFGW", 150, address=model.REG_RAMP_WORDS, data=0),
        Event("CFGW", 150, address=model.REG_COMMIT, data=1),
    ]


@pytest.mark.parametrize("lanes, cycles", [(8, 40), (6, 54)])
def test_grant_fates_and_counters(lanes, cycles):
    time_zero = 0x100 - 43
    end = 0x100 + (900 - 43) + cycles
    events = small_burst_setup() + [
        Event("GRANT", 30, start=0x100, length=2),
        Event("GRANT", 40, start=0x100, length=0),
        Event("BEATS", 50, count=128),
        Event("GRANT", 600, start=time_zero + 900, length=10),
        Event("GRANT", 601, start=end - 1, length=10),
        Event("GRANT", 602, start=end, length=10),
        Event("CFGR", 1200, address=model.REG_DROP_UNSYNCED),
        Event("CFGR", 1200, address=model.REG_DROP_OVERLAP),
        Event("CFGR", 1200, address=model.REG_BURSTS),
        Event("END", 1600),
    ]
    events.sort(key=lambda event: event.cycle)
    result = model.simulate(events, list(range(128)), lanes)
    assert [grant.fate for grant in result.grants] == ["unsynced", "sync", "armed", "overlap", "armed"]
    assert result.grants[2].start_cycle == 900
    assert result.grants[4].start_cycle == 900 + cycles
    assert [access.data for access in result.accesses][3:] == [1, 1, 2]
    assert [(burst.first_cycle, len(burst.lines)) for burst in result.bursts] == [(912, cycles), (912 + cycles, cycles)]
    assert all(len(line) == 8 * lanes for burst in result.bursts for line in burst.lines)


def test_ambiguous_grant_is_refused():
    events = [
        Event("GRANT", 40, start=0x100, length=0),
        Event("GRANT", 60, start=0x100 + 17 + 15, length=1),
    ]
    with pytest.raises(model.AmbiguousCase):
        model.simulate(events, [])


# PAYLOAD FIFO

def dropped_behind_burst(release_cycle, lanes, preamble_words=0):
    """Burst A reads 100 words while the 300 words of dropped grant B wait behind them in a full
    FIFO, and 150 further words for grant C are released at release_cycle. With a preamble the
    pattern words are written first and every cycle moves by PATTERN_SETUP."""
    settings = Settings(preamble_words=preamble_words, ramp_words=0)
    beats = model.FIFO_BEATS - 8
    extra = 4 * 150
    setup = small_burst_setup()
    if preamble_words:
        setup = [
            Event("CFGW", 150, address=model.REG_PREAMBLE_WORDS, data=preamble_words),
            Event("CFGW", 150, address=model.REG_RAMP_WORDS, data=0),
        ]
        for address in range(preamble_words):
            setup.append(Event("CFGW", 150, address=model.PATTERN_X_BASE + address, data=address))
            setup.append(Event("CFGW", 150, address=model.PATTERN_Y_BASE + address, data=~address & 0xFFFFFFFF))
        setup.append(Event("CFGW", 150, address=model.REG_COMMIT, data=1))
    a_start = beats + 300 + (PATTERN_SETUP if preamble_words else 0)
    a_cycles = model.burst_cycles(settings, 100, lanes=lanes)
    events = setup + [
        Event("GRANT", 40, start=0, length=0),
        Event("BEATS", 50, count=beats),
        Event("GRANT", a_start - 1740, start=a_start - 43, length=100),
        Event("GRANT", a_start + 10, start=a_start + 100 - 43, length=300),
        Event("GRANT", a_start + 11, start=a_start + a_cycles + 1000 - 43,
              length=(beats + extra) // 4 - 400),
        Event("BEATS", release_cycle, count=extra),
        Event("END", a_start + 6000),
    ]
    events.sort(key=lambda event: event.cycle)
    return model.simulate(events, [0] * (beats + extra), lanes)


# At 8 lanes a burst reads payload as fast as the FEC can send it, so the FIFO fills behind the
# dropped words only while A sends its preamble. At 6 lanes it also fills while A reads payload.
PATTERN_SETUP = 4000
A_START = model.FIFO_BEATS - 8 + 300


@pytest.mark.parametrize("lanes, preamble_words, early, late", [
    (6, 0, A_START + 108, A_START + 708),
    (6, 16, A_START + PATTERN_SETUP + 30, A_START + PATTERN_SETUP + 700),
    (8, 16, A_START + PATTERN_SETUP + 30, A_START + PATTERN_SETUP + 700),
])
def test_dropped_words_hold_space_until_the_last_read(lanes, preamble_words, early, late):
    with pytest.raises(model.AmbiguousCase, match="FIFO may fill"):
        dropped_behind_burst(early, lanes, preamble_words)
    result = dropped_behind_burst(late, lanes, preamble_words)
    assert [grant.fate for grant in result.grants] == ["sync", "armed", "overlap", "armed"]


# OVERLAP RULE
# Burst A (100 words, no preamble or ramps) starts in cycle 2000, at counter 1957, and grant B
# (10 words) follows. The counter reads cycle - 43 until a further sync.

A_CYCLE = 2000
A_COUNTER = A_CYCLE - 43


def overlap_case(lanes, b_cycle, b_start, sync=None):
    events = small_burst_setup() + [
        Event("GRANT", 40, start=0, length=0),
        Event("BEATS", 50, count=4 * 110),
        Event("GRANT", 1000, start=A_COUNTER, length=100),
        Event("GRANT", b_cycle, start=b_start % model.TIME_MODULUS, length=10),
        Event("CFGR", b_cycle + 4000, address=model.REG_DROP_OVERLAP),
        Event("CFGR", b_cycle + 4000, address=model.REG_BURSTS),
        Event("END", b_cycle + 5000),
    ]
    if sync is not None:
        events.append(Event("GRANT", sync[0], start=sync[1] % model.TIME_MODULUS, length=0))
    events.sort(key=lambda event: event.cycle)
    result = model.simulate(events, [0] * (4 * 110), lanes)
    return result, [grant.fate for grant in result.grants if not grant.sync]


def a_cycles(lanes):
    return model.burst_cycles(Settings(preamble_words=0, ramp_words=0), 100, lanes)


@pytest.mark.parametrize("lanes", [6, 8])
def test_grant_inside_the_running_burst_is_dropped(lanes):
    # B arrives 100 cycles into A and starts 50 cycles before A ends, or exactly at its end.
    result, fates = overlap_case(lanes, A_CYCLE + 100, A_COUNTER + a_cycles(lanes) - 50)
    assert fates == ["armed", "overlap"]
    assert [access.data for access in result.accesses][-2:] == [1, 1]
    result, fates = overlap_case(lanes, A_CYCLE + 100, A_COUNTER + a_cycles(lanes))
    assert fates == ["armed", "armed"]
    assert [access.data for access in result.accesses][-2:] == [0, 2]
    assert result.grants[-1].start_cycle == A_CYCLE + a_cycles(lanes)


@pytest.mark.parametrize("lanes", [6, 8])
def test_sync_back_while_idle_lets_a_grant_start_before_the_old_end(lanes):
    # After A has left the sequencer a sync moves the counter back by 3000, and B starts halfway
    # through A's old window. With the sequencer idle nothing earlier is compared.
    idle = A_CYCLE + a_cycles(lanes) + 200
    counter = idle - 43 - 3000
    b_start = A_COUNTER + a_cycles(lanes) // 2
    result, fates = overlap_case(lanes, idle + 20, b_start, sync=(idle, counter))
    assert fates == ["armed", "armed"]
    assert [access.data for access in result.accesses][-2:] == [0, 2]
    assert result.grants[-1].start_cycle == idle + 3 + b_start - counter
    assert len(result.bursts) == 2


@pytest.mark.parametrize("lanes", [6, 8])
@pytest.mark.parametrize("offset, fate", [(200, "overlap"), (600, "armed")])
def test_sync_back_under_the_running_burst_compares_its_end(lanes, offset, fate):
    # The same sync 100 cycles into A moves the counter back by 2^17 and leaves A in the
    # sequencer. B lies far before A's start value, and is compared with A's last cycle on the
    # new count instead, 431 cycles after the sync takes effect at 6 lanes and 297 at 8.
    counter = A_COUNTER + 100 - 0x20000
    result, fates = overlap_case(lanes, A_CYCLE + 120, counter + offset, sync=(A_CYCLE + 100, counter))
    assert fates == ["armed", fate]
    overlapping = int(fate == "overlap")
    assert [access.data for access in result.accesses][-2:] == [overlapping, 2 - overlapping]
    if fate == "armed":
        assert result.grants[-1].start_cycle == A_CYCLE + 103 + offset


@pytest.mark.parametrize("lanes", [6, 8])
@pytest.mark.parametrize("ahead, fate", [((1 << 19) - 60, "armed"), ((1 << 19) - 300, "armed"),
                                         ((1 << 19) + 40, "late")])
def test_grant_almost_half_a_wrap_ahead(lanes, ahead, fate):
    # B arrives 150 cycles into A. A start up to 2^19 - 1 cycles ahead of the counter is armed
    # whatever burst runs, and one 2^19 or more ahead reads as behind the counter.
    result, fates = overlap_case(lanes, A_CYCLE + 150, A_COUNTER + 150 + ahead)
    assert fates == ["armed", fate]
    assert result.accesses[-2].data == 0
    if fate == "armed":
        assert result.grants[-1].start_cycle == A_CYCLE + 150 + ahead


@pytest.mark.parametrize("lanes", [6, 8])
def test_start_at_the_end_on_the_new_count(lanes):
    # After a sync back under A, a start on A's last cycle joins A and one a cycle earlier
    # overlaps it. A start 5 cycles before that end is refused, since the cases keep every
    # start but these two 16 cycles clear of the bound.
    sync = (A_CYCLE + 100, A_COUNTER + 100 - 0x20000)
    end = sync[1] + a_cycles(lanes) - 103
    result, fates = overlap_case(lanes, A_CYCLE + 120, end, sync=sync)
    assert fates == ["armed", "armed"]
    assert result.grants[-1].start_cycle == A_CYCLE + a_cycles(lanes)
    assert result.bursts[0].first_cycle + len(result.bursts[0].lines) == result.bursts[1].first_cycle
    _, fates = overlap_case(lanes, A_CYCLE + 120, end - 1, sync=sync)
    assert fates == ["armed", "overlap"]
    with pytest.raises(model.AmbiguousCase, match="cycles from the end"):
        overlap_case(lanes, A_CYCLE + 120, end - 5, sync=sync)


# ARMED GRANT UNDER A SYNC
# Burst A (100 words, one tail word) starts in cycle 2000. Grant B is armed during A, to join
# it, or after A, and a sync then moves the counter under B.

TAIL = Settings(preamble_words=0, ramp_words=1)


def tail_setup():
    return [
        Event("CFGW", 150, address=model.REG_PREAMBLE_WORDS, data=0),
        Event("CFGW", 150, address=model.REG_RAMP_WORDS, data=1),
        Event("CFGW", 150, address=model.PATTERN_X_BASE, data=0x12345678),
        Event("CFGW", 150, address=model.PATTERN_Y_BASE, data=0x9ABCDEF0),
        Event("CFGW", 150, address=model.RAMP_BASE, data=0x0FFFFFFF),
        Event("CFGW", 150, address=model.RAMP_BASE + model.RAMP_DOWN_BASE, data=0x0FFFFFFF),
        Event("CFGW", 150, address=model.REG_COMMIT, data=1),
    ]


def tail_cycles(lanes, length=100):
    return model.burst_cycles(TAIL, length, lanes)


def armed_case(lanes, b_cycle, b_start, syncs, later=(), accesses=()):
    """Return the simulation of A, of grant B (10 words) presented in b_cycle, of the syncs
    (cycle, counter), of later grants (cycle, counter, length) and of further accesses."""
    events = tail_setup() + list(accesses) + [
        Event("GRANT", 40, start=0, length=0),
        Event("BEATS", 50, count=4 * 110),
        Event("GRANT", 1000, start=A_COUNTER, length=100),
        Event("GRANT", b_cycle, start=b_start % model.TIME_MODULUS, length=10),
        Event("CFGR", A_CYCLE + 4000, address=model.REG_DROP_LATE),
        Event("CFGR", A_CYCLE + 4000, address=model.REG_DROP_OVERLAP),
        Event("CFGR", A_CYCLE + 4000, address=model.REG_BURSTS),
        Event("END", A_CYCLE + 5000),
    ]
    for cycle, counter in syncs:
        events.append(Event("GRANT", cycle, start=counter % model.TIME_MODULUS, length=0))
    for cycle, counter, length in later:
        events.append(Event("GRANT", cycle, start=counter % model.TIME_MODULUS, length=length))
        events.append(Event("BEATS", cycle, count=4 * length))
    events.sort(key=lambda event: event.cycle)
    beats = sum(event.count for event in events if event.kind == "BEATS")
    result = model.simulate(events, [index & 0xFFFF for index in range(beats)], lanes)
    grants = [grant for grant in result.grants if not grant.sync]
    return result, grants, [access.data for access in result.accesses][-3:]


# Grant G is presented after A has ended.
G_CYCLE = A_CYCLE + 1000


def counter_at(cycle):
    # Counter of a cycle before any further sync
    return cycle - 43


@pytest.mark.parametrize("lanes", [6, 8])
def test_forward_sync_under_the_running_burst(lanes):
    # B is armed to join A. A sync 100 cycles into A puts the counter 199 cycles ahead, so B
    # comes due while A runs, and it is dropped as overlapping in that cycle. A runs to its end
    # and grant C, judged on the new count, joins A.
    last = A_CYCLE + tail_cycles(lanes)
    result, grants, reads = armed_case(lanes, A_CYCLE + 20, counter_at(last),
                                       [(A_CYCLE + 100, counter_at(A_CYCLE + 103) + 199)],
                                       [(A_CYCLE + 200, counter_at(last) + 199, 10)])
    a, b, c = grants
    assert (b.fate, b.armed_drop, b.drop_lo, b.drop_hi) == ("overlap", True, last - 199, last - 199)
    assert (c.fate, c.start_cycle) == ("armed", last)
    assert len(result.bursts[0].lines) == tail_cycles(lanes)
    assert result.bursts[1].first_cycle == result.bursts[0].first_cycle + tail_cycles(lanes)
    assert reads == [0, 1, 2]


@pytest.mark.parametrize("lanes", [6, 8])
@pytest.mark.parametrize("before, shift, fate, moved", [
    (2, 3, "late", 0),            # B's start falls behind the counter
    (1, 1, "overlap", 0),         # B comes due in A's last cycle but one
    (0, 0, "armed", 0),           # the sync sets the counter onto B's start in A's last cycle
    (0, -5, "armed", 5),          # B starts 5 cycles after A
    (-1, 50, "armed", 0),         # B has started, and the sync moves the counter under it
])
def test_sync_at_the_last_cycle_of_the_running_burst(lanes, before, shift, fate, moved):
    # B is armed to join A, and the counter takes the sync value in cycle last - before, moved
    # on by shift.
    last = A_CYCLE + tail_cycles(lanes)
    valid = last - before
    result, grants, reads = armed_case(lanes, A_CYCLE + 20, counter_at(last),
                                       [(valid - 3, counter_at(valid) + shift)])
    b = grants[1]
    assert b.fate == fate
    if fate == "armed":
        assert b.start_cycle == last + moved
        assert reads == [0, 0, 2]
    else:
        assert (b.armed_drop, b.drop_lo) == (True, valid)
        assert reads == [int(fate == "late"), int(fate == "overlap"), 1]
    assert len(result.bursts[0].lines) == tail_cycles(lanes)


@pytest.mark.parametrize("lanes", [6, 8])
@pytest.mark.parametrize("behind", [1, 100])
def test_sync_leaves_the_armed_grant_behind(lanes, behind):
    # G is armed 3000 cycles ahead, and G2 (200 cycles after G) and G3 (50,000 before it) wait
    # behind it. A sync puts the counter past G's start, so G is dropped as late in the first
    # cycle of the new count, G2 starts on the new count and G3 is late.
    g_start = counter_at(G_CYCLE) + 3000
    valid = G_CYCLE + 103
    result, grants, reads = armed_case(lanes, G_CYCLE, g_start, [(G_CYCLE + 100, g_start + behind)],
                                       [(G_CYCLE + 50, g_start + 200, 5), (G_CYCLE + 51, g_start - 50000, 5)])
    g, g2, g3 = grants[1:]
    assert (g.fate, g.armed_drop, g.drop_lo, g.drop_hi) == ("late", True, valid, valid)
    assert (g2.fate, g2.start_cycle) == ("armed", valid + 200 - behind)
    assert g3.fate == "late"
    assert reads == [2, 0, 2]


@pytest.mark.parametrize("lanes", [6, 8])
def test_second_sync_does_not_bring_the_dropped_grant_back(lanes):
    # After the sync one cycle past G's start, a sync back to 100 cycles before it leaves G
    # dropped. G2 starts 300 cycles after the second sync.
    g_start = counter_at(G_CYCLE) + 3000
    result, grants, reads = armed_case(lanes, G_CYCLE, g_start,
                                       [(G_CYCLE + 100, g_start + 1), (G_CYCLE + 150, g_start - 100)],
                                       [(G_CYCLE + 50, g_start + 200, 5)])
    g, g2 = grants[1:]
    assert g.fate == "late"
    assert g2.start_cycle == G_CYCLE + 153 + 300
    assert [burst.grant for burst in result.bursts] == [grants[0], g2]


@pytest.mark.parametrize("lanes", [6, 8])
def test_sync_onto_the_armed_start(lanes):
    g_start = counter_at(G_CYCLE) + 3000
    result, grants, reads = armed_case(lanes, G_CYCLE, g_start, [(G_CYCLE + 100, g_start)])
    assert (grants[1].fate, grants[1].start_cycle) == ("armed", G_CYCLE + 103)
    assert reads == [0, 0, 2]


@pytest.mark.parametrize("lanes", [6, 8])
def test_sync_brings_the_start_before_the_width_is_ready(lanes):
    # The counter comes one cycle short of B's start 4 cycles after B is presented, so B is due
    # before its burst length is known, or already late at its judgement. Either way it is
    # dropped as late, and a later grant is sent.
    present = A_CYCLE + 1000
    result, grants, reads = armed_case(lanes, present, 50000, [(present + 1, 50000 - 1)],
                                       [(present + 100, 50000 + 300, 5)])
    b, later = grants[1:]
    assert b.fate == "late" and b.armed_drop is not False
    assert later.start_cycle == present + 4 + 301
    assert reads == [1, 0, 2]


@pytest.mark.parametrize("lanes", [6, 8])
def test_sync_in_the_judgement_that_changes_the_fate_is_refused(lanes):
    # The start lies 10 cycles ahead of the new count, so B is late or not by the cycle of its
    # evaluation.
    present = A_CYCLE + 1000
    with pytest.raises(model.AmbiguousCase, match="depending on its evaluation cycle"):
        armed_case(lanes, present, 50000, [(present + 1, 50000 - 10)])


def test_dropped_grant_leaves_the_commit_to_the_next():
    # The commit is pending when G is armed, so G claims it. The sync that drops G releases the
    # claim, G2 takes the commit and pending clears at G2's start.
    committed = Settings(preamble_words=0, ramp_words=1, tx_gain=90)
    commit = [Event("CFGW", A_CYCLE + 200, address=model.REG_TX_GAIN, data=90),
              Event("CFGW", A_CYCLE + 200, address=model.REG_COMMIT, data=1),
              Event("CFGR", G_CYCLE + 200, address=model.REG_COMMIT),
              Event("CFGR", G_CYCLE + 800, address=model.REG_COMMIT)]
    g_start = counter_at(G_CYCLE) + 3000
    result, grants, reads = armed_case(8, G_CYCLE, g_start, [(G_CYCLE + 100, g_start + 1)],
                                       [(G_CYCLE + 1, g_start + 400, 5)], commit)
    a, g, g2 = grants
    assert a.settings == TAIL
    assert (g.fate, g.took_commit) == ("late", False)
    assert (g2.fate, g2.took_commit, g2.settings) == ("armed", True, committed)
    assert g2.start_cycle == G_CYCLE + 103 + 399
    assert [access.data for access in result.accesses][-5:-3] == [1, 0]


# OWED WORDS

def owed_case(grants, beats, release, lanes=8):
    """Late grants (cycle, length) after a sync, and beats of their payload from release on."""
    events = [Event("GRANT", 40, start=0, length=0), Event("BEATS", release, count=beats)]
    for cycle, length in grants:
        events.append(Event("GRANT", cycle, start=(cycle - 43 - 500) % model.TIME_MODULUS, length=length))
    events.append(Event("END", release + beats + 1000))
    events.sort(key=lambda event: event.cycle)
    return model.simulate(events, [0] * beats, lanes)


def test_grant_ready_falls_at_the_owed_limit():
    # Twelve grants of 4095 words owe 49,140, so the thirteenth is taken and the fourteenth
    # waits until 4084 words have been delivered. Word w completes in cycle release + 4 w + 3.
    release = 2000
    grants = [(100 + 8 * k, 4095) for k in range(14)]
    result = owed_case(grants, 4 * 5000, release)
    taken = [grant.handshake_hi for grant in result.grants[1:]]
    assert taken[:13] == [cycle for cycle, _ in grants[:13]]
    assert result.grants[-1].handshake_lo == result.grants[-1].handshake_hi == release + 4 * 4083 + 3 + 2
    assert all(grant.fate == "late" for grant in result.grants[1:])


def test_owed_count_lags_the_handshake_by_two_cycles():
    # Grants in two cycles in a row both pass, because the count takes a grant two cycles after
    # its handshake. The next one waits.
    grants = [(100 + 8 * k, 4095) for k in range(12)] + [(300, 4095), (301, 4095), (302, 4095)]
    result = owed_case(grants, 4 * 9000, 2000)
    assert [grant.handshake_hi for grant in result.grants[-3:-1]] == [300, 301]
    assert result.grants[-1].handshake_hi > 2000


def test_sync_at_the_owed_limit_is_refused():
    events = [Event("GRANT", 40, start=0, length=0), Event("END", 5000)]
    events += [Event("GRANT", 100 + 8 * k, start=0, length=4095) for k in range(13)]
    events.append(Event("GRANT", 300, start=0x1000, length=0))
    events.sort(key=lambda event: event.cycle)
    with pytest.raises(model.AmbiguousCase, match="grant_ready low for owed words"):
        model.simulate(events, [], 8)


def test_grant_held_for_words_that_never_come_is_refused():
    with pytest.raises(model.AmbiguousCase, match="owed words that never arrive"):
        owed_case([(100 + 8 * k, 4095) for k in range(14)], 4 * 1000, 2000)
