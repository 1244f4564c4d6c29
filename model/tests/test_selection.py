import numpy as np

import dem_model as model


def brute_force(costs, k):
    sel = np.zeros(model.CELLS, dtype=np.int64)
    for i in range(model.CELLS):
        rank = sum(1 for j in range(model.CELLS)
                   if costs[j] < costs[i] or (costs[j] == costs[i] and j < i))
        sel[i] = rank < k
    return sel


def test_exactly_k_cells_with_index_ties():
    random = np.random.RandomState(31)
    for trial in range(400):
        costs = random.randint(0, 1 + trial % 8, model.CELLS)
        k = random.randint(0, model.CELLS + 1)
        sel = model.select(costs, k)
        assert sel.sum() == k
        assert (sel == brute_force(costs, k)).all()


def test_equal_costs_select_the_lowest_indices():
    costs = np.full(model.CELLS, 17)
    for k in (0, 1, 16, 30, 31):
        assert model.select(costs, k).tolist() == [1] * k + [0] * (model.CELLS - k)


def test_lower_cost_beats_lower_index():
    costs = np.full(model.CELLS, 40)
    costs[30] = 39
    assert model.select(costs, 1).tolist() == [0] * 30 + [1]


def test_ranking_reads_states_two_samples_back():
    random = np.random.RandomState(32)
    channel = model.Channel()
    channel.active_rise = random.randint(0, 256, model.CELLS)
    channel.active_fall = random.randint(0, 256, model.CELLS)
    zero = np.zeros(model.CELLS, dtype=np.int64)
    history = [(zero, zero, zero, zero), (zero, zero, zero, zero)]

    for x in random.randint(-20000, 20000, 500):
        unary, _ = channel.step(x)
        sel = (unary >> model.INDEX) & 1
        k = sel.sum()
        w_before, c_before, d_before, p_before = history[-2]
        _, c_last, d_last, _ = history[-1]

        costs = model.cell_costs(w_before, c_before, d_before, p_before, channel.active_rise, channel.active_fall,
                                 channel.weight, channel.cost_width)
        assert (sel == model.select(costs, k)).all()
        assert (channel.w[0] == np.clip(31 * sel - k - w_before, -64, 63)).all()
        assert (channel.c[0] == np.minimum(31, c_last - (c_last + 7) // 8 + 8 * (sel != d_last))).all()
        assert (channel.d[0] == sel).all()
        assert (channel.p[0] == d_last).all()
        history.append((channel.w[0], channel.c[0], channel.d[0], channel.p[0]))
