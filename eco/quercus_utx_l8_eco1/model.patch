diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -37,6 +37,7 @@
         self.syncs = []
         self.grant_plans = []
         self.shadow = dict(model.RESET_SHADOW)
+        self.result_checks = []
 
     def add(self, event):
         self.events.append(event)
@@ -86,12 +87,20 @@
         windows = self.windows()
         return windows[-1].done_hi + 1 if windows else FIRST_ACCESS
 
-    def write(self, address, data, cycle=None):
+    def write(self, address, data, cycle=None, loose=False):
         if cycle is None:
             cycle = self.cfg_free()
-        self.add(Event("CFGW", cycle, address=address, data=data))
+        self.add(Event("CFGW", cycle, address=address, data=data, loose=loose))
         if model.is_shadow(address):
-            self.shadow[address] = data & model.register_mask(address)
+            value = data & model.register_mask(address)
+            self.shadow[address] = None if loose and self.shadow[address] != value else value
+        return cycle
+
+    def refused_write(self, address, data, cycle=None):
+        held = self.shadow.get(address)
+        cycle = self.write(address, data, cycle)
+        if model.is_shadow(address):
+            self.shadow[address] = held
         return cycle
 
     def read(self, address, cycle=None, loose=False):
@@ -160,6 +169,8 @@
         end = max(result.last_cycle, last_event) + 64
         self.result = result
         self.end = end
+        for check in self.result_checks:
+            check(self)
         self.seconds = time.time() - started
         return result
 
@@ -1250,6 +1261,191 @@
     return case
 
 
