# ============================================================================
# ffe_model.py
# Cycle-exact reference model of Dillonet-FFE
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SYMBOLS        = 24
TILES          = 16
WINDOW_ROWS    = 5
WINDOW_SIZE    = WINDOW_ROWS * SYMBOLS
FIFO_WORDS     = 64
HISTORY_STAGES = 20
HISTORY_RING   = 32
MUTE_CYCLES    = 256
STEP_CYCLES    = 9
SETTLE_CYCLES  = 64
FRESH_CYCLES   = 5
ID_BASE        = 0x46464500

OKAY   = 0
SLVERR = 2

STATUS_REFUSED   = 0x01
STATUS_RESTARTED = 0x02
STATUS_PAIRING   = 0x04
STATUS_MUTED_LSB = 4

ADDRESS_ID               = 0x000
ADDRESS_TILE_ENABLE      = 0x004
ADDRESS_ADAPT_ENABLE     = 0x008
ADDRESS_MU               = 0x00C
ADDRESS_LEVEL            = 0x010
ADDRESS_SOFT_SHIFT       = 0x014
ADDRESS_SEARCH_ENABLE    = 0x018
ADDRESS_SEARCH_THRESHOLD = 0x01C
ADDRESS_SEARCH_DWELL     = 0x020
ADDRESS_STATUS           = 0x040
ADDRESS_TAP_CLEAR        = 0x05C

# name, mask, reset value
CONTROL_REGISTERS = {
    ADDRESS_TILE_ENABLE:      ('tile_enable',      0xFFFF, 0),
    ADDRESS_ADAPT_ENABLE:     ('adapt_enable',     0xFFFF, 0),
    ADDRESS_MU:               ('mu',               0x7,    4),
    ADDRESS_LEVEL:            ('level',            0x3FFF, 256),
    ADDRESS_SOFT_SHIFT:       ('soft_shift',       0xF,    4),
    ADDRESS_SEARCH_ENABLE:    ('search_enable',    0xF,    0),
    ADDRESS_SEARCH_THRESHOLD: ('search_threshold', 0x3F,   4),
    ADDRESS_SEARCH_DWELL:     ('search_dwell',     0xFFFF, 1024),
}

INPUT_DEFAULTS = {
    'rst_n': 1, 'ctrl_rst_n': 1, 'smp_valid': 0, 'smp_data': 0,
    's_axi_awaddr': 0, 's_axi_awvalid': 0, 's_axi_wdata': 0,
    's_axi_wstrb': 0, 's_axi_wvalid': 0, 's_axi_bready': 0,
    's_axi_araddr': 0, 's_axi_arvalid': 0, 's_axi_rready': 0,
    'scan_en': 0, 'scan_in': 0,
}

ZERO_ROW = np.zeros(SYMBOLS, dtype=np.int64)
ZERO_ROW.flags.writeable = False

SAMPLE_MASK = (1 << (6 * SYMBOLS)) - 1
FIELD_SHIFTS = np.array([0, 6, 12, 18], dtype=np.int64)
GRAY_CODES = np.array([0b00, 0b01, 0b11, 0b10], dtype=np.int64)


def delay_address(k):
    return 0x044 + 4 * (k - 1)


def depth_address(k):
    return 0x050 + 4 * (k - 1)


def offset_address(i):
    return 0x080 + 4 * i


def tap_address(i, t):
    return 0x100 + 16 * i + 4 * t


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_coefficient(accumulator):
    accumulator = np.asarray(accumulator, dtype=np.int64)
    return np.minimum((accumulator >> 9) + ((accumulator >> 8) & 1), 63)


def saturate16(value):
    return np.minimum(np.maximum(value, -32768), 32767)


def slice_symbols(s, level):
    s = np.asarray(s, dtype=np.int64)
    a = int(level)
    region = (s >= -2 * a).astype(np.int64) + (s >= 0) + (s >= 2 * a)
    decided = np.array([-3 * a, -a, a, 3 * a], dtype=np.int64)[region]
    gray = GRAY_CODES[region]
    error_sign = (s - decided) < 0
    return decided, gray, error_sign


def soft_value(s, shift):
    return np.minimum(np.maximum(np.asarray(s, dtype=np.int64) >> int(shift), -32), 31)


def lms_update(accumulator, agreements, mu):
    u = 2 * np.asarray(agreements, dtype=np.int64) - SYMBOLS
    return saturate16(np.asarray(accumulator, dtype=np.int64) - (u << int(mu)))


