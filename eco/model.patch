diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-24 18:57:03.243075095 +0000
+++ b/model/README.rst	2026-12-24 19:31:12.799096358 +0000
@@ -21,7 +21,8 @@
 channel.py        training symbols, channel estimation, tap table, branch metrics, trellis, best
                   state, traceback, soft values, word packing, measurement
 tracking.py       user record fields and the loop update
-brx_model.py      register decoding, equalization of one burst, case loading and the dump command
+brx_model.py      register decoding, channel mask and channel choice, equalization of one burst, case
+                  loading and the dump command
 synthesis.py      training cores and the signal generator used for the cases
 directed.py       pi/4-QPSK bursts whose received symbols are chosen exactly, for the directed
                   bursts of the backpressure case
@@ -101,9 +102,28 @@
                                     estimator returns their taps
 near_ties_are_one_unit              the received symbols of the near-tie burst put the two codes
                                     of each tie at most one metric unit apart
+mask_register_writes                CHANNEL_MASK keeps bits 3 to 0, ignores a write while enabled or
+                                    of 0xF and sets write_ignored, survives rst_chn_n and rst_core_n,
+                                    and is cleared by rst_cfg_n
+channel_choice_skips_masked         a burst goes to the lowest-numbered channel in service with a
+                                    free buffer, and a fill takes two bursts a channel in service
+held_bursts_are_frozen              a burst that a masked channel holds changes no other burst's
+                                    soft values, and its record is updated only where its
+                                    measurement was taken before the mask
+mask_cases_hold_the_masked_channel  the held and cut bursts of the mask cases are the ones that the
+                                    channel choice puts in the channel that each step masks, and a
+                                    return step masks the channel that takes the burst after it
 case_files_are_current              every file in tests/cases equals a fresh generation
 =================================== ============================================================
 
+The model has no timing, so which bursts a masked channel holds is given by each mask case, from
+the channel choice and the timing of its steps. A held burst gives no soft values. Its record is
+not updated unless its measurement was taken before the mask (``measured``), and a burst whose
+words were leaving (``cut``) gives only the first of its words. A burst whose channel is masked and
+returned to service by a return step is not held, because all of its words and its measurement leave
+after the return. Soft values do not depend on the channel, so every other burst gives what it gives
+with the mask at 0, and the cases of release 1.1 are generated unchanged.
+
 The decision checks leave out the last symbols of a burst. The centre tap places the energy of
 a[k] in y[k+1] (of b[k] in y[k+2] for GMSK), and y[L-1] is interpolated from samples beyond the
 burst, taken as 0, whenever the delay is one sample or more. The cubic interpolator alone loses up
diff -ruN a/model/brx_model.py b/model/brx_model.py
--- a/model/brx_model.py	2026-12-24 18:57:03.243167438 +0000
+++ b/model/brx_model.py	2026-12-24 18:57:03.268861594 +0000
@@ -10,12 +10,16 @@
 from tracking import Gains, Record, update_record
 
 REG_CONTROL = 0x0001
+REG_CHANNEL_MASK = 0x0005
 REG_GAIN_TRACK0 = 0x0008
 REG_GAIN_TRACK1 = 0x0009
 REG_FORMAT = 0x0020
 REG_TRAIN = 0x0040
 REG_RECORD = 0x1000
 USERS = 2048
+CHANNELS = 4
+BUFFERS = 2
+ALL_MASKED = (1 << CHANNELS) - 1
 
 
 @dataclass
@@ -40,14 +44,23 @@
 class Configuration:
     def __init__(self):
         self.enable = 0
+        self.write_ignored = 0
         self.formats = [Format() for _ in range(32)]
         self.cores = [0] * 8
         self.gains = Gains()
         self.records = {}
+        self.mask = 0
 
     def write(self, address, data):
         if address == REG_CONTROL:
             self.enable = data & 1
+            self.write_ignored = 0
+        elif address == REG_CHANNEL_MASK:
+            # with no channel in service the ingress FIFO could never drain, so 0xF is refused
+            if self.enable or data & ALL_MASKED == ALL_MASKED:
+                self.write_ignored = 1
+            else:
+                self.mask = data & ALL_MASKED
         elif address == REG_GAIN_TRACK0:
             self.gains.delay = dispatcher.sign_extend16(data)
             self.gains.doppler = dispatcher.sign_extend16(data >> 16)
