# ============================================================================
# harness.py
# Lane channel, AXI4-Lite master and vector packing
# ============================================================================

import re
from copy import deepcopy
from pathlib import Path

import numpy as np

from model.ffe_model import FfeModel

ROOT = Path(__file__).resolve().parents[2]

ROW = 24

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID               = 0x000
TILE_ENABLE      = 0x004
ADAPT_ENABLE     = 0x008
MU               = 0x00C
LEVEL            = 0x010
SOFT_SHIFT       = 0x014
SEARCH_ENABLE    = 0x018
SEARCH_THRESHOLD = 0x01C
SEARCH_DWELL     = 0x020
STATUS           = 0x040
TAP_CLEAR        = 0x05C

REFUSED   = 1 << 0
RESTARTED = 1 << 1
PAIRING   = 1 << 2

DELAY_SETTLE = 64

OKAY   = 0
SLVERR = 2


def DELAY(k):
    return 0x044 + 4 * (k - 1)


def DEPTH(k):
    return 0x050 + 4 * (k - 1)


def OFFSET(i):
    return 0x080 + 4 * i


def TAP(i, t):
    return 0x100 + 16 * i + 4 * t


def muted_bit(k):
    return 1 << (3 + k)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def taps_per_tile():
    text = (ROOT / "rtl" / "ffe_params.vh").read_text()
    match = re.search(r"localparam\s+TAPS_PER_TILE\s*=\s*(\d+)\s*;", text)
    if not match:
        raise RuntimeError("TAPS_PER_TILE not found in rtl/ffe_params.vh")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Tile geometry
# ----------------------------------------------------------------------------

def cluster_of(tile):
    return 3 - tile // 4


def cluster_tiles(k):
    first = 4 * (3 - k)
    return list(range(first, first + 4))


def gray(level):
    return {-3: 0b00, -1: 0b01, 1: 0b11, 3: 0b10}[level]


# ----------------------------------------------------------------------------
# Vector layout
# ----------------------------------------------------------------------------

# Fields from bit 0 upward. The player in tb/ffe_tb.sv uses the same offsets.
IN_FIELDS = [
    ("rst_n", 1), ("ctrl_rst_n", 1), ("smp_valid", 1), ("smp_data", 144),
    ("s_axi_awaddr", 12), ("s_axi_awvalid", 1), ("s_axi_wdata", 32),
    ("s_axi_wstrb", 4), ("s_axi_wvalid", 1), ("s_axi_bready", 1),
    ("s_axi_araddr", 12), ("s_axi_arvalid", 1), ("s_axi_rready", 1),
    ("scan_en", 1), ("scan_in", 18), ("window", 1), ("probe", 1),
]
OUT_FIELDS = [
    ("dec_data", 192), ("dec_valid", 1), ("s_axi_awready", 1),
    ("s_axi_wready", 1), ("s_axi_bresp", 2), ("s_axi_bvalid", 1),
    ("s_axi_arready", 1), ("s_axi_rdata", 32), ("s_axi_rresp", 2),
    ("s_axi_rvalid", 1), ("mask_dec", 1), ("mask_axi", 1),
]
HEX_DIGITS = 59
MAGIC      = 0x4646455F
MAX_LINES  = 16384

MODEL_INPUTS = [name for name, _ in IN_FIELDS[:15]]
MODEL_OUTPUTS = [name for name, _ in OUT_FIELDS[:10]]


def pack(fields, values):
    word = 0
    shift = 0
    for name, width in fields:
        value = values.get(name, 0)
        if value < 0 or value >> width:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        word |= value << shift
        shift += width
    return word


def pack_row(samples, bits=6):
    word = 0
    for j, sample in enumerate(samples):
        word |= (sample & ((1 << bits) - 1)) << (bits * j)
    return word


def unpack_decisions(word):
    codes = []
    softs = []
    for j in range(ROW):
        byte = (word >> (8 * j)) & 0xFF
        codes.append(byte & 3)
        softs.append(signed(byte >> 2, 6))
    return codes, softs


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

