import numpy as np

import dem_model as model

TILE_LATENCY = 6
IDLE = ([0] * model.CHANNELS, [False] * model.CHANNELS, [False] * model.CHANNELS)


def random_samples(random, length, mark_rate=0.0):
    return [(int(random.randint(-32768, 32768)), bool(random.random_sample() < 0.9),
             bool(random.random_sample() < mark_rate)) for _ in range(length)]


def run_tile(tile, samples, weight, ports=None):
    ports = ports or {}
    drives = []
    for index in range(len(samples) + TILE_LATENCY - 1):
        data, valid, mark = samples[index] if index < len(samples) else (0, False, False)
        tile.edge(chan_en=True, data=data, valid=valid, mark=mark, weight=weight, **ports.get(index, {}))
        if index >= TILE_LATENCY - 1:
            drives.append((tile.drv_unary, tile.drv_binary))
    return drives


def run_channel(channel, samples, busy=(), rearm=()):
    drives = []
    for index, (data, valid, mark) in enumerate(samples):
        channel.busy = index in busy
        drives.append(channel.step(data, valid, mark))
        if index in rearm:
            channel.arm()
    return drives


def table_words(random):
    return [int(random.randint(0, 1 << 32, dtype=np.uint64)) << 32 | int(random.randint(0, 1 << 32, dtype=np.uint64))
            for _ in range(model.WORDS)]


def test_swap_waits_for_load_and_takes_marked_sample():
    random = np.random.RandomState(71)
    weight = model.pack_weight(3, 4, 4)
    words = table_words(random)
    samples = random_samples(random, 60)
    samples[10] = (samples[10][0], True, True)
    samples[20] = (samples[20][0], False, True)
    samples[30] = (samples[30][0], True, True)

    # load during busy
    ports = {index: {"tbl_busy": True} for index in range(4, 17)}
    for word in range(model.WORDS):
        ports[5 + word].update(tbl_write=True, tbl_word=word, tbl_data=words[word])

    tile = model.Tile()
    tile.edge(swap_arm=True)
    tile.edge()
    tile.edge(chan_en=True)
    assert tile.swap_pending

    pending = []
    drives = []
    for index in range(len(samples) + TILE_LATENCY - 1):
        data, valid, mark = samples[index] if index < len(samples) else (0, False, False)
        tile.edge(chan_en=True, data=data, valid=valid, mark=mark, weight=weight, **ports.get(index, {}))
        pending.append(tile.swap_pending)
        if index >= TILE_LATENCY - 1:
            drives.append((tile.drv_unary, tile.drv_binary))

    # a sample leaves Q1 at loop edge index + 2
    assert all(pending[:32])
    assert not any(pending[32:])
    assert (tile.active_rise == tile.shadow_rise).all()

    # same swap in the sample model
    channel = model.Channel()
    channel.weight = weight
    for word in range(model.WORDS):
        channel.write_shadow(word, words[word])
    channel.arm()
    assert drives == run_channel(channel, samples, busy={10})
    assert channel.swaps == 1

    early = model.Channel()
    early.weight = weight
    for word in range(model.WORDS):
        early.write_shadow(word, words[word])
    early.arm()
    assert drives != run_channel(early, samples)


def test_arm_at_the_swap_edge_stays_pending():
    random = np.random.RandomState(74)
    samples = random_samples(random, 30)
    samples[5] = (samples[5][0], True, True)
    samples[15] = (samples[15][0], True, True)

    tile = model.Tile()
    for word in range(model.WORDS):
        tile.load_word(word, table_words(random)[0])
    tile.edge(swap_arm=True)
    tile.edge()
    tile.edge(chan_en=True)

    pending = []
    for index, (data, valid, mark) in enumerate(samples):
        tile.edge(chan_en=True, data=data, valid=valid, mark=mark, swap_arm=index == 6)
        pending.append(tile.swap_pending)
    assert all(pending[:17])
    assert not any(pending[17:])

    channel = model.Channel()
    channel.arm()
    run_channel(channel, samples, rearm={5})
    assert channel.swaps == 2 and not channel.armed


def test_disable_clears_like_reset():
    random = np.random.RandomState(72)
    weight = model.default_weight(6)
    words = table_words(random)

    used = model.Tile()
    for word in range(model.WORDS):
        used.load_word(word, words[word])
    used.edge(swap_arm=True)
    used.edge()
    used.edge(chan_en=True)
    run_tile(used, random_samples(random, 80, mark_rate=0.05), weight)
    assert not used.swap_pending

    used.edge(chan_en=False, data=1000, valid=True, weight=weight)
    used.edge(chan_en=False, data=1000, valid=True, weight=weight)
    assert (used.drv_unary, used.drv_binary) == (0, 0)
    for _ in range(model.LATENCY):
        used.edge(chan_en=False, weight=weight)
    for _ in range(20):
        used.edge(clk_en=False, chan_en=False, data=-5000, valid=True, mark=True, weight=weight)
    assert (used.drv_unary, used.drv_binary) == (0, 0)
    used.edge(chan_en=False, weight=weight)
    used.edge(chan_en=True, weight=weight)

    fresh = model.Tile()
    for word in range(model.WORDS):
        fresh.load_word(word, words[word])
    fresh.active_rise = used.active_rise.copy()
    fresh.active_fall = used.active_fall.copy()
    fresh.edge(chan_en=True, weight=weight)

    samples = random_samples(random, 120)
    assert run_tile(used, samples, weight) == run_tile(fresh, samples, weight)