@@ -67,6 +80,18 @@
                 word = (word & ~0xFFFFFFFF) | data
             self.records[user] = Record.unpack(word)
 
+    def read(self, address):
+        if address == REG_CHANNEL_MASK:
+            return self.mask
+        raise ValueError(f"the model reads only CHANNEL_MASK, not 0x{address:04x}")
+
+    def reset(self, domain):
+        """Only rst_cfg_n clears the configuration, the mask included; the records go with any core reset."""
+        if domain == "cfg":
+            self.__init__()
+        elif domain == "core":
+            self.records = {}
+
     def record(self, user):
         return self.records.get(user, Record())
 
@@ -93,6 +118,33 @@
     soft: list
     words: list
     measurement: channel.Measurement
+    held: str = None
+
+
+# channels
+
+def in_service(mask):
+    return [channel for channel in range(CHANNELS) if not mask >> channel & 1]
+
+
+def choose_channel(free, mask):
+    """The lowest-numbered channel in service with a free buffer, or None when every one is full."""
+    for channel in in_service(mask):
+        if free[channel]:
+            return channel
+    return None
+
+
+def fill_channels(count, mask, loaded=None):
+    """Channels of count bursts loaded one after another while no buffer is freed (out_ready held at 0)."""
+    loaded = list(loaded or [0] * CHANNELS)
+    channels = []
+    for _ in range(count):
+        channel = choose_channel([used < BUFFERS for used in loaded], mask)
+        channels.append(channel)
+        if channel is not None:
+            loaded[channel] += 1
+    return channels
 
 
 def equalize(samples, fmt, core, record):
@@ -125,9 +177,16 @@
     return equalize(burst.samples, fmt, config.cores[fmt.train_sel], record)
 
 
-def run_stream(config, stream, resets=None):
-    """Frame and equalize a stream in input order, updating the records as tracking would."""
+def run_stream(config, stream, resets=None, held=None):
+    """Frame and equalize a stream in input order, updating the records as tracking would.
+
+    held maps the first sample of a burst that a masked channel holds to what left it before the mask
+    took effect: "whole" for nothing, "measured" for its measurement only, and "cut" for its
+    measurement and the first of its words. Soft values do not depend on the channel, so every other
+    burst gives what it gives with the mask at 0.
+    """
     resets = resets or {}
+    held = held or {}
     bursts, aborts = dispatcher.frame_bursts(stream, config.lengths, resets)
     clears = sorted(index for index, domain in resets.items() if domain in ("core", "cfg"))
     records = dict(config.records)
@@ -141,7 +200,9 @@
             results.append((burst, None))
             continue
         result = process_burst(burst, config, records)
-        records[burst.user] = update_record(result.record, result.measurement, config.gains)
+        result.held = held.get(burst.start)
+        if result.held != "whole":
+            records[burst.user] = update_record(result.record, result.measurement, config.gains)
         results.append((burst, result))
     if clears:
         records = {}
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 18:57:03.243496744 +0000
+++ b/model/gen_cases.py	2026-12-24 19:31:12.797820629 +0000
@@ -10,7 +10,7 @@
 import directed
 import synthesis
 from brx_model import (REG_CONTROL, REG_FORMAT, REG_GAIN_TRACK0, REG_GAIN_TRACK1, REG_RECORD, REG_TRAIN,
-                       Configuration, Format, run_stream)
+                       Configuration, Format, choose_channel, fill_channels, in_service, run_stream)
 from brx_pkg import MOD_GMSK, MOD_PI4QPSK, clamp
 from channel import memory_of
 from dispatcher import IDLE_GAP
@@ -54,6 +54,14 @@
 # codes of the reset domains in events.hex
 EVENT_CODES = {"chn": 1, "core": 2, "cfg": 3}
 
+# flags of bursts.hex, and the steps of mask.hex, which always has MASK_STEPS lines
+FLAG_OPTIONAL = 1
+FLAG_HELD = 2
+FLAG_CUT = 4
+MASK_STEPS = 32
+STEP_CODES = {"drained": 1, "held": 2, "cut": 3, "cut_return": 4, "measure_return": 5}
+LONGEST_QPSK = Format(256, 115, 0, MOD_PI4QPSK)
+
 
 @dataclass
 class Case:
