import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pss_model as model
from pss_model import Config, Copy, Core, field_mask

CASES = "tests/cases"
MAX_CYCLES = 200000

# bench time base in ps
PERIOD = 7142
CLK_FIRST = 10000
RING_FIRST = 5000
RING_PERIOD = 50000
STIM_LAG = 1000

LOAD, UPDATE, READ, RING_RESET = 1, 2, 3, 4

# a lane's clock stops within 7 cycles of flight to the lane and 32 of hold after its last pixel
IDLE_AFTER_PIXEL = 48

# the copy lands on the 2nd to 6th clk edge after the request edge, counted from the first
COPY_FIRST = 1
COPY_LAST = 5


def clk_time(k):
    return CLK_FIRST + k * PERIOD


def ring_rise(j):
    return RING_FIRST + j * RING_PERIOD


def ring_fall(j):
    return ring_rise(j) + RING_PERIOD // 2


def rise_after(t):
    return 0 if t < RING_FIRST else (t - RING_FIRST) // RING_PERIOD + 1


def fall_after(t):
    return 0 if t < ring_fall(0) else (t - ring_fall(0)) // RING_PERIOD + 1


def clk_after(t):
    return 0 if t < CLK_FIRST else (t - CLK_FIRST) // PERIOD + 1


def stim_index(t):
    # stimulus word in force at time t
    return (t - STIM_LAG - CLK_FIRST) // PERIOD + 1


# scenes

def texture(rng, waves=6, short=5.0, long=60.0):
    periods = rng.uniform(short, long, waves)
    phases = rng.uniform(0, 2 * math.pi, waves)
    drifts = rng.uniform(-0.6, 0.6, waves)
    amplitudes = rng.uniform(40, 160, waves)

    def value(row, x):
        x = np.asarray(x, dtype=float)
        total = np.full(x.shape, 512.0)
        for period, phase, drift, amplitude in zip(periods, phases, drifts, amplitudes):
            total += amplitude * np.sin(2 * math.pi * x / period + phase + drift * row)
        return total
    return value


def pixels(values):
    return [int(v) for v in np.clip(np.rint(values), 0, 1023)]


def plane_scene(rng, rows, line, disparity, slope_row, slope_column, noise=6):
    # left pixel c shows the right pixel at c - d, with d affine in row and column
    surface = texture(rng)
    left, right = [], []
    for r in range(rows):
        columns = np.arange(line)
        left.append(pixels(surface(r, columns) + rng.normal(0, noise, line)))
        source = (columns + disparity + slope_row * r) / (1 - slope_column)
        right.append(pixels(surface(r, source)))
    return left, right


def plane_config(disparity, slope_row, slope_column, spread, centre, offset, width, lanes,
                 column_drift=0.0):
    config = Config(lane_en=lanes, row_width=width)
    config.b0 = int(round(disparity - offset))
    config.br = int(round(slope_row * 1024))
    for h in range(model.HYPOTHESES):
        config.d0[h] = int(round((disparity + (h - centre) * spread) * 64))
        config.dr[h] = int(round(slope_row * (1 << 14)))
        config.dc[h] = int(round((slope_column + column_drift) * (1 << 18)))
    config.check()
    return config


# run builder

