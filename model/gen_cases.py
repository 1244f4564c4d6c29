import argparse
import sys
from pathlib import Path

import numpy as np

import dem_model as model

CASES_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases"
FULL_SCALE = 32767


def weight(cost_width, delta_a=0, delta_b=0, delta_e=0):
    shift_a, shift_b, shift_e = model.DOCUMENTED_SHIFTS[cost_width]
    return model.pack_weight(shift_a + delta_a, shift_b + delta_b, shift_e + delta_e)


def timing_alone(cost_width, delta_e=0):
    # a timing shift two below the documented one lets the timing term alone fill COST_W bits
    return model.pack_weight(15, 15, model.DOCUMENTED_SHIFTS[cost_width][2] - 2 + delta_e)


def tone_signal(random, length, level_dbfs, tones=3, spread=0.02, noise=16.0):
    n = np.arange(length)
    frequencies = 0.25 + random.uniform(-spread, spread, tones)
    shares = random.dirichlet(np.ones(tones))
    phases = random.uniform(0.0, 2 * np.pi, tones)
    amplitude = 10 ** (level_dbfs / 20) * FULL_SCALE
    signal = np.zeros(length)
    for index in range(tones):
        signal += amplitude * shares[index] * np.sin(2 * np.pi * frequencies[index] * n + phases[index])
    signal += random.normal(0.0, noise, length)
    return np.clip(np.round(signal), -32768, 32767).astype(np.int64)


def realistic_table(random):
    rise = np.clip(np.round(random.normal(64, 24, model.CELLS)), 0, 255).astype(np.int64)
    fall = np.clip(np.round(random.normal(64, 24, model.CELLS)), 0, 255).astype(np.int64)
    return rise, fall


def full_range_table(random):
    rise = random.randint(0, 256, model.CELLS).astype(np.int64)
    fall = random.randint(0, 256, model.CELLS).astype(np.int64)
    rise[random.randint(model.CELLS)] = 255
    fall[random.randint(model.CELLS)] = 0
    return rise, fall


def extreme_table():
    rise = np.where(model.INDEX % 2 == 0, 0, 255)
    fall = np.where(model.INDEX % 3 == 0, 255, 0)
    return rise, fall


def uniform_table(rise, fall):
    return np.full(model.CELLS, rise), np.full(model.CELLS, fall)


class Case:
    def __init__(self, random, length):
        self.random = random
        self.length = length
        self.table_writes = []
        self.table_set = 0
        self.load = 0
        self.weights = {}
        self.arms = []
        self.enable = 0
        self.clean = np.zeros((length, model.CHANNELS), dtype=np.int64)
        self.data = np.zeros((length, model.CHANNELS), dtype=np.int64)
        self.valid = np.zeros((length, model.CHANNELS), dtype=bool)
        self.mark = np.zeros((length, model.CHANNELS), dtype=bool)

    def table(self, channel, table_set, table, loaded=True):
        rise, fall = table
        sram = channel // 2
        for word in range(model.WORDS):
            cells = slice(4 * word, 4 * word + 4)
            word_rise = list(rise[cells])
            word_fall = list(fall[cells])

            # slot 31 is unused, so it carries a value that must never reach a cell
            if word == model.WORDS - 1:
                word_rise.append(self.random.randint(256))
                word_fall.append(self.random.randint(256))

            data = model.join_table_word(word_rise, word_fall)
            address = model.TABLE_BASE + 0x800 * sram + 8 * (128 * (channel % 2) + 8 * table_set + word)
            self.table_writes += [(address, data & 0xFFFFFFFF), (address + 4, data >> 32)]
        if loaded:
            self.table_set |= table_set << 4 * channel
            self.load |= 1 << channel

    def signal(self, channel, values, invalid_rate=0.0, bursts=0):
        self.clean[:, channel] = values
        self.data[:, channel] = values
        self.valid[:, channel] = self.random.random_sample(self.length) >= invalid_rate
        for _ in range(bursts):
            start = self.random.randint(self.length - 40)
            self.valid[start:start + self.random.randint(4, 40), channel] = False

        # data on invalid cycles must be ignored, so fill it with noise
        garbage = self.random.randint(-32768, 32768, self.length)
        self.data[~self.valid[:, channel], channel] = garbage[~self.valid[:, channel]]

    def marks(self, channel, entries, valid=True):
        for entry in entries:
            self.mark[entry, channel] = True
            self.valid[entry, channel] = valid
            if valid:
                self.data[entry, channel] = self.clean[entry, channel]

    def writes(self):
        writes = list(self.table_writes)
        writes.append((model.TABLE_SET, self.table_set))
        if self.load:
            writes.append((model.LOAD, self.load))
        for channel in sorted(self.weights):
            writes.append((model.COST_WEIGHT + 4 * channel, self.weights[channel]))
        for arm in self.arms:
            writes.append((model.SWAP_ARM, arm))
        writes.append((model.CHAN_EN, self.enable))
        return writes

    def samples(self):
        return model.Samples(self.data, self.valid, self.mark)