@@ -68,6 +76,8 @@
     reset_domain: str = None
     repeat_config: bool = False
     splits: dict = field(default_factory=dict)
+    held: dict = field(default_factory=dict)
+    mask_steps: list = field(default_factory=list)
     rng: np.random.RandomState = None
 
 
@@ -222,6 +232,78 @@
     return case
 
 
+# Mask steps are taken before the first sample of a burst. A held step comes 10 us after the last
+# sample of a burst of 256 symbols, whose trellis alone takes 17.1 us, so that burst is still in its
+# channel without a measurement. A burst of 37 symbols loaded before it into the same channel has
+# been equalized by then, and its measurement has been taken.
+SHORT_SLOT = 12
+LONG_SLOT = 0
+
+# Each return step acts on the burst that it comes before, and the testbench spreads its mask writes
+# over the timing of that burst, so the sweep needs several bursts. Their plans draw from a generator
+# of their own, so that the samples of the bursts before them stay as they were.
+CUT_SLOT = 30
+CUT_RETURN_BURSTS = 16
+MEASURE_RETURN_BURSTS = 24
+
+
+def case_mask_stuck():
+    rng = np.random.RandomState(111)
+    case = Case(MIXED_FORMATS | {LONG_SLOT: LONGEST_QPSK}, Gains(4096, 4096, -4096, 4096), rng=rng)
+
+    # out_ready is held at 0 until the mask is written, so the fill leaves two bursts in each of
+    # channels 0 and 1, and the short burst 0 holds the merge's grant on channel 0
+    add_bursts(case, rng, [SHORT_SLOT, LONG_SLOT] * 2, snr_db=18, tracked=True)
+    case.pauses = {number: FILL_PAUSE for number in range(1, 4)}
+    channels = fill_channels(4, 0)
+    masked = channels[2]
+    inside = [number for number, channel in enumerate(channels) if channel == masked]
+    case.held = {number: "measured" for number in inside[:-1]} | {inside[-1]: "whole"}
+    case.mask_steps = [(4, "held", 1 << masked)]
+
+    add_bursts(case, rng, mixed_slots(rng, 12), snr_db=18, tracked=True, flat=lambda number: number % 4 == 0)
+
+    # short bursts alone in the lowest channel in service, each masked while its measurement is due
+    # and returned, so every one of them must leave whole and update its record
+    mask = case.mask_steps[-1][2]
+    step_mask = mask | 1 << choose_channel([True] * 4, mask)
+    first = len(case.plans)
+    add_bursts(case, np.random.RandomState(113), [SHORT_SLOT] * MEASURE_RETURN_BURSTS, snr_db=18, tracked=True)
+    case.mask_steps += [(number, "measure_return", step_mask) for number in range(first, len(case.plans))]
+    return case
+
+
+def case_mask_writes():
+    rng = np.random.RandomState(112)
+    case = Case(MIXED_FORMATS | {LONG_SLOT: LONGEST_QPSK}, rng=rng)
+    add_bursts(case, rng, mixed_slots(rng, 4), snr_db=20, tracked=False)
+
+    # one burst into the lowest channel from idle, masked while it equalizes
+    add_bursts(case, rng, [LONG_SLOT], snr_db=20, tracked=False)
+    mask = 1 << choose_channel([True] * 4, 0)
+    case.held = {4: "whole"}
+    case.mask_steps = [(4, "drained", 0), (5, "held", mask)]
+    add_bursts(case, rng, mixed_slots(rng, 3), snr_db=20, tracked=False)
+
+    # one burst alone, into the next channel, masked while its words leave
+    add_bursts(case, rng, [LONG_SLOT], snr_db=20, tracked=False)
+    case.held[8] = "cut"
+    case.mask_steps += [(8, "drained", mask), (9, "cut", mask | 1 << choose_channel([True] * 4, mask))]
+
+    # the two channels left, and an abort by a new tag
+    add_bursts(case, rng, mixed_slots(rng, 4), snr_db=20, tracked=False)
+    case.cuts[10] = case.plans[10].length
+
+    # bursts of 61 symbols (eight words) alone in the lowest channel left, each masked while its words
+    # leave and returned
+    mask = case.mask_steps[-1][2]
+    step_mask = mask | 1 << choose_channel([True] * 4, mask)
+    first = len(case.plans)
+    add_bursts(case, np.random.RandomState(114), [CUT_SLOT] * CUT_RETURN_BURSTS, snr_db=20, tracked=False)
+    case.mask_steps += [(number, "cut_return", step_mask) for number in range(first, len(case.plans))]
+    return case
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "gmsk": case_gmsk,
@@ -233,6 +315,8 @@
     "idle": case_idle,
     "backpressure": case_backpressure,
     "lone_carrier": case_lone_carrier,