class Channel:
    """PAM4 symbols through a sparse channel, quantized to 6-bit samples.

    Taps are keyed by lag in symbols from the cursor, and a negative lag is a
    pre-cursor.
    """

    def __init__(self, seed, cursor, taps=None, noise=0):
        self.taps = {0: cursor}
        self.taps.update(taps or {})
        self.noise = noise
        self.lead = max(0, -min(self.taps))
        self.origin = max(0, max(self.taps))
        self.symbol_rng = np.random.default_rng(seed)
        self.noise_rng = np.random.default_rng(seed + 7919)
        self.stream = []
        self._extend(self.origin + self.lead)
        self.rows = 0

    def _extend(self, count):
        self.stream.extend(int(s) * 2 - 3 for s in self.symbol_rng.integers(0, 4, count))

    def symbol(self, index):
        return self.stream[self.origin + index]

    def row(self):
        self._extend(ROW)
        first = self.origin + ROW * self.rows
        samples = np.zeros(ROW, dtype=np.int64)
        for lag, gain in self.taps.items():
            samples += gain * np.asarray(self.stream[first - lag:first - lag + ROW])
        if self.noise:
            samples += self.noise_rng.integers(-self.noise, self.noise + 1, ROW)
        self.rows += 1
        return [int(s) for s in np.clip(samples, -32, 31)]


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

CURSOR_TILE  = 12
CURSOR_DELAY = 74
CURSOR_GAIN  = 5
C0_REACH     = 168


def lane_channel(seed, echoes=None, noise=1, cursor=CURSOR_GAIN, pre=1, post=-1):
    taps = {-1: pre, 1: post}
    taps.update(echoes or {})
    return Channel(seed, cursor, {lag: gain for lag, gain in taps.items() if gain}, noise)


def equalizer_targets(channel, level=256):
    """Zero-forcing coefficient of every channel tap, keyed by equalizer delay."""
    cursor = round(level / channel.taps[0])
    targets = {}
    for lag, gain in channel.taps.items():
        value = cursor if lag == 0 else round(-cursor * gain / channel.taps[0])
        targets[CURSOR_DELAY + lag] = max(-64, min(63, value))
    return targets


def accumulator(coefficient):
    return (coefficient * 512) & 0xFFFF


# ----------------------------------------------------------------------------
# AXI4-Lite master
# ----------------------------------------------------------------------------

class Transfer:
    def __init__(self, kind, addr, data=0, strb=0xF, start=0,
                 ready_delay=0, w_lag=0, aw_lag=0, expect=OKAY):
        self.kind = kind
        self.addr = addr
        self.data = data
        self.strb = strb
        self.start = start
        self.ready_delay = ready_delay
        self.w_lag = w_lag
        self.aw_lag = aw_lag
        self.expect = expect
        self.status = "queued"
        self.phase = None
        self.age = 0
        self.aw_done = False
        self.w_done = False
        self.response_seen = 0
        self.handshake_edge = None
        self.done_edge = None
        self.resp = None
        self.rdata = None

    @property
    def accepted(self):
        return self.handshake_edge is not None

    @property
    def request_cycle(self):
        """Core cycle in which a core-side write is acted on, 2(H + 2)."""
        return self.handshake_edge + 4


