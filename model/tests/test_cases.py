import numpy as np
import pytest

import dem_model as model
import gen_cases

FOLDER = gen_cases.CASES_FOLDER


def read_case(name):
    folder = FOLDER / name
    writes = model.unpack_writes(model.parse_hex((folder / "regs.hex").read_text(), model.REGS_DIGITS))
    samples = model.unpack_samples(model.parse_hex((folder / "stim.hex").read_text(), model.STIM_DIGITS))
    drives = model.unpack_drives(model.parse_hex((folder / "drv.hex").read_text(), model.DRIVE_DIGITS))
    return writes, samples, drives


def test_committed_cases_match_generator():
    assert set(gen_cases.CASES) <= {path.name for path in FOLDER.iterdir() if path.is_dir()}
    assert gen_cases.main(["--check"]) == 0


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_layout(name):
    writes, samples, drives = read_case(name)
    assert 1000 <= len(samples.data) <= 3000
    assert len(drives.unary) == len(samples.data)

    addresses = [address for address, _ in writes]
    assert addresses[-1] == model.CHAN_EN
    order = [0 if address >= model.TABLE_BASE else 1 if address == model.TABLE_SET else 2 if address == model.LOAD
             else 3 if address >= model.COST_WEIGHT else 4 for address in addresses[:-1]]
    assert order == sorted(order)

    enable = writes[-1][1]
    for channel in range(model.CHANNELS):
        if not enable >> channel & 1:
            assert not drives.unary[:, channel].any() and not drives.binary[:, channel].any()


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_edge_model_reproduces_case_start(name):
    writes, samples, drives = read_case(name)
    prefix = model.Samples(*(values[:200] for values in samples))
    by_edge = model.run_case_edges(writes, prefix)
    assert (by_edge.unary == drives.unary[:200]).all()
    assert (by_edge.binary == drives.binary[:200]).all()


def test_full_range_table_values_are_loaded():
    top = model.Top()
    model.apply_writes(top, read_case("sustained")[0])
    loaded = np.concatenate([np.concatenate((tile.shadow_rise, tile.shadow_fall)) for tile in top.tiles])
    assert loaded.min() == 0 and loaded.max() == 255


def test_hex_count_must_match():
    text = model.format_hex([1, 2, 3], model.REGS_DIGITS)
    assert model.parse_hex(text, model.REGS_DIGITS) == [1, 2, 3]
    with pytest.raises(ValueError):
        model.parse_hex(text + f"{4:012x}\n", model.REGS_DIGITS)
    with pytest.raises(ValueError):
        model.parse_hex(text, model.STIM_DIGITS)