def test_reset_clears_tables_and_arm():
    tile = model.Tile()
    tile.load_word(0, (1 << 64) - 1)
    tile.active_rise[:] = 9
    tile.edge(swap_arm=True)
    tile.edge()
    assert tile.swap_pending
    tile.edge(rst=True)
    assert not tile.swap_pending
    assert not tile.shadow_rise.any() and not tile.active_rise.any()


def enabled_top(channel):
    top = model.Top()
    assert top.write(model.CHAN_EN, 1 << channel)
    for _ in range(64):
        top.edge(*IDLE)
        if top.drives[channel] != (0, 0):
            return top
    raise AssertionError("channel never starts")


def test_latency_is_eight_edges():
    top = enabled_top(3)
    zero_drive = top.drives[3]
    assert zero_drive == ((1 << 16) - 1, 0)

    data, valid, mark = (list(values) for values in IDLE)
    data[3] = 32767
    valid[3] = True
    top.edge(data, valid, mark)
    seen = [top.drives[3]]
    for _ in range(10):
        top.edge(*IDLE)
        seen.append(top.drives[3])
    assert seen.index(((1 << 31) - 1, 31)) == model.LATENCY - 1
    assert seen[:model.LATENCY - 1] == [zero_drive] * (model.LATENCY - 1)


def test_first_drive_after_enable_is_first_sample_taken():
    top = model.Top()
    assert top.write(model.CHAN_EN, 0x81)
    taken = None
    for edge in range(40):
        if taken is None and top.row_enable[0]:
            taken = edge
        top.edge(*IDLE)
        if top.drives[0] != (0, 0):
            break
    assert taken is not None
    assert edge - taken == model.LATENCY - 1
    assert top.drives[7] == top.drives[0]


def test_one_write_starts_its_channels_at_one_edge():
    top = enabled_top(0)
    assert top.write(model.CHAN_EN, 0)
    top.edge(*IDLE)
    assert top.row_clock[0] and not top.row_clock[1]
    assert top.write(model.CHAN_EN, 0x03)
    starts = {}
    for edge in range(16):
        top.edge(*IDLE)
        for channel in (0, 1):
            if top.row_enable[channel]:
                starts.setdefault(channel, edge)
    assert starts == {0: 1, 1: 1}


def test_disable_reaches_drives_within_eight_cycles():
    top = enabled_top(0)
    assert top.write(model.CHAN_EN, 0)
    for _ in range(model.LATENCY):
        top.edge(*IDLE)
    assert top.drives[0] == (0, 0)
    assert top.read(model.STATUS) == (True, 0)


def test_edges_match_samples_on_random_case():
    random = np.random.RandomState(73)
    writes = []
    for word in range(256):
        for sram in range(4):
            data = table_words(random)[0]
            address = model.TABLE_BASE + 0x800 * sram + 8 * word
            writes += [(address, data & 0xFFFFFFFF), (address + 4, data >> 32)]
    writes += [(model.TABLE_SET, int(random.randint(0, 1 << 32, dtype=np.uint64))), (model.LOAD, 0xFF)]
    writes += [(model.COST_WEIGHT + 4 * channel, model.pack_weight(2 + channel % 2, 3, 4 + channel % 3))
               for channel in range(model.CHANNELS)]
    writes += [(model.SWAP_ARM, 0xB7), (model.CHAN_EN, 0xEE)]

    shape = (300, model.CHANNELS)
    samples = model.Samples(random.randint(-32768, 32768, shape), random.random_sample(shape) < 0.9,
                            random.random_sample(shape) < 0.02)
    by_sample = model.run_case(writes, samples)
    by_edge = model.run_case_edges(writes, samples)
    assert (by_sample.unary == by_edge.unary).all()
    assert (by_sample.binary == by_edge.binary).all()
    assert not by_sample.unary[:, 0].any()


def test_table_writes_and_loads():
    top = model.Top()
    base = model.TABLE_BASE + 0x800 * 2 + 8 * (128 + 8 * 5)
    assert not top.write(base + 4, 0x12345678)
    assert top.write(base, 0xAAAA5555)
    assert not top.write(base + 12, 0x1)
    assert top.write(base + 4, 0xFFFF0102)
    assert top.read(base) == (True, 0xAAAA5555)
    assert top.read(base + 4) == (True, 0xFFFF0102)
    assert not top.write(model.STATUS, 0)
    assert not top.write(0x0100, 0)

    assert top.write(model.TABLE_SET, 5 << 20)
    assert top.write(model.LOAD, 1 << 5)
    assert top.write(model.TABLE_SET, 0)
    tile = top.tiles[5]
    assert tile.shadow_rise[:4].tolist() == [0x55, 0xAA, 0x02, 0xFF]
    assert tile.shadow_fall[:4].tolist() == [0x55, 0xAA, 0x01, 0xFF]

    assert top.write(base + 56, 0)
    assert top.write(base + 60, 0xABCD0000)
    assert top.write(model.TABLE_SET, 5 << 20)
    assert top.write(model.LOAD, 1 << 5)
    assert tile.shadow_rise[28:].tolist() == [0, 0, 0]
