import numpy as np
import pytest

import pss_model as model
from pss_model import Config, Copy, Core


def stream(length):
    return {name: np.zeros(length, dtype=np.int64)
            for name in ("valid", "sof", "sol", "left", "right", "ready", "rst_n")}


START = 60


def frame_stim(width, rows, line=None, start=START, tail=60, left=None, right=None):
    line = line or width
    stim = stream(start + rows * max(line, 16) + tail)
    stim["ready"][:] = 1
    stim["rst_n"][:] = 1
    stim["rst_n"][:4] = 0
    k = start
    for r in range(rows):
        for c in range(line):
            stim["valid"][k + c] = 1
            stim["left"][k + c] = left(r, c) if left else (37 * c + 11 * r) % 1024
            stim["right"][k + c] = right(r, c) if right else (29 * c + 5 * r) % 1024
        stim["sol"][k] = 1
        stim["sof"][k] = int(r == 0)
        k += max(line, 16)
    return stim


def flat_config(width, lanes=0xF, d0=0):
    config = Config(lane_en=lanes, row_width=width)
    config.d0 = [d0] * model.HYPOTHESES
    return config


def run(stim, config, **options):
    core = Core(stim, [Copy(config, 5, 6)], **options)
    return core.expected()


# refinement

def test_fraction_plus_eight():
    sads = [1000] * 32
    sads[9], sads[10], sads[11] = 300, 100, 100
    best, pos, curv, end = model.select(sads, list(range(32)))
    assert (best, pos, curv, end) == (10, 16 * 10 + 8, 200, 0)


def test_fraction_minus_eight():
    sads = [1000] * 32
    sads[9], sads[10], sads[11] = 101, 100, 300
    best, pos, curv, end = model.select(sads, list(range(32)))
    assert (best, pos, curv, end) == (10, 16 * 10 - 8, 201, 0)


def test_fraction_rounds_half_up():
    sads = [1000] * 32
    # vertex offset exactly +1/32 of a step, half a sixteenth, goes up
    sads[4], sads[5], sads[6] = 17, 0, 15
    assert model.select(sads, list(range(32)))[1] == 16 * 5 + 1
    sads[4], sads[5], sads[6] = 15, 0, 17
    assert model.select(sads, list(range(32)))[1] == 16 * 5


def test_tie_goes_to_lower_index_and_end():
    sads = [500] * 32
    assert model.select(sads, list(range(32))) == (0, 0, 0, 1)
    sads[31] = 10
    assert model.select(sads, list(range(32))) == (31, 496, 0, 1)


def test_neighbour_in_disabled_lane_is_end():
    sads = [900] * 32
    sads[15], sads[16] = 100, 50
    assert model.select(sads, list(range(16))) == (15, 240, 0, 1)


# arithmetic bounds

def test_sad_bound_fits_sixteen_bits():
    config = flat_config(8)
    difference, clamped = model.row_samples(config, 0, [1023] * 8, [0] * 8)
    assert difference.max() == 1023
    assert 8 * difference[0].sum() == 65472 < 1 << 16
    assert model.unpack_word(model.pack_word(minsad=65472, curv=2 * 65472))["minsad"] == 65472


def test_window_base_clamp():
    assert model.window_base(Config(b0=0, br=-1), 1) == 0
    assert model.window_base(Config(b0=224, br=2047), 5) == 224
    assert model.window_base(Config(b0=255), 0) == 224
    assert model.window_base(Config(b0=10, br=512), 3) == 11
    assert model.window_base(Config(b0=10, br=-512), 3) == 8


def test_window_fill_at_row_start():
    config = Config(b0=2, lane_en=1, row_width=8)
    right = [100, 200, 300, 400, 500, 600, 700, 800]
    left = [0] * 8
    # offset 1.5 pixels past the base
    config.d0 = [224] * model.HYPOTHESES
    difference, clamped = model.row_samples(config, 0, left, right)
    # column 3, base 2: w[1] = R[0] genuine, w[2] would be left of column 0
    assert difference[0][3] == (100 * 8 + 100 * 8 + 8) >> 4
    assert clamped[0][3]
    # column 4: w[1] = R[1], w[2] = R[0], both genuine
    assert difference[0][4] == (200 * 8 + 100 * 8 + 8) >> 4
    assert not clamped[0][4]
    # column 1 sits left of the base: nothing is genuine
    assert clamped[0][1] and difference[0][1] == 100


def test_offset_clamp_at_both_window_ends():
    config = Config(b0=0, lane_en=1, row_width=40)
    right = list(range(0, 400, 10))
    config.d0 = [-64] + [31 * 64 + 32] + [31 * 64] + [0] * 29
    difference, clamped = model.row_samples(config, 0, [0] * 40, right)
    assert clamped[0].all() and difference[0][35] == right[35]
    assert clamped[1][35] and difference[1][35] == right[35 - 31]
    assert not clamped[2][35] and difference[2][35] == right[35 - 31]


def test_config_round_trip():
    rng = np.random.default_rng(3)
    config = Config(bist_start=1, ovf_clr=0, lane_en=0xA, row_width=2047, b0=224, br=-2048)
    config.d0 = [int(v) for v in rng.integers(-32768, 32768, 32)]
    config.dr = [int(v) for v in rng.integers(-32768, 32768, 32)]
    config.dc = [int(v) for v in rng.integers(-32768, 32768, 32)]
    image = config.pack()
    assert image < 1 << model.CHAIN_BITS and model.CHAIN_BITS == 1586
    assert Config.unpack(image) == config
    assert config.width() == 1280
    assert image & ((1 << 13) - 1) == 0


# cells and rows

