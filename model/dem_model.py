from collections import namedtuple

import numpy as np

CELLS = 31
CHANNELS = 8
LATENCY = 8
SETS = 16
WORDS = 8
DOCUMENTED_SHIFTS = {5: (3, 4, 6), 6: (2, 3, 5), 7: (1, 2, 4)}

CHAN_EN = 0x0000
LOAD = 0x0004
SWAP_ARM = 0x0008
STATUS = 0x000C
TABLE_SET = 0x0010
CAL_EN = 0x0014
CAL_UNARY = 0x0018
CAL_BINARY = 0x001C
COST_WEIGHT = 0x0020
TABLE_BASE = 0x2000
TABLE_END = 0x4000

INDEX = np.arange(CELLS)
CELL_BITS = np.left_shift(np.int64(1), INDEX)
ZERO_CELLS = np.zeros(CELLS, dtype=np.int64)

Samples = namedtuple("Samples", "data valid mark")
Drives = namedtuple("Drives", "unary binary")


def pack_weight(shift_a, shift_b, shift_e):
    return shift_a | shift_b << 4 | shift_e << 8


def unpack_weight(weight):
    return weight & 15, weight >> 4 & 15, weight >> 8 & 15


def default_weight(cost_width):
    return pack_weight(*DOCUMENTED_SHIFTS[cost_width])


def largest_sum(shifts):
    shift_a, shift_b, shift_e = shifts
    return (127 >> shift_a) + (62 >> shift_b) + (510 >> shift_e)


def signed16(value):
    value = int(value) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# requantizer

def feedback_sum(x, r_two, r_four):
    return x - 2 * r_two - r_four


def output_code(v):
    y = min(511, max(-512, v >> 6))
    return y + 512


# cost and selection

def weighted_sum(w, c, d, p, rise, fall, weight):
    shift_a, shift_b, shift_e = unpack_weight(weight)
    steady = d == p
    mismatch = 63 - w
    transition = np.where(steady, 31 + c - 2 * c * d, 31)
    timing = np.where(steady, 255 + rise - (rise + fall) * d, 255)
    return (mismatch >> shift_a) + (transition >> shift_b) + (timing >> shift_e)


def cell_costs(w, c, d, p, rise, fall, weight, cost_width):
    return np.minimum(weighted_sum(w, c, d, p, rise, fall, weight), (1 << cost_width) - 1)


def select(costs, k):
    # a sort on cost, then index, orders the cells exactly as the pairwise rank count does
    order = np.argsort(costs * 32 + INDEX)
    sel = ZERO_CELLS.copy()
    sel[order[:k]] = 1
    return sel


def unclipped_mismatch(sel, k, w_before):
    return CELLS * sel - k - w_before


def next_mismatch(sel, k, w_before):
    return np.minimum(np.maximum(unclipped_mismatch(sel, k, w_before), -64), 63)


def next_count(sel, c_last, d_last):
    return np.minimum(31, c_last - ((c_last + 7) >> 3) + 8 * (sel != d_last))


def unary_word(sel):
    return int(np.dot(sel, CELL_BITS))


# table words

def split_table_word(data):
    rise = np.zeros(4, dtype=np.int64)
    fall = np.zeros(4, dtype=np.int64)
    for slot in range(4):
        rise[slot] = data >> 16 * slot & 0xFF
        fall[slot] = data >> 16 * slot + 8 & 0xFF
    return rise, fall


def join_table_word(rise, fall):
    data = 0
    for slot in range(4):
        data |= (int(rise[slot]) & 0xFF) << 16 * slot
        data |= (int(fall[slot]) & 0xFF) << 16 * slot + 8
    return data


def write_bank(rise, fall, word, data):
    word_rise, word_fall = split_table_word(data)
    cells = min(4, CELLS - 4 * word)
    rise[4 * word:4 * word + cells] = word_rise[:cells]
    fall[4 * word:4 * word + cells] = word_fall[:cells]