+# RAIL INVERSION
+
+RAILS = ("XI", "XQ", "YI", "YQ")
+
+
+def build_invert(lanes):
+    case = Case("invert", 110, lanes)
+    # A pilot period of 129 sets its bit 7 and gives each burst of the chain one pilot word.
+    defaults = Settings()
+    base = Settings(preamble_words=4, ramp_words=1, pilot_period=0x81, nco_preset=0x100000)
+    case.sync(40, 0x30000)
+    case.freq(60, 0x0015A3)
+    case.program(defaults)
+    case.program(base, pilots=1)
+
+    # Register map
+    # The neighbours 0x016 and 0x01F stay unmapped, and the unused bits of DAC_INVERT read 0.
+    case.read(model.REG_DAC_INVERT)
+    for address in (0x016, 0x01F):
+        case.read(address)
+        case.write(address, 0xFFFFFFFF)
+    case.read(model.REG_DAC_INVERT)
+    case.write(model.REG_DAC_INVERT, 0xFFFFFFF1)
+    case.read(model.REG_DAC_INVERT)
+
+    # Each rail alone, then all four
+    length = 60
+    span = case.cycles(base, length)
+    current = base
+    start = None
+    for mask in (0x1, 0x2, 0x4, 0x8, 0xF):
+        current = replace(current, dac_invert=mask)
+        case.commit(current, None if start is None else start + 20)
+        present = case.cfg_free() + 10
+        start = present + 200 if start is None else max(present + 100, start + span + 50)
+        case.beats(present, 4 * length)
+        case.grant(present, start, length, settings=current)
+
+    # Commit after the grant is armed
+    # Burst Q is armed before the commit and starts while it is pending, so it keeps the old
+    # setting. Burst R, armed after the commit, joins Q with the new one and opens the chain,
+    # and a shadow write before R starts is refused.
+    chain_length = 130
+    present = max(case.cfg_free(), start + 20)
+    q_start = max(present + 500, start + span + 50)
+    case.beats(present, 4 * length)
+    case.grant(present, q_start, length, settings=current)
+    committed = replace(current, dac_invert=0x6)
+    case.commit(committed, present + 20)
+    r_present = max(case.cfg_free(), q_start + 20)
+    r_start = q_start + span
+    case.beats(r_present, 4 * (chain_length - 1))
+    case.grant(r_present, r_start, chain_length - 1, settings=committed)
+    case.refused_write(model.REG_DAC_INVERT, 0x0)
+    current = committed
+    start = r_start
+    previous_span = case.cycles(current, chain_length - 1)
+
+    # Joined bursts that change the setting
+    # Each burst of the chain joins the one before it and applies a commit that changes the
+    # setting. A loose write offers the opposite of the setting that the starting burst applies
+    # as its pending flag clears, and whether refused or taken it must not reach that burst.
+    # The offsets and the lengths, 7 words apart modulo 9, spread the cycle in which the core
+    # performs the write from n_S + 2 to n_S + 12, across the clear of pending at n_S + 5 and
+    # the load of the active bits at n_S + 10.
+    masks = (0x5, 0xA, 0x3, 0xC, 0x9, 0x0, 0xE, 0x7, 0xB, 0xD, 0x8, 0x4,
+             0x1, 0x6, 0xF, 0x2, 0x9, 0x3, 0xC, 0x5, 0xA, 0x0, 0x7, 0xE)
+    chain_offsets = (-8, -6, -4)
+    for index, mask in enumerate(masks):
+        loose_cycle = start + chain_offsets[index % len(chain_offsets)]
+        if case.cfg_free() > loose_cycle:
+            raise CaseError("invert: the accesses of join %d run into its loose write" % index)
+        case.write(model.REG_DAC_INVERT, current.dac_invert ^ 0xF, loose_cycle, loose=True)
+
+        # The write just after the pending flag has cleared is kept for the next commit.
+        case.write(model.REG_DAC_INVERT, mask, start + model.PENDING_CLEAR_CYCLES)
+        case.write(model.REG_COMMIT, 1)
+        following = replace(current, dac_invert=mask)
+        present = case.cfg_free() + 5
+        next_length = chain_length + (7 * index) % 9
+        next_start = start + previous_span
+        case.beats(present, 4 * next_length)
+        case.grant(present, next_start, next_length, settings=following)
+
+        # A write while the commit is pending is refused and leaves the shadow register.
+        case.refused_write(model.REG_DAC_INVERT, mask ^ 0xF)
+        case.read(model.REG_DAC_INVERT)
+        current = following
+        start = next_start
+        previous_span = case.cycles(current, next_length)
+    chain_end = start + previous_span
+
+    # Configuration reset in an inverted burst
+    # The core keeps both copies of the setting, so the burst runs on, the read issued as the
+    # reset ends returns the shadow value, and shadow writes without a commit change no burst.
+    present = case.cfg_free() + 10
+    c_start = max(present + 300, chain_end + 50)
+    case.beats(present, 4 * length)
+    case.grant(present, c_start, length, settings=current)
+    reset = case.cfg_reset(max(case.cfg_free() + 10, c_start + 100), SHORT_RESET_PS)
+    case.read(model.REG_DAC_INVERT, reset.release)
+    case.write(model.REG_DAC_INVERT, 0x2)
+    case.write(model.REG_PILOT_PERIOD, 0x14)
+    case.read(model.REG_DAC_INVERT)
+    present = max(case.cfg_free(), c_start + 20)
+    d_start = max(present + 300, c_start + span + 50)
+    case.beats(present, 4 * length)
+    case.grant(present, d_start, length, settings=current)
+
+    # Core reset in an inverted burst
+    # The reset clears the active and the shadow setting. The burst at reset settings shows the
+    # active one, and the commit of the other settings alone the shadow one.
+    current = replace(current, dac_invert=0xF)
+    case.commit(current, max(case.cfg_free(), d_start + 20))
+    present = case.cfg_free() + 10
+    e_start = max(present + 300, d_start + span + 50)
+    case.beats(present, 4 * length)
+    case.grant(present, e_start, length, settings=current)
+    case.write(model.REG_DAC_INVERT, 0x9, e_start + 20)
+    first = case.core_reset(e_start + 150, LONG_RESET_PS)
+    case.write(model.REG_DAC_INVERT, 0x3, first.release)
+    invert_reset_reads(case, first.link_up + 10)
+    present = case.cfg_free() + 20
+    case.sync(present, 0x40000)
+    f_start = present + 300
+    f_span = case.cycles(defaults, length)
+    case.beats(present + 10, 4 * length)
+    case.grant(present + 10, f_start, length, settings=defaults)
+    case.commit(base, max(case.cfg_free(), f_start + 20))
+    present = case.cfg_free() + 10
+    g_start = max(present + 300, f_start + f_span + 50)
+    case.beats(present, 4 * length)
+    case.grant(present, g_start, length, settings=base)
+
+    # Core reset as the setting is staged
+    # The reset comes 7 cycles into a burst that applies an inverting commit, after the shadow
+    # value has been staged and before the DAC register takes it, so the staged copy clears too.
+    staged = replace(base, dac_invert=0xB)
+    case.commit(staged, max(case.cfg_free(), g_start + 20))
+    present = case.cfg_free() + 10
+    h_start = max(present + 300, g_start + span + 50)
+    case.beats(present, 4 * length)
+    case.grant(present, h_start, length, settings=staged)
+    second = case.core_reset(h_start + 7, SHORT_RESET_PS)
+    case.write(model.REG_DAC_INVERT, 0x3, second.release)
+    invert_reset_reads(case, second.link_up + 10)
+    present = case.cfg_free() + 20
+    case.sync(present, 0x50000)
+    i_start = present + 300
+    case.beats(present + 10, 4 * length)
+    case.grant(present + 10, i_start, length, settings=defaults)
+
+    finish = i_start + f_span + 40
+    for address in (model.REG_DAC_INVERT, model.REG_BURSTS, model.REG_UNDERRUN, model.REG_COMMIT):
+        case.read(address, finish if address == model.REG_DAC_INVERT else None)
+    case.result_checks.append(check_inverted_extremes)
+    return case
+
+
+def invert_reset_reads(case, cycle):
+    case.read(model.REG_LINK, cycle)
+    for address in (model.REG_COMMIT, model.REG_DAC_INVERT, model.REG_TX_GAIN):
+        case.read(address)
+
+
+def check_inverted_extremes(case):
+    """Require that every rail sends the codes 127 and -128 while it is inverted, that is from
+    burst codes of -128 and 127."""
+    reached = set()
+    digits = 2 * case.lanes
+    for burst in case.result.bursts:
+        mask = burst.grant.settings.dac_invert
+        for line in burst.lines:
+            for rail in range(4):
+                if not (mask >> rail) & 1:
+                    continue
+                field = line[rail * digits:(rail + 1) * digits]
+                codes = {model.signed(int(field[2 * k:2 * k + 2], 16), 8) for k in range(case.lanes)}
+                reached |= {(rail, code) for code in codes & {127, -128}}
+    for rail, name in enumerate(RAILS):
+        for code in (127, -128):
+            if (rail, code) not in reached:
+                raise CaseError("invert: rail %s never sends %d while inverted" % (name, code))
+
+
 BUILDERS = {
     "workload": build_workload,
     "config": build_config,
@@ -1264,22 +1460,29 @@
     "owed_words": build_owed_words,
 }
 