class Run:
    def __init__(self, name, seed, drops_allowed=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.drops_allowed = drops_allowed
        self.stim = {key: np.zeros(MAX_CYCLES, dtype=np.int64)
                     for key in ("valid", "sof", "sol", "left", "right", "ready", "rst_n", "idle", "fault",
                                 "stuck")}
        self.stim["ready"][:] = 1
        self.stim["rst_n"][:] = 1
        self.now = 0
        self.last_row = -100
        self.images = []
        self.events = []
        self.updates = []
        self.ring_resets = []
        self.shifts = []
        self.chain = None
        self.shift_free = 0
        self.update_free = 0
        self.ring_reset_free = 0
        self.meta = [0, 0, 0, 0, 0]
        self.checks = []

        self.stim["rst_n"][0:10] = 0
        self.ring_reset(0, 4)
        self.now = 50

    # stimulus

    def idle(self, cycles):
        self.now += cycles

    def junk(self, first, last):
        count = last - first
        if count > 0:
            self.stim["left"][first:last] = self.rng.integers(0, 1024, count)
            self.stim["right"][first:last] = self.rng.integers(0, 1024, count)
            self.stim["sof"][first:last] = self.rng.random(count) < 0.05
            self.stim["sol"][first:last] = self.rng.random(count) < 0.05

    def row(self, left, right, sof=False, sol=True, gap=0.0, junk=False, spacing=1, pause_at=None, pause=0):
        if self.now - self.last_row < 16:
            self.now = self.last_row + 16
        start = self.now
        self.last_row = start
        for c, (l, r) in enumerate(zip(left, right)):
            while c > 0 and gap and self.rng.random() < gap:
                if junk:
                    self.junk(self.now, self.now + 1)
                self.now += 1
            if c > 0:
                self.now += spacing - 1
            if c == pause_at:
                self.now += pause
            k = self.now
            self.stim["valid"][k] = 1
            self.stim["left"][k] = l
            self.stim["right"][k] = r
            self.stim["sof"][k] = int(sof and c == 0)
            self.stim["sol"][k] = int(sol and c == 0)
            self.now += 1
        return start

    def frame(self, left, right, gap=0.0, blank=(0, 0), junk=False, sol_at_sof=True):
        starts = []
        for r in range(len(left)):
            starts.append(self.row(left[r], right[r], sof=(r == 0), sol=(r > 0 or sol_at_sof),
                                   gap=gap, junk=junk))
            if blank[1]:
                pause = int(self.rng.integers(blank[0], blank[1] + 1))
                if junk:
                    self.junk(self.now, self.now + pause)
                self.now += pause
        return starts

    def core_reset(self, at, length=model.RESET_CYCLES_MIN):
        self.stim["rst_n"][at:at + length] = 0
        return at + length

    # ring host

    def image(self, config):
        self.images.append(config)
        return len(self.images) - 1

    def load(self, config, at, read=False, status_check=True):
        j0 = rise_after(clk_time(at))
        assert j0 >= self.shift_free + int(read), f"{self.name}: shift at {at} overlaps"
        if read:
            assert self.chain is not None, f"{self.name}: read of a disturbed chain"
        index = self.image(config)
        event = [at, READ if read else LOAD, index, 0, 0]
        self.events.append(event)
        self.shifts.append((j0 + 1, j0 + model.CHAIN_BITS))
        if read:
            self.checks.append((event, clk_after(ring_rise(j0)), status_check))
        self.chain = config
        self.shift_free = j0 + model.CHAIN_BITS
        return clk_after(ring_fall(j0 + model.CHAIN_BITS)) + 1

    def read(self, config, at, status_check=True):
        return self.load(config, at, read=True, status_check=status_check)

    def update(self, at, outcome="copy", delay=1, pulse=2):
        j0 = rise_after(clk_time(at))
        assert j0 >= self.update_free
        request = j0 + delay
        assert request > self.shift_free, f"{self.name}: update at {at} while shifting"
        self.events.append([at, UPDATE, pulse, 0, 0])
        self.updates.append(dict(request=request, outcome=outcome, config=self.chain, at=at, pulse=pulse))
        self.update_free = j0 + pulse + 1
        return clk_after(ring_rise(request))

    def ring_reset(self, at, length=model.RING_RESET_CYCLES_MIN, early=False):
        # early: ring_rst_n falls 1 ns after clk edge at, not at the next ring_clk falling edge
        fall = clk_time(at) + STIM_LAG if early else ring_fall(fall_after(clk_time(at)))
        m0 = fall_after(fall - 1)
        assert m0 >= self.ring_reset_free
        self.events.append([at, RING_RESET, length, int(early), 0])
        self.ring_resets.append((m0, length, fall))
        self.ring_reset_free = m0 + length + 1
        for first, last in self.shifts:
            if first <= m0 + length + 2 and m0 <= last:
                self.chain = None
        return clk_after(ring_fall(m0 + length)) + 1

    # finishing

    def hold_windows(self):
        # ring edges of each host rule window, counted as the bench counts them
        windows = []
        for update in self.updates:
            request = update["served"]
            left, j, previous = 4, request, None
            while True:
                level = self.stim["rst_n"][stim_index(ring_rise(j) - 1000)]
                rose = previous is not None and any(
                    self.stim["rst_n"][k] and not self.stim["rst_n"][k - 1]
                    for k in range(max(previous, 1), stim_index(ring_rise(j) - 1000) + 1))
                if not level:
                    left = 4
                elif rose and left < 3:
                    left = 3
                left -= 1
                previous = stim_index(ring_rise(j) - 1000) + 1
                if left == 0:
                    break
                j += 1
            windows.append((request, j))
        return windows

    def serve(self):
        # a request made while a handshake is in progress is served on the edge after it completes
        served = None
        for update in self.updates:
            if served is not None and update["request"] <= served + 4:
                served += 6
            else:
                served = update["request"]
            update["served"] = served

    def copies(self):
        copies, pending = [], []
        self.serve()
        windows = self.hold_windows()
        for (before, hold_end), (served, _), update in zip(windows, windows[1:], self.updates[1:]):
            # a ring reset between two requests clears the handshake on both sides
            cleared = any(before < m0 and m0 + length + 2 < update["request"] for m0, length, _ in self.ring_resets)
            assert cleared or served > hold_end + 6 or update["request"] < served, \
                f"{self.name}: update at ring edge {served} meets a handshake"
        for update, (request, hold_end) in zip(self.updates, windows):
            first = clk_after(ring_rise(request))
            outcome = update["outcome"]
            config = update["config"]
            assert config is not None, f"{self.name}: update of a disturbed chain"
            pending.append((clk_after(ring_rise(update["request"])) - 2, clk_after(ring_rise(hold_end + 6)) + 10))
            if outcome == "copy":
                assert all(self.stim["rst_n"][first - 30: first + 30]), f"{self.name}: reset near update"
                for m0, length, _ in self.ring_resets:
                    assert not (m0 - 1 <= request + 4 and request - 2 <= m0 + length + 2), \
                        f"{self.name}: ring reset near update"
                copies.append(Copy(config, first + COPY_FIRST, first + COPY_LAST))
            elif outcome == "maybe":
                copies.append(Copy(config, first + COPY_FIRST, first + COPY_LAST, maybe=True))
            elif outcome in ("after_reset", "maybe_after_reset"):
                end = first
                while self.stim["rst_n"][end]:
                    end += 1
                while not self.stim["rst_n"][end]:
                    end += 1
                # within 14 cycles of the rise of rst_n, which is sampled high first at edge end
                copies.append(Copy(config, end + 1, end + 13, maybe=(outcome == "maybe_after_reset")))
            elif outcome == "copy_ring":
                copies.append(Copy(config, first + COPY_FIRST, first + COPY_LAST))
            else:
                # a copy made before a core reset is lost with the active configuration
                assert outcome in ("none", "copy_then_reset")
        return copies, pending, windows

    def mark_idle(self, length, copies):
        # cycles in which the bench holds every lane SRAM to no clock and no enable
        busy = np.zeros(length + 2, dtype=bool)
        first = int(np.argmax(self.stim["rst_n"][:length] == 1))
        # from a random start a hold counter that misses its reset runs for up to 63 cycles
        busy[:first + 2 * IDLE_AFTER_PIXEL] = True
        for k in np.flatnonzero(self.stim["valid"][:length]):
            busy[max(k - 2, 0):k + IDLE_AFTER_PIXEL + 1] = True
        for copy in copies:
            if copy.config.bist_start:
                busy[max(copy.first - 2, 0):copy.last + model.BIST_CYCLES_MAX + IDLE_AFTER_PIXEL + 1] = True
        self.stim["idle"][:length] = ~busy[:length]

    def finish(self, tail=60):
        copies, pending, windows = self.copies()

        # ring_upd must be low while ring_rst_n is low
        for update in self.updates:
            j0 = rise_after(clk_time(update["at"]))
            for m0, reset_length, fall in self.ring_resets:
                assert not (fall < ring_fall(j0 + update["pulse"]) and ring_fall(j0) < ring_fall(m0 + reset_length)), \
                    f"{self.name}: ring reset at ring edge {m0} while ring_upd is high"

        for first, last in self.shifts:
            for request, hold_end in windows:
                assert not (first <= hold_end and request <= last), \
                    f"{self.name}: shift over ring edges {first}..{last} breaks the host rule"
        last_shift = max([last for _, last in self.shifts], default=0)
        last_ring = max(last_shift + 2, max([m0 + length + 1 for m0, length, _ in self.ring_resets], default=0),
                        self.update_free + 1)
        length = max(self.now + tail, clk_after(ring_rise(last_ring)) + 10)
        self.length = length
        self.mark_idle(length, copies)
        stim = {key: values[:length].copy() for key, values in self.stim.items()}

        core = Core(stim, copies, pending=pending, drops_allowed=self.drops_allowed)
        words = core.expected()
        for word in words:
            assert word.last_pixel + model.LATENCY_MAX + 8 < length
        for event, edge, status_check in self.checks:
            value, mask = core.status_at(edge)
            event[3], event[4] = value, mask if status_check else 0
        self.core = core
        self.words = words
        self.meta[0] = length
        return words

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for stale in os.listdir(folder):
            os.remove(os.path.join(folder, stale))
        s = self.stim
        with open(os.path.join(folder, "stim.hex"), "w") as out:
            for k in range(self.length):
                word = (s["right"][k] | (s["left"][k] << 10) | (s["sol"][k] << 20) | (s["sof"][k] << 21) |
                        (s["valid"][k] << 22) | (s["ready"][k] << 23) | (s["rst_n"][k] << 24) |
                        (s["idle"][k] << 25) | (s["fault"][k] << 26) | (s["stuck"][k] << 27))
                out.write(f"{int(word):08x}\n")
        with open(os.path.join(folder, "config.hex"), "w") as out:
            for config in self.images:
                out.write(f"{config.pack():0400x}\n")
        with open(os.path.join(folder, "ring.hex"), "w") as out:
            for at, action, image, value, mask in sorted(self.events, key=lambda event: event[0]):
                out.write(f"{at:08x}{action:02x}{image:02x}{value:04x}{mask:04x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as out:
            if not self.words:
                out.write("// no result words\n")
            for word in self.words:
                out.write(f"{word.flags():08x}{word.last_pixel:08x}{word.mask:016x}{word.word:016x}\n")
        with open(os.path.join(folder, "meta.hex"), "w") as out:
            for value in self.meta:
                out.write(f"{value:08x}\n")
        with open(os.path.join(folder, "README.txt"), "w") as out:
            out.write("Generated by model/gen_cases.py, do not edit.\n")

    def summary(self):
        optional = sum(word.optional for word in self.words)
        fields = [word.fields for word in self.words]
        return (f"{self.name:13s} {self.length:7d} cycles {len(self.words):5d} words "
                f"({optional} optional), END {sum(f['end'] for f in fields)}, "
                f"CLAMP {sum(f['clamp'] for f in fields)}, UPD {sum(f['upd'] for f in fields)}, "
                f"SHORT {sum(f['short'] for f in fields)}, DROP {sum(f['drop'] for f in fields)}")


def fields_of(run, **wanted):
    return [word.fields for word in run.words
            if all(word.fields[name] == value for name, value in wanted.items())]


def fraction(fields):
    return None if fields["end"] else (fields["pos"] + 8) % 16 - 8


# runs

def workload():
    run = Run("workload", 1)
    # the matching hypothesis walks from 14 to 18 along each row
    config = plane_config(40.0, 0.05, 0.002, 0.35, 14.0, 12.0, 1280, 0xF, column_drift=-4 * 0.35 / 1280)
    ready = run.load(config, 50)
    copied = run.update(ready + 10)
    run.now = copied + 60
    left, right = plane_scene(run.rng, 24, 1280, 40.0, 0.05, 0.002)
    first = run.now
    run.frame(left, right)
    last = run.now - 1
    run.finish()
    run.meta[1:5] = [32, first, last, 1]
    words = run.words
    assert len(words) == 480 and not any(word.optional for word in words)
    interior = [fraction(f) for f in fields_of(run, end=0)]
    assert len(interior) > 300 and len(set(interior)) > 10
    return run


def idle():
    run = Run("idle", 2)
    config = plane_config(40.0, 0.05, 0.002, 0.35, 15.5, 12.0, 1280, 0xF)
    ready = run.load(config, 50)
    copied = run.update(ready + 10)
    first = copied + 100
    run.now = first + 3000
    run.read(config, run.now)
    run.finish()
    run.meta[1:5] = [32, first, first + 2999, 0]
    assert not run.words
    return run


def partial():
    run = Run("partial", 3)
    # the matching hypothesis walks from 9 to 17 along the row, across the lane 1 boundary
    config = plane_config(40.0, 0.05, 0.002, 0.35, 9.0, 12.0, 1280, 0x3, column_drift=-8 * 0.35 / 1280)
    ready = run.load(config, 50)
    copied = run.update(ready + 10)
    run.now = copied + 60
    left, right = plane_scene(run.rng, 16, 1280, 40.0, 0.05, 0.002)
    first = run.now
    run.frame(left, right)
    last = run.now - 1
    run.finish()
    run.meta[1:5] = [16, first, last, 0]
    assert len(run.words) == 320
    ends = fields_of(run, end=1)
    assert any(f["pos"] == 16 * 15 for f in ends) and len(ends) < 300
    return run


def bist():
    run = Run("bist", 4)
    march = Config(bist_start=1)
    scene = plane_config(30.0, 0.1, 0.0, 0.4, 15.5, 14.0, 128, 0xF)
    start = Config.unpack(scene.pack())
    start.bist_start = 1

    # BIST with every lane disabled and no pixels, under a read fault in every lane SRAM,
    # whose BIST_FAIL bits the march in mid-frame must clear
    ready = run.load(march, 50)
    started = run.update(ready + 10)
    run.stim["fault"][ready:started + 7 + model.BIST_CYCLES_MAX + 60] = 1
    ready = run.read(scene, started + model.BIST_CYCLES_MAX + 150)
    copied = run.update(ready + 10)
    ready = run.read(start, copied + 120)

    # BIST in mid-frame, rows go on without pix_sof, then a clean frame
    left, right = plane_scene(run.rng, 38, 128, 30.0, 0.1, 0.0)
    run.now = ready + 20
    starts = run.frame(left, right)
    bist_at = starts[10] + 50
    run.update(bist_at - 20)
    started = [copy for copy in run.copies()[0] if copy.config.bist_start][-1].first
    assert starts[-1] > started + model.BIST_CYCLES_MAX + 200
    run.idle(100)
    left, right = plane_scene(run.rng, 16, 128, 30.0, 0.1, 0.0)
    run.frame(left, right)
    run.idle(100)
    ready = run.read(start, run.now)

    # BIST under a stuck-at-0 bit in every lane SRAM, which only the march's reads of ones find
    started = run.update(ready + 10)
    run.stim["stuck"][ready:started + 7 + model.BIST_CYCLES_MAX + 60] = 1
    run.read(start, started + model.BIST_CYCLES_MAX + 150)
    run.finish()
    run.meta[1:5] = [32, 0, 0, 0]
    assert [f["crow"] for f in fields_of(run)] == [0] * 16 + [0] * 16 + [1] * 16
    assert not any(word.optional for word in run.words)
    return run


def ring():
    run = Run("ring", 5)
    before = plane_config(30.0, 0.1, 0.001, 0.4, 15.5, 14.0, 64, 0xF)
    after = plane_config(30.0, 0.12, 0.001, 0.25, 12.0, 12.0, 72, 0x6)
    after.b0 -= 3
    clear = Config.unpack(after.pack())
    clear.ovf_clr = 1

    ready = run.load(before, 50)
    copied = run.update(ready + 10)
    ready = run.read(after, copied + 120)

    # mid-frame update of coefficients, enables and width
    run.now = ready + 20
    left, right = plane_scene(run.rng, 24, 72, 30.0, 0.1, 0.001)
    # row 10 carries one pixel in three, so the multiplier's runs restart between pixels and
    # row 11 must still take the DR copied in the middle of row 10
    starts = []
    for r in range(24):
        starts.append(run.row(left[r], right[r], sof=(r == 0), spacing=3 if r == 10 else 1))
    run.update(starts[10] + 60)
    run.idle(100)

    # next frame: new enables and width, stall over the last row of cell row 1
    left, right = plane_scene(run.rng, 24, 72, 30.0, 0.1, 0.001)
    starts = run.frame(left, right)
    run.stim["ready"][starts[15] - 5: starts[15] + 72 + 40] = 0
    run.idle(100)
    ready = run.read(clear, run.now)
    copied = run.update(ready + 10)
    run.read(clear, copied + 120)
    run.finish()
    run.meta[1:5] = [32, 0, 0, 0]

    first_frame = [f for f in fields_of(run) if f["ccol"] < 8][:24]
    assert [f["upd"] for f in first_frame] == [0] * 8 + [1] * 16
    second = run.words[24:]
    assert len(second) == 27 and second[17].optional and second[18].fields["drop"] == 1
    value, mask = run.checks[1][0][3:5]
    assert value >> model.BIT_OVERFLOW & 1 and mask >> model.BIT_OVERFLOW & 1
    value, mask = run.checks[2][0][3:5]
    assert not value >> model.BIT_OVERFLOW & 1 and mask >> model.BIT_OVERFLOW & 1
    return run


def reset_core():
    run = Run("reset_core", 6)
    config = plane_config(30.0, 0.1, 0.001, 0.4, 15.5, 14.0, 128, 0xF)
    ready = run.load(config, 50)
    copied = run.update(ready + 10)
    run.now = copied + 60

    # reset at minimum length with words in flight, pix_sof on the first edge after it
    left, right = plane_scene(run.rng, 16, 128, 30.0, 0.1, 0.001)
    starts = run.frame(left, right)
    cut = starts[15] + 60
    run.stim["valid"][cut:] = 0
    release = run.core_reset(cut)
    run.now = release
    run.last_row = -100
    run.frame(left[:5], right[:5])

    # configuration is zero now, so this frame sends nothing
    run.idle(50)
    left, right = plane_scene(run.rng, 16, 128, 30.0, 0.1, 0.001)
    run.frame(left, right)
    run.idle(50)
    copied = run.update(run.now)
    run.now = copied + 40
    starts = run.frame(left, right)

    # an update requested during the second reset is copied after it
    request = rise_after(clk_time(starts[12] + 20)) + 1
    cut = clk_after(ring_rise(request)) - 2
    run.update(starts[12] + 20, outcome="after_reset")
    run.now = max(run.now, cut)
    run.stim["valid"][cut:] = 0
    run.now = cut
    release = run.core_reset(cut)
    run.now = release
    run.last_row = -100
    run.frame(left[:6], right[:6])
    run.idle(60)
    run.frame(left, right)
    run.finish()
    run.meta[1:5] = [32, 0, 0, 0]
    words = run.words
    crows = [(w.fields["crow"], w.optional) for w in words]
    assert crows[:16] == [(0, False)] * 16
    assert sum(1 for w in words if w.fields["sof"]) == 3
    return run


def reset_ring():
    run = Run("reset_ring", 7)
    config = plane_config(30.0, 0.1, 0.001, 0.4, 15.5, 14.0, 64, 0xF)

    # ring reset in mid-shift, then a fresh load
    run.load(config, 50)
    ready = run.ring_reset(50 + 800 * 7)
    assert run.chain is None
    ready = run.load(config, max(ready + 10, clk_after(ring_rise(run.shift_free)) + 10))

    # ring reset in mid-handshake, after the copy and with ring_upd low again
    copied = run.update(ready + 10, outcome="copy_ring")
    request = rise_after(clk_time(ready + 10)) + 1
    released = run.ring_reset(clk_after(ring_rise(request + 2)))
    left, right = plane_scene(run.rng, 8, 64, 30.0, 0.1, 0.001)
    run.now = max(copied + 60, released + 30)
    run.frame(left, right)
    run.idle(60)

    # a fresh update works
    copied = run.update(run.now)
    run.now = copied + 40
    run.frame(left, right)
    run.idle(60)

    # ring resets in every clk cycle of a handshake, alone and held behind another
    scenes = [plane_scene(run.rng, 8, 16, 20.0, 0.0, 0.0) for _ in range(2)]
    short = plane_config(20.0, 0.0, 0.0, 0.5, 15.5, 10.0, 16, 0xF)
    ready = run.read(short, run.now)
    run.now = ready + 20
    outcomes = []

    def entry(held, step):
        # zero the active configuration, so that a lost copy sends nothing
        release = run.core_reset(run.now)
        at = release + 6
        request = rise_after(clk_time(at)) + 1
        served = request
        if held:
            # the first copy is lost to a core reset that ends before its request is withdrawn
            run.update(at, outcome="copy_then_reset", pulse=1)
            run.core_reset(clk_after(ring_rise(request)) + COPY_LAST + 2)
            at = clk_after(ring_rise(request))
            served = request + 6
            request += 2

        # ring_upd is low again from the falling edge after the request edge
        start = clk_after(ring_fall(request)) + step
        end = clk_after(ring_rise(served)) + COPY_LAST
        outcome = "copy_ring" if start >= end else "maybe"
        run.update(at, outcome=outcome, pulse=1)
        released = run.ring_reset(start, early=True)
        outcomes.append(outcome)

        # the frame runs across the ring reset and must carry no UPD, its second row takes DR
        # 32 cycles ahead
        run.now = end + 20
        run.frame(*scenes[0])
        run.idle(30)
        run.now = max(run.now, released + 10)
        copied = run.update(run.now)
        run.now = copied + 30
        run.frame(*scenes[1])
        run.idle(30)

        # UPD_PENDING is captured as 0 from the sixth edge after the serving edge
        return start < clk_after(ring_rise(served + 6)) - 1

    for held in (False, True):
        step = 0
        while entry(held, step):
            step += 1
    run.read(short, run.now + 10)
    run.finish()
    run.meta[1:5] = [32, 0, 0, 0]
    assert [w.optional for w in run.words[:16]] == [False] * 16
    copied = sum(outcome == "copy_ring" for outcome in outcomes)
    assert len(run.words) >= 16 + 2 * len(outcomes) + 2 * copied
    assert not any(w.fields["upd"] for w in run.words[16:])
    return run


def reset_sweep():
    run = Run("reset_sweep", 8)
    config = plane_config(20.0, 0.0, 0.0, 0.5, 15.5, 10.0, 16, 0xF)
    # two scenes, so that a missing optional word can't be matched by a later one
    scenes = [plane_scene(run.rng, 8, 16, 20.0, 0.0, 0.0) for _ in range(2)]
    ready = run.load(config, 50)
    run.now = ready + 20
    expected = []

    def entry(kind, offset):
        # zero the active configuration first, so that a lost copy sends nothing
        release = run.core_reset(run.now)
        at = release + 6
        request = rise_after(clk_time(at)) + 1
        first = clk_after(ring_rise(request))
        settle = first + 30
        if kind == "ring":
            if offset < 0:
                # the reset ends so that the first edge it lets through samples ring_upd high
                released = run.ring_reset(clk_after(ring_fall(request - 5)))
                request += 1
                first = clk_after(ring_rise(request))
            else:
                released = run.ring_reset(clk_after(ring_fall(request + offset - 1)))
            outcome = "copy_ring"
            settle = max(first + 30, released + 30)
        else:
            cut = first + offset
            fall = clk_time(cut - 1) + STIM_LAG
            rst_release = run.core_reset(cut)
            settle = max(settle, rst_release + 40)
            # the copy lands on one of the edges first + 1 to first + 5
            if kind == "core":
                if fall < clk_time(first + COPY_FIRST):
                    outcome = "after_reset"
                elif fall > clk_time(first + COPY_LAST):
                    outcome = "copy_then_reset"
                else:
                    outcome = "maybe_after_reset"
            else:
                # ring_rst_n falls with rst_n, or after ring_upd is low again
                released = run.ring_reset(max(cut - 1, clk_after(ring_fall(request))))
                settle = max(settle, released + 30)
                if fall > clk_time(first + COPY_LAST):
                    outcome = "copy_then_reset"
                else:
                    outcome = "maybe_after_reset"
        run.update(at, outcome=outcome, delay=2 if kind == "ring" and offset < 0 else 1)
        run.now = settle
        run.frame(*scenes[0])
        run.idle(30)
        copied = run.update(run.now)
        run.now = copied + 30
        run.frame(*scenes[1])
        run.idle(30)
        expected.append(outcome)

    for offset in range(-1, 26):
        entry("core", offset)
    for offset in range(-1, 26):
        entry("both", offset)
    for offset in (-1, 2, 3, 4, 5, 6):
        entry("ring", offset)

    def cleared_entry(phase):
        release = run.core_reset(run.now)
        at = release + 6
        request = rise_after(clk_time(at)) + 1
        first = clk_after(ring_rise(request))

        # rst_n falls after the copy, while the handshake waits for its withdrawal, so the copy is lost
        cut = first + COPY_LAST + 2
        run.update(at, outcome="copy_then_reset", pulse=1)

        # a ring reset at minimum length inside the core reset, then a new request on the first edge
        # that it lets through, all while rst_n is low
        run.ring_reset(cut)
        m0, length, _ = run.ring_resets[-1]
        at = clk_after(ring_rise(m0 + length + 1))
        request = rise_after(clk_time(at)) + 1
        run.update(at, outcome="after_reset", pulse=1)

        # the copy lands within 14 cycles of the rise of rst_n, ahead of pix_sof
        release = clk_after(ring_rise(request)) + 3 + phase
        run.core_reset(cut, release - cut)
        run.now = release + 16
        run.last_row = -100
        left, right = scenes[0]
        run.row(left[0], right[0], sof=True)

        # DR of row 1 is taken up to 32 cycles ahead, so row 1 starts after that of the latest copy
        run.now = max(run.now, release + 13 + 33)
        for r in range(1, len(left)):
            run.row(left[r], right[r])
        run.idle(30)
        copied = run.update(run.now)
        run.now = copied + 30
        run.frame(*scenes[1])
        run.idle(30)
        expected.append("after_reset")

    # one entry for each clk cycle of a ring_clk period at the rise of rst_n
    for phase in range(7):
        cleared_entry(phase)
    run.read(config, run.now + 10)
    run.finish()
    run.meta[1:5] = [32, 0, 0, 0]
    silent = sum(outcome in ("none", "copy_then_reset") for outcome in expected)
    assert len(run.words) == 4 * len(expected) - 2 * silent
    assert len({(w.fields["ccol"], w.fields["pos"], w.fields["minsad"]) for w in run.words}) == 4
    assert not any(w.optional for w in run.words[-28:])
    return run


def backpressure():
    run = Run("backpressure", 9, drops_allowed=True)
    config = plane_config(30.0, 0.05, 0.001, 0.4, 15.5, 14.0, 256, 0xF)
    ready = run.load(config, 50)
    copied = run.update(ready + 10)
    run.now = copied + 60
    left, right = plane_scene(run.rng, 24, 256, 30.0, 0.05, 0.001)
    starts = run.frame(left, right)

    # long stall over the last row of cell row 1, then a trickle in cell row 2
    run.stim["ready"][starts[15] - 5: starts[15] + 256 + 40] = 0
    trickle = np.arange(starts[23] - 5, starts[23] + 256 + 60)
    run.stim["ready"][trickle] = (trickle % 13) == 0
    run.idle(120)
    run.read(config, run.now)
    run.finish()
    run.meta[1:5] = [32, 0, 0, 2]
    words = run.words
    assert [w.fields["drop"] for w in words[32:41]] == [0] * 8 + [0]
    assert words[64].fields["drop"] == 1 and words[64].mask >> 3 & 1
    value, mask = run.checks[0][0][3:5]
    assert value >> model.BIT_OVERFLOW & 1 and mask >> model.BIT_OVERFLOW & 1
    return run


def edge_scene(rng):
    # regions for fractions +8 and -8, ties, both ends and both clamps
    line = 1290
    left, right = [], []
    triangle = np.abs(((np.arange(line) + 32) % 128) - 64) * 16
    triangle = np.minimum(triangle, 1008)
    for r in range(8):
        noise = rng.integers(0, 1024, line).astype(float)
        base = texture(rng, short=4.0, long=30.0)(r, np.arange(line)) * 0.6 + noise * 0.4
        source = base.copy()
        source[300:560] = triangle[300:560]
        source[765:885] = 600
        surface = np.array(pixels(source))

        def shifted(columns, shift):
            position = columns - shift
            low = np.floor(position).astype(int)
            weight = position - low
            return surface[low] * (1 - weight) + surface[low + 1] * weight

        row = np.array(pixels(rng.integers(0, 1024, line)))
        for first, last, shift in ((256, 480, 232), (560, 780, 236), (830, 1000, 245.3), (1160, 1290, 255)):
            columns = np.arange(first, last)
            row[first:last] = pixels(shifted(columns, shift))
        row[1030:1100] = 600
        left.append([int(v) for v in row])
        right.append([int(v) for v in surface])
    return left, right


def edge_config():
    config = Config(lane_en=0xF, row_width=2047, b0=224, br=300)
    ramp = [221.44, 226, 228, 230, 232, 232, 234, 235, 236 - 1 / 16, 236, 239]
    ramp += [240 + (h - 11) * 14 / 19 for h in range(11, 31)]
    ramp += [250]
    for h, disparity in enumerate(ramp):
        config.d0[h] = int(round(disparity * 64))
    config.dc[0] = config.dc[31] = int(round(0.005 * (1 << 18)))
    config.check()
    return config


def half_config():
    config = Config(lane_en=0xF, row_width=41, b0=0, br=-800)
    offsets = [-2, -1, 0, 1, 2, 3, 4, 5.5, 6.25, 8, 16, 24, 9, 10, 11, 12, 13, 14, 15, 17, 18, 19,
               20, 21, 22, 23, 25, 27.5, 29, 31, 32.5, 34]
    assert len(offsets) == model.HYPOTHESES
    config.d0 = [int(round(offset * 64)) for offset in offsets]
    return config


def half_scene(rng):
    # cell 4 sees SADs 17 * 64, 0, 15 * 64 at h 9, 10, 11 in cell row 0, swapped in cell row 1
    left, right = [], []
    for r in range(24):
        row_left = [int(v) for v in rng.integers(0, 1024, 48)]
        row_right = [int(v) for v in rng.integers(0, 1024, 48)]
        if r < 16:
            below, above = (517, 515) if r < 8 else (515, 517)
            row_right[8:16] = [above] * 8
            row_right[16:24] = [500] * 8
            row_right[24:32] = [below] * 8
            row_left[32:40] = [500] * 8
        left.append(row_left)
        right.append(row_right)
    return left, right


def clean_config():
    # base 0, every row starts inside [0, 1/16), h 4 reaches 31.0 exactly at row 7, column 263
    config = Config(lane_en=0xF, row_width=272, b0=0, br=0)
    for h in range(model.HYPOTHESES):
        disparity = 1 + h * 29.5 / (model.HYPOTHESES - 1)
        config.dc[h] = int(round(disparity / 263 * (1 << 18)))
    config.dr[4], config.dc[4] = 120, 30848
    config.check()
    return config


def crossing_config():
    # base 0 up to row 8 and 1 from row 9, so h 0 at 31.5 clamps in row 8 alone of cell row 1
    config = Config(lane_en=0x1, row_width=960, b0=0, br=120)
    for h in range(model.HYP_PER_LANE):
        config.d0[h] = int(round((31.5 if h == 0 else 2 + 4 * h) * 64))
    config.check()
    return config


def lone_config():
    # lane 1 alone at base 0, every hypothesis at offset 0 except h 14 at 3.0
    config = Config(lane_en=0x2, row_width=64, b0=0, br=0)
    config.d0[14] = 3 * 64
    config.check()
    return config


def edges():
    run = Run("edges", 10)
    wide = edge_config()
    narrow = half_config()
    clean = clean_config()
    crossing = crossing_config()
    lone = lone_config()
    # the plane sits past the top of the window, so the clamp there depends on every row's base
    odd = plane_config(31.8, 700 / 1024, 0.0, 0.6, 31.0, 31.8, 207, 0xF)
    odd.b0, odd.br = 0, 700

    # saturated width, lines past it, base 224, both window ends, fractions +8 and -8, ties
    ready = run.load(wide, 50)
    copied = run.update(ready + 10)
    loaded = run.read(narrow, copied + 120)
    run.now = copied + 60
    left, right = edge_scene(run.rng)
    run.frame(left, right)
    run.now = max(run.now + 60, loaded + 10)

    # width 8k+1, base 0 and below, exact half fractions, short rows, lines past the width
    copied = run.update(run.now)
    run.now = copied + 40
    left, right = half_scene(run.rng)
    left[19], right[19] = left[19][:20], right[19][:20]
    left[23], right[23] = left[23][:30], right[23][:30]
    run.frame(left, right, gap=0.1)
    run.idle(60)

    # width 8k+7, base moving with the row, a frame start without pix_sol
    loaded = run.load(odd, run.now)
    copied = run.update(loaded + 10)
    run.now = copied + 40
    left, right = plane_scene(run.rng, 16, 207, 31.8, 700 / 1024, 0.0)
    left[9], right[9] = left[9][:150], right[9][:150]
    loaded = run.load(clean, copied + 120)
    run.frame(left, right, gap=0.2, blank=(0, 20), junk=True, sol_at_sof=False)
    run.now = max(run.now + 60, loaded + 10)

    # CLAMP clear in cells (0, 0) and (0, 32), offset 31.0 exactly in the latter
    copied = run.update(run.now)
    loaded = run.load(crossing, copied + 120)
    run.now = copied + 40
    left, right = plane_scene(run.rng, 8, 272, 0.0, 0.0, 0.06)
    run.frame(left, right)
    run.now = max(run.now + 60, loaded + 10)

    # CLAMP of cell row 1 from its first row alone
    copied = run.update(run.now)
    loaded = run.load(lone, copied + 120)
    run.now = copied + 40
    left, right = plane_scene(run.rng, 16, 960, 20.0, 0.0, 0.0)
    run.frame(left, right)
    run.now = max(run.now + 60, loaded + 10)

    # CLAMP of cell 0 from h 14 alone, which reads left of column 0 in columns 0 to 2 only, so
    # the flag must be held over the rest of each row segment
    copied = run.update(run.now)
    run.now = copied + 40
    left, right = plane_scene(run.rng, 16, 64, 3.0, 0.0, 0.0)
    run.frame(left, right)
    for r in range(16):
        _, clamped = model.row_samples(lone, r, left[r], right[r])
        assert [(h, c) for h, c in zip(*np.nonzero(clamped)) if h in lone.enabled()] == \
            [(14, 0), (14, 1), (14, 2)]
    run.finish()
    run.meta[1:5] = [32, 0, 0, 0]

    words = [w.fields for w in run.words]
    first, second, third = words[:160], words[160:173], words[173:223]
    fourth, fifth, sixth = words[223:257], words[257:497], words[497:]
    assert len(first) == 160 and len(third) == 50 and len(fourth) == 34 and len(fifth) == 240
    assert not fourth[0]["clamp"] and not fourth[32]["clamp"] and fourth[33]["clamp"]
    assert all(f["clamp"] for f in fifth[120 + 4:])
    assert len(sixth) == 16 and all(f["clamp"] == (f["ccol"] == 0) for f in sixth)
    assert all(f["pos"] == 16 * 14 and not f["end"] for f in sixth)
    assert [f["ccol"] for f in second] == [0, 1, 2, 3, 4] * 2 + [0, 1, 2]
    # POS 72 is h* 4 with +8 (h4 and h5 tie), POS 136 is h* 9 with -8
    assert any(f["pos"] == 72 and not f["end"] and f["minsad"] == 0 for f in first)
    assert any(f["pos"] == 136 and not f["end"] and f["minsad"] == 0 for f in first)
    assert any(f["end"] and f["pos"] == 0 and f["minsad"] == 0 for f in first)
    assert any(f["end"] and f["pos"] == 496 for f in first)
    assert any(f["clamp"] for f in first) and any(not f["clamp"] for f in first)
    # offsets of +1/2 and -1/2 round up
    assert (second[4]["pos"], second[4]["curv"]) == (161, 2048)
    assert (second[9]["pos"], second[9]["curv"]) == (160, 2048)
    assert all(f["short"] for f in second[10:]) and not any(f["short"] for f in second[:10])
    assert all(f["short"] for f in third[25:]) and not any(f["short"] for f in third[:25])
    return run


def random_run():
    run = Run("random", 11)
    rng = run.rng
    configs, scenes = [], []
    for _ in range(2):
        width = int(rng.integers(24, 320))
        disparity = float(rng.uniform(5, 200))
        slope_row = float(rng.uniform(-0.5, 0.5))
        slope_column = float(rng.uniform(-0.01, 0.01))
        offset = float(rng.uniform(6, 24))
        lanes = int(rng.integers(1, 16))
        config = plane_config(disparity, slope_row, slope_column, float(rng.uniform(0.1, 0.8)),
                              float(rng.uniform(4, 28)), offset, width, lanes)
        config.b0 = int(np.clip(config.b0, 0, 255))
        configs.append(config)
        rows = int(rng.integers(16, 25))
        scenes.append(plane_scene(rng, rows, width + int(rng.integers(0, 6)), disparity, slope_row,
                                  slope_column))

    ready = run.load(configs[0], 50)
    copied = run.update(ready + 10)
    loaded = run.read(configs[1], copied + 120)
    run.now = copied + 60
    run.frame(*scenes[0], gap=0.3, blank=(0, 150), junk=True)
    run.now = max(run.now + 40, loaded + 10)
    copied = run.update(run.now)
    run.now = copied + 40
    run.frame(*scenes[1], gap=0.3, blank=(0, 150), junk=True, sol_at_sof=False)

    # short stalls that the FIFO absorbs
    for k in range(2000, run.now, 97):
        run.stim["ready"][k: k + int(rng.integers(1, 7))] = 0
    run.idle(60)
    run.finish()
    run.meta[1:5] = [len(configs[0].enabled()), 0, 0, 0]
    assert run.words and not any(w.optional for w in run.words)
    return run


def upd_window():
    run = Run("upd_window", 12)
    config = plane_config(20.0, 0.0, 0.0, 0.5, 15.5, 10.0, 16, 0xF)
    ready = run.load(config, 50)
    copied = run.update(ready + 10)
    run.now = copied + 40
    left, right = plane_scene(run.rng, 8, 16, 20.0, 0.0, 0.0)

    # the last pixel of cell (0, 0) on the n-th clk edge after the request edge of an update that
    # copies the same image, from two edges before the copy window to two after it
    offsets = range(COPY_FIRST - 1, COPY_LAST + 4)
    for n in offsets:
        at = run.now + 100
        while clk_after(ring_rise(rise_after(clk_time(at)) + 1)) - 124 < run.now:
            at += 1
        first = clk_after(ring_rise(rise_after(clk_time(at)) + 1))
        run.now = first - 124
        for r in range(7):
            run.row(left[r], right[r], sof=(r == 0))
        run.row(left[7], right[7], pause_at=7, pause=first - 1 + n - (run.now + 7))
        run.update(at)
        run.idle(40)
    run.finish()
    run.meta[1:5] = [32, 0, 0, 0]

    upd = field_mask("upd")
    assert not any(w.optional for w in run.words)
    assert [(w.fields["upd"], bool(w.mask & upd)) for w in run.words if w.fields["ccol"] == 0] == \
        [(0, True)] * 2 + [(0, False)] * 5 + [(1, True)] * 2
    assert all(w.fields["upd"] and w.mask & upd for w in run.words if w.fields["ccol"] == 1)
    return run


RUNS = [workload, idle, partial, bist, ring, reset_core, reset_ring, reset_sweep, backpressure,
        edges, random_run, upd_window]


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    total = 0
    for build in RUNS:
        run = build()
        run.write()
        total += run.length
        print(run.summary())
    print(f"total {total} cycles")


if __name__ == "__main__":
    main()
