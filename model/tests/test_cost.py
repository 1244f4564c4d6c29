import numpy as np
import pytest

import dem_model as model


def switches(unary_words):
    return [bin(before ^ after).count("1") for before, after in zip(unary_words, unary_words[1:])]


@pytest.mark.parametrize("code", [512, 527, 33, 990])
def test_timing_term_alone_keeps_cells_in_place(code):
    channel = model.Channel()
    channel.weight = model.pack_weight(15, 15, 3)
    channel.active_rise[:] = 20
    channel.active_fall[:] = 40

    x = (code - 512) * 64
    drives = [channel.step(x)[0] for _ in range(200)]
    assert bin(drives[-1]).count("1") == code >> 5
    assert sum(switches(drives[4:])) == 0


def test_timing_term_alone_with_full_range_tables():
    random = np.random.RandomState(41)
    for _ in range(20):
        channel = model.Channel()
        channel.weight = model.pack_weight(15, 15, 3)
        channel.active_rise = random.randint(0, 256, model.CELLS)
        channel.active_fall = random.randint(0, 256, model.CELLS)
        x = (random.randint(1024) - 512) * 64
        drives = [channel.step(x)[0] for _ in range(100)]
        assert sum(switches(drives[4:])) == 0


@pytest.mark.parametrize("weight", [model.pack_weight(15, 0, 15), model.default_weight(6)])
def test_busier_cell_stays_on_when_code_falls(weight):
    channel = model.Channel()
    channel.weight = weight
    d = np.zeros(model.CELLS, dtype=np.int64)
    d[29:31] = 1
    c = np.full(model.CELLS, 8, dtype=np.int64)
    c[29] = 0
    c[30] = 24
    w = np.zeros(model.CELLS, dtype=np.int64)
    channel.w = (w, w)
    channel.c = (c, c)
    channel.d = (d, d)
    channel.p = (d, d)

    unary, lsb = channel.step((33 - 512) * 64)
    assert (unary, lsb) == (1 << 30, 1)


@pytest.mark.parametrize("cost_width", sorted(model.DOCUMENTED_SHIFTS))
def test_documented_shifts_fit_before_saturation(cost_width):
    shifts = model.DOCUMENTED_SHIFTS[cost_width]
    limit = (1 << cost_width) - 1
    weight = model.default_weight(cost_width)
    assert model.largest_sum(shifts) <= limit

    corners = np.array(np.meshgrid([-64, 63], [0, 31], [0, 1], [0, 1], [0, 255], [0, 255])).reshape(6, -1)
    assert model.weighted_sum(*corners, weight).max() == model.largest_sum(shifts)

    random = np.random.RandomState(cost_width)
    states = (random.randint(-64, 64, 200000), random.randint(0, 32, 200000), random.randint(0, 2, 200000),
              random.randint(0, 2, 200000), random.randint(0, 256, 200000), random.randint(0, 256, 200000))
    assert model.weighted_sum(*states, weight).max() <= limit


def test_undocumented_shifts_can_saturate():
    assert model.largest_sum((1, 3, 5)) > 63
    assert model.largest_sum((3, 3, 3)) > 63


def impulse_switches(position, length=200):
    channel = model.Channel()
    x = [0] * length
    x[position] = -32768
    return switches([channel.step(value)[0] for value in x])


def sine_switches(weight, x):
    channel = model.Channel()
    channel.weight = weight
    channel.active_rise[:] = 20
    channel.active_fall[:] = 40
    return sum(switches([channel.step(int(value))[0] for value in x]))


def test_no_toggle_lock():
    for position in (1, 2, 3, 10, 11):
        counts = impulse_switches(position)
        assert max(counts[position - 1:position + 3]) >= 16
        assert not any(counts[position + 40:]), f"cells still toggle after a full-scale sample at {position}"

    n = np.arange(4000)
    x = np.round(0.99 * 32767 * np.sin(2 * np.pi * n / 250))
    thermometer = sine_switches(model.pack_weight(15, 15, 15), x)
    timed = sine_switches(model.pack_weight(15, 15, model.DOCUMENTED_SHIFTS[6][2]), x)
    print(f"slow sine: {timed} transitions with the timing term, {thermometer} without")

    # measured equal, and thermometer coding is the least switching possible. the 2% allowance
    # is below the 30 transitions of one locked sample.
    assert timed <= 1.02 * thermometer


def test_count_decay():
    # one transition, then quiet
    c = model.next_count(1, 0, 0)
    history = [c]
    for _ in range(8):
        c = model.next_count(1, c, 1)
        history.append(c)
    assert history == [8, 7, 6, 5, 4, 3, 2, 1, 0]

    # quiet from every value
    c = np.arange(32)
    for _ in range(16):
        last = c
        c = model.next_count(1, c, 1)
        assert ((c < last) | (last == 0)).all()
    assert not c.any()

    # toggling every sample
    c = 0
    for n in range(40):
        c = model.next_count(n % 2, c, 1 - n % 2)
    assert c == 31

    # same decay inside a channel, cells 0 to 15 switch on at the first sample and stay on
    channel = model.Channel()
    channel.weight = model.pack_weight(15, 15, 3)
    channel.active_rise[:] = 20
    channel.active_fall[:] = 40
    counts = []
    for _ in range(12):
        channel.step(0)
        counts.append(channel.c[0].copy())
    assert [int(count[0]) for count in counts] == [8, 7, 6, 5, 4, 3, 2, 1, 0, 0, 0, 0]
    assert not counts[-1].any()