+# Runs of the functional ECO, generated only by name, so that the default set stays the
+# release's.
+ECO_BUILDERS = {
+    "invert": build_invert,
+}
+
 
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench's cases from the reference model.")
     parser.add_argument("--lanes", type=int, choices=(6, 8), default=6, help="sample lanes per polarization")
     parser.add_argument("--out", default=CASES, help="case folder, one subfolder per run")
-    parser.add_argument("names", nargs="*", metavar="RUN", help="runs to generate, all by default")
+    parser.add_argument("names", nargs="*", metavar="RUN", help="runs to generate, the release's by default")
     arguments = parser.parse_args()
+    builders = {**BUILDERS, **ECO_BUILDERS}
     for name in arguments.names:
-        if name not in BUILDERS:
-            parser.error("no run named %s, choose from %s" % (name, ", ".join(BUILDERS)))
+        if name not in builders:
+            parser.error("no run named %s, choose from %s" % (name, ", ".join(builders)))
 
     started = time.time()
     failed = False
     for name in arguments.names or BUILDERS:
         try:
-            case = BUILDERS[name](arguments.lanes)
+            case = builders[name](arguments.lanes)
             case.finish()
         except CaseError as error:
             print("FAIL %s" % error)
diff -ru a/model/quercus_utx_model.py b/model/quercus_utx_model.py
--- a/model/quercus_utx_model.py
+++ b/model/quercus_utx_model.py
@@ -91,6 +91,7 @@
     freq_trim: int = 0
     nco_preset: int = 0
     coefficients: tuple = DEFAULT_COEFFICIENTS
