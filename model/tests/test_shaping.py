import numpy as np
import pytest

import dem_model as model
from gen_cases import tone_signal

LENGTH = 16384


def band_power_db(selections, mismatch, half):
    error = selections @ mismatch
    spectrum = np.abs(np.fft.rfft((error - error.mean()) * np.blackman(len(error)))) ** 2
    centre = len(error) // 4
    return 10 * np.log10(spectrum[centre - half:centre + half + 1].sum())


def use_count_rule(counts):
    state = np.zeros(model.CELLS, dtype=np.int64)
    selections = np.zeros((len(counts), model.CELLS), dtype=np.int64)
    for n, k in enumerate(counts):
        selections[n] = model.select(state, k)
        state += model.CELLS * selections[n] - k
    return selections


def test_mismatch_is_shaped_at_quarter_rate():
    random = np.random.RandomState(51)
    x = tone_signal(random, LENGTH, -3.0, tones=2, spread=0.002, noise=30.0)
    mismatch = random.normal(0.0, 0.01, model.CELLS)
    mismatch -= mismatch.mean()

    channel = model.Channel()
    words = np.array([channel.step(value)[0] for value in x])
    selections = (words[:, np.newaxis] >> model.INDEX) & 1
    counts = selections.sum(axis=1)
    thermometer = (model.INDEX[np.newaxis, :] < counts[:, np.newaxis]).astype(float)
    first_order = use_count_rule(counts)

    half = LENGTH // 512
    shaped = band_power_db(selections, mismatch, half)
    fixed = band_power_db(thermometer, mismatch, half)
    lowpass = band_power_db(first_order, mismatch, half)
    print(f"mismatch error around fs/4: shaped {shaped:.1f} dB, thermometer {fixed:.1f} dB, "
          f"first-order {lowpass:.1f} dB")
    assert shaped <= fixed - 20
    assert shaped <= lowpass - 20


@pytest.mark.parametrize("cost_width", sorted(model.DOCUMENTED_SHIFTS))
def test_mismatch_state_stays_in_range(cost_width):
    random = np.random.RandomState(60 + cost_width)
    length = 20000
    channel = model.Channel(cost_width)
    channel.active_rise = random.randint(0, 256, model.CELLS)
    channel.active_fall = random.randint(0, 256, model.CELLS)
    x = tone_signal(random, length, -1.0, tones=3)
    valid = random.random_sample(length) > 0.01
    for value, flag in zip(x, valid):
        channel.step(value, flag)

    print(f"COST_W {cost_width}: {channel.mismatch_saturations} saturations in {length * model.CELLS} "
          f"cell updates, largest sum {channel.largest_sum}")
    assert channel.mismatch_saturations == 0
    assert channel.largest_sum <= (1 << cost_width) - 1


def test_timing_heavy_shifts_saturate_the_mismatch_state():
    random = np.random.RandomState(69)
    channel = model.Channel()
    channel.weight = model.pack_weight(3, 3, 3)
    channel.active_rise = random.randint(0, 256, model.CELLS)
    channel.active_fall = random.randint(0, 256, model.CELLS)
    for value in tone_signal(random, 4000, -1.0):
        channel.step(value)
    print(f"shifts (3, 3, 3): {channel.mismatch_saturations} saturations in {4000 * model.CELLS} cell updates")
    assert channel.mismatch_saturations > 0