class AxiMaster:
    """Drives the AXI4-Lite inputs only in the core cycle after a control edge.

    It judges each handshake from its own inputs and the slave's outputs in
    the core cycle just before that control edge.
    """

    def __init__(self, rng):
        self.rng = rng
        self.writes = []
        self.reads = []
        self.write = None
        self.read = None
        self.pins = self._idle()

    def _idle(self):
        return {
            "s_axi_awaddr": int(self.rng.integers(0, 1 << 12)) & ~3,
            "s_axi_awvalid": 0,
            "s_axi_wdata": int(self.rng.integers(0, 1 << 32)),
            "s_axi_wstrb": int(self.rng.integers(0, 16)),
            "s_axi_wvalid": 0,
            "s_axi_bready": 0,
            "s_axi_araddr": int(self.rng.integers(0, 1 << 12)) & ~3,
            "s_axi_arvalid": 0,
            "s_axi_rready": 0,
        }

    def queue(self, transfer):
        (self.writes if transfer.kind == "write" else self.reads).append(transfer)

    def busy(self):
        return bool(self.writes or self.reads or self.write or self.read)

    def control_edge(self, line, previous_pins, previous_out, reset_seen):
        edge = line - 1

        # Outcome of the control edge just taken
        write = self.write
        if write is not None and write.phase == "address":
            if previous_pins["s_axi_awvalid"] and previous_out["s_axi_awready"]:
                write.aw_done = True
            if previous_pins["s_axi_wvalid"] and previous_out["s_axi_wready"]:
                write.w_done = True
            if write.aw_done and write.w_done:
                write.phase = "response"
                write.handshake_edge = edge
        elif write is not None and write.phase == "response":
            if previous_out["s_axi_bvalid"]:
                write.response_seen += 1
                if previous_pins["s_axi_bready"]:
                    write.resp = previous_out["s_axi_bresp"]
                    write.done_edge = edge
                    write.status = "done"
                    self.write = None

        read = self.read
        if read is not None and read.phase == "address":
            if previous_pins["s_axi_arvalid"] and previous_out["s_axi_arready"]:
                read.phase = "response"
                read.handshake_edge = edge
        elif read is not None and read.phase == "response":
            if previous_out["s_axi_rvalid"]:
                read.response_seen += 1
                if previous_pins["s_axi_rready"]:
                    read.resp = previous_out["s_axi_rresp"]
                    read.rdata = previous_out["s_axi_rdata"]
                    read.done_edge = edge
                    read.status = "done"
                    self.read = None

        # Master reset
        if reset_seen:
            for transfer in (self.write, self.read):
                if transfer is not None:
                    transfer.status = "aborted"
            self.write = None
            self.read = None
            self.pins = self._idle()
            return

        # New transfers
        if self.write is None and self.writes and self.writes[0].start <= line:
            self.write = self.writes.pop(0)
            self.write.status = "active"
            self.write.phase = "address"
        if self.read is None and self.reads and self.reads[0].start <= line:
            self.read = self.reads.pop(0)
            self.read.status = "active"
            self.read.phase = "address"

        # Pins for the coming control cycle
        pins = self._idle()
        write = self.write
        if write is not None:
            if write.phase == "address":
                if not write.aw_done and write.age >= write.aw_lag:
                    pins["s_axi_awvalid"] = 1
                    pins["s_axi_awaddr"] = write.addr
                if not write.w_done and write.age >= write.w_lag:
                    pins["s_axi_wvalid"] = 1
                    pins["s_axi_wdata"] = write.data
                    pins["s_axi_wstrb"] = write.strb
                write.age += 1
            pins["s_axi_bready"] = int(write.response_seen >= write.ready_delay)
        read = self.read
        if read is not None:
            if read.phase == "address":
                pins["s_axi_arvalid"] = 1
                pins["s_axi_araddr"] = read.addr
            pins["s_axi_rready"] = int(read.response_seen >= read.ready_delay)
        self.pins = pins


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

class ScenarioError(AssertionError):
    pass


