import bisect
import math
from dataclasses import dataclass, field, replace


# FORMATS

PHASE_MODULUS = 1 << 24
TIME_MODULUS = 1 << 20
COUNTER_MODULUS = 1 << 16
FIFO_BEATS = 2048
PILOT_BASE = 192
RAMP_DOWN_BASE = 32
START_LATENCY = 12
FREQUENCY_LATENCY = 13
LEAD_CYCLES = 8
WIDTH_READY_CYCLES = 8
PENDING_CLEAR_CYCLES = 16
OWED_LIMIT = 49152

SINE_TABLE = tuple(math.floor(127 * math.sin((i + 0.5) * math.pi / 128) + 0.5) for i in range(64))
DEFAULT_COEFFICIENTS = (5, -23, 3, 51, -30, -108, 129, 511, 511, 129, -108, -30, 51, 3, -23, 5)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def time_distance(to_time, from_time):
    return signed(to_time - from_time, 20)


# ARITHMETIC

def saturate10(value):
    return min(511, max(-512, value))


def filter_output(total):
    return saturate10((total + 1) >> 1)


def round_half_even_512(product):
    quotient, remainder = divmod(product, 512)
    if remainder > 256 or (remainder == 256 and quotient & 1):
        quotient += 1
    return quotient


def dac_code(product):
    return min(127, max(-128, round_half_even_512(product)))


def sine_cosine(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 16) & 63
    near = SINE_TABLE[index]
    far = SINE_TABLE[63 - index]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return far, -near
    if quadrant == 2:
        return -near, -far
    return -far, near


def scale_by_gain(gain, value):
    magnitude = (gain * abs(value) + 64) >> 7
    return magnitude if value >= 0 else -magnitude


def rotator_coefficients(phase, gain):
    sine, cosine = sine_cosine(phase)
    return scale_by_gain(gain, cosine), scale_by_gain(gain, sine)


def rotate(in_phase, quadrature, cosine, sine):
    return in_phase * cosine - quadrature * sine, quadrature * cosine + in_phase * sine


# SETTINGS AND REGISTER MAP

@dataclass(frozen=True)
class Settings:
    preamble_words: int = 16
    ramp_words: int = 4
    pilot_period: int = 0
    tx_gain: int = 127
    freq_trim: int = 0
    nco_preset: int = 0
    coefficients: tuple = DEFAULT_COEFFICIENTS


ID_VALUE = 0x51555458

REG_ID = 0x000
REG_LINK = 0x001
REG_STATUS = 0x004
REG_COMMIT = 0x005
REG_TIME = 0x006
REG_DROP_LATE = 0x008
REG_DROP_OVERLAP = 0x009
REG_DROP_UNSYNCED = 0x00A
REG_UNDERRUN = 0x00B
REG_BURSTS = 0x00C
REG_PREAMBLE_WORDS = 0x010
REG_RAMP_WORDS = 0x011
REG_PILOT_PERIOD = 0x012
REG_TX_GAIN = 0x013
REG_FREQ_TRIM = 0x014
REG_NCO_PRESET = 0x015
REG_COEF0 = 0x020
PATTERN_X_BASE = 0x100
PATTERN_Y_BASE = 0x200
RAMP_BASE = 0x300

SETTING_REGISTERS = {
    REG_PREAMBLE_WORDS: ("preamble_words", 8),
    REG_RAMP_WORDS: ("ramp_words", 6),
    REG_PILOT_PERIOD: ("pilot_period", 12),
    REG_TX_GAIN: ("tx_gain", 7),
    REG_FREQ_TRIM: ("freq_trim", 24),
    REG_NCO_PRESET: ("nco_preset", 24),
}
COUNTER_REGISTERS = {
    REG_DROP_LATE: "drop_late",
    REG_DROP_OVERLAP: "drop_overlap",
    REG_DROP_UNSYNCED: "drop_unsynced",
    REG_UNDERRUN: "underrun",
    REG_BURSTS: "bursts",
}
READ_ONLY_CORE = {REG_STATUS, REG_TIME, *COUNTER_REGISTERS}


def is_shadow(address):
    return address in SETTING_REGISTERS or REG_COEF0 <= address < REG_COEF0 + 16


def is_memory(address):
    return PATTERN_X_BASE <= address < RAMP_BASE + 64


def register_domain(address):
    if address in (REG_ID, REG_LINK):
        return "config"
    if address in READ_ONLY_CORE or address == REG_COMMIT or is_shadow(address) or is_memory(address):
        return "core"
    return None


def register_mask(address):
    if address in SETTING_REGISTERS:
        return (1 << SETTING_REGISTERS[address][1]) - 1
    if REG_COEF0 <= address < REG_COEF0 + 16:
        return 0x3FF
    if RAMP_BASE <= address < RAMP_BASE + 64:
        return 0xFFFFFFF
    return 0xFFFFFFFF


def shadow_from_settings(settings):
    shadow = {}
    for address, (name, bits) in SETTING_REGISTERS.items():
        shadow[address] = getattr(settings, name) & ((1 << bits) - 1)
    for tap, value in enumerate(settings.coefficients):
        shadow[REG_COEF0 + tap] = value & 0x3FF
    return shadow


def settings_from_shadow(shadow):
    values = {name: shadow[address] for address, (name, bits) in SETTING_REGISTERS.items()}
    values["coefficients"] = tuple(signed(shadow[REG_COEF0 + tap], 10) for tap in range(16))
    return Settings(**values)


RESET_SHADOW = shadow_from_settings(Settings())


# BURST STRUCTURE

def pilot_count(length, period):
    return (length - 1) // period if period else 0


def burst_word_count(settings, length):
    return settings.preamble_words + length + pilot_count(length, settings.pilot_period) + settings.ramp_words


