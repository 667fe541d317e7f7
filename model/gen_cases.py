import math
import os
import random
import sys
import time
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import quercus_utx_model as model
from quercus_utx_model import Event, Settings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FIRST_ACCESS = 150
LONG_RESET_PS = 50000
SHORT_RESET_PS = 3000


class CaseError(Exception):
    pass


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.events = []
        self.payload = []
        self.syncs = []
        self.grant_plans = []
        self.shadow = dict(model.RESET_SHADOW)

    def add(self, event):
        self.events.append(event)
        return event

    # TIME BASE

    def sync(self, cycle, value):
        self.add(Event("GRANT", cycle, start=value, length=0))
        self.grant_plans.append(("sync", None, None))
        self.syncs.append((cycle + 3, value))

    def time(self, cycle):
        valid, value = self.syncs[-1]
        return (value + cycle - valid) % model.TIME_MODULUS

    # GRANTS AND PAYLOAD

    def grant(self, cycle, start_cycle, length, fate="armed", settings=None, start=None):
        if start is None:
            start = self.time(start_cycle)
        self.add(Event("GRANT", cycle, start=start, length=length))
        self.grant_plans.append((fate, start_cycle if fate == "armed" else None, settings))
        return start_cycle

    def beats(self, cycle, count, values=None):
        if values is None:
            values = [self.rng.getrandbits(16) for _ in range(count)]
        self.add(Event("BEATS", cycle, count=count))
        self.payload += values

    def freq(self, cycle, word):
        self.add(Event("FREQ", cycle, word=word % model.PHASE_MODULUS))

    # REGISTER ACCESSES

    def windows(self):
        accesses = [e for e in self.events if e.kind in ("CFGW", "CFGR")]
        resets = [model.reset_from_event(e) for e in self.events if e.kind in ("CORE_RESET", "CFG_RESET")]
        return model.schedule_accesses(accesses, resets)

    def cfg_free(self):
        windows = self.windows()
        return windows[-1].done_hi + 1 if windows else FIRST_ACCESS

    def write(self, address, data, cycle=None):
        if cycle is None:
            cycle = self.cfg_free()
        self.add(Event("CFGW", cycle, address=address, data=data))
        if model.is_shadow(address):
            self.shadow[address] = data & model.register_mask(address)
        return cycle

    def read(self, address, cycle=None, loose=False):
        if cycle is None:
            cycle = self.cfg_free()
        self.add(Event("CFGR", cycle, address=address, loose=loose))
        return cycle

    def core_reset(self, cycle, picoseconds):
        self.add(Event("CORE_RESET", cycle, picoseconds=picoseconds))
        self.shadow = dict(model.RESET_SHADOW)
        return model.reset_from_event(self.events[-1])

    def cfg_reset(self, cycle, picoseconds):
        self.add(Event("CFG_RESET", cycle, picoseconds=picoseconds))
        return model.reset_from_event(self.events[-1])

    # SETTINGS AND MEMORIES

    def program(self, settings, pilots=0):
        for address in range(max(settings.preamble_words, settings.ramp_words)):
            self.write(model.PATTERN_X_BASE + address, self.rng.getrandbits(32))
            self.write(model.PATTERN_Y_BASE + address, self.rng.getrandbits(32))
        for pilot in range(pilots):
            self.write(model.PATTERN_X_BASE + model.PILOT_BASE + pilot, self.rng.getrandbits(32))
            self.write(model.PATTERN_Y_BASE + model.PILOT_BASE + pilot, self.rng.getrandbits(32))
        up, down = ramp_profile(settings.ramp_words)
        for index, word in enumerate(up):
            self.write(model.RAMP_BASE + index, word)
        for index, word in enumerate(down):
            self.write(model.RAMP_BASE + model.RAMP_DOWN_BASE + index, word)

    def commit(self, settings, cycle=None):
        first = None
        for address, value in model.shadow_from_settings(settings).items():
            if self.shadow[address] != value:
                written = self.write(address, value, cycle if first is None else None)
                first = written if first is None else first
        return self.write(model.REG_COMMIT, 1, cycle if first is None else None)

    # RUN

    def finish(self):
        self.events.sort(key=lambda event: event.cycle)
        started = time.time()
        try:
            result = model.simulate(self.events, self.payload)
        except model.AmbiguousCase as error:
            raise CaseError("%s: %s" % (self.name, error))
        grants = result.grants
        if len(grants) != len(self.grant_plans):
            raise CaseError("%s: grant count" % self.name)
        for grant, (fate, start_cycle, settings) in zip(grants, self.grant_plans):
            if grant.fate != fate:
                raise CaseError("%s: grant %d is %s, planned %s" % (self.name, grant.index, grant.fate, fate))
            if start_cycle is not None and grant.start_cycle != start_cycle:
                raise CaseError("%s: grant %d starts at %d, planned %d"
                                % (self.name, grant.index, grant.start_cycle, start_cycle))
            if settings is not None and grant.settings != settings:
                raise CaseError("%s: grant %d uses other settings than planned" % (self.name, grant.index))
        last_event = max(event.cycle for event in self.events)
        end = max(result.last_cycle, last_event) + 64
        self.result = result
        self.end = end
        self.seconds = time.time() - started
        return result

    def write_files(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        accesses = iter(self.result.accesses)
        lines = []
        for event in self.events:
            access = next(accesses) if event.kind in ("CFGW", "CFGR") else None
            lines.append(model.format_stim_line(event, access))
        lines.append("END %d" % self.end)
        with open(os.path.join(folder, "stim.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(folder, "payload.hex"), "w") as handle:
            handle.write("".join("%04x\n" % beat for beat in self.payload))
        with open(os.path.join(folder, "expect.txt"), "w") as handle:
            handle.write(model.format_expect(self.result.bursts))

    def summary(self):
        bursts = [burst for burst in self.result.bursts if burst.lines]
        burst_cycles = sum(len(burst.lines) for burst in bursts)
        accesses = len(self.result.accesses)
        underruns = sum(burst.underruns for burst in bursts)
        return "%-13s %6d cycles %3d bursts %6d burst cycles %4d accesses %5d beats %3d underrun words %5.1f s" % (
            self.name, self.end, len(bursts), burst_cycles, accesses, len(self.payload), underruns, self.seconds)


def ramp_profile(ramp_words):
    gains = [round(127 * math.sin(math.pi * (k + 0.5) / (8 * ramp_words)) ** 2) for k in range(4 * ramp_words)]
    up = []
    down = []
    for word in range(ramp_words):
        rising = gains[4 * word:4 * word + 4]
        falling = [gains[4 * ramp_words - 1 - (4 * word + j)] for j in range(4)]
        up.append(sum(gain << (7 * j) for j, gain in enumerate(rising)))
        down.append(sum(gain << (7 * j) for j, gain in enumerate(falling)))
    return up, down


def cycles_of(settings, length):
    return model.burst_cycles(settings, length)


def random_coefficients(rng, limit):
    return tuple(rng.randint(-limit, limit - 1) for _ in range(16))


# CASES

def build_workload():
    case = Case("workload", 101)
    settings = Settings(preamble_words=8, ramp_words=2, pilot_period=32, tx_gain=112,
                        freq_trim=0x000400, nco_preset=0x3A5000)
    case.sync(40, 0x20000)
    case.freq(60, 0x0008C3)
    case.program(settings, pilots=3)
    case.commit(settings)
    ready = case.cfg_free() + 20

    lengths = [case.rng.randint(40, 128) for _ in range(16)]
    gaps = [0 if case.rng.random() < 0.6 else case.rng.randint(20, 160) for _ in lengths]
    starts = []
    start = ready + 300
    for index, length in enumerate(lengths):
        starts.append(start)
        start += cycles_of(settings, length) + gaps[index]
    for index, length in enumerate(lengths):
        present = ready if index < 2 else starts[index - 1] - 60
        release = ready if index < 2 else starts[index - 2]
        case.beats(release, 4 * length)
        case.grant(present, starts[index], length, settings=settings)

    case.freq(starts[5] + 100, 0x000F00)
    case.freq(starts[9] + 50, -0x000800)
    case.freq(starts[12] - 30, 0x001234)

    finish = starts[-1] + cycles_of(settings, lengths[-1]) + 40
    case.read(model.REG_BURSTS, finish)
    for address in (model.REG_UNDERRUN, model.REG_DROP_LATE, model.REG_DROP_OVERLAP,
                    model.REG_DROP_UNSYNCED, model.REG_STATUS, model.REG_COMMIT):
        case.read(address)
    return case


def build_config():
    case = Case("config", 102)
    rrc = model.RESET_SHADOW

    for address in (model.REG_ID, model.REG_LINK, model.REG_STATUS, model.REG_COMMIT):
        case.read(address)
    case.read(model.REG_TIME, loose=True)
    for address in model.COUNTER_REGISTERS:
        case.read(address)
    for address in list(model.SETTING_REGISTERS) + [model.REG_COEF0 + tap for tap in range(16)]:
        case.read(address)

    # Unmapped addresses
    for address in (0x002, 0x003, 0x007, 0x00D, 0x00F, 0x016, 0x01F, 0x030, 0x0FF, 0x340, 0x3FF, 0x400, 0xFFF):
        case.read(address)
    for address in (0x003, 0x016, 0x030, 0x340, 0x800):
        case.write(address, 0xFFFFFFFF)

    # Read-only registers
    for address in (model.REG_ID, model.REG_LINK, model.REG_STATUS, model.REG_TIME, *model.COUNTER_REGISTERS):
        case.write(address, 0xFFFFFFFF)
    for address in (model.REG_ID, model.REG_LINK, model.REG_STATUS, model.REG_BURSTS, model.REG_DROP_LATE):
        case.read(address)

    # Shadow registers
    coefficients = (-7, 19, -40, 77, 3, -150, 260, 480, 470, 240, -130, -12, 40, -9, -20, 6)
    settings = Settings(preamble_words=2, ramp_words=1, pilot_period=0x200, tx_gain=100,
                        freq_trim=0xFFF000, nco_preset=0xC0FFEE, coefficients=coefficients)
    writes = {
        model.REG_PREAMBLE_WORDS: 0xABCD0002,
        model.REG_RAMP_WORDS: 0xFFFFFFC1,
        model.REG_PILOT_PERIOD: 0x12345200,
        model.REG_TX_GAIN: 0xFFFFFFE4,
        model.REG_FREQ_TRIM: 0xA5FFF000,
        model.REG_NCO_PRESET: 0x00C0FFEE,
    }
    for address, value in writes.items():
        case.write(address, value)
        case.read(address)
    for tap, value in enumerate(coefficients):
        case.write(model.REG_COEF0 + tap, value & 0xFFFFFFFF)
        case.read(model.REG_COEF0 + tap)
    assert all(case.shadow[a] != rrc[a] for a in writes)
    assert model.settings_from_shadow(case.shadow) == settings

    # Memory words
    for address, value in ((0x1FF, 0x89ABCDEF), (0x2C0, 0x01234567), (0x33F, 0xFFFFFFFF), (0x320, 0x0ABCDEF1)):
        case.write(address, value)
        case.read(address)
    case.program(settings)

    # Commit and the refused shadow write
    case.write(model.REG_COMMIT, 1)
    case.read(model.REG_COMMIT)
    case.read(model.REG_STATUS)
    case.write(model.REG_TX_GAIN, 5)
    case.read(model.REG_TX_GAIN)
    case.write(model.REG_COEF0 + 3, 0x155)
    case.read(model.REG_COEF0 + 3)
    case.write(model.REG_COMMIT, 1)
    case.read(model.REG_COMMIT)
    case.shadow = model.shadow_from_settings(settings)

    # Burst that applies the commit
    present = case.cfg_free() + 20
    case.sync(present, 0x00000)
    start = present + 400
    length = 80
    case.beats(present + 10, 4 * length)
    case.grant(present + 10, start, length, settings=settings)
    case.read(model.REG_STATUS, start + 40)
    after = start + model.START_LATENCY + cycles_of(settings, length) + 40
    case.read(model.REG_COMMIT, after)
    case.read(model.REG_STATUS)
    case.read(model.REG_BURSTS)
    case.write(model.REG_TX_GAIN, 0x7F)
    case.read(model.REG_TX_GAIN)
    case.read(model.REG_TIME, loose=True)
    return case


def build_coefficients():
    case = Case("coefficients", 103)
    first = Settings(preamble_words=4, ramp_words=2, tx_gain=120, nco_preset=0x200000,
                     coefficients=random_coefficients(case.rng, 200))
    case.sync(40, 0x10000)
    case.freq(50, 0x0123AB)
    case.program(first)
    case.commit(first)
    ready = case.cfg_free() + 20

    length = 100
    count = 20
    span = cycles_of(first, length)
    starts = [ready + 300 + index * span for index in range(count)]
    sets = [first.coefficients,
            random_coefficients(case.rng, 512),
            tuple(tap // 3 for tap in model.DEFAULT_COEFFICIENTS),
            tuple(-tap for tap in model.DEFAULT_COEFFICIENTS)]
    plans = [first] * count
    writes_from = starts[0] + 30
    current = first
    for coefficients in sets[1:]:
        for tap, value in enumerate(coefficients):
            case.write(model.REG_COEF0 + tap, value & 0x3FF, writes_from if tap == 0 else None)
        done = case.cfg_free()
        burst = next(k for k in range(count) if starts[k] + 20 >= done)
        case.write(model.REG_COMMIT, 1, starts[burst] + 20)
        current = replace(current, coefficients=coefficients)
        for k in range(burst + 2, count):
            plans[k] = current
        writes_from = starts[burst + 2] + 20

    for index in range(count):
        present = ready if index < 2 else starts[index - 1] - 60
        release = ready if index < 2 else starts[index - 2]
        case.beats(release, 4 * length)
        case.grant(present, starts[index], length, settings=plans[index])

    case.read(model.REG_BURSTS, starts[-1] + span + 40)
    case.read(model.REG_UNDERRUN)
    case.read(model.REG_COMMIT)
    for tap in (0, 7, 15):
        case.read(model.REG_COEF0 + tap)
    return case


def build_grants(sync_value):
    case = Case("grants", 104)
    settings = Settings(preamble_words=6, ramp_words=6)

    # Grants before the first sync
    case.grant(30, None, 3, fate="unsynced", start=0x00400)
    case.grant(31, None, 5, fate="unsynced", start=0x00500)
    case.beats(35, 32)
    case.program(settings)
    case.commit(settings)
    sync_cycle = 200
    case.sync(sync_cycle, sync_value)
    ready = case.cfg_free() + 20

    # Dropped grant between two bursts
    length = 100
    span = cycles_of(settings, length)
    a_start = ready + 400
    case.beats(ready, 3 * 4 * length)
    case.grant(ready, a_start, length, settings=settings)
    case.grant(ready + 1, a_start + 100, length, fate="overlap")
    c_start = a_start + span + 40
    case.grant(ready + 2, c_start, length)

    # Late grant
    late_cycle = c_start + 50
    case.beats(late_cycle, 32)
    case.grant(late_cycle, late_cycle - 300, 8, fate="late")

    # Back-to-back grants and overlaps inside the ramp-down
    short = 30
    short_span = cycles_of(settings, short)
    d_start = c_start + span + 100
    e_start = d_start + short_span
    e_end = e_start + short_span
    present = c_start + 60
    case.beats(present, 5 * 4 * short)
    case.grant(present, d_start, short)
    case.grant(present + 1, e_start, short)
    case.grant(present + 2, e_end - 20, short, fate="overlap")
    case.grant(present + 3, e_end - 1, short, fate="overlap")
    case.grant(present + 4, e_end, short)
    h_start = e_end

    # Start across the wrap of the time counter
    i_present = h_start + 40
    i_start = h_start + short_span + 200
    wrap_cycle = i_present + 100
    case.beats(i_present, 4 * short)
    case.grant(i_present, i_start, short)

    # Full queue
    # The sixth grant waits at the port until the armed grant starts and the head moves up.
    j_present = i_start + 40
    quarter = 20
    quarter_span = cycles_of(settings, quarter)
    j_start = i_start + short_span + 1500
    case.beats(j_present, 6 * 4 * quarter)
    case.grant(j_present, j_start, quarter)
    for k in range(5):
        case.grant(j_present + 1 + k, j_start + (k + 1) * quarter_span, quarter)
    case.read(model.REG_STATUS, i_start + 400)
    case.read(model.REG_DROP_OVERLAP)

    last_end = j_start + 6 * quarter_span
    case.read(model.REG_DROP_UNSYNCED, last_end + 40)
    for address in (model.REG_DROP_LATE, model.REG_DROP_OVERLAP, model.REG_BURSTS,
                    model.REG_UNDERRUN, model.REG_STATUS):
        case.read(address)
    case.read(model.REG_TIME, loose=True)
    return case, wrap_cycle - (sync_cycle + 3)


def build_underrun():
    case = Case("underrun", 105)
    settings = Settings(preamble_words=4, ramp_words=2)
    case.sync(40, 0x30000)
    case.program(settings)
    case.commit(settings)
    ready = case.cfg_free() + 20
    length = 40
    span = cycles_of(settings, length)

    # Payload entirely late
    a_start = ready + 300
    a_late = a_start + model.START_LATENCY + span + 30
    case.beats(a_late, 4 * length)

    # Next burst on time
    case.beats(a_late, 4 * length)
    b_start = a_late + 4 * length + 250
    case.grant(ready, a_start, length)
    case.grant(ready + 1, b_start, length)
    case.read(model.REG_UNDERRUN, a_late + 40)

    # Second half late
    c_start = b_start + span + 200
    case.beats(b_start + 100, 2 * length)
    c_late = c_start + model.START_LATENCY + span + 30
    case.beats(c_late, 2 * length)
    d_length = 20
    case.beats(c_late, 4 * d_length)
    d_start = c_late + 2 * length + 4 * d_length + 200
    case.grant(b_start + 40, c_start, length)
    case.grant(c_start + 40, d_start, d_length)

    finish = d_start + cycles_of(settings, d_length) + 40
    for address in (model.REG_UNDERRUN, model.REG_BURSTS, model.REG_DROP_LATE, model.REG_DROP_OVERLAP):
        case.read(address, finish)
    return case


def build_frequency():
    case = Case("frequency", 106)
    settings = Settings(preamble_words=6, ramp_words=3, pilot_period=10, tx_gain=100, nco_preset=0x100000)
    case.sync(40, 0x40000)
    case.freq(50, 0x002000)
    case.program(settings, pilots=5)
    case.commit(settings)
    ready = case.cfg_free() + 20
    length = 50
    span = cycles_of(settings, length)

    current = settings
    starts = []
    plans = []

    def burst(present, start):
        starts.append(start)
        plans.append(current)
        case.beats(present, 4 * length)
        case.grant(present, start, length, settings=current)
        return start

    first = burst(ready, ready + 300)
    case.freq(first + 49, 0x003000)
    case.freq(first + 50, 0x002800)
    second = burst(first + 40, first + span)
    case.freq(second - 1, 0x001000)
    case.freq(second + 200, -0x001800)
    third = burst(second + 40, second + span + 150)
    case.freq(third - 80, -0x004000)
    case.freq(third + 120, 0x000010)

    # Trim commit between bursts
    current = replace(current, freq_trim=0x000800, nco_preset=0x800000)
    case.commit(current, third + 20)
    fourth_present = max(case.cfg_free() + 10, third + 40)
    fourth = burst(fourth_present, third + span + 300)
    case.freq(fourth + 2, 0x002400)
    case.freq(fourth + 90, 0x002480)
    fifth = burst(fourth + 40, fourth + span)

    # Trim change at a join
    current = replace(current, freq_trim=0xFFF000)
    case.commit(current, fourth + 60)
    sixth = burst(max(case.cfg_free() + 10, fifth + 40), fifth + span)
    case.freq(sixth + 30, 0x7FF000)
    burst(sixth + 40, sixth + span + 60)

    finish = starts[-1] + span + 40
    case.read(model.REG_FREQ_TRIM, finish)
    case.read(model.REG_BURSTS)
    case.read(model.REG_UNDERRUN)
    return case


def build_sign():
    case = Case("sign", 107)
    settings = Settings(preamble_words=0, ramp_words=0, pilot_period=0, tx_gain=127,
                        coefficients=(400, 400) + (0,) * 14)
    case.sync(40, 0x50000)
    case.commit(settings)
    ready = case.cfg_free() + 20
    length = 64
    span = cycles_of(settings, length)
    words = (0x040000, -0x040000, 0x00A3D7)
    for index, word in enumerate(words):
        start = ready + 400 + index * (span + 300)
        case.freq(start - 200, word)
        case.beats(start - 350, 4 * length, [0] * (4 * length))
        case.grant(start - 340, start, length, settings=settings)
    case.read(model.REG_BURSTS, start + span + 40)
    case.read(model.REG_UNDERRUN)
    return case


def build_core_reset():
    case = Case("core_reset", 108)
    defaults = Settings()
    committed = Settings(tx_gain=90, freq_trim=0x000200, nco_preset=0x400000)
    case.sync(40, 0x10000)
    case.freq(60, 0x001800)
    case.program(defaults)
    case.commit(committed)
    ready = case.cfg_free() + 20
    length = 60
    span = cycles_of(committed, length)

    # Long reset in mid-burst
    # The last access before it is a completed TX_GAIN write, which must not be performed again
    # after the reset.
    a_start = ready + 200
    case.beats(100, 2 * 4 * length)
    case.grant(ready, a_start, length, settings=committed)
    case.grant(ready + 1, a_start + span, length, fate="cleared")
    case.write(model.REG_TX_GAIN, 0x21, a_start + 20)
    first = case.core_reset(a_start + 200, LONG_RESET_PS)
    case.write(model.REG_TX_GAIN, 0x33, first.release)
    after_reset_reads(case, first.link_up + 10)
    case.write(model.REG_TX_GAIN, 0x33)
    case.read(model.REG_TX_GAIN)

    # Resynchronization at reset settings
    short = 40
    short_span = cycles_of(defaults, short)
    present = case.cfg_free() + 20
    case.beats(present, 4 * 10)
    case.grant(present, None, 10, fate="unsynced", start=0x00000)
    case.sync(present + 20, 0x50000)
    c_start = present + 300
    case.beats(present + 30, 2 * 4 * short)
    case.grant(present + 30, c_start, short, settings=defaults)
    case.freq(c_start + 40, 0x000C00)
    case.grant(present + 31, c_start + short_span, short, settings=defaults)
    case.read(model.REG_DROP_UNSYNCED, c_start + 20)

    # Short reset in mid-access
    access = max(case.cfg_free(), c_start + short_span + 40)
    case.write(model.REG_FREQ_TRIM, 0x000777, access)
    second = case.core_reset(access + 12, SHORT_RESET_PS)
    after_reset_reads(case, second.link_up + 10)

    # Short reset in mid-burst
    present = case.cfg_free() + 20
    case.sync(present, 0x60000)
    e_start = present + 300
    case.beats(present + 10, 4 * short)
    case.grant(present + 10, e_start, short, settings=defaults)
    third = case.core_reset(e_start + 100, SHORT_RESET_PS)
    case.read(model.REG_BURSTS, third.release)
    after_reset_reads(case, third.link_up + 10)

    # Long reset in mid-access
    # The write carries the word's current value, so the next burst reads a known pattern whether
    # or not the write was performed.
    present = case.cfg_free() + 20
    case.sync(present, 0x70000)
    f_start = present + 300
    case.beats(present + 10, 4 * short)
    case.grant(present + 10, f_start, short, settings=defaults)
    case.freq(present + 20, 0x0004C0)
    access = max(case.cfg_free(), f_start + short_span + 60)
    pattern = model.PATTERN_X_BASE + 3
    held = next(e.data for e in reversed(case.events) if e.kind == "CFGW" and e.address == pattern)
    case.write(pattern, held, access)
    fourth = case.core_reset(access + 12, LONG_RESET_PS)
    after_reset_reads(case, fourth.link_up + 10)
    case.read(pattern)

    present = case.cfg_free() + 20
    case.sync(present, 0x08000)
    g_start = present + 300
    case.beats(present + 10, 4 * short)
    case.grant(present + 10, g_start, short, settings=defaults)
    case.read(model.REG_BURSTS, g_start + short_span + 40)
    case.read(model.REG_STATUS)
    return case


def after_reset_reads(case, cycle):
    case.read(model.REG_LINK, cycle)
    for address in (model.REG_STATUS, model.REG_COMMIT, model.REG_BURSTS, model.REG_DROP_UNSYNCED,
                    model.REG_TX_GAIN, model.REG_FREQ_TRIM, model.REG_NCO_PRESET, model.REG_COEF0 + 7):
        case.read(address)


def build_cfg_reset():
    case = Case("cfg_reset", 109)
    settings = Settings(preamble_words=4, ramp_words=2, tx_gain=110)
    case.sync(40, 0x20000)
    case.program(settings)
    case.commit(settings)
    ready = case.cfg_free() + 20
    length = 120
    count = 12
    span = cycles_of(settings, length)
    starts = [ready + 300 + index * span for index in range(count)]
    plans = [settings] * count

    # Short reset in mid-write
    # The interrupted write may or may not be performed, so the write issued as the reset ends
    # settles the register, and a late repeat of the first would show in the read-back.
    first = case.write(model.REG_TX_GAIN, 0x55, starts[0] + 40)
    reset = case.cfg_reset(first + 12, SHORT_RESET_PS)
    case.write(model.REG_TX_GAIN, 0x56, reset.release)
    case.read(model.REG_TX_GAIN)
    case.read(model.REG_LINK)

    # Long reset in mid-read, then a commit as it ends
    done = case.cfg_free()
    burst = next(k for k in range(count) if starts[k] + 20 >= done)
    interrupted = case.read(model.REG_NCO_PRESET, starts[burst] + 20)
    reset = case.cfg_reset(interrupted + 12, LONG_RESET_PS)
    case.write(model.REG_COMMIT, 1, reset.release)
    gained = replace(settings, tx_gain=0x56)
    for k in range(burst + 2, count):
        plans[k] = gained
    case.read(model.REG_TX_GAIN)

    # Short reset between accesses
    # A replayed commit would show as pending in the read issued as the reset ends.
    case.write(model.REG_NCO_PRESET, 0x123456, starts[burst + 2] + 20)
    done = case.cfg_free()
    burst = next(k for k in range(count) if starts[k] + 20 >= done)
    case.write(model.REG_COMMIT, 1, starts[burst] + 20)
    preset = replace(gained, nco_preset=0x123456)
    for k in range(burst + 2, count):
        plans[k] = preset
    third = case.cfg_reset(starts[burst + 2] + 60, SHORT_RESET_PS)
    case.read(model.REG_COMMIT, third.release)
    case.read(model.REG_LINK)

    # Long reset between accesses
    fourth = case.cfg_reset(case.cfg_free() + 40, LONG_RESET_PS)
    case.write(model.REG_PREAMBLE_WORDS, 0x05, fourth.release)
    case.read(model.REG_PREAMBLE_WORDS)

    for index in range(count):
        present = ready if index < 2 else starts[index - 1] - 60
        release = ready if index < 2 else starts[index - 2]
        case.beats(release, 4 * length)
        case.grant(present, starts[index], length, settings=plans[index])

    finish = starts[-1] + span + 40
    for address in (model.REG_TX_GAIN, model.REG_NCO_PRESET, model.REG_PREAMBLE_WORDS, model.REG_COMMIT,
                    model.REG_BURSTS, model.REG_UNDERRUN, model.REG_LINK):
        case.read(address, finish if address == model.REG_TX_GAIN else None)
    return case


def build_grants_at_wrap():
    # Build once to find the cycle of the wrap grant, then choose the sync value that wraps the
    # counter between its evaluation and its start.
    _, offset = build_grants(0)
    case, _ = build_grants((model.TIME_MODULUS - 0x80 - offset) % model.TIME_MODULUS)
    return case


BUILDERS = {
    "workload": build_workload,
    "config": build_config,
    "coefficients": build_coefficients,
    "grants": build_grants_at_wrap,
    "underrun": build_underrun,
    "frequency": build_frequency,
    "sign": build_sign,
    "core_reset": build_core_reset,
    "cfg_reset": build_cfg_reset,
}


def main(names):
    started = time.time()
    failed = False
    for name in names or BUILDERS:
        try:
            case = BUILDERS[name]()
            case.finish()
        except CaseError as error:
            print("FAIL %s" % error)
            failed = True
            continue
        case.write_files()
        print(case.summary())
    print("generated in %.1f s" % (time.time() - started))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