# ----------------------------------------------------------------------------
# Row packing
# ----------------------------------------------------------------------------

def unpack_samples(value):
    raw = np.frombuffer((value & SAMPLE_MASK).to_bytes(18, 'little'), dtype=np.uint8)
    raw = raw.astype(np.int64).reshape(6, 3)
    words = raw[:, 0] | (raw[:, 1] << 8) | (raw[:, 2] << 16)
    fields = ((words[:, None] >> FIELD_SHIFTS) & 63).reshape(SYMBOLS)
    return fields - ((fields & 32) << 1)


def pack_samples(samples):
    value = 0
    for j, sample in enumerate(samples):
        value |= (int(sample) & 63) << (6 * j)
    return value


def unpack_row(value):
    return [int(sample) for sample in unpack_samples(value)]


def pack_decisions(gray, soft):
    data = (np.asarray(gray) | ((np.asarray(soft) & 63) << 2)).astype(np.uint8)
    return int.from_bytes(data.tobytes(), 'little')


def unpack_decisions(value):
    decisions = []
    for j in range(SYMBOLS):
        byte = (value >> (8 * j)) & 0xFF
        decisions.append((byte & 3, to_signed(byte >> 2, 6)))
    return decisions


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class FfeModel:

    def __init__(self, taps_per_tile=3):
        if taps_per_tile not in (1, 2, 3):
            raise ValueError('taps_per_tile must be 1, 2 or 3')
        self.taps = taps_per_tile
        self.rotator_width = SYMBOLS + taps_per_tile - 1
        self.slot_count = SYMBOLS // taps_per_tile
        self.max_offset = 97 - taps_per_tile
        self.id_value = ID_BASE + taps_per_tile

        # tile geometry
        tiles = np.arange(TILES)
        self.tile_index = tiles
        self.group = tiles % 4
        self.cluster = 3 - tiles // 4
        self.history_depth = HISTORY_STAGES - tiles
        self.window_base = (self.cluster * WINDOW_SIZE)[:, None]
        self.rotator_span = np.arange(self.rotator_width)[None, :]
        self.reset_offsets = np.array([self.slot_offset(i, i % 4) for i in range(TILES)])
        self.full_slots = (1 << self.slot_count) - 1
        self.address_map = self._build_address_map()

        # state outside the resets
        self.edge = 0
        self.memory = [[ZERO_ROW] * FIFO_WORDS for _ in range(3)]
        self.memory_valid = [[False] * FIFO_WORDS for _ in range(3)]
        self.core_sync = [False, False, False, False]
        self.core_gate = [True, True]
        self.ctrl_sync = [False, False]
        self.ctrl_gate = [True, True]
        self.readback = 0

        self._reset_core()
        self._reset_control()

    # ------------------------------------------------------------------------
    # Helpers for tests and scripts
    # ------------------------------------------------------------------------

    pack_row = staticmethod(pack_samples)
    unpack_row = staticmethod(unpack_row)
    unpack_decisions = staticmethod(unpack_decisions)

    @staticmethod
    def default_inputs(**values):
        inputs = dict(INPUT_DEFAULTS)
        inputs.update(values)
        return inputs

    def slot_offset(self, tile, slot):
        return 97 - self.taps - 24 * (tile % 4) - slot * self.taps

    def search_dwell_minimum(self, search_enable=None):
        if search_enable is None:
            search_enable = self.search_enable
        return max(4 * bin(search_enable & 0xF).count('1') - 1, 0)

    def tap_delay(self, tile, offset, tap):
        depths = self.depths
        row_delay = [0, depths[0] + 2, depths[0] + depths[1] + 4,
                     depths[0] + depths[1] + depths[2] + 6][3 - tile // 4]
        return 24 * (19 - tile + row_delay) - offset - self.taps + 1 + tap

    # ------------------------------------------------------------------------
    # Probes
    # ------------------------------------------------------------------------

    def tap(self, i, t):
        return int(self.accumulators[i, t])

    def coefficient(self, i, t):
        return int(self.coefficients[i, t])

    def offset(self, i):
        return int(self.offsets[i])

    def delay(self, k):
        return self.delays[k - 1]

    def depth(self, k):
        return self.depths[k - 1]

    def slot(self, i):
        return int(self.slots[i])

    def expired(self):
        return [int(i) for i in np.flatnonzero(self._expired_tiles())]

    def status(self):
        value = 0
        if self.refused:
            value |= STATUS_REFUSED
        if self.restarted:
            value |= STATUS_RESTARTED
        if self.pairing_count > 0:
            value |= STATUS_PAIRING
        for k in range(3):
            if self.mute[k] > 0:
                value |= 1 << (STATUS_MUTED_LSB + k)
        return value

    def in_core_reset(self):
        return self.core_sync[3]

    def in_ctrl_reset(self):
        return self.ctrl_sync[1]

    def decision_row(self):
        row = [(int(self.slicer_s[j]), int(self.slicer_level[j]),
                int(self.slicer_gray[j]), int(self.slicer_error[j]))
               for j in range(SYMBOLS)]
        return row, int(self.slicer_valid)

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    def outputs(self, inputs):
        core_open = self.core_gate[1] and inputs.get('rst_n', 1) & 1
        ctrl_open = self.ctrl_gate[1] and inputs.get('ctrl_rst_n', 1) & 1
        write_ready = int(bool(self.write_ready and ctrl_open))
        return {
            'dec_data':      self.out_data,
            'dec_valid':     int(bool(self.out_valid and core_open)),
            's_axi_awready': write_ready,
            's_axi_wready':  write_ready,
            's_axi_bresp':   self.bresp,
            's_axi_bvalid':  int(bool(self.bvalid and ctrl_open)),
            's_axi_arready': int(bool(self.read_ready and ctrl_open)),
            's_axi_rdata':   self.rdata,
            's_axi_rresp':   self.rresp,
            's_axi_rvalid':  int(bool(self.rvalid and ctrl_open)),
        }

    def tick(self, inputs):
        edge = self.edge
        control_edge = edge % 2 == 0
        rst_n = inputs.get('rst_n', 1) & 1
        ctrl_rst_n = inputs.get('ctrl_rst_n', 1) & 1
        core_reset_before = self.core_sync[3]

        # The readback register is not reset, so a read handshaken just as the
        # core enters reset still returns the register as it stood at 2H.
        if not control_edge and self.read_address is not None:
            self.readback = self._core_register(self.read_address)

        if core_reset_before:
            self._reset_core()
        else:
            self._core_step(inputs, edge)

        # core reset synchronizers
        self.core_sync = [not rst_n] + self.core_sync[:3]
        self.core_gate = [True, self.core_gate[0]] if rst_n else [False, False]

        # control side
        if control_edge:
            self._control_step(inputs, ctrl_rst_n, core_reset_before)
        elif not ctrl_rst_n:
            self.ctrl_gate = [False, False]

        self.edge = edge + 1

    # ------------------------------------------------------------------------
    # Core reset values
    # ------------------------------------------------------------------------

    def _reset_core(self):
        taps = self.taps
        no_tiles = np.zeros(TILES, dtype=bool)
        tile_zeros = np.zeros(TILES, dtype=np.int64)

        # input stage and FIFOs
        self.sample_row = ZERO_ROW
        self.sample_valid = False
        self.launch_row = [ZERO_ROW] * 4
        self.launch_valid = [False] * 4
        self.write_pointer = 0
        self.fill = 0
        self.sram_row = [ZERO_ROW] * 3
        self.sram_valid = [False] * 3
        self.read_row = [ZERO_ROW] * 3
        self.read_valid = [False] * 3

        # cluster delays
        self.delays = [1, 2, 3]
        self.depths = [1, 1, 1]
        self.pairing_count = 0
        self.pairing_cluster = 0
        self.pairing_amount = 0
        self.mute = [0, 0, 0]
        self.step_count = [0, 0, 0]
        self.settle_count = [0, 0, 0]

        # slicer, output and repeaters
        self.valid_line = [False] * 5
        self.slicer_s = ZERO_ROW
        self.slicer_level = ZERO_ROW
        self.slicer_constant_level = 0
        self.slicer_constant_shift = 0
        self.slicer_gray = ZERO_ROW
        self.slicer_error = np.zeros(SYMBOLS, dtype=bool)
        self.slicer_valid = False
        self.out_data = 0
        self.out_valid = False
        self.repeat_error = self.slicer_error
        self.repeat_valid = False

        # column foot
        self.foot_enable = no_tiles
        self.foot_adapt = no_tiles
        self.foot_mu = 0
        self.foot_write = no_tiles
        self.foot_clear = no_tiles
        self.foot_select = tile_zeros
        self.foot_data = tile_zeros
        self.early_write = no_tiles
        self.early_clear = no_tiles
        self.early_select = tile_zeros
        self.early_data = tile_zeros

        # core registers and search state
        self.offsets = self.reset_offsets.copy()
        self.slots = self.group.copy()
        self.visited = [0, 0, 0, 0]
        self.strong = no_tiles
        self.strength_bytes = np.zeros((TILES, taps), dtype=np.int64)
        self.dwell = tile_zeros
        self.fresh_count = tile_zeros
        self.refused = False
        self.restarted = False

        # tiles
        self.window = np.zeros((4, WINDOW_SIZE), dtype=np.int64)
        self.window_valid = np.zeros((4, WINDOW_ROWS), dtype=bool)
        self.pin_error = self.slicer_error
        self.pin_error_valid = False
        self.pin_enable = no_tiles
        self.pin_adapt = no_tiles
        self.pin_mu = 0
        self.pin_offset = tile_zeros
        self.pin_write = no_tiles
        self.pin_clear = no_tiles
        self.pin_select = tile_zeros
        self.pin_data = tile_zeros
        self.pin_step = no_tiles
        self.previous_offset = tile_zeros
        self.previous_enable = no_tiles
        self.previous_adapt = no_tiles
        self.rotator = np.zeros((TILES, self.rotator_width), dtype=np.int64)
        self.rotator_valid = no_tiles
        self.enable_delay1 = no_tiles
        self.enable_delay2 = no_tiles
        self.ring_sign = np.zeros((HISTORY_RING, TILES, self.rotator_width), dtype=bool)
        self.ring_valid = np.zeros((HISTORY_RING, TILES), dtype=bool)
        self.coefficients = np.zeros((TILES, taps), dtype=np.int64)
        self.product = np.zeros((TILES, SYMBOLS), dtype=np.int64)
        self.sums = np.zeros((TILES, SYMBOLS), dtype=np.int64)
        self.count1 = np.zeros((TILES, taps), dtype=np.int64)
        self.valid1 = no_tiles
        self.count2 = self.count1
        self.valid2 = no_tiles
        self.accumulators = np.zeros((TILES, taps), dtype=np.int64)

    # ------------------------------------------------------------------------
    # Core edge
    # ------------------------------------------------------------------------

    # Stages are evaluated from the accumulator back to the input register,
    # so that each one reads what its source held before the edge.
    def _core_step(self, inputs, edge):
        taps = self.taps
        cycle = edge - 1

        # flush
        flush = (self.pin_write | self.pin_clear | self.pin_step
                 | (self.pin_offset != self.previous_offset)
                 | (self.pin_enable & ~self.previous_enable)
                 | (self.pin_adapt & ~self.previous_adapt))
        any_flush = np.count_nonzero(flush)

        # accumulator
        accumulators = self.accumulators
        update = self.valid2 & self.pin_enable & self.pin_adapt & ~flush
        if np.count_nonzero(update):
            stepped = lms_update(accumulators, self.count2, self.pin_mu)
            accumulators = np.where(update[:, None], stepped, accumulators)
        if np.count_nonzero(self.pin_clear):
            accumulators = np.where(self.pin_clear[:, None], 0, accumulators)
        if np.count_nonzero(self.pin_write):
            accumulators = accumulators.copy()
            for i in np.flatnonzero(self.pin_write):
                select = int(self.pin_select[i])
                if select < taps:
                    accumulators[i, select] = to_signed(int(self.pin_data[i]), 16)

        # Agreement counts. The sign history is a ring indexed by edge, so
        # stage k in cycle n is the entry of edge n - k.
        count2 = self.count1
        valid2 = self.valid1 & ~flush
        stages = (cycle - self.history_depth) % HISTORY_RING
        valid1 = self.ring_valid[stages, self.tile_index] & self.pin_error_valid
        if any_flush:
            valid1 = valid1 & ~flush
        if np.count_nonzero(valid1):
            signs = self.ring_sign[stages, self.tile_index]
            error = self.pin_error
            count1 = np.empty((TILES, taps), dtype=np.int64)
            for t in range(taps):
                start = taps - 1 - t
                count1[:, t] = (signs[:, start:start + SYMBOLS] == error).sum(axis=1)
        else:
            count1 = self.count1

        # running sum
        last_sum = self.sums[-1]
        contribution = self.product * self.enable_delay2[:, None]
        sums = np.empty_like(self.sums)
        sums[0] = contribution[0]
        sums[1:] = self.sums[:-1] + contribution[1:]

        # product
        if np.count_nonzero(self.enable_delay1):
            rotator = self.rotator
            coefficients = self.coefficients
            product = coefficients[:, 0, None] * rotator[:, taps - 1:taps - 1 + SYMBOLS]
            for t in range(1, taps):
                start = taps - 1 - t
                product = product + coefficients[:, t, None] * rotator[:, start:start + SYMBOLS]
            product = np.where(self.enable_delay1[:, None], product, self.product)
        else:
            product = self.product

        # rotator and sign history
        enable = self.pin_enable
        if np.count_nonzero(enable):
            index = self.window_base + self.pin_offset[:, None] + self.rotator_span
            rotator = np.where(enable[:, None], self.window.reshape(-1)[index], self.rotator)
        else:
            rotator = self.rotator
        rotator_valid = self.window_valid.all(axis=1)[self.cluster] & enable
        if any_flush:
            self.ring_valid[:, flush] = False
        slot = edge % HISTORY_RING
        self.ring_sign[slot] = rotator < 0
        self.ring_valid[slot] = rotator_valid

        # window shift
        rows = np.array(self.launch_row)
        window = np.concatenate((self.window[:, SYMBOLS:], rows), axis=1)
        window_valid = np.concatenate(
            (self.window_valid[:, 1:], np.array(self.launch_valid)[:, None]), axis=1)

        # tile pin registers
        self.previous_offset = self.pin_offset
        self.previous_enable = self.pin_enable
        self.previous_adapt = self.pin_adapt
        self.pin_enable = self.foot_enable
        self.pin_adapt = self.foot_adapt
        self.pin_mu = self.foot_mu
        self.pin_offset = self.offsets
        self.pin_write = self.foot_write
        self.pin_clear = self.foot_clear
        self.pin_select = self.foot_select
        self.pin_data = self.foot_data
        step_flags = np.array([False] + [count > 0 for count in self.step_count])
        self.pin_step = step_flags[self.cluster]
        self.pin_error = self.repeat_error
        self.pin_error_valid = self.repeat_valid

        # Strength register, judged on the coefficients that the search's
        # byte registers took from the tap readback one cycle before
        coefficients = round_coefficient(self.accumulators)
        strong = (np.abs(self.strength_bytes) >= self.search_threshold).any(axis=1)
        self.strength_bytes = coefficients

        self.accumulators = accumulators
        self.count2 = count2
        self.valid2 = valid2
        self.count1 = count1
        self.valid1 = valid1
        self.sums = sums
        self.product = product
        self.enable_delay2 = self.enable_delay1
        self.enable_delay1 = enable
        self.rotator = rotator
        self.rotator_valid = rotator_valid
        self.coefficients = coefficients
        self.window = window
        self.window_valid = window_valid

        # error repeaters and output register
        self.repeat_error = self.slicer_error
        self.repeat_valid = self.slicer_valid
        soft = soft_value(self.slicer_s, self.slicer_constant_shift)
        self.slicer_constant_shift = self.soft_shift
        self.out_data = pack_decisions(self.slicer_gray, soft)
        self.out_valid = self.slicer_valid

        # slicer
        s = saturate16(last_sum)
        decided, gray, error_sign = slice_symbols(s, self.slicer_constant_level)
        self.slicer_constant_level = self.level
        self.slicer_s = s
        self.slicer_level = decided
        self.slicer_gray = gray
        self.slicer_error = error_sign
        self.slicer_valid = self.valid_line[-1]
        self.valid_line = [self.sample_valid] + self.valid_line[:-1]

        self._fifo_step(inputs)
        self._control_path_step(strong, coefficients)

    # ------------------------------------------------------------------------
    # Input stage, FIFOs and launches
    # ------------------------------------------------------------------------

    def _fifo_step(self, inputs):
        pointer = self.write_pointer
        fill = self.fill

        # launch registers
        launch_row = [self.sample_row if self.sample_valid else ZERO_ROW]
        launch_valid = [self.sample_valid]
        for k in range(3):
            valid = self.read_valid[k] and self.mute[k] == 0
            launch_row.append(self.read_row[k] if valid else ZERO_ROW)
            launch_valid.append(valid)
        self.launch_row = launch_row
        self.launch_valid = launch_valid

        # macro reads, then writes at the shared pointer
        sram_row = []
        sram_valid = []
        for k in range(3):
            depth = self.depths[k]
            address = (pointer - depth) % FIFO_WORDS
            valid = fill >= depth and self.memory_valid[k][address]
            sram_row.append(self.memory[k][address] if valid else ZERO_ROW)
            sram_valid.append(valid)
        sources = [(self.sample_row, self.sample_valid),
                   (self.read_row[0], self.read_valid[0]),
                   (self.read_row[1], self.read_valid[1])]
        # Invalid rows are stored as zeros, since their data never reaches a
        # multiplier.
        for k, (row, valid) in enumerate(sources):
            self.memory[k][pointer] = row if valid else ZERO_ROW
            self.memory_valid[k][pointer] = valid
        self.read_row = self.sram_row
        self.read_valid = self.sram_valid
        self.sram_row = sram_row
        self.sram_valid = sram_valid
        self.write_pointer = (pointer + 1) % FIFO_WORDS
        self.fill = min(fill + 1, FIFO_WORDS)

        # sample register
        if inputs.get('smp_valid', 0) & 1:
            self.sample_row = unpack_samples(inputs.get('smp_data', 0))
            self.sample_valid = True
        else:
            self.sample_row = ZERO_ROW
            self.sample_valid = False

    # ------------------------------------------------------------------------
    # Configuration path, delays and search controller
    # ------------------------------------------------------------------------

    def _control_path_step(self, strong, coefficients):
        cycle = self.edge - 1
        pending = self.pairing_count > 0
        settling = [count > 0 for count in self.settle_count]
        muted = self._muted_tiles()

        # column-foot configuration registers
        self.foot_enable = self.tile_enable_bits
        self.foot_adapt = self.adapt_enable_bits
        self.foot_mu = self.mu
        # tap strobes pass the core registers' own stage, then the foot's
        self.foot_write = self.early_write
        self.foot_clear = self.early_clear
        self.foot_select = np.where(self.early_write, self.early_select, self.foot_select)
        self.foot_data = np.where(self.early_write, self.early_data, self.foot_data)
        self.early_write = np.zeros(TILES, dtype=bool)
        self.early_clear = np.zeros(TILES, dtype=bool)

        # counters
        self.mute = [count - 1 if count > 0 else 0 for count in self.mute]
        self.step_count = [count - 1 if count > 0 else 0 for count in self.step_count]
        self.settle_count = [count - 1 if count > 0 else 0 for count in self.settle_count]
        if pending:
            self.pairing_count -= 1
            if self.pairing_count == 0:
                self.depths[self.pairing_cluster] -= self.pairing_amount

        # one action per cycle
        touched = np.zeros(TILES, dtype=bool)
        searched = [bool((self.search_enable >> k) & 1) for k in range(4)]
        searched_tiles = np.array(searched)[self.cluster]
        previous_strong = self.strong
        previous_dwell = self.dwell
        software_touch = np.zeros(TILES, dtype=bool)
        if cycle % 2 == 0 and self.request is not None:
            self._software_write(self.request, pending, settling, touched)
            software_touch = touched
        elif self.search_enable:
            self._search(searched, pending, muted, touched)

        # strong, fresh, dwell and visited registers
        self.strong = strong
        self.fresh_count = np.where(software_touch, FRESH_CYCLES,
                                    np.maximum(self.fresh_count - 1, 0))
        counting = ~(previous_strong | ~searched_tiles | muted | touched)
        self.dwell = np.where(counting,
                              np.minimum(previous_dwell + 1, self.search_dwell), 0)
        for k in range(4):
            if not searched[k]:
                self.visited[k] = 0

    def _change_delay(self, k, value, pending, settling=False):
        amount = value - self.delays[k]
        if amount == 0:
            return False
        if pending or (settling and amount > 0):
            self.refused = True
            return False
        depth = self.depths[k] + amount
        next_depth = self.depths[k + 1] - amount if k < 2 else 1
        if not (1 <= depth <= 63 and 1 <= next_depth <= 63):
            self.refused = True
            return False
        self.delays[k] = value
        self.depths[k] = depth
        if amount > 0:
            if k < 2:
                self.pairing_cluster = k + 1
                self.pairing_amount = amount
                self.pairing_count = self.depths[k + 1] + 2
                self.settle_count[k + 1] = SETTLE_CYCLES
            self.step_count[k] = STEP_CYCLES
        else:
            if k < 2:
                self.depths[k + 1] = next_depth
            for j in range(k, 3):
                self.mute[j] = MUTE_CYCLES
        return True

    def _clear_tiles(self, tiles, touched):
        clear = self.early_clear.copy()
        clear[tiles] = True
        self.early_clear = clear
        touched[tiles] = True

    def _set_offset(self, tile, value):
        offsets = self.offsets.copy()
        offsets[tile] = value
        self.offsets = offsets

    def _software_write(self, request, pending, settling, touched):
        address, data = request
        kind, index, sub = self.address_map[address]
        if kind == 'status':
            if data & STATUS_REFUSED:
                self.refused = False
            if data & STATUS_RESTARTED:
                self.restarted = False
        elif kind == 'delay':
            self._change_delay(index - 1, data & 0xFF, pending, settling[index - 1])
        elif kind == 'tap_clear':
            tiles = [i for i in range(TILES) if (data >> i) & 1]
            if tiles:
                self._clear_tiles(tiles, touched)
        elif kind == 'offset':
            value = data & 0x7F
            if value > self.max_offset:
                self.refused = True
            else:
                self._set_offset(index, value)
                touched[index] = True
        elif kind == 'tap':
            write = self.early_write.copy()
            write[index] = True
            select = self.early_select.copy()
            select[index] = sub
            value = self.early_data.copy()
            value[index] = data & 0xFFFF
            self.early_write = write
            self.early_select = select
            self.early_data = value
            touched[index] = True

    def _cluster_tiles(self, k):
        first = 4 * (3 - k)
        return range(first, first + 4)

    def _muted_tiles(self):
        muted = np.array([False] + [count > 0 for count in self.mute])
        return muted[self.cluster]

    def _expired_tiles(self, muted=None):
        if muted is None:
            muted = self._muted_tiles()
        searched = ((self.search_enable >> self.cluster) & 1).astype(bool)
        return searched & ~muted & ~self.strong & (self.dwell == self.search_dwell)

    def _step_refused(self, k):
        depth_index = k - 1
        if self.depths[depth_index] == 63:
            return True
        return k < 3 and self.depths[depth_index + 1] == 1

    def _search(self, searched, pending, muted, touched):
        # A tile written in the last five cycles does not yet show the write
        # in its strength register, so it blocks a step or a restart.
        weak = ~(self.strong | (self.fresh_count > 0))
        ready = [searched[k] and self.visited[k] == self.full_slots
                 and all(weak[i] for i in self._cluster_tiles(k))
                 for k in range(4)]

        # restart
        if (not pending and all(ready[1:])
                and all(self._step_refused(k) for k in (1, 2, 3))):
            self.delays = [1, 2, 3]
            self.depths = [1, 1, 1]
            echo_tiles = list(range(12))
            slots = self.slots.copy()
            slots[echo_tiles] = self.group[echo_tiles]
            self.slots = slots
            offsets = self.offsets.copy()
            offsets[echo_tiles] = self.reset_offsets[echo_tiles]
            self.offsets = offsets
            self._clear_tiles(echo_tiles, touched)
            for k in (1, 2, 3):
                self.visited[k] = 0
            self.mute = [MUTE_CYCLES] * 3
            self.restarted = True
            return

        # step
        if not pending:
            for k in (1, 2, 3):
                if ready[k] and not self._step_refused(k):
                    self._change_delay(k - 1, self.delays[k - 1] + 1, False)
                    self._clear_tiles(list(self._cluster_tiles(k)), touched)
                    self.visited[k] = 0
                    return

        # Move. SEARCH_DWELL is not clamped, so below 4c - 1 for c searched
        # clusters the lowest-numbered tiles can take every move.
        expired = self._expired_tiles(muted)
        if np.count_nonzero(expired):
            tile = int(np.flatnonzero(expired)[0])
            k = int(self.cluster[tile])
            held = {int(self.slots[i]) for i in self._cluster_tiles(k) if i != tile}
            current = int(self.slots[tile])
            target = (current + 1) % self.slot_count
            while target in held:
                target = (target + 1) % self.slot_count
            self.visited[k] |= 1 << current
            slots = self.slots.copy()
            slots[tile] = target
            self.slots = slots
            self._set_offset(tile, self.slot_offset(tile, target))
            self._clear_tiles([tile], touched)

    # ------------------------------------------------------------------------
    # Register file
    # ------------------------------------------------------------------------

    def _build_address_map(self):
        entries = {ADDRESS_ID: ('id', 0, 0), ADDRESS_STATUS: ('status', 0, 0),
                   ADDRESS_TAP_CLEAR: ('tap_clear', 0, 0)}
        for address, (name, _, _) in CONTROL_REGISTERS.items():
            entries[address] = ('control', name, 0)
        for k in (1, 2, 3):
            entries[delay_address(k)] = ('delay', k, 0)
            entries[depth_address(k)] = ('depth', k, 0)
        for i in range(TILES):
            entries[offset_address(i)] = ('offset', i, 0)
            for t in range(self.taps):
                entries[tap_address(i, t)] = ('tap', i, t)
        return entries

    def _core_register(self, address):
        entry = self.address_map.get(address)
        if entry is None:
            return 0
        kind, index, sub = entry
        if kind == 'status':
            return self.status()
        if kind == 'delay':
            return self.delays[index - 1]
        if kind == 'depth':
            return self.depths[index - 1]
        if kind == 'offset':
            return int(self.offsets[index])
        if kind == 'tap':
            return int(self.accumulators[index, sub]) & 0xFFFFFFFF
        return 0

    def _reset_control(self):
        for name, mask, reset in CONTROL_REGISTERS.values():
            setattr(self, name, reset)
        self._refresh_enable_bits()
        self.ctrl_view = False
        self.write_ready = False
        self.write_stage1 = None
        self.write_stage2 = None
        self.bvalid = False
        self.bresp = OKAY
        self.read_ready = False
        self.read_address = None
        self.rvalid = False
        self.rresp = OKAY
        self.rdata = 0
        self.request = None

    def _refresh_enable_bits(self):
        bits = np.arange(TILES)
        self.tile_enable_bits = ((self.tile_enable >> bits) & 1).astype(bool)
        self.adapt_enable_bits = ((self.adapt_enable >> bits) & 1).astype(bool)

    # ------------------------------------------------------------------------
    # Control edge
    # ------------------------------------------------------------------------

    def _control_step(self, inputs, ctrl_rst_n, core_reset_before):
        in_reset = self.ctrl_sync[1]
        self.ctrl_sync = [not ctrl_rst_n, self.ctrl_sync[0]]
        self.ctrl_gate = [True, self.ctrl_gate[0]] if ctrl_rst_n else [False, False]
        if in_reset:
            self._reset_control()
            return

        awvalid = inputs.get('s_axi_awvalid', 0) & 1
        wvalid = inputs.get('s_axi_wvalid', 0) & 1
        arvalid = inputs.get('s_axi_arvalid', 0) & 1

        # Read channel first, so that a read sees registers as they stood
        # before a write performed at the same edge.
        read_idle = not (self.read_ready or self.read_address is not None or self.rvalid)
        # The handshake registers act on the synchronized reset alone; while
        # the pin is low the gated outputs hide whatever they load.
        read_handshake = self.read_ready and arvalid
        if self.read_address is not None:
            self.rresp, self.rdata = self._perform_read(self.read_address)
            self.rvalid = True
        elif self.rvalid and inputs.get('s_axi_rready', 0) & 1:
            self.rvalid = False
        if read_handshake:
            self.read_address = inputs.get('s_axi_araddr', 0) & 0xFFC
        else:
            self.read_address = None
        self.read_ready = bool(read_idle and arvalid)

        # write channel
        write_idle = not (self.write_ready or self.write_stage1 is not None
                          or self.write_stage2 is not None or self.bvalid)
        handshake = self.write_ready and awvalid and wvalid
        request = None
        if self.write_stage2 is not None:
            address, data, strobes = self.write_stage2
            self.bresp, request = self._perform_write(address, data, strobes)
            self.bvalid = True
        elif self.bvalid and inputs.get('s_axi_bready', 0) & 1:
            self.bvalid = False
        self.write_stage2 = self.write_stage1
        if handshake:
            self.write_stage1 = (inputs.get('s_axi_awaddr', 0) & 0xFFC,
                                 inputs.get('s_axi_wdata', 0) & 0xFFFFFFFF,
                                 inputs.get('s_axi_wstrb', 0) & 0xF)
        else:
            self.write_stage1 = None
        self.write_ready = bool(write_idle and awvalid and wvalid)

        self.request = request
        self.ctrl_view = core_reset_before

    def _perform_write(self, address, data, strobes):
        entry = self.address_map.get(address)
        if entry is None or strobes != 0xF:
            return SLVERR, None
        kind, index, sub = entry
        if kind in ('id', 'depth'):
            return SLVERR, None
        if kind == 'control':
            mask = CONTROL_REGISTERS[address][1]
            setattr(self, index, data & mask)
            self._refresh_enable_bits()
            return OKAY, None
        if self.ctrl_view:
            return SLVERR, None
        return OKAY, (address, data)

    def _perform_read(self, address):
        entry = self.address_map.get(address)
        if entry is None:
            return SLVERR, 0
        kind, index, sub = entry
        if kind == 'id':
            return OKAY, self.id_value
        if kind == 'control':
            return OKAY, getattr(self, index)
        if self.ctrl_view:
            return SLVERR, 0
        return OKAY, self.readback