def sustained(random, cost_width):
    case = Case(random, 3000)
    case.enable = 0xFF
    levels = [-1.0, -2.0, -3.0, -4.0, -5.0, -6.0, -1.5, -3.5]
    for channel in range(model.CHANNELS):
        values = tone_signal(random, case.length, levels[channel], tones=2 + channel % 3,
                             spread=0.005 + 0.004 * channel)
        case.signal(channel, values, invalid_rate=0.01, bursts=channel % 3)

    tables = [realistic_table, full_range_table]
    for channel in range(model.CHANNELS):
        decoy, loaded = random.choice(model.SETS, 2, replace=False)
        case.table(channel, decoy, full_range_table(random), loaded=False)
        table = extreme_table() if channel == 3 else tables[channel % 2](random)
        case.table(channel, loaded, table)

    case.weights = {
        0: weight(cost_width),
        1: weight(cost_width),
        2: weight(cost_width, 1, 0, 0),
        3: weight(cost_width, 0, 1, 1),
        4: weight(cost_width, 0, -1, 0),
        5: weight(cost_width, 0, 0, 1),
        # fine timing shift, so the low bits of the table values order the cells
        6: weight(cost_width, 2, 1, -3),
        7: weight(cost_width, 1, 1, 1),
    }
    case.arms = [0x7F]
    case.marks(0, [1500])
    case.marks(1, [0])
    case.marks(2, [900], valid=False)
    case.marks(2, [1000])
    case.marks(3, [3])
    case.marks(4, [2200])
    case.marks(5, [17])
    case.marks(6, [1750, 2500])
    case.marks(7, [500, 1500])
    return case


def partial(random, cost_width):
    case = Case(random, 2000)
    case.enable = 0x0F
    for channel in range(model.CHANNELS):
        values = tone_signal(random, case.length, -1.0 - 0.7 * channel, spread=0.01)
        case.signal(channel, values, invalid_rate=0.01, bursts=1)
    for channel in range(6):
        case.table(channel, random.randint(model.SETS), realistic_table(random))
    case.weights = {channel: weight(cost_width) for channel in range(model.CHANNELS)}
    case.weights[5] = model.pack_weight(15, 15, 15)

    # one term alone at full resolution
    case.weights[1] = model.pack_weight(max(0, 7 - cost_width), 15, 15)
    case.weights[2] = model.pack_weight(15, max(0, 6 - cost_width), 15)
    case.weights[3] = case.weights[2]

    # fine timing shift, so the low bits of the table values order the cells that stay on
    case.weights[0] = weight(cost_width, 0, 0, -3)
    case.arms = [0x13]
    case.marks(0, [700])
    case.marks(1, [0])
    case.marks(4, [10])
    return case


def idle(random, cost_width):
    case = Case(random, 1000)
    case.enable = 0x00
    for channel in range(model.CHANNELS):
        case.signal(channel, random.randint(-32768, 32768, case.length), invalid_rate=0.5)
        case.marks(channel, sorted(random.choice(case.length, 3, replace=False)))
    return case


def timing_only(random, cost_width):
    case = Case(random, 1000)
    case.enable = 0xFF
    codes = [512, 0, 1023, 33, 990, 250, 700, 527]
    for channel, code in enumerate(codes):
        case.signal(channel, np.full(case.length, (code - 512) * 64))
        table = uniform_table(20, 40) if channel == 0 else full_range_table(random)
        case.table(channel, channel, table)
        case.weights[channel] = timing_alone(cost_width)
    case.weights[7] = timing_alone(cost_width, -1)
    case.arms = [0xFF]
    for channel in range(model.CHANNELS):
        case.marks(channel, [400] if channel == 6 else [0])
    return case


def overflow_segment(random, kind, length):
    n = np.arange(length)
    if kind == "high":
        return np.full(length, 32767)
    if kind == "low":
        return np.full(length, -32768)
    if kind == "alternate":
        return np.where(n % 2 == 0, 32767, -32768)
    if kind == "quarter":
        return np.array([32767, 32767, -32768, -32768])[n % 4]
    if kind == "clipped":
        return tone_signal(random, length, 6.0, tones=2, spread=0.01)
    if kind == "full":
        return tone_signal(random, length, 0.0, tones=1, spread=0.01, noise=0.0)
    return tone_signal(random, length, -3.0)