class Channel:
    """One channel tile, stepped one sample at a time."""

    def __init__(self, cost_width=6):
        self.cost_width = cost_width
        self.weight = default_weight(cost_width)
        self.reset()

    def reset(self):
        self.shadow_rise = ZERO_CELLS.copy()
        self.shadow_fall = ZERO_CELLS.copy()
        self.active_rise = ZERO_CELLS.copy()
        self.active_fall = ZERO_CELLS.copy()
        self.armed = False
        self.busy = False
        self.clear()

    def clear(self):
        self.remainders = [0, 0, 0, 0]
        self.w = (ZERO_CELLS, ZERO_CELLS)
        self.c = (ZERO_CELLS, ZERO_CELLS)
        self.d = (ZERO_CELLS, ZERO_CELLS)
        self.p = (ZERO_CELLS, ZERO_CELLS)
        self.mismatch_saturations = 0
        self.largest_sum = 0
        self.swaps = 0

    def write_shadow(self, word, data):
        write_bank(self.shadow_rise, self.shadow_fall, word, data)

    def arm(self):
        self.armed = True

    def take_swap(self):
        self.active_rise = self.shadow_rise.copy()
        self.active_fall = self.shadow_fall.copy()
        self.armed = False
        self.swaps += 1

    def requantize(self, data, valid):
        x = signed16(data) if valid else 0
        v = feedback_sum(x, self.remainders[1], self.remainders[3])
        self.remainders = [v & 63] + self.remainders[:3]
        return output_code(v)

    def rank_and_update(self, k):
        sums = weighted_sum(self.w[1], self.c[1], self.d[1], self.p[1], self.active_rise, self.active_fall,
                            self.weight)
        self.largest_sum = max(self.largest_sum, int(sums.max()))
        costs = np.minimum(sums, (1 << self.cost_width) - 1)
        sel = select(costs, k)

        unclipped = unclipped_mismatch(sel, k, self.w[1])
        self.mismatch_saturations += int(np.count_nonzero((unclipped < -64) | (unclipped > 63)))
        w_new = np.minimum(np.maximum(unclipped, -64), 63)
        c_new = next_count(sel, self.c[0], self.d[0])

        self.w = (w_new, self.w[0])
        self.c = (c_new, self.c[0])
        self.p = (self.d[0], self.p[0])
        self.d = (sel, self.d[0])
        return sel

    def step(self, data, valid=True, mark=False):
        code = self.requantize(data, valid)
        k = code >> 5

        if self.armed and mark and valid and not self.busy:
            self.take_swap()

        sel = self.rank_and_update(k)
        return unary_word(sel), code & 31


class Tile:
    """One channel tile as registers, stepped one clk_core edge at a time."""

    def __init__(self, cost_width=6):
        self.cost_width = cost_width
        self.reset()

    def reset(self):
        self.shadow_rise = ZERO_CELLS.copy()
        self.shadow_fall = ZERO_CELLS.copy()
        self.active_rise = ZERO_CELLS.copy()
        self.active_fall = ZERO_CELLS.copy()
        self.armed = False

        self.arm_in = False
        self.write_in = False
        self.word_in = 0
        self.data_in = 0
        self.busy_in = False
        self.enable_in = False
        self.weight_in = 0
        self.clear()

    def clear(self):
        self.input_data = 0
        self.input_valid = False
        self.input_mark = False
        self.input_live = False

        self.q1_v = 0
        self.q1_mark = False
        self.q1_live = False
        self.remainders = [0, 0, 0]

        self.q2_k = 0
        self.q2_lsb = 0

        self.middle_k = 0
        self.middle_lsb = 0
        self.middle_costs = ZERO_CELLS.copy()
        self.middle_w = ZERO_CELLS.copy()

        self.w = ZERO_CELLS.copy()
        self.c = ZERO_CELLS.copy()
        self.d = ZERO_CELLS.copy()
        self.p = ZERO_CELLS.copy()
        self.state_lsb = 0

        self.out_unary = 0
        self.out_lsb = 0

    def load_word(self, word, data):
        write_bank(self.shadow_rise, self.shadow_fall, word, data)

    def arm(self):
        self.armed = True

    @property
    def drv_unary(self):
        return self.out_unary

    @property
    def drv_binary(self):
        return self.out_lsb

    @property
    def swap_pending(self):
        return self.armed

    def edge(self, rst=False, clk_en=True, chan_en=False, data=0, valid=False, mark=False,
             weight=0, swap_arm=False, tbl_write=False, tbl_word=0, tbl_data=0, tbl_busy=False):
        if rst:
            self.reset()
            return

        take = self.armed and self.q1_mark and not self.busy_in
        if clk_en:
            self.clock_gated(chan_en, data, valid, mark, weight)

        # free branch
        if take:
            self.active_rise = self.shadow_rise.copy()
            self.active_fall = self.shadow_fall.copy()
        if self.write_in:
            write_bank(self.shadow_rise, self.shadow_fall, self.word_in, self.data_in)
        self.armed = self.arm_in or (self.armed and not take)
        self.arm_in = swap_arm
        self.write_in = tbl_write
        self.word_in = tbl_word
        self.data_in = tbl_data
        self.busy_in = tbl_busy

    def clock_gated(self, chan_en, data, valid, mark, weight):
        enabled = self.enable_in
        self.enable_in = chan_en
        weight_used = self.weight_in
        self.weight_in = weight
        if not enabled:
            self.clear()
            return

        # output and cell state
        out_unary = unary_word(self.d)
        out_lsb = self.state_lsb
        sel = select(self.middle_costs, self.middle_k)
        w_new = next_mismatch(sel, self.middle_k, self.middle_w)
        c_new = next_count(sel, self.c, self.d)
        state_lsb = self.middle_lsb

        # middle register
        middle_costs = cell_costs(self.w, self.c, self.d, self.p, self.active_rise, self.active_fall,
                                  weight_used, self.cost_width)
        middle_w = self.w
        middle_k = self.q2_k
        middle_lsb = self.q2_lsb

        # requantizer
        # the live bits hold Q1 and Q2 at zero until the first sample after an enable reaches them,
        # so the first drive that is not all low is the drive of that sample
        code = output_code(self.q1_v) if self.q1_live else 0
        x = signed16(self.input_data) if self.input_valid else 0
        q1_v = feedback_sum(x, self.remainders[0], self.remainders[2]) if self.input_live else 0
        remainders = [self.q1_v & 63] + self.remainders[:2]

        self.out_unary = out_unary
        self.out_lsb = out_lsb
        self.w = w_new
        self.c = c_new
        self.p = self.d
        self.d = sel
        self.state_lsb = state_lsb
        self.middle_costs = middle_costs
        self.middle_w = middle_w
        self.middle_k = middle_k
        self.middle_lsb = middle_lsb
        self.q2_k = code >> 5
        self.q2_lsb = code & 31
        self.q1_mark = self.input_live and self.input_valid and self.input_mark
        self.q1_live = self.input_live
        self.q1_v = q1_v
        self.remainders = remainders
        self.input_data = data
        self.input_valid = valid
        self.input_mark = mark
        self.input_live = True