+    "mask_stuck": case_mask_stuck,
+    "mask_writes": case_mask_writes,
 }
 
 
@@ -257,6 +341,7 @@
     event_index = 0
     events = {}
     starts = {}
+    firsts = []
     for number, plan in enumerate(case.plans):
         if isinstance(plan, directed.DirectedBurst):
             samples = plan.samples
@@ -267,13 +352,14 @@
         if number == case.event_burst:
             event_index = len(stream)
         starts[len(stream)] = plan
+        firsts.append(len(stream))
         gap = IDLE_GAP if number - 1 in case.idle_after else case.pauses.get(number, 0)
         for position, (sample_i, sample_q) in enumerate(samples):
             if number in case.splits and position == len(samples) // 2:
                 events[len(stream)] = case.splits[number]
             stream.append((gap, plan.tag, sample_i, sample_q))
             gap = 0
-    return stream, event_index, events, starts
+    return stream, event_index, events, starts, firsts
 
 
 def hex_lines(values, digits):
@@ -297,11 +383,12 @@
     for address, data in writes:
         config.write(address, data)
 
-    stream, event_index, events, starts = sample_stream(case)
+    stream, event_index, events, starts, firsts = sample_stream(case)
     resets = dict(events)
     if case.reset_domain:
         resets[event_index] = case.reset_domain
-    results, aborts, records = run_stream(config, stream, resets)
+    held = {firsts[number]: kind for number, kind in case.held.items()}
+    results, aborts, records = run_stream(config, stream, resets, held)
 
     burst_entries = []
     soft_words = []
@@ -312,8 +399,15 @@
         if result is None:
             continue
         optional = case.reset_domain in ("core", "cfg") and burst.start < event_index
-        burst_entries.append((1 if optional else 0) << 24 | len(result.words) << 16 | burst.tag)
-        soft_words += result.words
+        flags = FLAG_OPTIONAL if optional else 0
+        words = result.words
+        if result.held == "cut":
+            flags |= FLAG_CUT
+        elif result.held:
+            flags |= FLAG_HELD
+            words = []
+        burst_entries.append(flags << 24 | len(words) << 16 | burst.tag)
+        soft_words += words
         soft_magnitudes.update(abs(v) for v in result.soft)
 
         # decisions against the symbols sent, leaving out the last symbol, which only the early tap sees
@@ -348,6 +442,10 @@
     if events:
         files["events.hex"] = hex_lines([EVENT_CODES[domain] << 24 | index for index, domain in sorted(events.items())],
                                         8)
+    if case.mask_steps:
+        steps = [STEP_CODES[kind] << 28 | mask << 24 | firsts[number] for number, kind, mask in case.mask_steps]
+        assert len(steps) <= MASK_STEPS and all(in_service(mask) for _, _, mask in case.mask_steps)
+        files["mask.hex"] = hex_lines(steps + [0] * (MASK_STEPS - len(steps)), 8)
     return Generated(files, sizes, errors, decisions, soft_magnitudes)
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 18:57:03.243632859 +0000
+++ b/model/test_model.py	2026-12-24 19:31:21.620376658 +0000
@@ -11,7 +11,8 @@
 import dispatcher
 import gen_cases
 import synthesis
-from brx_model import Format, equalize
+from brx_model import (ALL_MASKED, REG_CHANNEL_MASK, REG_CONTROL, Configuration, Format, choose_channel, equalize,
+                       fill_channels, run_stream)
 from brx_pkg import (BM_MAX, GMSK_MAP_IM, GMSK_MAP_RE, METRIC_BITS, MOD_GMSK, MOD_PI4QPSK, branch_metric,
                      gmsk_coefficient)
 from tracking import Record
