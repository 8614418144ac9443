from dataclasses import dataclass, field

import numpy as np

LANES = 4
HYP_PER_LANE = 8
HYPOTHESES = LANES * HYP_PER_LANE
CHAIN_BITS = 50 + 48 * HYPOTHESES
STATUS_BITS = 13
MAX_WIDTH = 1280
MAX_ROWS = 2048
WINDOW = 32
BASE_MAX = 224
POINT = 18
FIFO_DEPTH = 8
LATENCY_MAX = 24
LATENCY_MIN = 4
BIST_CYCLES_MAX = 3000
RESET_CYCLES_MIN = 4
RING_RESET_CYCLES_MIN = 2

# ring bit map
BIT_BIST_DONE = 0
BIT_BIST_BUSY = 1
BIT_BIST_FAIL = 2
BIST_FAIL_BITS = 9
LANE_SRAMS_FAIL = ((1 << 2 * LANES) - 1) << 1
BIT_OVERFLOW = 11
BIT_UPD_PENDING = 12
BIT_BIST_START = 13
BIT_OVF_CLR = 14
BIT_LANE_EN = 15
BIT_ROW_WIDTH = 19
BIT_B0 = 30
BIT_BR = 38
BIT_HYP = 50
HYP_STRIDE = 48

# result word fields: name, low bit, width
FIELDS = {
    "sof": (63, 1),
    "crow": (55, 8),
    "ccol": (47, 8),
    "pos": (38, 9),
    "minsad": (22, 16),
    "curv": (5, 17),
    "short": (4, 1),
    "drop": (3, 1),
    "upd": (2, 1),
    "end": (1, 1),
    "clamp": (0, 1),
}

WORD_MASK = (1 << 64) - 1


def field_mask(*names):
    mask = 0
    for name in names:
        low, width = FIELDS[name]
        mask |= ((1 << width) - 1) << low
    return mask


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def put(image, low, bits, value):
    value &= (1 << bits) - 1
    image &= ~(((1 << bits) - 1) << low)
    return image | (value << low)


def get(image, low, bits):
    return (image >> low) & ((1 << bits) - 1)