def overflow(random, cost_width):
    case = Case(random, 2000)
    case.enable = 0xFF
    kinds = ["normal", "high", "low", "alternate", "quarter", "clipped", "full"]
    for channel in range(model.CHANNELS):
        pieces = []
        while sum(len(piece) for piece in pieces) < case.length:
            kind = kinds[random.randint(len(kinds))]
            pieces.append(overflow_segment(random, kind, random.randint(20, 300)))
        case.signal(channel, np.concatenate(pieces)[:case.length], invalid_rate=0.02, bursts=1)

    for channel in (6, 7):
        case.table(channel, 15, full_range_table(random))
    case.weights = {channel: weight(cost_width) for channel in range(6)}
    case.weights[6] = model.pack_weight(0, 0, 0)
    case.weights[7] = model.pack_weight(1, 1, 1)
    case.arms = [0xC0]
    case.marks(6, [0])
    case.marks(7, [0])
    return case


def swap(random, cost_width):
    case = Case(random, 2000)
    case.enable = 0xFF
    for channel in range(model.CHANNELS):
        case.signal(channel, tone_signal(random, case.length, -2.0 - 0.5 * channel, spread=0.015))

    for channel in range(model.CHANNELS):
        table_set = 15 if channel == 6 else random.randint(model.SETS)
        table = extreme_table() if channel == 7 else full_range_table(random)
        case.table(channel, table_set, table)

    case.weights = {
        0: weight(cost_width, 1, 1, -1),
        1: weight(cost_width, 2, 1, -1),
        2: weight(cost_width),
        3: weight(cost_width, 1, 1, -1),
        4: weight(cost_width, 1, 1, -1),
        5: weight(cost_width, 1, 1, -1),
        6: weight(cost_width),
        7: weight(cost_width, 2, 1, -1),
    }
    case.arms = [0xEF, 0x08]
    case.marks(0, [0])
    case.marks(1, [100], valid=False)
    case.marks(1, [101, 1500])
    case.marks(2, [300, 900, 1500])
    case.marks(3, [500, 1200])
    case.marks(4, [200, 800])
    case.marks(6, [case.length - 1])
    case.marks(7, [1024])
    return case


CASES = {
    "sustained": (sustained, 101),
    "partial": (partial, 102),
    "idle": (idle, 103),
    "timing_only": (timing_only, 104),
    "overflow": (overflow, 105),
    "swap": (swap, 106),
}


def case_files(name, cost_width=6):
    builder, seed = CASES[name]
    case = builder(np.random.RandomState(seed), cost_width)
    writes = case.writes()
    samples = case.samples()
    drives = model.run_case(writes, samples, cost_width)
    return {
        "regs.hex": model.format_hex(model.pack_writes(writes), model.REGS_DIGITS),
        "stim.hex": model.format_hex(model.pack_samples(samples), model.STIM_DIGITS),
        "drv.hex": model.format_hex(model.pack_drives(drives), model.DRIVE_DIGITS),
    }


def drive_file(folder, cost_width=6):
    writes = model.unpack_writes(model.parse_hex((folder / "regs.hex").read_text(), model.REGS_DIGITS))
    samples = model.unpack_samples(model.parse_hex((folder / "stim.hex").read_text(), model.STIM_DIGITS))
    drives = model.run_case(writes, samples, cost_width)
    (folder / "drv.hex").write_text(model.format_hex(model.pack_drives(drives), model.DRIVE_DIGITS))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the test-case vectors of the DEM encoder.")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER, help="folder that receives one folder per case")
    parser.add_argument("--cost-width", type=int, choices=sorted(model.DOCUMENTED_SHIFTS), default=6)
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="write only this case")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("--drive", type=Path, nargs="+", metavar="FOLDER",
                        help="write drv.hex from regs.hex and stim.hex in each folder")
    options = parser.parse_args(arguments)

    if options.drive:
        for folder in options.drive:
            drive_file(folder, options.cost_width)
        return 0

    differences = []
    for name in options.case or CASES:
        folder = options.out / name
        for file_name, text in case_files(name, options.cost_width).items():
            path = folder / file_name
            if options.check:
                if not path.exists() or path.read_text() != text:
                    differences.append(str(path))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
            print(f"{path}: {text.count(chr(10)) - 1} entries")

    for path in differences:
        print(f"differs from the generator: {path}", file=sys.stderr)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