@@ -278,6 +279,87 @@
         assert abs(branch_metric(received, directed.centre(0)) - branch_metric(received, directed.centre(1))) <= 1
 
 
+# channel mask
+
+def test_mask_register_writes():
+    config = Configuration()
+    assert config.read(REG_CHANNEL_MASK) == 0
+    config.write(REG_CHANNEL_MASK, 0xFFFF_FFF4)
+    assert config.read(REG_CHANNEL_MASK) == 0x4 and not config.write_ignored
+
+    config.write(REG_CHANNEL_MASK, ALL_MASKED)
+    assert config.read(REG_CHANNEL_MASK) == 0x4 and config.write_ignored
+    config.write(REG_CONTROL, 1)
+    assert not config.write_ignored
+    config.write(REG_CHANNEL_MASK, 0x2)
+    assert config.read(REG_CHANNEL_MASK) == 0x4 and config.write_ignored
+
+    config.write(REG_CONTROL, 0)
+    config.write(REG_CHANNEL_MASK, 0xFFFF_FFF9)
+    assert config.read(REG_CHANNEL_MASK) == 0x9
+    for domain in ("chn", "core"):
+        config.reset(domain)
+        assert config.read(REG_CHANNEL_MASK) == 0x9, domain
+    config.reset("cfg")
+    assert config.read(REG_CHANNEL_MASK) == 0
+
+
+def test_channel_choice_skips_masked():
+    assert fill_channels(8, 0) == [0, 0, 1, 1, 2, 2, 3, 3]
+    assert fill_channels(7, 0x2) == [0, 0, 2, 2, 3, 3, None]
+    assert fill_channels(3, 0xB) == [2, 2, None]
+    for mask in range(ALL_MASKED):
+        channels = fill_channels(9, mask)
+        served = [channel for channel in channels if channel is not None]
+        assert len(served) == 2 * (4 - bin(mask).count("1")), mask
+        assert not any(mask >> channel & 1 for channel in served), mask
+        assert served == sorted(served), mask
+    assert choose_channel([False, True, True, True], 0) == 1
+    assert choose_channel([True, False, True, True], 0x1) == 2
+    assert choose_channel([True, True, True, False], 0x7) is None
+
+
+def test_held_bursts_are_frozen():
+    case = gen_cases.case_mask_stuck()
+    config = Configuration()
+    for address, data in gen_cases.config_writes(case):
+        config.write(address, data)
+    stream, _, _, _, firsts = gen_cases.sample_stream(case)
+    free, _, free_records = run_stream(config, stream)
+    held = {firsts[number]: kind for number, kind in case.held.items()}
+    frozen, _, frozen_records = run_stream(config, stream, held=held)
+
+    assert sorted(held.values()) == ["measured", "whole"]
+    for (burst, free_result), (_, result) in zip(free, frozen):
+        assert result.words == free_result.words
+        kind = held.get(burst.start)
+        assert result.held == kind
+        if kind == "whole":
+            assert frozen_records[burst.user] == config.record(burst.user) != free_records[burst.user]
+        else:
+            assert frozen_records[burst.user] == free_records[burst.user]
+
+
+def test_mask_cases_hold_the_masked_channel():
+    for name in ("mask_stuck", "mask_writes"):
+        case = gen_cases.CASE_BUILDERS[name]()
+        in_force = 0
+        for number, kind, mask in case.mask_steps:
+            assert mask != ALL_MASKED, (name, number)
+            if kind in ("cut_return", "measure_return"):
+                # the burst after a return step is loaded alone, and the step masks its channel and returns it
+                assert number not in case.held, (name, number)
+                assert mask == in_force | 1 << choose_channel([True] * 4, in_force), (name, number)
+                continue
+            if kind != "drained":
+                assert case.held.get(number - 1) == ("cut" if kind == "cut" else "whole"), (name, number)
+            in_force = mask
+    stuck = gen_cases.case_mask_stuck()
+    (number, _, mask), = [step for step in stuck.mask_steps if step[1] == "held"]
+    channels = fill_channels(number, 0)
+    assert sorted(stuck.held) == [n for n, channel in enumerate(channels) if mask >> channel & 1]
+
+
 # case files
 
 def test_case_files_are_current():