@dataclass
class Config:
    bist_start: int = 0
    ovf_clr: int = 0
    lane_en: int = 0
    row_width: int = 0
    b0: int = 0
    br: int = 0
    d0: list = field(default_factory=lambda: [0] * HYPOTHESES)
    dr: list = field(default_factory=lambda: [0] * HYPOTHESES)
    dc: list = field(default_factory=lambda: [0] * HYPOTHESES)

    def check(self):
        assert self.bist_start in (0, 1) and self.ovf_clr in (0, 1)
        assert 0 <= self.lane_en < 16
        assert 0 <= self.row_width < 2048
        assert 0 <= self.b0 < 256
        assert -2048 <= self.br < 2048
        for values in (self.d0, self.dr, self.dc):
            assert len(values) == HYPOTHESES
            assert all(-32768 <= value < 32768 for value in values)

    def pack(self):
        self.check()
        image = 0
        image = put(image, BIT_BIST_START, 1, self.bist_start)
        image = put(image, BIT_OVF_CLR, 1, self.ovf_clr)
        image = put(image, BIT_LANE_EN, 4, self.lane_en)
        image = put(image, BIT_ROW_WIDTH, 11, self.row_width)
        image = put(image, BIT_B0, 8, self.b0)
        image = put(image, BIT_BR, 12, self.br)
        for h in range(HYPOTHESES):
            low = BIT_HYP + HYP_STRIDE * h
            image = put(image, low, 16, self.d0[h])
            image = put(image, low + 16, 16, self.dr[h])
            image = put(image, low + 32, 16, self.dc[h])
        return image

    @classmethod
    def unpack(cls, image):
        config = cls(
            bist_start=get(image, BIT_BIST_START, 1),
            ovf_clr=get(image, BIT_OVF_CLR, 1),
            lane_en=get(image, BIT_LANE_EN, 4),
            row_width=get(image, BIT_ROW_WIDTH, 11),
            b0=get(image, BIT_B0, 8),
            br=signed(get(image, BIT_BR, 12), 12),
        )
        for h in range(HYPOTHESES):
            low = BIT_HYP + HYP_STRIDE * h
            config.d0[h] = signed(get(image, low, 16), 16)
            config.dr[h] = signed(get(image, low + 16, 16), 16)
            config.dc[h] = signed(get(image, low + 32, 16), 16)
        return config

    def width(self):
        return min(self.row_width, MAX_WIDTH)

    def enabled(self):
        return [h for h in range(HYPOTHESES) if (self.lane_en >> (h // HYP_PER_LANE)) & 1]


ZERO_CONFIG = Config()


def pack_status(bist_done=0, bist_busy=0, bist_fail=0, overflow=0, upd_pending=0):
    return (bist_done << BIT_BIST_DONE) | (bist_busy << BIT_BIST_BUSY) | \
        (bist_fail << BIT_BIST_FAIL) | (overflow << BIT_OVERFLOW) | (upd_pending << BIT_UPD_PENDING)


# arithmetic

def window_base(config, row):
    return min(max((config.b0 * 1024 + config.br * row) >> 10, 0), BASE_MAX)


def row_samples(config, row, left, right):
    # absolute differences and clamp flags per hypothesis and column
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    columns = np.arange(len(left), dtype=np.int64)
    base = window_base(config, row)
    d0 = np.array(config.d0, dtype=np.int64)[:, None]
    dr = np.array(config.dr, dtype=np.int64)[:, None]
    dc = np.array(config.dc, dtype=np.int64)[:, None]

    disparity = d0 * 4096 + dr * row * 16 + dc * columns
    offset = disparity - base * (1 << POINT)
    clamped = (offset < 0) | (offset > 31 * (1 << POINT))
    offset = np.clip(offset, 0, 31 * (1 << POINT))
    index = offset >> POINT
    fraction = (offset >> 14) & 15

    genuine = np.clip(columns - base + 1, 0, WINDOW)
    p0 = right[np.maximum(columns - base - index, 0)]
    p1 = right[np.maximum(columns - base - np.minimum(index + 1, WINDOW - 1), 0)]
    interpolated = (p0 * (16 - fraction) + p1 * fraction + 8) >> 4
    difference = np.abs(left - interpolated)
    outside = (index >= genuine) | ((fraction > 0) & (index + 1 >= genuine))
    return difference, clamped | outside


def select(sads, enabled):
    enabled = sorted(enabled)
    best = min(enabled, key=lambda h: (sads[h], h))
    if best - 1 not in enabled or best + 1 not in enabled:
        return best, 16 * best, 0, 1
    below, centre, above = sads[best - 1], sads[best], sads[best + 1]
    curvature = below + above - 2 * centre
    assert curvature >= 1
    fraction = (16 * (below - above) + curvature) // (2 * curvature)
    assert -8 <= fraction <= 8
    return best, 16 * best + fraction, curvature, 0


def pack_word(sof=0, crow=0, ccol=0, pos=0, minsad=0, curv=0, short=0, drop=0, upd=0, end=0, clamp=0):
    values = dict(sof=sof, crow=crow, ccol=ccol, pos=pos, minsad=minsad, curv=curv,
                  short=short, drop=drop, upd=upd, end=end, clamp=clamp)
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
    return word


def unpack_word(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


# core stream

class Ambiguous(Exception):
    pass


@dataclass
class Copy:
    # the copy lands on one clk edge from first to last, or on none if maybe
    config: Config
    first: int
    last: int
    maybe: bool = False


@dataclass
class Row:
    start: int
    config: Config
    tainted: bool
    left: list = field(default_factory=list)
    right: list = field(default_factory=list)
    samples: tuple = None


@dataclass
class Frame:
    start: int
    config: Config
    tainted: bool
    rows: list = field(default_factory=list)
    over: bool = False


@dataclass
class Cell:
    frame: Frame
    crow: int
    ccol: int
    last_pixel: int


@dataclass
class Expected:
    word: int
    mask: int
    last_pixel: int
    optional: bool = False
    no_latency: bool = False
    fields: dict = None

    def flags(self):
        return int(self.optional) | (int(self.no_latency) << 1)


class Core:
    def __init__(self, stim, copies, pending=(), drops_allowed=False):
        self.valid = stim["valid"]
        self.sof = stim["sof"]
        self.sol = stim["sol"]
        self.left = stim["left"]
        self.right = stim["right"]
        self.ready = stim["ready"]
        self.rst_n = stim["rst_n"]
        self.length = len(self.valid)
        self.fault = stim.get("fault", np.zeros(self.length, dtype=np.int64))
        self.stuck = stim.get("stuck", np.zeros(self.length, dtype=np.int64))
        self.copies = sorted(copies, key=lambda copy: copy.first)
        self.pending = list(pending)
        self.drops_allowed = drops_allowed
        self.resets = [k for k in range(self.length) if not self.rst_n[k] and (k == 0 or self.rst_n[k - 1])]
        self.bist = [copy for copy in self.copies if copy.config.bist_start]
        self.frames = []
        self.cells = []
        for copy in self.copies:
            if not all(self.rst_n[k] for k in range(copy.first - 1, copy.last + 2)):
                raise Ambiguous(f"copy window {copy.first}..{copy.last} meets a core reset")

    # configuration in force at a sampling edge

    def config_at(self, edge, early=2, late=5):
        events = [(k, 0, None) for k in self.resets if k <= edge]
        for copy in self.copies:
            if copy.last < edge - early:
                events.append((copy.last, 1, copy))
            elif copy.first <= edge + late:
                raise Ambiguous(f"copy window {copy.first}..{copy.last} near sampling edge {edge}")
        config, tainted = ZERO_CONFIG, False
        for _, kind, copy in sorted(events, key=lambda event: (event[0], event[1])):
            if kind == 0:
                config, tainted = ZERO_CONFIG, False
                continue
            if copy.maybe and config.lane_en:
                # a copy that may be lost is only certain in effect when it changes nothing
                if copy.config != config:
                    raise Ambiguous("an uncertain copy over a configuration with lanes enabled")
                continue
            config, tainted = copy.config, copy.maybe
        return config, tainted

    # pixel acceptance

    def bist_owns(self, edge):
        return any(copy.first <= edge <= copy.last + BIST_CYCLES_MAX for copy in self.bist)

    def accept(self):
        frame = None
        row = None
        column = 0
        ignore_until = 0
        for k in range(self.length):
            if not self.rst_n[k]:
                frame = None
                ignore_until = k + 3
                continue
            if k < ignore_until:
                continue
            if self.bist_owns(k):
                frame = None
                if self.valid[k] and self.sof[k]:
                    raise Ambiguous(f"pix_sof at {k} while BIST may own the SRAMs")
                continue
            if not self.valid[k]:
                continue

            if self.sof[k]:
                config, tainted = self.config_at(k)
                frame = Frame(start=k, config=config, tainted=tainted)
                self.frames.append(frame)
            elif frame is None or frame.over:
                continue
            elif self.sol[k]:
                if len(frame.rows) == MAX_ROWS:
                    frame.over = True
                    continue
            elif column >= frame.config.width():
                continue

            if self.sof[k] or self.sol[k]:
                # DR * r of a later row is prepared during the row before it
                early = 2 if self.sof[k] else 32
                config, tainted = self.config_at(k, early=early)
                row = Row(start=k, config=config, tainted=tainted)
                frame.rows.append(row)
                column = 0
                if frame.config.width() == 0:
                    continue
            row.left.append(int(self.left[k]))
            row.right.append(int(self.right[k]))
            index = len(frame.rows) - 1
            if index % 8 == 7 and column % 8 == 7 and frame.config.lane_en:
                self.cells.append(Cell(frame, index // 8, column // 8, k))
            column += 1

        for copy in self.bist:
            for cell in self.cells:
                if copy.first - 40 <= cell.last_pixel <= copy.last + 2:
                    raise Ambiguous(f"cell completes at {cell.last_pixel} next to a BIST start")

    # cell results

    def cell_word(self, cell):
        frame = cell.frame
        enabled = frame.config.enabled()
        width = frame.config.width()
        rows = frame.rows[8 * cell.crow: 8 * cell.crow + 8]
        sads = np.zeros(HYPOTHESES, dtype=np.int64)
        clamp = False
        reached = True
        short = False
        for j, row in enumerate(rows):
            if row.samples is None:
                row.samples = row_samples(row.config, 8 * cell.crow + j, row.left, row.right)
            difference, clamped = row.samples
            if j < 7 and len(row.left) < width:
                short = True
            if len(row.left) < 8 * cell.ccol + 8:
                reached = False
                continue
            columns = slice(8 * cell.ccol, 8 * cell.ccol + 8)
            sads += difference[:, columns].sum(axis=1)
            clamp = clamp or bool(clamped[enabled, columns].any())
        best, pos, curv, end = select([int(s) for s in sads], enabled)
        fields = dict(sof=int(cell.crow == 0 and cell.ccol == 0), crow=cell.crow, ccol=cell.ccol,
                      pos=pos, minsad=int(sads[best]), curv=curv, short=int(short), drop=0,
                      upd=0, end=end, clamp=int(clamp))
        mask = WORD_MASK
        if not reached:
            mask &= ~field_mask("pos", "minsad", "curv", "end", "clamp")

        # UPD: a copy after the accepted pix_sof and no later than the last pixel, either value for a
        # cell that completes inside the copy window
        certain, unsure = False, False
        for copy in self.copies:
            window = range(copy.first, copy.last + 1)
            values = {frame.start < edge <= cell.last_pixel for edge in window}
            if values == {True} and cell.last_pixel not in window and not copy.maybe:
                certain = True
            elif True in values:
                unsure = True
        if certain:
            fields["upd"] = 1
        elif unsure:
            mask &= ~field_mask("upd")
        tainted = frame.tainted or any(row.tainted for row in rows)
        return fields, mask, tainted

    # output FIFO, one pass per latency

    def fifo(self, last_pixels, latency):
        # per word: (pop edge, DROP), "dropped", or "lost" in a reset
        writes = {}
        for i, last_pixel in enumerate(last_pixels):
            writes.setdefault(last_pixel + latency - 1, []).append(i)
        outcome = ["lost"] * len(last_pixels)
        queue = []
        pending_drop = False
        drops = []
        for k in range(self.length):
            if not self.rst_n[k]:
                queue.clear()
                pending_drop = False
            elif queue and self.ready[k]:
                index = queue.pop(0)
                outcome[index] = (k, outcome[index])
            for index in writes.get(k, ()):
                if any(last_pixels[index] < r <= k + 1 for r in self.resets) or not self.rst_n[k]:
                    continue
                if len(queue) == FIFO_DEPTH:
                    outcome[index] = "dropped"
                    pending_drop = True
                    drops.append(k)
                else:
                    queue.append(index)
                    outcome[index] = int(pending_drop)
                    pending_drop = False
        for index in queue:
            outcome[index] = "stuck"
        return outcome, drops

    def expected(self):
        self.accept()
        words = []
        for cell in self.cells:
            fields, mask, tainted = self.cell_word(cell)
            words.append(Expected(word=pack_word(**fields), mask=mask, last_pixel=cell.last_pixel,
                                  optional=tainted, fields=fields))

        last_pixels = [word.last_pixel for word in words]
        self.drops = {}
        outcomes = {}
        for latency in range(LATENCY_MIN, LATENCY_MAX + 1):
            outcomes[latency], self.drops[latency] = self.fifo(last_pixels, latency)

        for i, word in enumerate(words):
            results = {latency: outcomes[latency][i] for latency in outcomes}
            if any(result == "stuck" for result in results.values()):
                raise Ambiguous(f"word of cell ({word.fields['crow']}, {word.fields['ccol']}) still queued at the end")
            missing = [result for result in results.values() if not isinstance(result, tuple)]
            if "lost" in missing or (missing and not self.drops_allowed):
                word.optional = True
            flags = {result[1] for result in results.values() if isinstance(result, tuple)}
            if len(flags) == 1:
                word.fields["drop"] = flags.pop()
                word.word = pack_word(**word.fields)
            else:
                word.mask &= ~field_mask("drop")
            for latency, result in results.items():
                if isinstance(result, tuple) and result[0] > word.last_pixel + latency:
                    word.no_latency = True
        self.words = words
        return words

    # BIST_FAIL after a march, every lane SRAM fails one that runs under either of the bench's faults,
    # since March C- reads every bit both as 0 and as 1
    def march_result(self, copy):
        window = slice(copy.first - 2, copy.last + BIST_CYCLES_MAX + 1)
        faulty = (self.fault[window] | self.stuck[window]) != 0
        if faulty.all():
            return LANE_SRAMS_FAIL
        if not faulty.any():
            return 0
        return None

    # status field at a capture edge

    def status_at(self, edge, margin=40):
        # status bits and the mask of those that are certain at a capture edge
        value, mask = 0, (1 << STATUS_BITS) - 1

        # BIST_DONE and BIST_BUSY
        timeline = [(k, "reset", 0) for k in self.resets]
        for copy in self.bist:
            timeline += [(copy.first, "start", 0), (copy.last + BIST_CYCLES_MAX, "done", self.march_result(copy))]
        timeline.sort(key=lambda event: (event[0], event[1]))
        done, busy = 0, 0
        for k, kind, _ in timeline:
            if k > edge + margin:
                break
            if k >= edge - margin:
                mask &= ~((1 << BIT_BIST_DONE) | (1 << BIT_BIST_BUSY))
            if k > edge:
                break
            done, busy = {"reset": (0, 0), "start": (0, 1), "done": (1, 0)}[kind]
        for copy in self.bist:
            if copy.first <= edge <= copy.last + BIST_CYCLES_MAX:
                mask &= ~((1 << BIT_BIST_DONE) | (1 << BIT_BIST_BUSY))
        value |= (done << BIT_BIST_DONE) | (busy << BIT_BIST_BUSY)

        # BIST_FAIL reads 0 while BIST runs and takes the march result when it ends
        fail, previous, certain = 0, 0, True
        for k, kind, result in timeline:
            now = result if kind == "done" else 0
            if abs(k - edge) <= margin and now != previous:
                certain = False
            if k <= edge:
                fail = now
            previous = now
        for copy in self.bist:
            if copy.first <= edge <= copy.last + BIST_CYCLES_MAX and self.march_result(copy) != 0:
                certain = False
        if certain and fail is not None:
            value |= fail << BIT_BIST_FAIL
        else:
            mask &= ~(((1 << BIST_FAIL_BITS) - 1) << BIT_BIST_FAIL)

        # OVERFLOW over every latency
        states = set()
        for drops in self.drops.values():
            timeline = [(k, 1) for k in drops] + [(k, 0) for k in self.resets]
            timeline += [(k, 0) for copy in self.copies if copy.config.ovf_clr
                         for k in range(copy.first, copy.last + 1)]
            overflow = 0
            for k, state in sorted(timeline):
                if abs(k - edge) <= margin:
                    states.add(None)
                if k <= edge:
                    overflow = state
            states.add(overflow)
        if len(states) == 1:
            value |= states.pop() << BIT_OVERFLOW
        else:
            mask &= ~(1 << BIT_OVERFLOW)

        # UPD_PENDING
        for first, last in self.pending:
            if first - margin <= edge <= last + margin:
                mask &= ~(1 << BIT_UPD_PENDING)
        return value, mask