+    dac_invert: int = 0
 
 
 ID_VALUE = 0x51555458
@@ -111,6 +112,7 @@
 REG_TX_GAIN = 0x013
 REG_FREQ_TRIM = 0x014
 REG_NCO_PRESET = 0x015
+REG_DAC_INVERT = 0x017
 REG_COEF0 = 0x020
 PATTERN_X_BASE = 0x100
 PATTERN_Y_BASE = 0x200
@@ -124,6 +126,12 @@
     REG_FREQ_TRIM: ("freq_trim", 24),
     REG_NCO_PRESET: ("nco_preset", 24),
 }
+# DAC_INVERT stays out of SETTING_REGISTERS, whose every register the config case reads, so
+# that the generator still writes the cases of the release unchanged.
+INVERT_REGISTERS = {
+    REG_DAC_INVERT: ("dac_invert", 4),
+}
+SHADOW_REGISTERS = {**SETTING_REGISTERS, **INVERT_REGISTERS}
 COUNTER_REGISTERS = {
     REG_DROP_LATE: "drop_late",
     REG_DROP_OVERLAP: "drop_overlap",
@@ -135,7 +143,7 @@
 
 
 def is_shadow(address):
-    return address in SETTING_REGISTERS or REG_COEF0 <= address < REG_COEF0 + 16
+    return address in SHADOW_REGISTERS or REG_COEF0 <= address < REG_COEF0 + 16
 
 
 def is_memory(address):
@@ -151,8 +159,8 @@
 
 
 def register_mask(address):
-    if address in SETTING_REGISTERS:
-        return (1 << SETTING_REGISTERS[address][1]) - 1
+    if address in SHADOW_REGISTERS:
+        return (1 << SHADOW_REGISTERS[address][1]) - 1
     if REG_COEF0 <= address < REG_COEF0 + 16:
         return 0x3FF
     if RAMP_BASE <= address < RAMP_BASE + 64:
@@ -162,7 +170,7 @@
 
 def shadow_from_settings(settings):
     shadow = {}
-    for address, (name, bits) in SETTING_REGISTERS.items():
+    for address, (name, bits) in SHADOW_REGISTERS.items():
         shadow[address] = getattr(settings, name) & ((1 << bits) - 1)
     for tap, value in enumerate(settings.coefficients):
         shadow[REG_COEF0 + tap] = value & 0x3FF
@@ -170,7 +178,7 @@
 
 
 def settings_from_shadow(shadow):
-    values = {name: shadow[address] for address, (name, bits) in SETTING_REGISTERS.items()}
+    values = {name: shadow[address] for address, (name, bits) in SHADOW_REGISTERS.items()}
     values["coefficients"] = tuple(signed(shadow[REG_COEF0 + tap], 10) for tap in range(16))
     return Settings(**values)
 
@@ -301,11 +309,17 @@
             product_i, product_q = rotate(rails[2][sample], rails[3][sample], cosine, sine)
             yi.append(dac_code(product_i))
             yq.append(dac_code(product_q))
-        output.append((xi, xq, yi, yq))
+        output.append(invert_rails((xi, xq, yi, yq), settings.dac_invert))
         accumulator = (accumulator + lanes * frequency) % PHASE_MODULUS
     return output
 
 
+def invert_rails(rails, mask):
+    # Bit r of the mask inverts rail r, in the order XI, XQ, YI, YQ. The ones' complement maps
+    # 127 to -128 and -128 to 127, so an inverted code never needs saturating.
+    return tuple([~code for code in rail] if (mask >> index) & 1 else rail for index, rail in enumerate(rails))
+
+
 def dac_hex(rails):
     digits = []
     for rail in rails:
@@ -934,9 +948,16 @@
             return
         if is_shadow(address):
             pending = self.pending.value(lo, hi)
-            if pending is None:
-                self.fail("the shadow write at cycle %d meets a change of the pending flag" % event.cycle)
             value = event.data & register_mask(address)
+            if pending is None:
+                if not event.loose:
+                    self.fail("the shadow write at cycle %d meets a change of the pending flag" % event.cycle)
+                # A loose write may be refused or taken, so only its error flag is left open and
+                # the register is unknown unless it already holds the value.
+                result.err = None
+                if self.shadow[address] != value:
+                    self.shadow[address] = None
+                return
             if pending:
                 result.err = 1
             elif interrupted and self.shadow[address] != value:
@@ -1221,7 +1242,8 @@
             data = "%08x" % (event.data & 0xFFFFFFFF)
         else:
             data = "x" if result.data is None else "%08x" % result.data
-        return "%s %d %03x %s %d" % (kind, event.cycle, event.address, data, result.err)
+        err = "x" if result.err is None else "%d" % result.err
+        return "%s %d %03x %s %s" % (kind, event.cycle, event.address, data, err)
     if kind in ("CORE_RESET", "CFG_RESET"):
         return "%s %d %d" % (kind, event.cycle, event.picoseconds)
     if kind == "END":
@@ -1245,7 +1267,8 @@
             events.append(Event(kind, cycle, word=int(fields[2], 16)))
         elif kind in ("CFGW", "CFGR"):
             data = 0 if fields[3] == "x" else int(fields[3], 16)
-            events.append(Event(kind, cycle, address=int(fields[2], 16), data=data, loose=fields[3] == "x"))
+            loose = fields[3] == "x" or fields[4] == "x"
+            events.append(Event(kind, cycle, address=int(fields[2], 16), data=data, loose=loose))
         elif kind in ("CORE_RESET", "CFG_RESET"):
             events.append(Event(kind, cycle, picoseconds=int(fields[2])))
         elif kind == "END":
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,5 @@
 import math
+from dataclasses import replace
 
 import pytest
 
@@ -553,3 +554,111 @@
 def test_grant_held_for_words_that_never_come_is_refused():
     with pytest.raises(model.AmbiguousCase, match="owed words that never arrive"):
         owed_case([(100 + 8 * k, 4095) for k in range(14)], 4 * 1000, 2000)
+
+
+# DAC RAIL INVERSION
+
+def test_rail_inversion():
+    rails = ([127, -128, 0, -1], [5, -6, 64, -65], [1, 2, 3, 4], [-4, -3, -2, -1])
+    inverted = model.invert_rails(rails, 0x5)
+    assert inverted[0] == [-128, 127, -1, 0]
+    assert inverted[1] == rails[1]
+    assert inverted[2] == [-2, -3, -4, -5]
+    assert inverted[3] == rails[3]
+    assert model.invert_rails(rails, 0x0) == rails
+    assert model.dac_hex(model.invert_rails(rails, 0xF)) == model.dac_hex(rails).translate(
+        str.maketrans("0123456789abcdef", "fedcba9876543210"))
+
+
+def test_invert_register_map():
+    assert model.is_shadow(model.REG_DAC_INVERT)
+    assert model.register_domain(model.REG_DAC_INVERT) == "core"
+    assert model.register_mask(model.REG_DAC_INVERT) == 0xF
+    assert model.RESET_SHADOW[model.REG_DAC_INVERT] == 0
+    assert model.register_domain(0x016) is None and model.register_domain(0x01F) is None
+    settings = Settings(tx_gain=90, dac_invert=0xA)
+    assert model.settings_from_shadow(model.shadow_from_settings(settings)) == settings
+    assert model.REG_DAC_INVERT not in model.SETTING_REGISTERS
+
+
+@pytest.mark.parametrize("lanes", [6, 8])
+@pytest.mark.parametrize("mask", [0x1, 0x2, 0x4, 0x8, 0xF])
+def test_inverted_burst(lanes, mask):
+    settings = Settings(preamble_words=0, ramp_words=0)
+    words = [("payload", 0x0123456789ABCDEF, None), ("payload", 0xFEDCBA9876543210, None)]
+    plain = model.burst_samples(settings, words, {}, [0x2000] * 12, lanes=lanes)
+    inverted = model.burst_samples(replace(settings, dac_invert=mask), words, {}, [0x2000] * 12, lanes=lanes)
+    for plain_rails, inverted_rails in zip(plain, inverted):
+        for rail in range(4):
+            if (mask >> rail) & 1:
+                assert inverted_rails[rail] == [-code - 1 for code in plain_rails[rail]]
+            else:
+                assert inverted_rails[rail] == plain_rails[rail]
+
+
+def joined_bursts(lanes, invert_events):
+    """Burst A (200 words) applies a commit without inversion, and burst B (10 words) joins it
+    and applies the commit of invert_events."""
+    a_counter = A_CYCLE - 43
+    a_cycles = model.burst_cycles(Settings(preamble_words=0, ramp_words=0), 200, lanes)
+    events = small_burst_setup() + invert_events + [
+        Event("GRANT", 40, start=0, length=0),
+        Event("BEATS", 50, count=4 * 210),
+        Event("GRANT", 1000, start=a_counter, length=200),
+        Event("GRANT", 2500, start=a_counter + a_cycles, length=10),
+        Event("CFGR", 4000, address=model.REG_DAC_INVERT),
+        Event("END", 5000),
+    ]
+    events.sort(key=lambda event: event.cycle)
+    return model.simulate(events, list(range(4 * 210)), lanes)
+
+
+@pytest.mark.parametrize("lanes", [6, 8])
+def test_joined_burst_keeps_its_setting(lanes):
+    commit = [Event("CFGW", A_CYCLE + 20, address=model.REG_DAC_INVERT, data=0xFFFFFFF9),
+              Event("CFGW", A_CYCLE + 20, address=model.REG_COMMIT, data=1)]
+    plain = joined_bursts(lanes, [])
+    inverted = joined_bursts(lanes, commit)
+    assert inverted.bursts[0].first_cycle + len(inverted.bursts[0].lines) == inverted.bursts[1].first_cycle
+    assert inverted.bursts[0].lines == plain.bursts[0].lines
+    assert inverted.bursts[1].grant.settings.dac_invert == 0x9
+    digits = 2 * lanes
+    for plain_line, inverted_line in zip(plain.bursts[1].lines, inverted.bursts[1].lines):
+        for rail in range(4):
+            field = slice(rail * digits, (rail + 1) * digits)
+            expected = plain_line[field]
+            if (0x9 >> rail) & 1:
+                expected = "%0*x" % (digits, ~int(expected, 16) & ((1 << (4 * digits)) - 1))
+            assert inverted_line[field] == expected
+    assert inverted.accesses[-1].data == 0x9
+
+
+def test_shadow_write_as_pending_clears():
+    # The write meets the 16 cycles in which the commit's pending flag clears, so only a loose
+    # write is accepted, its error flag stays open and the register is unknown until rewritten.
+    write = Event("CFGW", A_CYCLE - 5, address=model.REG_DAC_INVERT, data=0x3)
+    with pytest.raises(model.AmbiguousCase, match="change of the pending flag"):
+        joined_bursts(8, [write])
+    write.loose = True
+    with pytest.raises(model.AmbiguousCase, match="no determined value"):
+        joined_bursts(8, [write])
+    rewrite = Event("CFGW", A_CYCLE + 200, address=model.REG_DAC_INVERT, data=0x3)
+    result = joined_bursts(8, [write, rewrite])
+    loose = next(access for access in result.accesses if access.event is write)
+    assert loose.err is None
+    assert model.format_stim_line(write, loose).endswith(" x")
+    assert model.parse_stim(model.format_stim_line(write, loose))[0].loose
+    assert result.accesses[-1].data == 0x3
+    assert all(burst.grant.settings.dac_invert == 0 for burst in result.bursts)
+
+
+def test_core_reset_clears_the_shadow_setting():
+    events = [
+        Event("CFGW", 150, address=model.REG_DAC_INVERT, data=0xC),
+        Event("CFGR", 300, address=model.REG_DAC_INVERT),
+        Event("CORE_RESET", 500, picoseconds=3000),
+        Event("CFGR", 700, address=model.REG_DAC_INVERT),
+        Event("END", 1000),
+    ]
+    result = model.simulate(events, [], 8)
+    assert [access.data for access in result.accesses[1:]] == [0xC, 0]
