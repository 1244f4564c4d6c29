import numpy as np

import dem_model as model


def codes(values):
    channel = model.Channel()
    return np.array([channel.requantize(int(x), True) for x in values])


def notch_depth_db(error, half):
    window = np.blackman(len(error))
    spectrum = np.abs(np.fft.rfft((error - error.mean()) * window)) ** 2
    centre = len(error) // 4
    band = spectrum[centre - half:centre + half + 1].mean()
    return 10 * np.log10(band / spectrum.mean())


def test_zero_sample_and_full_scale():
    assert codes([0]).tolist() == [512]
    assert codes([-32768]).tolist() == [0]
    assert codes([32767]).tolist() == [1023]
    assert model.Channel().requantize(12345, False) == 512


def test_error_feeds_two_and_four_samples_later():
    assert codes([63, 0, 0, 0, 0, 0, 0]).tolist() == [512, 512, 510, 512, 510, 512, 510]


def test_saturation_error_is_not_fed_back():
    # the second -32768 saturates from -514 to -512, and only the dropped bits (2) come back
    assert codes([63, -32768, -32768, 0, 0]).tolist() == [512, 0, 0, 512, 510]


def test_error_spectrum_has_its_notch_at_quarter_rate():
    random = np.random.RandomState(21)
    x = random.randint(-16000, 16000, 8192)
    error = x - 64 * (codes(x) - 512)
    assert notch_depth_db(error, 16) < -40


def test_overload_stays_bounded_and_shaped():
    random = np.random.RandomState(22)
    n = np.arange(8192)
    tone = np.round(0.7 * 32767 * np.sin(2 * np.pi * 0.2491 * n) + random.normal(0, 200, n.size))
    x = np.concatenate([tone[:2000], np.full(500, -32768), np.full(500, 32767),
                        np.where(n[:500] % 2 == 0, 32767, -32768), tone]).astype(np.int64)
    y = codes(x) - 512

    error = x - 64 * y
    assert error.min() >= 0
    assert error.max() <= 4 * 63
    assert (y[2010:2500] == -512).all()
    assert (y[2510:3000] >= 508).all()
    assert notch_depth_db(error[-8192:], 16) < -40