@pytest.mark.parametrize("width", [17, 23, 41, 47])
def test_widths_give_whole_cells(width):
    words = run(frame_stim(width, 8, line=width + 5), flat_config(width))
    assert [word.fields["ccol"] for word in words] == list(range(width // 8))
    assert all(word.fields["crow"] == 0 and not word.fields["short"] for word in words)


def test_width_saturates():
    config = flat_config(2047, lanes=1)
    words = run(frame_stim(1280, 8, line=1290), config)
    assert len(words) == 160


def test_short_row_flags_cell_row():
    stim = frame_stim(32, 16)
    # row 3 ends after 12 pixels
    k = START + 3 * 32
    stim["valid"][k + 12: k + 32] = 0
    words = run(stim, flat_config(32))
    assert len(words) == 8
    assert [word.fields["short"] for word in words] == [1] * 4 + [0] * 4
    unspecified = model.field_mask("pos", "minsad", "curv", "end", "clamp")
    assert [word.mask & unspecified == 0 for word in words] == [False, True, True, True] + [False] * 4


def test_frame_needs_lanes():
    assert run(frame_stim(32, 8), flat_config(32, lanes=0)) == []


# UPD against the copy window

# row 7 of a 16-pixel frame starts at START + 112, cell (0, 1) completes 15 cycles later
LAST_PIXEL = START + 7 * 16 + 15


def upd_of_second_cell(first, maybe=False):
    config = flat_config(16)
    core = Core(frame_stim(16, 8), [Copy(config, 5, 6), Copy(config, first, first + 4, maybe=maybe)])
    word = core.expected()[1]
    assert word.last_pixel == LAST_PIXEL
    return word.fields["upd"], bool(word.mask & model.field_mask("upd"))


@pytest.mark.parametrize("first, upd", [(LAST_PIXEL - 7, (1, True)), (LAST_PIXEL - 5, (1, True)),
                                        (LAST_PIXEL - 4, (0, False)), (LAST_PIXEL, (0, False)),
                                        (LAST_PIXEL + 1, (0, True)), (LAST_PIXEL + 3, (0, True))])
def test_upd_exact_outside_copy_window(first, upd):
    assert upd_of_second_cell(first) == upd


def test_upd_of_a_copy_that_may_be_lost():
    assert upd_of_second_cell(LAST_PIXEL - 6, maybe=True) == (0, False)
    assert upd_of_second_cell(LAST_PIXEL + 1, maybe=True) == (0, True)


# output FIFO

def test_full_fifo_drops_and_flags_next_word():
    stim = frame_stim(128, 16)
    last_row = START + 7 * 128
    stim["ready"][last_row - 10: last_row + 128 + 40] = 0
    words = run(stim, flat_config(128), drops_allowed=True)
    assert len(words) == 32
    core_drops = [word.optional for word in words]
    assert not any(core_drops)
    # eight kept in all latencies, the others dropped, DROP on the first word after
    assert all(word.fields["drop"] == 0 for word in words[:8])
    assert words[16].fields["drop"] == 1 and words[16].mask & model.field_mask("drop")
    assert all(word.no_latency for word in words[:8])


def test_fifo_drops_without_allowance_are_optional():
    stim = frame_stim(128, 16)
    last_row = START + 7 * 128
    stim["ready"][last_row - 10: last_row + 128 + 40] = 0
    words = run(stim, flat_config(128))
    assert [word.optional for word in words[:16]] == [False] * 8 + [True] * 8


def test_core_reset_loses_words_in_flight():
    stim = frame_stim(64, 16)
    cut = START + 15 * 64 + 40
    stim["rst_n"][cut: cut + 4] = 0
    words = run(stim, flat_config(64))
    assert len(words) == 8 + 5
    # a word is safe only when its 24-cycle latency ends before the reset falls
    assert [word.optional for word in words] == [False] * 10 + [True] * 3


# bist status

def test_march_under_fault_sets_lane_fail_bits_until_next_start():
    length = 10000
    stim = stream(length)
    stim["ready"][:] = 1
    stim["rst_n"][:] = 1
    stim["rst_n"][:4] = 0
    stim["fault"] = np.zeros(length, dtype=np.int64)
    stim["fault"][100:3300] = 1
    march = Config(bist_start=1)
    core = Core(stim, [Copy(march, 200, 207), Copy(march, 5000, 5007)])
    core.expected()
    fail_field = ((1 << model.BIST_FAIL_BITS) - 1) << model.BIT_BIST_FAIL

    # the end of a failing march is uncertain, the cleared bits of the next one are not
    value, mask = core.status_at(2000)
    assert mask & fail_field == 0

    value, mask = core.status_at(4000)
    assert mask & fail_field == fail_field
    assert value & fail_field == model.LANE_SRAMS_FAIL << model.BIT_BIST_FAIL == 0x1FE << 2

    for edge in (6000, 9000):
        value, mask = core.status_at(edge)
        assert mask & fail_field == fail_field and value & fail_field == 0


def test_march_under_stuck_bit_fails_like_read_fault():
    length = 10000
    stim = stream(length)
    stim["ready"][:] = 1
    stim["rst_n"][:] = 1
    stim["rst_n"][:4] = 0
    stim["stuck"] = np.zeros(length, dtype=np.int64)
    stim["stuck"][4900:8200] = 1
    march = Config(bist_start=1)
    core = Core(stim, [Copy(march, 200, 207), Copy(march, 5000, 5007)])
    core.expected()
    fail_field = ((1 << model.BIST_FAIL_BITS) - 1) << model.BIT_BIST_FAIL

    value, mask = core.status_at(4000)
    assert mask & fail_field == fail_field and value & fail_field == 0

    value, mask = core.status_at(9000)
    assert mask & fail_field == fail_field
    assert value & fail_field == model.LANE_SRAMS_FAIL << model.BIT_BIST_FAIL