class Bench:
    def __init__(self, name, taps_per_tile, seed=1):
        self.name = name
        self.T = taps_per_tile
        self.cursor_tap = min(1, taps_per_tile - 1)
        self.model = FfeModel(taps_per_tile=taps_per_tile)
        self.rng = np.random.default_rng(seed)
        self.master = AxiMaster(np.random.default_rng(seed + 1))
        self.rst_n = 1
        self.ctrl_rst_n = 1
        self.channel = None
        self.valid = 1
        self.valid_pattern = None
        self.pending_pulse = None
        self.in_window = 0
        self.line = 0
        self.core_low_edge = None
        self.ctrl_low_edge = None
        self.previous = None
        self.row_fed = []
        self.outputs = []
        self.in_words = []
        self.out_words = []
        self.watchers = []

    # ------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------

    def expect(self, condition, message):
        if not condition:
            raise ScenarioError(f"{self.name}: line {self.line}: {message}")

    # ------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------

    def _sample_row(self):
        valid = self.valid
        if self.valid_pattern is not None:
            valid = self.valid_pattern(self.line)
        if self.pending_pulse is not None:
            symbol, value = self.pending_pulse
            self.pending_pulse = None
            samples = [0] * ROW
            samples[symbol] = value
            self.row_fed.append(None)
            return 1, pack_row(samples), 1
        if not valid:
            self.row_fed.append(None)
            return 0, self._random_bits(144), 0
        if self.channel is None:
            self.row_fed.append(None)
            return 1, 0, 0
        self.row_fed.append(self.channel.rows)
        return 1, pack_row(self.channel.row()), 0

    def _random_bits(self, width):
        value = 0
        for _ in range(0, width, 32):
            value = (value << 32) | int(self.rng.integers(0, 1 << 32))
        return value & ((1 << width) - 1)

    def step(self, lines=1):
        for _ in range(lines):
            self._step()

    def _step(self):
        line = self.line
        if self.model.edge != line:
            raise ScenarioError(f"{self.name}: model edge {self.model.edge} at line {line}")
        if line >= MAX_LINES:
            raise ScenarioError(f"{self.name}: longer than {MAX_LINES} lines")

        smp_valid, smp_data, probe = self._sample_row()
        pins = {
            "rst_n": self.rst_n,
            "ctrl_rst_n": self.ctrl_rst_n,
            "smp_valid": smp_valid,
            "smp_data": smp_data,
            "scan_en": 0,
            "scan_in": 0,
        }

        if line % 2 == 1:
            previous_pins, previous_out = self.previous
            reset_seen = not (self.ctrl_rst_n and previous_pins["ctrl_rst_n"])
            self.master.control_edge(line, previous_pins, previous_out, reset_seen)
        pins.update(self.master.pins)

        if self.core_low_edge is None and not self.rst_n:
            self.core_low_edge = line
        if self.ctrl_low_edge is None and line % 2 == 0 and not self.ctrl_rst_n:
            self.ctrl_low_edge = line
        # Outputs are judged only from the cycle after each reset first loads its
        # reset values (edge n + 4), because gate-level runs start from random state.
        control_settled = self.ctrl_low_edge is not None and line > self.ctrl_low_edge + 4
        core_settled = self.core_low_edge is not None and line > self.core_low_edge + 4

        out = self.model.outputs({name: pins[name] for name in MODEL_INPUTS})
        missing = [name for name in MODEL_OUTPUTS if name not in out]
        if missing:
            raise ScenarioError(f"{self.name}: model gives no {', '.join(missing)}")

        self.in_words.append(pack(IN_FIELDS, dict(pins, window=self.in_window, probe=probe)))
        masks = {"mask_dec": int(core_settled and control_settled), "mask_axi": int(control_settled)}
        self.out_words.append(pack(OUT_FIELDS, dict(out, **masks)))
        self.outputs.append(out)

        self.model.tick({name: pins[name] for name in MODEL_INPUTS})
        self.previous = (pins, out)
        self.line += 1
        for watcher in self.watchers:
            watcher(self)

    def run(self, lines):
        self.step(lines)

    def run_until(self, condition, limit, what):
        for _ in range(limit):
            if condition():
                return self.line
            self.step()
        self.expect(condition(), f"{what} not reached within {limit} lines")
        return self.line

    def fork(self):
        """A copy that runs ahead of this bench and leaves its vectors alone."""
        names = ("in_words", "out_words", "outputs", "row_fed", "watchers")
        history = {name: getattr(self, name) for name in names}
        for name in names:
            setattr(self, name, [])
        try:
            return deepcopy(self)
        finally:
            for name, value in history.items():
                setattr(self, name, value)

    def watch(self, function):
        self.watchers.append(function)
        return function

    def unwatch(self, function):
        self.watchers.remove(function)

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def power_on(self, settle=12):
        """Both resets at their minimum lengths together, from any start state."""
        self.resets(core=8, ctrl=8)
        self.run(settle)

    def resets(self, core=0, ctrl=0):
        self.rst_n = 0 if core else self.rst_n
        self.ctrl_rst_n = 0 if ctrl else self.ctrl_rst_n
        for count in range(max(core, ctrl)):
            self.step()
            if count + 1 == core:
                self.rst_n = 1
            if count + 1 == ctrl:
                self.ctrl_rst_n = 1

    def core_reset(self, lines=8):
        self.resets(core=lines)

    def ctrl_reset(self, lines=8):
        self.resets(ctrl=lines)

    # ------------------------------------------------------------------
    # AXI4-Lite access
    # ------------------------------------------------------------------

    def post_write(self, addr, data, strb=0xF, at=None, **policy):
        transfer = Transfer("write", addr, data, strb,
                            start=self.line if at is None else at, **policy)
        self.master.queue(transfer)
        return transfer

    def post_read(self, addr, at=None, **policy):
        transfer = Transfer("read", addr, start=self.line if at is None else at,
                            **policy)
        self.master.queue(transfer)
        return transfer

    def wait(self, *transfers, limit=600):
        for transfer in transfers:
            for _ in range(limit):
                if transfer.status not in ("queued", "active"):
                    break
                self.step()
            self.expect(transfer.status not in ("queued", "active"),
                        f"{transfer.kind} 0x{transfer.addr:03x} hung")
            if transfer.expect is not None:
                self.expect(transfer.status == "done",
                            f"{transfer.kind} 0x{transfer.addr:03x} {transfer.status}")
                self.expect(transfer.resp == transfer.expect,
                            f"{transfer.kind} 0x{transfer.addr:03x} resp {transfer.resp}, "
                            f"expected {transfer.expect}")
        return transfers[-1] if transfers else None

    def write(self, addr, data, strb=0xF, **policy):
        return self.wait(self.post_write(addr, data, strb, **policy))

    def write_start(self, addr, data, cycle):
        """First start line from which a write reaches the core in the given cycle or later.

        A write reaches the core about ten lines after its start, so starts more
        than 64 lines ahead of the cycle are not tried.
        """
        for start in range(max(self.line, cycle - 64), cycle):
            trial = self.fork()
            transfer = trial.post_write(addr, data, at=start)
            trial.run_until(lambda: transfer.accepted, start - self.line + 80, "write handshake")
            if transfer.request_cycle >= cycle:
                return start, transfer.request_cycle
        self.expect(False, f"no write reaches cycle {cycle}")

    def read(self, addr, expect_data=None, **policy):
        transfer = self.wait(self.post_read(addr, **policy))
        if expect_data is not None:
            self.expect(transfer.rdata == expect_data,
                        f"read 0x{addr:03x} gave 0x{transfer.rdata:08x}, "
                        f"expected 0x{expect_data:08x}")
        return transfer.rdata

    def next_start(self):
        """First line at which the idle master drives a new transfer."""
        self.idle()
        return self.line if self.line % 2 else self.line + 1

    def idle(self, limit=600):
        for _ in range(limit):
            if not self.master.busy():
                return
            self.step()
        self.expect(False, "AXI4-Lite master still busy")

    # ------------------------------------------------------------------
    # Equalizer set-up
    # ------------------------------------------------------------------

    def row_delay(self, k):
        return 0 if k == 0 else self.model.delay(k) + 2 * k

    def tap_delay(self, tile, t, offset=None):
        if offset is None:
            offset = self.model.offset(tile)
        delta = self.row_delay(cluster_of(tile))
        return ROW * (19 - tile + delta) - offset - self.T + 1 + t

    def offset_for(self, tile, t, delay):
        delta = self.row_delay(cluster_of(tile))
        offset = ROW * (19 - tile + delta) - self.T + 1 + t - delay
        self.expect(0 <= offset <= 97 - self.T,
                    f"tile {tile} tap {t} cannot reach delay {delay} (offset {offset})")
        return offset

    def place(self, tile, t, delay):
        offset = self.offset_for(tile, t, delay)
        self.write(OFFSET(tile), offset)
        return offset

    def load_taps(self, tile, offset, coefficients):
        self.write(OFFSET(tile), offset)
        for t, value in coefficients.items():
            self.write(TAP(tile, t), accumulator(value))

    def load_cursor(self, targets):
        """Cursor group in tile 12, and the other C0 targets on tiles 13 to 15.

        Returns the TILE_ENABLE bits of the C0 tiles loaded.
        """
        offset = self.offset_for(CURSOR_TILE, self.cursor_tap, CURSOR_DELAY)
        remaining = {delay: value for delay, value in targets.items() if delay <= C0_REACH}
        tiles = 0
        for tile in cluster_tiles(0):
            if tile != CURSOR_TILE:
                if not remaining:
                    break
                offset = self.offset_for(tile, 0, min(remaining))
            coefficients = {}
            for t in range(self.T):
                delay = self.tap_delay(tile, t, offset)
                if delay in remaining:
                    coefficients[t] = remaining.pop(delay)
            self.load_taps(tile, offset, coefficients)
            tiles |= 1 << tile
        self.expect(not remaining, f"C0 taps left over at delays {sorted(remaining)}")
        return tiles

    def load_echo(self, tile, t, delay, coefficient):
        self.load_taps(tile, self.offset_for(tile, t, delay), {t: coefficient})

    def set_delays(self, delays):
        """Moves DELAY1 to DELAY3 to new values through writes that keep every depth legal."""
        for _ in range(8):
            if [self.model.delay(k) for k in (1, 2, 3)] == list(delays):
                return
            for k in (3, 2, 1):
                current = [0] + [self.model.delay(k) for k in (1, 2, 3)]
                low = current[k - 1] + 1
                high = current[k - 1] + 63
                if k < 3:
                    low = max(low, current[k + 1] - 63)
                    high = min(high, current[k + 1] - 1)
                value = max(low, min(high, delays[k - 1]))
                if value != current[k]:
                    self._wait_pairing()
                    self._write_delay(k, value)
            self._wait_pairing()
        self.expect(False, f"delays {delays} not reached")

    def _write_delay(self, k, value):
        """DELAYk write, repeated once if refused.

        A raise of DELAYk is refused for 64 cycles after a raise of the delay
        below it, by software or by a search step before the call. The refusal
        is cleared and the write repeated once that window has passed.
        """
        refused = self.status() & REFUSED
        for _ in range(2):
            self.write(DELAY(k), value)
            self.run(4)
            if self.model.delay(k) == value:
                return
            self.expect(self.status() & REFUSED, f"DELAY{k} write of {value} lost")
            if not refused:
                self.write(STATUS, REFUSED)
            self.run(DELAY_SETTLE)
        self.expect(False, f"DELAY{k} write of {value} not taken")

    def _wait_pairing(self):
        self.run_until(lambda: not self.status() & PAIRING, 200, "end of pairing")

    def status(self):
        return self.model.status()

    def coefficient(self, tile, t):
        return self.model.coefficient(tile, t)

    def strongest(self, tile):
        return max(abs(self.model.coefficient(tile, t)) for t in range(self.T))

    # ------------------------------------------------------------------
    # Samples
    # ------------------------------------------------------------------

    def traffic(self, channel):
        self.channel = channel
        self.valid = 1

    def quiet(self):
        self.channel = None
        self.valid = 1

    def pulse(self, symbol, value):
        self.pending_pulse = (symbol, value)
        probe_line = self.line
        self.step()
        return probe_line

    def window(self, on):
        self.in_window = int(on)

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    def first_change(self, line, field, limit=64):
        baseline = self.outputs[line][field]
        for later in range(line + 1, min(line + limit, len(self.outputs))):
            if self.outputs[later][field] != baseline:
                return later
        return None

    def symbol_errors(self, first, last, cursor_delay):
        """Decision errors against the channel symbols over output lines first to last."""
        errors = 0
        checked = 0
        for line in range(first, last):
            out = self.outputs[line]
            row = self.row_fed[line - 8] if line >= 8 else None
            if not out["dec_valid"] or row is None:
                continue
            codes, _ = unpack_decisions(out["dec_data"])
            for j in range(ROW):
                index = ROW * row + j - cursor_delay
                if index < 0:
                    continue
                checked += 1
                errors += codes[j] != gray(self.channel.symbol(index))
        return errors, checked

    def write_vectors(self, directory):
        self.expect(any((word >> 234) & 1 for word in self.out_words),
                    "no line is compared")
        self.expect(not self.master.busy(), "transfers left in flight at the end")
        count = len(self.in_words)
        header = (MAGIC << 32) | count
        directory.mkdir(parents=True, exist_ok=True)
        for suffix, words in (("in", self.in_words), ("out", self.out_words)):
            lines = [f"{header:0{HEX_DIGITS}x}"]
            lines += [f"{word:0{HEX_DIGITS}x}" for word in words]
            lines.append(f"{header:0{HEX_DIGITS}x}")
            (directory / f"{self.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")
        return count
