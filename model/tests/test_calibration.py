import numpy as np

import dem_model as model

IDLE = ([0] * model.CHANNELS, [False] * model.CHANNELS, [False] * model.CHANNELS)
PATTERN = (0x2AAA5555, 0x13)


def set_pattern(top, unary, binary):
    assert top.write(model.CAL_UNARY, unary)
    assert top.write(model.CAL_BINARY, binary)


def random_edge(random):
    return ([int(value) for value in random.randint(-32768, 32768, model.CHANNELS)],
            [bool(value) for value in random.random_sample(model.CHANNELS) < 0.9], [False] * model.CHANNELS)


def test_port_drive_priority():
    encoder = (0x1234567, 0x5)
    assert model.port_drive(encoder, True, True, PATTERN, reset=True) == (0, 0)
    assert model.port_drive(encoder, True, True, PATTERN) == PATTERN
    assert model.port_drive(encoder, False, True, PATTERN) == PATTERN
    assert model.port_drive(encoder, False, False, PATTERN) == (0, 0)
    assert model.port_drive(encoder, True, False, PATTERN) == encoder


def test_reset_values():
    top = model.Top()
    for address in (model.CAL_EN, model.CAL_UNARY, model.CAL_BINARY):
        assert top.read(address) == (True, 0)


def test_commit_needs_staged_half():
    top = model.Top()
    assert not top.write(model.CAL_BINARY, 0x1F)
    assert top.read(model.CAL_BINARY) == (True, 0)

    assert top.write(model.CAL_UNARY, 0x11111111)
    assert top.write(model.CAL_UNARY, 0xFFFFFFFF)
    assert top.read(model.CAL_UNARY) == (True, 0)
    assert top.write(model.CAL_BINARY, 0xFFFFFFE5)
    assert top.read(model.CAL_UNARY) == (True, 0x7FFFFFFF)
    assert top.read(model.CAL_BINARY) == (True, 0x05)

    # the commit clears the staged half
    assert not top.write(model.CAL_BINARY, 0x0A)
    assert top.read(model.CAL_BINARY) == (True, 0x05)

    assert top.write(model.CAL_EN, 0xFFFFFF81)
    assert top.read(model.CAL_EN) == (True, 0x81)


def test_narrow_accesses_end_with_error():
    top = model.Top()
    for address in (model.CAL_EN, model.CAL_UNARY, model.CAL_BINARY):
        for size in (0, 1):
            assert not top.write(address, 0xFFFFFFFF, size)
            assert top.read(address, size) == (False, 0)
    assert not top.write(model.CAL_BINARY, 0x1F)
    assert top.read(model.CAL_EN) == (True, 0)


def test_fabric_reset_drops_staged_half_only():
    top = model.Top()
    set_pattern(top, *PATTERN)
    assert top.write(model.CAL_EN, 0x04)
    assert top.write(model.CAL_UNARY, 0x7)
    top.fabric_reset()
    assert not top.write(model.CAL_BINARY, 0x1)
    assert top.calibration.pattern == PATTERN
    assert top.read(model.CAL_EN) == (True, 0x04)

    top.reset()
    assert top.read(model.CAL_EN) == (True, 0)
    assert top.calibration.pattern == (0, 0)
    assert not top.write(model.CAL_BINARY, 0x1)


def test_disabled_channel_shows_pattern_at_next_edge():
    top = model.Top()
    for _ in range(2 * model.LATENCY):
        top.edge(*IDLE)
    set_pattern(top, *PATTERN)
    assert top.write(model.CAL_EN, 0x24)
    top.edge(*IDLE)
    assert top.drives[2] == PATTERN and top.drives[5] == PATTERN
    assert top.drives[3] == (0, 0)

    # one pattern write changes every overridden channel
    set_pattern(top, 0x1, 0x2)
    top.edge(*IDLE)
    assert top.drives[2] == top.drives[5] == (0x1, 0x2)

    assert top.write(model.CAL_EN, 0x04)
    top.edge(*IDLE)
    assert top.drives[2] == (0x1, 0x2)
    assert top.drives[5] == (0, 0)


def test_override_leaves_tile_untouched():
    random = np.random.RandomState(75)
    plain = model.Top()
    calibrated = model.Top()
    for top in (plain, calibrated):
        assert top.write(model.CHAN_EN, 0x0F)
    set_pattern(calibrated, *PATTERN)

    for edge in range(200):
        if edge == 40:
            assert calibrated.write(model.CAL_EN, 0x06)
        if edge == 90:
            assert calibrated.write(model.CHAN_EN, 0x0B)
            assert plain.write(model.CHAN_EN, 0x0B)
        if edge == 150:
            assert calibrated.write(model.CAL_EN, 0x00)
        samples = random_edge(random)
        plain.edge(*samples)
        calibrated.edge(*samples)

        overridden = 40 <= edge < 150
        for channel in range(model.CHANNELS):
            if overridden and channel in (1, 2):
                assert calibrated.drives[channel] == PATTERN
            else:
                assert calibrated.drives[channel] == plain.drives[channel]
    assert calibrated.drives[1] != (0, 0)
    assert calibrated.drives[2] == (0, 0)