def burst_cycles(settings, length, lanes=8):
    return -(-16 * burst_word_count(settings, length) // (lanes // 2))


def burst_layout(settings, length):
    layout = [("pattern", address) for address in range(settings.preamble_words)]
    pilot = 0
    for index in range(length):
        layout.append(("payload", index))
        period = settings.pilot_period
        if period and (index + 1) % period == 0 and index + 1 < length:
            layout.append(("pattern", PILOT_BASE + pilot % 64))
            pilot += 1
    layout += [("pattern", address) for address in range(settings.ramp_words)]
    return layout


def ramp_addresses(settings):
    ramp = settings.ramp_words
    return list(range(ramp)) + [RAMP_DOWN_BASE + t for t in range(ramp)]


def cycle_gains(settings, cycles, ramp_memory):
    ramp_cycles = 4 * settings.ramp_words
    gains = []
    for cycle in range(cycles):
        if cycle < ramp_cycles:
            word = ramp_memory[cycle // 4]
            position = cycle % 4
        elif cycle >= cycles - ramp_cycles:
            down = cycle - (cycles - ramp_cycles)
            word = ramp_memory[RAMP_DOWN_BASE + down // 4]
            position = down % 4
        else:
            gains.append(settings.tx_gain)
            continue
        gains.append((word >> (7 * position)) & 0x7F)
    return gains


def word_symbols(kind, value_x, value_y):
    """Return the 16 (I bit, Q bit) pairs of each polarization for one burst word."""
    if kind == "pattern":
        x = [((value_x >> (2 * j)) & 1, (value_x >> (2 * j + 1)) & 1) for j in range(16)]
        y = [((value_y >> (2 * j)) & 1, (value_y >> (2 * j + 1)) & 1) for j in range(16)]
        return x, y
    x = []
    y = []
    for beat_index in range(4):
        beat = (value_x >> (16 * beat_index)) & 0xFFFF
        for j in range(4):
            x.append(((beat >> (2 * j)) & 1, (beat >> (2 * j + 1)) & 1))
            y.append(((beat >> (8 + 2 * j)) & 1, (beat >> (9 + 2 * j)) & 1))
    return x, y


def filter_sums(signs, coefficients, sample_count):
    sums = []
    for sample in range(sample_count):
        symbol = sample >> 1
        phase = sample & 1
        total = 0
        for i in range(8):
            if symbol - i >= 0:
                total += coefficients[2 * i + phase] * signs[symbol - i]
        sums.append(total)
    return sums


def filter_rail(signs, coefficients, sample_count):
    return [filter_output(total) for total in filter_sums(signs, coefficients, sample_count)]


def burst_samples(settings, words, ramp_memory, frequencies, lanes=8):
    # A filler word is a payload word of 0. The frequencies already include FREQ_TRIM.
    symbols_per_cycle = lanes // 2
    cycles = -(-16 * len(words) // symbols_per_cycle)
    x_symbols = []
    y_symbols = []
    for kind, value_x, value_y in words:
        x, y = word_symbols(kind, value_x, value_y)
        x_symbols += x
        y_symbols += y
    padding = cycles * symbols_per_cycle - len(x_symbols)
    x_symbols += [(0, 0)] * padding
    y_symbols += [(0, 0)] * padding

    sample_count = cycles * lanes
    rails = []
    for symbols in (x_symbols, y_symbols):
        for bit in (0, 1):
            signs = [1 - 2 * pair[bit] for pair in symbols]
            rails.append(filter_rail(signs, settings.coefficients, sample_count))

    gains = cycle_gains(settings, cycles, ramp_memory)
    accumulator = settings.nco_preset % PHASE_MODULUS
    output = []
    for cycle in range(cycles):
        frequency = frequencies[cycle] % PHASE_MODULUS
        xi = []
        xq = []
        yi = []
        yq = []
        for lane in range(lanes):
            phase = (accumulator + lane * frequency) % PHASE_MODULUS
            cosine, sine = rotator_coefficients(phase, gains[cycle])
            sample = cycle * lanes + lane
            product_i, product_q = rotate(rails[0][sample], rails[1][sample], cosine, sine)
            xi.append(dac_code(product_i))
            xq.append(dac_code(product_q))
            product_i, product_q = rotate(rails[2][sample], rails[3][sample], cosine, sine)
            yi.append(dac_code(product_i))
            yq.append(dac_code(product_q))
        output.append((xi, xq, yi, yq))
        accumulator = (accumulator + lanes * frequency) % PHASE_MODULUS
    return output


def dac_hex(rails):
    digits = []
    for rail in rails:
        digits.append("".join("%02x" % (code & 0xFF) for code in reversed(rail)))
    return "".join(digits)


# STIMULUS

CORE_PERIOD_PS = 941
CFG_PERIOD = 8.5
ISSUE_DELAY = 10
ACCESS_MIN = 17
ACCESS_MAX = 89
RESET_RELEASE = 5
LINK_UP_DELAY = 115
FIRST_CYCLE_SLACK = 12
QUIET_CYCLES = 20
PAYLOAD_MARGIN = 4
GRANT_MARGIN = 16


class AmbiguousCase(Exception):
    pass


@dataclass
class Event:
    kind: str
    cycle: int
    start: int = 0
    length: int = 0
    count: int = 0
    word: int = 0
    address: int = 0
    data: int = 0
    picoseconds: int = 0
    loose: bool = False
    label: str = ""


@dataclass
class Reset:
    domain: str
    start: int
    release: int
    end: int
    link_up: int


def reset_from_event(event):
    release = event.cycle + math.ceil(event.picoseconds / CORE_PERIOD_PS)
    domain = "core" if event.kind == "CORE_RESET" else "config"
    return Reset(domain, event.cycle, release, release + 1, release + 1 + LINK_UP_DELAY)


@dataclass
class AccessWindow:
    issue_lo: int
    issue_hi: int
    perform_lo: int
    perform_hi: int
    done_lo: int
    done_hi: int
    state: str
    reset: Reset = None


def schedule_accesses(accesses, resets):
    """Bound the issue, perform and completion cycles of each register access."""
    windows = []
    done_lo = done_hi = 0
    for event in accesses:
        issue_lo = max(event.cycle, done_lo)
        issue_hi = max(event.cycle, done_hi) + ISSUE_DELAY
        window = AccessWindow(issue_lo, issue_hi, issue_lo + 1, issue_hi + ACCESS_MAX,
                              issue_lo + ACCESS_MIN, issue_hi + ACCESS_MAX, "normal")
        touched = [reset for reset in resets
                   if not (window.done_hi < reset.start or issue_lo > reset.link_up)]
        if len(touched) > 1:
            window.state = "ambiguous"
        for reset in touched:
            window.reset = reset
            if reset.domain == "core":
                if issue_hi < reset.start < window.done_lo:
                    window.state = "core_pending"
                    window.perform_hi = reset.start
                    window.done_lo = reset.start + 1
                    window.done_hi = max(reset.link_up, window.done_lo)
                elif reset.start <= issue_lo and issue_hi <= reset.end + FIRST_CYCLE_SLACK:
                    window.state = "core_down"
                    window.done_hi = max(reset.link_up, window.done_hi)
                else:
                    window.state = "ambiguous"
            elif window.state != "ambiguous":
                # An access in flight at a configuration reset may be performed before the reset,
                # abandoned, or served again after the link is up if the master holds its request.
                # One issued later is held until the link is up and served once.
                window.state = "config_interrupted" if issue_lo < reset.start else "config_held"
                if window.state == "config_interrupted":
                    window.done_lo = min(window.done_lo, reset.start)
                window.done_hi = max(window.done_hi, reset.link_up + ACCESS_MAX)
                window.perform_hi = window.done_hi
        windows.append(window)
        done_lo = window.done_lo
        done_hi = window.done_hi
    return windows


# TIMELINES

class Timeline:
    """A value whose changes are known to happen within windows of cycles."""

    def __init__(self, initial, project=None):
        self.initial = initial
        self.project = project or (lambda state: state)
        self.changes = []

    def change(self, lo, hi, function):
        change = (lo, hi, function)
        self.changes.append(change)
        return self, change

    def value(self, lo, hi):
        state = self.initial
        for change_lo, change_hi, function in sorted(self.changes, key=lambda change: change[0]):
            if change_hi < lo:
                state = function(state)
            elif change_lo <= hi:
                new_state = function(state)
                if self.project(new_state) != self.project(state):
                    return None
                state = new_state
        return self.project(state)


def set_to(value):
    return lambda state: value


def add(amount):
    return lambda state: state + amount


# SIMULATION

@dataclass
class GrantRecord:
    index: int
    event: Event
    sync: bool
    epoch: int = 0
    handshake_lo: int = 0
    handshake_hi: int = 0
    evaluate_lo: int = 0
    evaluate_hi: int = 0
    free_lo: int = 0
    free_hi: int = 0
    fate: str = ""
    start_cycle: int = None
    settings: Settings = None
    cycles: int = 0
    took_commit: bool = False
    armed_drop: object = False
    drop_lo: int = 0
    drop_hi: int = 0
    stream_offset: int = 0
    burst_cycles_shown: int = 0
    changes: list = field(default_factory=list)


@dataclass
class Epoch:
    index: int
    start: int
    syncs: list = field(default_factory=list)
    queue: list = field(default_factory=list)
    synced: bool = False
    last_burst: GrantRecord = None
    settings: Settings = field(default_factory=Settings)
    stream_words: int = 0
    handshakes: list = field(default_factory=list)


@dataclass
class AccessResult:
    event: Event
    window: AccessWindow
    err: int = 0
    data: object = 0
    resolve: object = None


@dataclass
class BurstResult:
    grant: GrantRecord
    first_cycle: int
    lines: list
    underruns: int


@dataclass
class SimulationResult:
    accesses: list
    grants: list
    bursts: list
    last_cycle: int


class Simulation:
    def __init__(self, events, payload, lanes=8):
        if lanes not in (6, 8):
            raise ValueError("LANES must be 6 or 8")
        self.lanes = lanes
        self.events = events
        self.payload = payload
        self.resets = [reset_from_event(e) for e in events if e.kind in ("CORE_RESET", "CFG_RESET")]
        self.core_resets = [reset for reset in self.resets if reset.domain == "core"]
        self.access_events = [e for e in events if e.kind in ("CFGW", "CFGR")]
        self.windows = schedule_accesses(self.access_events, self.resets)
        self.grants = [GrantRecord(i, e, e.length == 0)
                       for i, e in enumerate(e for e in events if e.kind == "GRANT")]
        self.frequency_events = [e for e in events if e.kind == "FREQ"]

        self.pending = Timeline(False)
        self.counters = {name: Timeline(0) for name in COUNTER_REGISTERS.values()}
        self.synced = Timeline(False)
        self.armed = Timeline(False)
        self.queued = Timeline(0)
        self.active = Timeline(0, lambda count: count > 0)
        self.link = Timeline(False)
        self.link.change(0, LINK_UP_DELAY, set_to(True))
        self.shadow = dict(RESET_SHADOW)
        self.memory = {}
        self.untaken_commit = None
        self.commit_windows = []
        self.epochs = [Epoch(0, 0, self.epoch_syncs(0))]
        self.word_times = [[] for _ in range(len(self.core_resets) + 1)]
        self.port_lo = self.port_hi = -1

    # CHECKS

    def fail(self, message):
        raise AmbiguousCase(message)

    def check_quiet(self):
        for reset in self.core_resets:
            for event in self.events:
                if event.kind in ("GRANT", "BEATS", "FREQ") and \
                        reset.start - QUIET_CYCLES <= event.cycle < reset.end + QUIET_CYCLES:
                    self.fail("%s at cycle %d is too close to the core reset at %d"
                              % (event.kind, event.cycle, reset.start))
        first = min((e.cycle for e in self.events), default=QUIET_CYCLES)
        if first < QUIET_CYCLES:
            self.fail("the first event comes before cycle %d" % QUIET_CYCLES)

    def epoch_at(self, cycle):
        index = sum(1 for reset in self.core_resets if reset.start <= cycle)
        return index

    def epoch_syncs(self, index):
        # Every sync is taken in its own cycle, so the whole time base of an epoch is known
        # before its grants are judged.
        syncs = [event for event in self.events if event.kind == "GRANT" and event.length == 0]
        return [(event.cycle + 3, event.start % TIME_MODULUS)
                for event in sorted(syncs, key=lambda event: event.cycle)
                if self.epoch_at(event.cycle) == index]

    def next_sync(self, epoch, cycle):
        return next((valid for valid, _ in epoch.syncs if valid > cycle), None)

    def time_at(self, epoch, cycle):
        base = None
        for valid_cycle, value in epoch.syncs:
            if valid_cycle <= cycle:
                base = (valid_cycle, value)
        if base is None:
            return None
        return (base[1] + cycle - base[0]) % TIME_MODULUS

    # OWED WORDS

    def owed_words(self, epoch, cycle, latest):
        """Return the owed-word count that decides grant_ready in a cycle, counting the grants
        whose handshake window ends (latest False) or starts (latest True) two cycles before."""
        granted = sum(length for lo, hi, length in epoch.handshakes if (lo if latest else hi) <= cycle - 2)
        return granted - bisect.bisect_right(self.word_times[epoch.index], cycle - 2)

    def owed_ready(self, epoch, cycle, latest):
        """Return the first cycle from the given one in which the owed words allow a handshake,
        or None if that never comes."""
        last = max((hi for _, hi, _ in epoch.handshakes), default=cycle)
        while cycle - 2 <= last:
            if self.owed_words(epoch, cycle, latest) < OWED_LIMIT:
                return cycle
            cycle += 1
        needed = sum(length for _, _, length in epoch.handshakes) - OWED_LIMIT + 1
        times = self.word_times[epoch.index]
        if needed <= 0:
            return cycle
        if needed > len(times):
            return None
        return max(cycle, times[needed - 1] + 2)

    # GRANTS

    def grant_windows(self, grant):
        event = grant.event
        epoch = self.epochs[-1]
        grant.epoch = epoch.index
        lo = max(event.cycle, self.port_lo + 1)
        hi = max(event.cycle, self.port_hi + 1)
        if grant.sync:
            if self.port_hi >= event.cycle:
                self.fail("sync grant %d at cycle %d waits behind an earlier grant"
                          % (grant.index, event.cycle))
            possible = sum(1 for queued in epoch.queue
                           if queued.handshake_lo <= event.cycle <= queued.evaluate_hi + 3)
            if possible >= 4:
                self.fail("sync grant %d at cycle %d may meet a full queue" % (grant.index, event.cycle))
            if self.owed_words(epoch, event.cycle, True) >= OWED_LIMIT:
                self.fail("sync grant %d at cycle %d may meet grant_ready low for owed words"
                          % (grant.index, event.cycle))
            grant.handshake_lo = grant.handshake_hi = event.cycle
            grant.evaluate_lo = grant.evaluate_hi = event.cycle
            return
        if len(epoch.queue) >= 4:
            ahead = epoch.queue[-4]
            lo = max(lo, ahead.evaluate_lo + 1)
            hi = max(hi, ahead.evaluate_hi + 3)
        lo = self.owed_ready(epoch, lo, False)
        hi = self.owed_ready(epoch, hi, True)
        if hi is None:
            self.fail("grant %d at cycle %d waits for owed words that never arrive"
                      % (grant.index, event.cycle))
        grant.handshake_lo = lo
        grant.handshake_hi = hi
        free_lo = free_hi = -1
        if epoch.queue:
            free_lo = epoch.queue[-1].free_lo
            free_hi = epoch.queue[-1].free_hi
        grant.evaluate_lo = max(lo, free_lo)
        grant.evaluate_hi = max(hi + 1, free_hi) + 5

    def process_grant(self, grant, pending_accesses):
        epoch = self.epochs[grant.epoch]
        event = grant.event
        self.port_lo = grant.handshake_lo
        self.port_hi = grant.handshake_hi
        for reset in self.core_resets:
            if event.cycle < reset.start <= grant.evaluate_hi:
                self.fail("grant %d at cycle %d is evaluated across the core reset at %d"
                          % (grant.index, event.cycle, reset.start))
        if grant.sync:
            grant.fate = "sync"
            epoch.synced = True
            self.synced.change(event.cycle, event.cycle + 4, set_to(True))
            return

        grant.stream_offset = epoch.stream_words
        epoch.stream_words += event.length
        epoch.queue.append(grant)
        epoch.handshakes.append((grant.handshake_lo, grant.handshake_hi, event.length))
        self.queued.change(grant.handshake_lo, grant.handshake_hi + 1, add(1))
        self.queued.change(grant.evaluate_lo, grant.evaluate_hi + 1, add(-1))

        if not epoch.synced:
            self.drop(grant, "unsynced", [("unsynced", grant.evaluate_lo + 2, False)])
            return
        syncs_near = [valid for valid, _ in epoch.syncs
                      if grant.evaluate_lo - 1 <= valid <= grant.evaluate_hi + 1]
        if not syncs_near:
            self.check_lead_margin(grant, epoch)

        # A sync near the evaluation is judged for every cycle that the evaluation may take,
        # and the outcome must be the same for all of them.
        cycles = range(grant.evaluate_lo, grant.evaluate_hi + 1)
        outcomes = [self.judge(grant, epoch, cycle) for cycle in cycles]
        fates = sorted({fate for fate, _, _ in outcomes})
        if len(fates) > 1:
            self.fail("grant %d is %s depending on its evaluation cycle" % (grant.index, " or ".join(fates)))
        starts = sorted({cycle for _, cycle, _ in outcomes})
        if fates[0] == "armed":
            if len(starts) > 1:
                self.fail("grant %d starts in cycle %d to %d depending on its evaluation cycle"
                          % (grant.index, starts[0], starts[-1]))
            self.arm(grant, epoch, starts[0], pending_accesses)
        else:
            self.drop(grant, fates[0], outcomes)

    def check_lead_margin(self, grant, epoch):
        event = grant.event
        early = self.time_at(epoch, grant.evaluate_lo)
        if early is None:
            self.fail("grant %d is evaluated before the time counter is set" % grant.index)
        distance_early = time_distance(event.start, early)
        distance_late = distance_early - (grant.evaluate_hi - grant.evaluate_lo)
        if distance_late < -(TIME_MODULUS // 2):
            self.fail("grant %d is evaluated across the half-wrap of its distance" % grant.index)
        if distance_late < LEAD_CYCLES + GRANT_MARGIN and distance_early >= LEAD_CYCLES - GRANT_MARGIN:
            self.fail("grant %d (start %05x) is within %d cycles of the lead bound, distance %d to %d"
                      % (grant.index, event.start, GRANT_MARGIN, distance_late, distance_early))

    def judge(self, grant, epoch, evaluation):
        """Return the fate of a grant evaluated in the given cycle, the cycle of its drop or
        start, and whether it was armed before."""
        counter = self.time_at(epoch, evaluation + 1)
        if counter is None:
            self.fail("grant %d is evaluated before the time counter is set" % grant.index)
        lead = time_distance(grant.event.start, counter)
        if lead < LEAD_CYCLES:
            return "late", evaluation + 2, False

        # Rule 3 compares the start on the current count with the last cycle of the burst in
        # the sequencer. A grant that passes rule 2 starts after any burst that has left.
        burst = epoch.last_burst
        if burst is not None and burst.start_cycle + burst.cycles >= evaluation + 2:
            gap = evaluation + 1 + lead - (burst.start_cycle + burst.cycles)
            if -GRANT_MARGIN < gap < GRANT_MARGIN and gap not in (0, -1):
                self.fail("grant %d starts %d cycles from the end of the burst of grant %d"
                          % (grant.index, gap, burst.index))
            if gap < 0:
                return "overlap", evaluation + 2, False
        return self.follow_armed(grant, epoch, evaluation)

    def follow_armed(self, grant, epoch, evaluation):
        """Judge the armed grant again in every cycle from the third after its evaluation, as
        syncs move the counter under it."""
        burst = epoch.last_burst
        last = None if burst is None else burst.start_cycle + burst.cycles
        cycle = evaluation + 3
        while True:
            lead = time_distance(grant.event.start, self.time_at(epoch, cycle))
            if lead < 0:
                return "late", cycle, True
            if lead == 0:
                if cycle < evaluation + WIDTH_READY_CYCLES:
                    return "late", cycle, True
                if last is not None and last > cycle:
                    return "overlap", cycle, True
                return "armed", cycle, True
            following = self.next_sync(epoch, cycle)
            cycle = cycle + lead if following is None else min(cycle + lead, following)

    def drop(self, grant, fate, outcomes):
        grant.fate = fate
        judged = [cycle for _, cycle, armed in outcomes if not armed]
        armed = [cycle for _, cycle, armed in outcomes if armed]
        lo = hi = None
        if judged:
            lo = grant.evaluate_lo
            hi = grant.evaluate_hi
        if armed:
            lo = min(armed) if lo is None else min(lo, min(armed))
            hi = max(armed) if hi is None else max(hi, max(armed))
        grant.drop_lo = lo
        grant.drop_hi = hi
        grant.free_lo = lo + 1
        grant.free_hi = hi + 1
        counter = self.counters["drop_" + fate].change(lo, hi + 1, add(1))
        if not armed:
            return

        # An armed grant that is dropped leaves its claim on a pending commit to the next
        # grant armed, so the commit is left untaken here.
        grant.armed_drop = True if not judged else None
        raised = grant.evaluate_hi + 1 if not judged else hi + 1
        grant.changes += [
            counter,
            self.armed.change(grant.evaluate_lo, raised, set_to(True)),
            self.armed.change(min(armed), max(armed) + 1, set_to(False)),
        ]

    def arm(self, grant, epoch, start, pending_accesses):
        for access in pending_accesses:
            if access.window.perform_lo > grant.evaluate_hi + 1:
                break
            if access.event.kind == "CFGW" and access.event.address == REG_COMMIT:
                self.fail("the commit at cycle %d may meet the arming of grant %d"
                          % (access.event.cycle, grant.index))
        for lo, hi in self.commit_windows:
            if lo <= grant.evaluate_hi + 1 and hi >= grant.evaluate_lo - 1:
                self.fail("a commit window %d-%d meets the arming of grant %d" % (lo, hi, grant.index))
        grant.fate = "armed"
        grant.start_cycle = start
        if self.untaken_commit is not None:
            grant.settings = self.untaken_commit
            grant.took_commit = True
            self.untaken_commit = None
            grant.changes.append(self.pending.change(grant.start_cycle, grant.start_cycle + PENDING_CLEAR_CYCLES,
                                                     set_to(False)))
        else:
            grant.settings = epoch.settings
        epoch.settings = grant.settings
        grant.cycles = burst_cycles(grant.settings, grant.event.length, self.lanes)
        epoch.last_burst = grant
        grant.free_lo = grant.free_hi = grant.start_cycle + 1
        start = grant.start_cycle
        end = start + grant.cycles
        self.armed.change(grant.evaluate_lo, grant.evaluate_hi + 1, set_to(True))
        grant.changes += [
            self.armed.change(start, start + 2, set_to(False)),
            self.counters["bursts"].change(start, start + PENDING_CLEAR_CYCLES, add(1)),
            self.active.change(start - 1, start + 14, add(1)),
            self.active.change(end - 1, end + START_LATENCY + PENDING_CLEAR_CYCLES, add(-1)),
        ]

    # RESETS

    def process_reset(self, reset, grant_index):
        if reset.domain == "core":
            epoch = self.epochs[-1]
            index = grant_index
            while index < len(self.grants) and self.grants[index].event.cycle < reset.start:
                grant = self.grants[index]
                self.grant_windows(grant)
                if grant.handshake_hi >= reset.start:
                    self.fail("grant %d still waits at the port at the core reset" % grant.index)
                self.port_lo = grant.handshake_lo
                self.port_hi = grant.handshake_hi
                grant.fate = "cleared"
                if not grant.sync:
                    grant.stream_offset = epoch.stream_words
                    epoch.stream_words += grant.event.length
                    epoch.queue.append(grant)
                    epoch.handshakes.append((grant.handshake_lo, grant.handshake_hi, grant.event.length))
                    grant.free_lo = grant.free_hi = reset.start
                    self.queued.change(grant.handshake_lo, grant.handshake_hi + 1, add(1))
                index += 1
            for grant in epoch.queue:
                if grant.fate == "armed":
                    leaves = grant.start_cycle
                elif grant.armed_drop is not False:
                    if grant.drop_lo < reset.start <= grant.drop_hi:
                        self.fail("grant %d may be dropped across the core reset at %d"
                                  % (grant.index, reset.start))
                    leaves = grant.drop_lo
                else:
                    continue
                if leaves >= reset.start:
                    grant.fate = "cleared"
                for timeline, change in grant.changes:
                    if change[1] >= reset.start:
                        timeline.changes.remove(change)
            lo = reset.start
            hi = reset.end + RESET_RELEASE
            for timeline in [self.pending, self.synced, self.armed, *self.counters.values()]:
                timeline.change(lo, hi, set_to(timeline.initial))
            self.queued.change(lo, hi, set_to(0))
            self.active.change(lo, hi, set_to(0))
            self.shadow = dict(RESET_SHADOW)
            self.untaken_commit = None
            number = len(self.epochs)
            self.epochs.append(Epoch(number, reset.end + RESET_RELEASE, self.epoch_syncs(number)))
        else:
            index = grant_index
        self.link.change(reset.start, reset.end + 30, set_to(False))
        self.link.change(reset.end, reset.link_up, set_to(True))
        return index

    # REGISTER ACCESSES

    def process_access(self, result):
        event = result.event
        window = result.window
        address = event.address
        domain = register_domain(address)
        write = event.kind == "CFGW"
        if domain is None:
            result.err = 1
            result.data = 0
            return
        if domain == "config":
            if write:
                result.err = 1
                result.data = 0
            elif address == REG_ID:
                result.data = ID_VALUE
            else:
                result.resolve = ("link",)
            return
        if window.state == "ambiguous":
            self.fail("the access at cycle %d to %03x meets a reset in an open window"
                      % (event.cycle, address))
        if window.state in ("core_pending", "core_down"):
            result.err = 1
            result.data = 0
            if window.state == "core_pending" and write and is_memory(address):
                value = event.data & register_mask(address)
                history = self.memory.get(address, [])
                if not history or history[-1][2] != value:
                    self.memory.setdefault(address, []).append((window.perform_lo, window.perform_hi, None))
            return
        lo = window.perform_lo
        hi = window.perform_hi
        interrupted = window.state == "config_interrupted"
        if not write:
            if is_shadow(address):
                result.data = self.shadow[address]
            elif is_memory(address):
                history = self.memory.get(address)
                if not history or history[-1][2] is None:
                    result.data = None
                else:
                    result.data = history[-1][2]
            else:
                result.resolve = ("register", address)
            return
        result.data = event.data
        if address in READ_ONLY_CORE:
            result.err = 1
            return
        if address == REG_COMMIT:
            pending = self.pending.value(lo, hi)
            if pending is None:
                self.fail("the commit at cycle %d meets a change of the pending flag" % event.cycle)
            if not pending:
                if interrupted:
                    self.fail("the commit at cycle %d may or may not be performed" % event.cycle)
                if None in self.shadow.values():
                    self.fail("the commit at cycle %d takes a shadow register of unknown value" % event.cycle)
                self.pending.change(lo, hi, set_to(True))
                self.untaken_commit = settings_from_shadow(self.shadow)
                self.commit_windows.append((lo, hi))
            return
        if is_shadow(address):
            pending = self.pending.value(lo, hi)
            if pending is None:
                self.fail("the shadow write at cycle %d meets a change of the pending flag" % event.cycle)
            value = event.data & register_mask(address)
            if pending:
                result.err = 1
            elif interrupted and self.shadow[address] != value:
                self.shadow[address] = None
            else:
                self.shadow[address] = value
            return
        value = event.data & register_mask(address)
        history = self.memory.get(address, [])
        if interrupted and (not history or history[-1][2] != value):
            value = None
        self.memory.setdefault(address, []).append((lo, hi, value))

    def resolve_read(self, result):
        if result.resolve is None:
            return
        lo = result.window.perform_lo
        hi = result.window.done_hi
        if result.resolve[0] == "link":
            value = self.link.value(result.window.issue_lo, hi)
            result.data = None if value is None else int(value)
            return
        address = result.resolve[1]
        if address == REG_TIME:
            result.data = None
        elif address == REG_COMMIT:
            value = self.pending.value(lo, hi)
            result.data = None if value is None else int(value)
        elif address in COUNTER_REGISTERS:
            value = self.counters[COUNTER_REGISTERS[address]].value(lo, hi)
            result.data = None if value is None else value % COUNTER_MODULUS
        elif address == REG_STATUS:
            fields = [self.pending.value(lo, hi), self.synced.value(lo, hi),
                      self.active.value(lo, hi), self.armed.value(lo, hi), self.queued.value(lo, hi)]
            if None in fields:
                result.data = None
            else:
                pending, synced, active, armed, queued = fields
                result.data = (int(pending) | int(synced) << 1 | int(active) << 2
                               | int(armed) << 3 | queued << 4)

    # PAYLOAD

    def beat_times(self):
        times = []
        released = []
        for event in self.events:
            if event.kind == "BEATS":
                released += [event.cycle] * event.count
        if len(released) > len(self.payload):
            self.fail("BEATS events release %d beats, payload holds %d" % (len(released), len(self.payload)))
        previous = -1
        for release in released:
            previous = max(release, previous + 1)
            times.append(previous)
        for reset in self.core_resets:
            for index, time in enumerate(times):
                if released[index] < reset.start <= time + QUIET_CYCLES:
                    self.fail("beat %d is not accepted well before the core reset at %d" % (index, reset.start))
        return times

    def epoch_streams(self, times):
        streams = [[] for _ in range(len(self.core_resets) + 1)]
        for index, time in enumerate(times):
            streams[self.epoch_at(time)].append(index)
        return streams

    def payload_words(self, grant, stream, times):
        """Return the burst's payload words with their completion cycles (None if never)."""
        words = []
        for index in range(grant.event.length):
            position = grant.stream_offset + index
            beats = stream[4 * position:4 * position + 4]
            if len(beats) < 4:
                words.append((None, 0))
                continue
            value = 0
            for q, beat in enumerate(beats):
                value |= (self.payload[beat] & 0xFFFF) << (16 * q)
            words.append((times[beats[-1]], value))
        return words

    def word_due_cycle(self, grant, position):
        return grant.start_cycle + START_LATENCY + (16 * position) // (self.lanes // 2)

    def last_payload_due(self, grant):
        layout = burst_layout(grant.settings, grant.event.length)
        position = max(index for index, (kind, _) in enumerate(layout) if kind == "payload")
        return self.word_due_cycle(grant, position)

    def behind_burst(self, grant, burst):
        """Return the latest cycle of the last payload read of the burst that a dropped grant's
        words wait behind, or None if the grant was dropped after that read."""
        if burst is None:
            return None
        due = self.last_payload_due(burst)
        cut = self.truncation(burst)
        if cut is not None and cut <= due - 8:
            return None
        if grant.drop_lo > due - 8:
            return None
        if grant.drop_hi + 1 >= due - 20:
            self.fail("grant %d is dropped within the last payload read of grant %d"
                      % (grant.index, burst.index))
        return due - 8

    def check_fifo(self, streams, times, free_cycles):
        for epoch_index, stream in enumerate(streams):
            freed = sorted(free_cycles.get(epoch_index, []))
            pointer = 0
            for count, beat in enumerate(stream):
                time = times[beat]
                while pointer < len(freed) and freed[pointer] <= time:
                    pointer += 1
                if count + 1 - 4 * pointer > FIFO_BEATS - 8:
                    self.fail("the payload FIFO may fill at cycle %d" % time)

    # MEMORIES AND FREQUENCY

    def memory_value(self, address, lo, hi, grant):
        history = self.memory.get(address, [])
        value = None
        for write_lo, write_hi, write_value in history:
            if write_hi < lo:
                value = write_value
            elif write_lo <= hi:
                self.fail("a write to %03x meets the reads of grant %d" % (address, grant.index))
        if value is None:
            self.fail("grant %d reads %03x, which holds no known word" % (grant.index, address))
        return value

    def frequency_at(self, epoch, cycle):
        word = 0
        for event in self.frequency_events:
            if epoch.start <= event.cycle <= cycle - FREQUENCY_LATENCY:
                word = event.word
        return word

    def truncation(self, grant):
        for reset in self.core_resets:
            if reset.start > grant.start_cycle:
                return reset.start
        return None

    # RUN

    def run(self):
        self.check_quiet()
        times = self.beat_times()
        streams = self.epoch_streams(times)
        for index, stream in enumerate(streams):
            self.word_times[index] = [times[beat] for beat in stream[3::4]]
        results = [AccessResult(event, window) for event, window in zip(self.access_events, self.windows)]
        grant_index = 0
        access_index = 0
        reset_events = sorted(self.resets, key=lambda reset: reset.start)
        reset_index = 0

        # Grants and accesses are taken in order of their earliest cycle, so every arm sees the
        # commits before it and every shadow write sees the pending flag it meets.
        while True:
            grant = None
            if grant_index < len(self.grants):
                grant = self.grants[grant_index]
                if grant.fate == "cleared":
                    grant_index += 1
                    continue
                self.grant_windows(grant)
            access = results[access_index] if access_index < len(results) else None
            reset = reset_events[reset_index] if reset_index < len(reset_events) else None
            if grant is None and access is None and reset is None:
                break
            keys = []
            if grant is not None:
                keys.append(grant.evaluate_lo if not grant.sync else grant.event.cycle)
            if access is not None:
                keys.append(access.window.perform_lo)
            if reset is not None and reset.start <= min(keys, default=reset.start):
                grant_index = self.process_reset(reset, grant_index)
                reset_index += 1
                continue
            if grant is not None and (access is None or keys[0] <= access.window.perform_hi):
                self.process_grant(grant, results[access_index:])
                grant_index += 1
            else:
                self.process_access(access)
                access_index += 1

        free_cycles = {}
        bursts = []
        last_burst = {}
        for grant in self.grants:
            if grant.sync or grant.fate in ("", "cleared"):
                continue
            epoch = self.epochs[grant.epoch]
            stream = streams[grant.epoch]
            words = self.payload_words(grant, stream, times)
            if grant.fate != "armed":
                behind = self.behind_burst(grant, last_burst.get(grant.epoch))
                for complete, _ in words:
                    if complete is None:
                        continue
                    if behind is None:
                        free = max(complete, grant.drop_hi) + 8
                    else:
                        free = max(complete + 8, behind)
                    free_cycles.setdefault(grant.epoch, []).append(free)
                continue
            bursts.append(self.build_burst(grant, epoch, words, free_cycles))
            last_burst[grant.epoch] = grant
        self.check_fifo(streams, times, free_cycles)
        for result in results:
            self.resolve_read(result)
            if result.data is None and not result.event.loose:
                self.fail("the read at cycle %d of %03x has no determined value"
                          % (result.event.cycle, result.event.address))
        last = max([b.first_cycle + len(b.lines) for b in bursts] + [w.done_hi for w in self.windows] + [0])
        return SimulationResult(results, self.grants, bursts, last)

    def build_burst(self, grant, epoch, payload_words, free_cycles):
        settings = grant.settings
        start = grant.start_cycle
        cycles = grant.cycles
        cut = self.truncation(grant)
        read_lo = start - 8
        read_hi = start + START_LATENCY + cycles if cut is None else cut
        words = []
        underruns = 0
        for position, (kind, index) in enumerate(burst_layout(settings, grant.event.length)):
            if kind == "pattern":
                x = self.memory_value(PATTERN_X_BASE + index, read_lo, read_hi, grant)
                y = self.memory_value(PATTERN_Y_BASE + index, read_lo, read_hi, grant)
                words.append(("pattern", x, y))
                continue
            complete, value = payload_words[index]
            due = self.word_due_cycle(grant, position)
            if cut is not None and due - 8 >= cut:
                words.append(("payload", 0, None))
                continue
            if complete is not None and complete <= due - 20 - PAYLOAD_MARGIN - 1:
                words.append(("payload", value, None))
                free_cycles.setdefault(grant.epoch, []).append(due - 8)
            elif complete is None or complete >= due - 8 + PAYLOAD_MARGIN + 1:
                words.append(("payload", 0, None))
                underruns += 1
                self.counters["underrun"].change(due - 20 - PAYLOAD_MARGIN, due - 8 + PAYLOAD_MARGIN, add(1))
                if complete is not None:
                    free_cycles.setdefault(grant.epoch, []).append(complete + 8)
            else:
                self.fail("payload word %d of grant %d completes at cycle %d, due at %d"
                          % (index, grant.index, complete, due))
        ramp = {address: self.memory_value(RAMP_BASE + address, read_lo, read_hi, grant)
                for address in ramp_addresses(settings)}
        first = start + START_LATENCY
        frequencies = [(self.frequency_at(epoch, first + b) + settings.freq_trim) % PHASE_MODULUS
                       for b in range(cycles)]
        samples = burst_samples(settings, words, ramp, frequencies, self.lanes)
        # The DAC register clears at the edge that ends the cycle of the core reset, so that
        # cycle still carries its burst word.
        shown = cycles if cut is None else max(0, min(cycles, cut - first + 1))
        grant.burst_cycles_shown = shown
        lines = [dac_hex(rails) for rails in samples[:shown]]
        return BurstResult(grant, first, lines, underruns)


def simulate(events, payload, lanes=8):
    return Simulation(events, payload, lanes).run()


# FILE FORMATS

def format_stim_line(event, result=None):
    kind = event.kind
    if kind == "GRANT":
        return "GRANT %d %05x %d" % (event.cycle, event.start % TIME_MODULUS, event.length)
    if kind == "BEATS":
        return "BEATS %d %d" % (event.cycle, event.count)
    if kind == "FREQ":
        return "FREQ %d %06x" % (event.cycle, event.word % PHASE_MODULUS)
    if kind in ("CFGW", "CFGR"):
        if kind == "CFGW":
            data = "%08x" % (event.data & 0xFFFFFFFF)
        else:
            data = "x" if result.data is None else "%08x" % result.data
        return "%s %d %03x %s %d" % (kind, event.cycle, event.address, data, result.err)
    if kind in ("CORE_RESET", "CFG_RESET"):
        return "%s %d %d" % (kind, event.cycle, event.picoseconds)
    if kind == "END":
        return "END %d" % event.cycle
    raise ValueError(kind)


def parse_stim(text):
    events = []
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        cycle = int(fields[1])
        if kind == "GRANT":
            events.append(Event(kind, cycle, start=int(fields[2], 16), length=int(fields[3])))
        elif kind == "BEATS":
            events.append(Event(kind, cycle, count=int(fields[2])))
        elif kind == "FREQ":
            events.append(Event(kind, cycle, word=int(fields[2], 16)))
        elif kind in ("CFGW", "CFGR"):
            data = 0 if fields[3] == "x" else int(fields[3], 16)
            events.append(Event(kind, cycle, address=int(fields[2], 16), data=data, loose=fields[3] == "x"))
        elif kind in ("CORE_RESET", "CFG_RESET"):
            events.append(Event(kind, cycle, picoseconds=int(fields[2])))
        elif kind == "END":
            events.append(Event(kind, cycle))
        else:
            raise ValueError("unknown event %r" % line)
    return events


def format_expect(bursts):
    lines = []
    for burst in bursts:
        if not burst.lines:
            continue
        lines.append("BURST %d %d" % (burst.first_cycle, len(burst.lines)))
        lines += burst.lines
    return "\n".join(lines) + ("\n" if lines else "")