# calibration override

def port_drive(encoder, enabled, overridden, pattern, reset=False):
    """Drive of one channel's output register: reset, then override, then disable, then the encoder."""
    if reset:
        return 0, 0
    if overridden:
        return pattern
    if not enabled:
        return 0, 0
    return encoder


class Calibration:
    """CAL_EN, CAL_UNARY and CAL_BINARY, with the staged unary half."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = 0
        self.unary = 0
        self.binary = 0
        self.staged = None
        self.load = 0

    def fabric_reset(self):
        self.staged = None

    @property
    def pattern(self):
        return self.unary, self.binary

    def overridden(self, channel):
        return bool(self.enable >> channel & 1)

    def write(self, address, data):
        if address == CAL_EN:
            enable = data & 0xFF
            self.load |= enable ^ self.enable
            self.enable = enable
        elif address == CAL_UNARY:
            self.staged = data & 0x7FFFFFFF
        elif address == CAL_BINARY:
            if self.staged is None:
                return False
            self.unary = self.staged
            self.binary = data & 31
            self.staged = None
            self.load |= self.enable
        else:
            return False
        return True

    def read(self, address):
        if address == CAL_EN:
            return True, self.enable
        if address == CAL_UNARY:
            return True, self.unary
        if address == CAL_BINARY:
            return True, self.binary
        return False, 0

    def drive(self, channel, encoder, enabled, reset=False):
        return port_drive(encoder, enabled, self.overridden(channel), self.pattern, reset)


class Top:
    """Register file, table SRAMs and the per-channel feeder and driver of dem_top."""

    def __init__(self, cost_width=6):
        self.cost_width = cost_width
        self.sram = [[0] * 256 for _ in range(4)]
        self.reset()

    def reset(self):
        self.tiles = [Tile(self.cost_width) for _ in range(CHANNELS)]
        self.enable_request = 0
        self.table_set = 0
        self.weights = [default_weight(self.cost_width)] * CHANNELS
        self.staged = None
        self.calibration = Calibration()

        self.request_seen = [False] * CHANNELS
        self.row_enable = [False] * CHANNELS
        self.row_clock = [False] * CHANNELS
        self.idle_edges = [LATENCY] * CHANNELS
        self.feeders = [(0, False, False)] * CHANNELS
        self.drivers = [(0, 0)] * CHANNELS

    def fabric_reset(self):
        self.staged = None
        self.calibration.fabric_reset()

    def load(self, channel):
        base = 128 * (channel % 2) + WORDS * (self.table_set >> 4 * channel & 15)
        for word in range(WORDS):
            self.tiles[channel].load_word(word, self.sram[channel // 2][base + word])

    def write(self, address, data, size=2):
        if size != 2 or address & 3:
            return False

        # table window
        if TABLE_BASE <= address < TABLE_END:
            sram = address >> 11 & 3
            word = address >> 3 & 255
            if not address & 4:
                self.staged = (sram, word, data)
                return True
            if self.staged is None or self.staged[:2] != (sram, word):
                return False
            self.sram[sram][word] = data << 32 | self.staged[2]
            self.staged = None
            return True

        # registers
        if address == CHAN_EN:
            self.enable_request = data & 0xFF
        elif address == LOAD:
            for channel in range(CHANNELS):
                if data >> channel & 1:
                    self.load(channel)
        elif address == SWAP_ARM:
            for channel in range(CHANNELS):
                if data >> channel & 1:
                    self.tiles[channel].arm()
        elif address == TABLE_SET:
            self.table_set = data & 0xFFFFFFFF
        elif COST_WEIGHT <= address < COST_WEIGHT + 4 * CHANNELS:
            self.weights[(address - COST_WEIGHT) // 4] = data & 0xFFF
        else:
            return self.calibration.write(address, data)
        return True

    def read(self, address, size=2):
        if size > 2 or address & ((1 << size) - 1):
            return False, 0

        if TABLE_BASE <= address < TABLE_END:
            value = self.sram[address >> 11 & 3][address >> 3 & 255]
            return True, value >> 32 if address & 4 else value & 0xFFFFFFFF

        if size != 2:
            return False, 0
        if address == CHAN_EN:
            return True, self.enable_request
        if address in (LOAD, SWAP_ARM):
            return True, 0
        if address == STATUS:
            active = sum(1 << channel for channel in range(CHANNELS) if self.row_enable[channel])
            pending = sum(1 << channel for channel in range(CHANNELS) if self.tiles[channel].swap_pending)
            return True, active | pending << 16
        if address == TABLE_SET:
            return True, self.table_set
        if COST_WEIGHT <= address < COST_WEIGHT + 4 * CHANNELS:
            return True, self.weights[(address - COST_WEIGHT) // 4]
        return self.calibration.read(address)

    def edge(self, data, valid, mark):
        for channel, tile in enumerate(self.tiles):
            enable = self.row_enable[channel]
            clock = self.row_clock[channel]

            feeder = self.feeders[channel]
            if clock or self.calibration.load >> channel & 1:
                self.drivers[channel] = self.calibration.drive(channel, (tile.drv_unary, tile.drv_binary), enable)
            if clock:
                self.feeders[channel] = (data[channel], valid[channel], mark[channel]) if enable else (0, False, False)
            tile.edge(clk_en=clock, chan_en=enable, data=feeder[0], valid=feeder[1], mark=feeder[2],
                      weight=self.weights[channel])

            # enable and disable sequence
            request = bool(self.enable_request >> channel & 1)
            if request:
                self.row_enable[channel] = self.request_seen[channel]
                self.row_clock[channel] = True
                self.idle_edges[channel] = 0
            else:
                self.row_enable[channel] = False
                self.idle_edges[channel] = min(LATENCY, self.idle_edges[channel] + 1)
                self.row_clock[channel] = self.idle_edges[channel] < LATENCY
            self.request_seen[channel] = request
        self.calibration.load = 0

    @property
    def drives(self):
        return self.drivers


def apply_writes(top, writes):
    for address, data in writes:
        if not top.write(address, data):
            raise ValueError(f"register write to {address:#06x} ends with ERROR")


def channel_from_top(top, channel):
    tile = top.tiles[channel]
    model = Channel(top.cost_width)
    model.weight = top.weights[channel]
    model.shadow_rise = tile.shadow_rise.copy()
    model.shadow_fall = tile.shadow_fall.copy()
    model.active_rise = tile.active_rise.copy()
    model.active_fall = tile.active_fall.copy()
    model.armed = tile.armed
    return model


def run_case(writes, samples, cost_width=6):
    """Expected drives of every stim entry, stepping each channel sample by sample."""
    top = Top(cost_width)
    apply_writes(top, writes)

    length = len(samples.data)
    unary = np.zeros((length, CHANNELS), dtype=np.int64)
    binary = np.zeros((length, CHANNELS), dtype=np.int64)
    for channel in range(CHANNELS):
        if not top.enable_request >> channel & 1:
            continue
        model = channel_from_top(top, channel)
        for _ in range(LATENCY):
            model.step(0, False, False)
        for index in range(length):
            unary[index, channel], binary[index, channel] = model.step(
                samples.data[index, channel], samples.valid[index, channel], samples.mark[index, channel])
    return Drives(unary, binary)


def run_case_edges(writes, samples, cost_width=6, timeout=64):
    """Expected drives of every stim entry, clocking the top edge by edge as the testbench does."""
    top = Top(cost_width)
    apply_writes(top, writes)
    enabled = [channel for channel in range(CHANNELS) if top.enable_request >> channel & 1]
    idle = ([0] * CHANNELS, [False] * CHANNELS, [False] * CHANNELS)

    # wait for the first drive
    if enabled:
        for _ in range(timeout):
            top.edge(*idle)
            if top.drives[enabled[0]] != (0, 0):
                break
        else:
            raise RuntimeError("no drive after enable")
        late = [channel for channel in enabled if top.drives[channel] == (0, 0)]
        if late:
            raise RuntimeError(f"channels {late} start later than channel {enabled[0]}")
    else:
        for _ in range(timeout):
            top.edge(*idle)

    # stim entries and the drain
    length = len(samples.data)
    unary = np.zeros((length, CHANNELS), dtype=np.int64)
    binary = np.zeros((length, CHANNELS), dtype=np.int64)
    for index in range(length + LATENCY - 1):
        if index < length:
            top.edge([int(value) for value in samples.data[index]],
                     [bool(value) for value in samples.valid[index]],
                     [bool(value) for value in samples.mark[index]])
        else:
            top.edge(*idle)
        entry = index - (LATENCY - 1)
        if entry >= 0:
            for channel in range(CHANNELS):
                unary[entry, channel], binary[entry, channel] = top.drives[channel]
    return Drives(unary, binary)


# vector files

def pack_writes(writes):
    return [(address & 0xFFFF) << 32 | (data & 0xFFFFFFFF) for address, data in writes]


def unpack_writes(entries):
    return [(entry >> 32 & 0xFFFF, entry & 0xFFFFFFFF) for entry in entries]


def pack_samples(samples):
    entries = []
    for data, valid, mark in zip(samples.data, samples.valid, samples.mark):
        entry = 0
        for channel in range(CHANNELS):
            field = int(mark[channel]) << 17 | int(valid[channel]) << 16 | int(data[channel]) & 0xFFFF
            entry |= field << 20 * channel
        entries.append(entry)
    return entries


def unpack_samples(entries):
    shape = (len(entries), CHANNELS)
    data = np.zeros(shape, dtype=np.int64)
    valid = np.zeros(shape, dtype=bool)
    mark = np.zeros(shape, dtype=bool)
    for index, entry in enumerate(entries):
        for channel in range(CHANNELS):
            field = entry >> 20 * channel
            data[index, channel] = signed16(field)
            valid[index, channel] = field >> 16 & 1
            mark[index, channel] = field >> 17 & 1
    return Samples(data, valid, mark)


def pack_drives(drives):
    entries = []
    for unary, binary in zip(drives.unary, drives.binary):
        entry = 0
        for channel in range(CHANNELS):
            entry |= (int(unary[channel]) << 5 | int(binary[channel])) << 36 * channel
        entries.append(entry)
    return entries


def unpack_drives(entries):
    shape = (len(entries), CHANNELS)
    unary = np.zeros(shape, dtype=np.int64)
    binary = np.zeros(shape, dtype=np.int64)
    for index, entry in enumerate(entries):
        for channel in range(CHANNELS):
            field = entry >> 36 * channel
            unary[index, channel] = field >> 5 & 0x7FFFFFFF
            binary[index, channel] = field & 31
    return Drives(unary, binary)


REGS_DIGITS = 12
STIM_DIGITS = 40
DRIVE_DIGITS = 72


def format_hex(entries, digits):
    lines = [f"{len(entries):0{digits}x}"]
    lines += [f"{entry:0{digits}x}" for entry in entries]
    return "\n".join(lines) + "\n"


def parse_hex(text, digits):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if not lines:
        raise ValueError("empty vector file")
    for line in lines:
        if len(line) != digits:
            raise ValueError(f"entry {line!r} is not {digits} hex digits")
    values = [int(line, 16) for line in lines]
    if values[0] != len(values) - 1:
        raise ValueError(f"count {values[0]} but {len(values) - 1} entries")
    return values[1:]
