# ============================================================================
# test_ffe_model.py
# Unit tests of the Dillonet-FFE reference model
# ============================================================================

import random
import unittest

from model.ffe_model import (
    ADDRESS_ADAPT_ENABLE, ADDRESS_ID, ADDRESS_LEVEL, ADDRESS_MU,
    ADDRESS_SEARCH_DWELL, ADDRESS_SEARCH_ENABLE, ADDRESS_SEARCH_THRESHOLD,
    ADDRESS_SOFT_SHIFT, ADDRESS_STATUS, ADDRESS_TAP_CLEAR, ADDRESS_TILE_ENABLE,
    OKAY, SLVERR, STATUS_PAIRING, STATUS_REFUSED, STATUS_RESTARTED, FfeModel,
    delay_address, depth_address, lms_update, offset_address, round_coefficient,
    slice_symbols, soft_value, tap_address)

TAPS = 3


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

class Bench:

    def __init__(self, taps=TAPS, source=None):
        self.model = FfeModel(taps)
        self.inputs = FfeModel.default_inputs()
        self.source = source
        self.last = None
        self.watch = None
        self.trace = {}

    def step(self, count=1):
        for _ in range(count):
            if self.source is not None:
                valid, data = self.source(self.model.edge)
                self.inputs['smp_valid'] = valid
                self.inputs['smp_data'] = data
            self.last = self.model.outputs(self.inputs)
            self.model.tick(self.inputs)
            if self.watch is not None:
                self.trace[self.model.edge - 1] = self.watch(self.model)
        return self.last

    def reset(self, cycles=10):
        self.inputs.update(rst_n=0, ctrl_rst_n=0)
        self.step(cycles)
        self.inputs.update(rst_n=1, ctrl_rst_n=1)
        self.step(8)

    def align(self):
        if self.model.edge % 2:
            self.step()

    def write(self, address, data, strobes=0xF):
        self.align()
        self.inputs.update(s_axi_awaddr=address, s_axi_wdata=data & 0xFFFFFFFF,
                           s_axi_wstrb=strobes, s_axi_awvalid=1, s_axi_wvalid=1,
                           s_axi_bready=1)
        while True:
            edge = self.model.edge
            ready = self.step()['s_axi_awready']
            if edge % 2 == 0 and ready:
                break
        handshake = edge
        self.inputs.update(s_axi_awvalid=0, s_axi_wvalid=0)
        while True:
            edge = self.model.edge
            out = self.step()
            if edge % 2 == 0 and out['s_axi_bvalid']:
                return handshake, out['s_axi_bresp']

    def read(self, address):
        self.align()
        self.inputs.update(s_axi_araddr=address, s_axi_arvalid=1, s_axi_rready=1)
        while True:
            edge = self.model.edge
            ready = self.step()['s_axi_arready']
            if edge % 2 == 0 and ready:
                break
        self.inputs.update(s_axi_arvalid=0)
        while True:
            edge = self.model.edge
            out = self.step()
            if edge % 2 == 0 and out['s_axi_rvalid']:
                return out['s_axi_rdata'], out['s_axi_rresp']

    def schedule_write(self, address, data, handshake):
        assert handshake % 2 == 0 and handshake - 2 >= self.model.edge
        self.step(handshake - 2 - self.model.edge)
        self.inputs.update(s_axi_awaddr=address, s_axi_wdata=data, s_axi_wstrb=0xF,
                           s_axi_awvalid=1, s_axi_wvalid=1, s_axi_bready=1)
        self.step(3)
        self.inputs.update(s_axi_awvalid=0, s_axi_wvalid=0)

    def settle(self):
        while self.model.status() & STATUS_PAIRING:
            self.step()

    def set_delays(self, delay1, delay2, delay3):
        for k, value in ((3, delay3), (2, delay2), (1, delay1)):
            self.write(delay_address(k), value)
            self.settle()
        self.step(4)
        assert [self.model.delay(k) for k in (1, 2, 3)] == [delay1, delay2, delay3]


class ImpulseSource:

    def __init__(self):
        self.rows = {}

    def __call__(self, edge):
        return 1, self.rows.get(edge, 0)


class RandomSource:

    def __init__(self, seed, valid_from=0):
        self.seed = seed
        self.valid_from = valid_from

    def __call__(self, edge):
        if edge < self.valid_from:
            return 0, 0
        return 1, random.Random(self.seed * 1000003 + edge).getrandbits(144)


class EchoSource:

    def __init__(self, seed, echoes):
        self.random = random.Random(seed)
        self.echoes = echoes
        self.symbols = []

    def __call__(self, edge):
        row = []
        for _ in range(24):
            self.symbols.append(self.random.choice((-24, -8, 8, 24)))
            value = self.symbols[-1]
            for delay, (numerator, denominator) in self.echoes.items():
                if len(self.symbols) > delay:
                    value += self.symbols[-1 - delay] * numerator // denominator
            row.append(value)
        return 1, FfeModel.pack_row(row)


def measure_impulse(bench, symbol, amplitude=1, cycles=40):
    edge = bench.model.edge
    samples = [0] * 24
    samples[symbol] = amplitude
    bench.source.rows[edge] = FfeModel.pack_row(samples)
    response = {}
    for _ in range(cycles):
        bench.step()
        row, _ = bench.model.decision_row()
        slicer_edge = bench.model.edge - 1
        for j, (s, _, _, _) in enumerate(row):
            if s:
                response[24 * (slicer_edge - 6) + j - (24 * edge + symbol)] = s
    return response


def row_delays(model):
    depths = [model.depth(k) for k in (1, 2, 3)]
    return [0, depths[0] + 2, sum(depths[:2]) + 4, sum(depths) + 6]


def formula_delay(model, tile, offset, tap):
    delta = row_delays(model)[3 - tile // 4]
    return 24 * (19 - tile + delta) - offset - model.taps + 1 + tap


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

class NumberFormatTest(unittest.TestCase):

    def test_coefficient_rounding_and_saturation(self):
        cases = {0: 0, 255: 0, 256: 1, 511: 1, 767: 1, 768: 2, -256: 0, -257: -1,
                 -512: -1, -768: -1, -769: -2, 32511: 63, 32512: 63, 32767: 63,
                 -32768: -64, -32513: -64, -32512: -63}
        for accumulator, coefficient in cases.items():
            self.assertEqual(int(round_coefficient(accumulator)), coefficient, accumulator)

    def test_slicer_table(self):
        level = 256
        cases = [(-32768, -768, 0b00), (-513, -768, 0b00), (-512, -256, 0b01),
                 (-1, -256, 0b01), (0, 256, 0b11), (511, 256, 0b11),
                 (512, 768, 0b10), (32767, 768, 0b10)]
        for s, decided, gray in cases:
            got_level, got_gray, _ = slice_symbols([s], level)
            self.assertEqual((int(got_level[0]), int(got_gray[0])), (decided, gray), s)

    def test_error_sign(self):
        s = [-769, -768, -767, -257, -256, -255, 255, 256, 257, 767, 768, 769]
        _, _, error = slice_symbols(s, 256)
        self.assertEqual([int(x) for x in error], [1, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0])

    def test_zero_level(self):
        decided, gray, error = slice_symbols([-1, 0, 1], 0)
        self.assertEqual(list(gray), [0b00, 0b10, 0b10])
        self.assertEqual(list(decided), [0, 0, 0])
        self.assertEqual(list(error), [True, False, False])

    def test_soft_value(self):
        cases = [(0, 4, 0), (15, 4, 0), (16, 4, 1), (-1, 4, -1), (-16, 4, -1),
                 (-17, 4, -2), (511, 4, 31), (512, 4, 31), (-512, 4, -32),
                 (-513, 4, -32), (31, 0, 31), (32, 0, 31), (-33, 0, -32), (32767, 15, 0)]
        for s, shift, soft in cases:
            self.assertEqual(int(soft_value(s, shift)), soft, (s, shift))

    def test_lms_saturation(self):
        self.assertEqual(int(lms_update(32767, 0, 7)), 32767)
        self.assertEqual(int(lms_update(32700, 0, 2)), 32767)
        self.assertEqual(int(lms_update(-32768, 24, 7)), -32768)
        self.assertEqual(int(lms_update(0, 12, 7)), 0)
        self.assertEqual(int(lms_update(100, 20, 4)), 100 - 16 * 16)
        self.assertEqual(int(lms_update(-5, 3, 0)), -5 + 18)

    def test_row_packing(self):
        samples = [((j * 7) % 64) - 32 for j in range(24)]
        packed = FfeModel.pack_row(samples)
        self.assertEqual(packed & 63, samples[0] & 63)
        self.assertEqual((packed >> 138) & 63, samples[23] & 63)
        self.assertEqual(FfeModel.unpack_row(packed), samples)

    def test_slicer_saturates_chain_sum(self):
        for sample, expected in ((31, 32767), (-32, -32768)):
            bench = Bench(source=lambda edge, value=sample: (1, FfeModel.pack_row([value] * 24)))
            bench.reset()
            bench.write(ADDRESS_TILE_ENABLE, 0xFFFF)
            for tile in range(16):
                for tap in range(TAPS):
                    bench.write(tap_address(tile, tap), 63 << 9)
            bench.step(80)
            row, valid = bench.model.decision_row()
            self.assertEqual(valid, 1)
            self.assertEqual({entry[0] for entry in row}, {expected})


# ----------------------------------------------------------------------------
# Tap delay and latency
# ----------------------------------------------------------------------------

class TapDelayTest(unittest.TestCase):

    def test_single_tap_impulse(self):
        bench = Bench(source=ImpulseSource())
        bench.reset()
        bench.write(ADDRESS_SOFT_SHIFT, 0)
        bench.set_delays(5, 9, 12)
        bench.step(70)
        cases = [(15, 94, 0), (15, 94, 2), (15, 0, 1), (12, 0, 2), (13, 40, 1),
                 (9, 20, 0), (11, 94, 2), (6, 61, 1), (2, 30, 2), (0, 7, 0)]
        for tile, offset, tap in cases:
            bench.write(offset_address(tile), offset)
            bench.write(tap_address(tile, tap), 1 << 9)
            bench.write(ADDRESS_TILE_ENABLE, 1 << tile)
            bench.step(10)
            expected = formula_delay(bench.model, tile, offset, tap)
            response = measure_impulse(bench, symbol=5, cycles=60)
            self.assertEqual(response, {expected: 1}, (tile, offset, tap))
            bench.write(tap_address(tile, tap), 0)

    def test_other_group_sizes(self):
        for taps in (1, 2):
            bench = Bench(taps=taps, source=ImpulseSource())
            bench.reset()
            self.assertEqual(bench.read(ADDRESS_ID), (0x46464500 + taps, OKAY))
            self.assertEqual(bench.write(tap_address(0, taps), 1)[1], SLVERR)
            bench.write(ADDRESS_SOFT_SHIFT, 0)
            bench.step(70)
            for tile, offset, tap in ((15, 97 - taps, 0), (12, 0, taps - 1), (7, 33, taps - 1)):
                bench.write(offset_address(tile), offset)
                bench.write(tap_address(tile, tap), 1 << 9)
                bench.write(ADDRESS_TILE_ENABLE, 1 << tile)
                bench.step(10)
                expected = formula_delay(bench.model, tile, offset, tap)
                self.assertEqual(measure_impulse(bench, symbol=9, cycles=50), {expected: 1})
                bench.write(tap_address(tile, tap), 0)

    def test_cursor_latency(self):
        bench = Bench(source=ImpulseSource())
        bench.reset()
        bench.write(ADDRESS_SOFT_SHIFT, 0)
        for tile, offset in ((15, 94), (15, 80), (12, 22), (12, 0), (13, 61)):
            bench.write(offset_address(tile), offset)
            bench.write(tap_address(tile, 0), 1 << 9)
            bench.write(ADDRESS_TILE_ENABLE, 1 << tile)
            bench.step(10)
            delay = formula_delay(bench.model, tile, offset, 0)
            for symbol in (0, 11, 23):
                edge = bench.model.edge
                samples = [0] * 24
                samples[symbol] = 5
                bench.source.rows[edge] = FfeModel.pack_row(samples)
                target = (symbol + delay) % 24
                latency = None
                for cycle in range(1, 20):
                    bench.step()
                    decisions = FfeModel.unpack_decisions(bench.model.out_data)
                    if decisions[target][1] == 5:
                        latency = bench.model.edge - 1 - edge + 1
                        break
                self.assertEqual(latency, 8 + (symbol + delay) // 24, (tile, offset, symbol))
                bench.step(20)
            bench.write(tap_address(tile, 0), 0)

    def test_decision_to_update_latency(self):
        rows = {'first': 200, 'last': 260}

        def source(edge):
            valid = rows['first'] <= edge <= rows['last']
            return int(valid), FfeModel.pack_row([8] * 24) if valid else 0

        bench = Bench(source=source)
        bench.reset()
        bench.write(offset_address(15), 94)
        bench.write(ADDRESS_MU, 1)
        bench.write(ADDRESS_TILE_ENABLE, 1 << 15)
        bench.write(ADDRESS_ADAPT_ENABLE, 1 << 15)
        bench.step(rows['first'] - bench.model.edge - 2)
        decisions = []
        updates = []
        coefficient_changes = []
        previous = bench.model.tap(15, 0)
        steps = set()
        previous_coefficient = bench.model.coefficient(15, 0)
        for _ in range(120):
            bench.step()
            edge = bench.model.edge - 1
            if bench.model.decision_row()[1]:
                decisions.append(edge)
            if bench.model.tap(15, 0) != previous:
                updates.append(edge)
                steps.add(bench.model.tap(15, 0) - previous)
                previous = bench.model.tap(15, 0)
            if bench.model.coefficient(15, 0) != previous_coefficient:
                coefficient_changes.append(edge)
                previous_coefficient = bench.model.coefficient(15, 0)
        self.assertEqual(decisions, list(range(rows['first'] + 6, rows['last'] + 7)))
        paired = [edge for edge in decisions if edge >= rows['first'] + 10]
        self.assertEqual(updates, [edge + 5 for edge in paired])
        self.assertTrue(set(coefficient_changes) <= {edge + 1 for edge in updates})
        self.assertTrue(coefficient_changes)
        self.assertEqual(steps, {48})


# ----------------------------------------------------------------------------
# Contiguous groups at every alignment
# ----------------------------------------------------------------------------

class AlignmentTest(unittest.TestCase):

    def check_cluster(self, cluster, delay1):
        bench = Bench(source=ImpulseSource())
        bench.reset()
        bench.write(ADDRESS_SOFT_SHIFT, 0)
        if delay1:
            bench.set_delays(delay1, delay1 + 10, delay1 + 20)
        model = bench.model
        first = 4 * (3 - cluster)
        taps = model.taps
        for g in range(4):
            for t in range(taps):
                bench.write(tap_address(first + g, t), ((3 - g) * taps + t + 1) << 9)
        bench.write(ADDRESS_TILE_ENABLE, 0xF << first)
        top = 24 * (19 - first + row_delays(model)[cluster])
        starts = [top - x for x in range(71 + taps, 95 + taps)]
        self.assertEqual(sorted(start % 24 for start in starts), list(range(24)))
        for start in starts:
            for g in range(4):
                offset = top - 24 * g - taps + 1 - start - (3 - g) * taps
                self.assertTrue(0 <= offset <= 97 - taps, (start, g, offset))
                bench.write(offset_address(first + g), offset)
            bench.step(8)
            cycles = row_delays(model)[cluster] + 30
            response = measure_impulse(bench, symbol=start % 24, cycles=cycles)
            expected = {start + k: k + 1 for k in range(4 * taps)}
            self.assertEqual(response, expected, start)

    def test_cursor_cluster(self):
        self.check_cluster(0, None)

    def test_echo_cluster(self):
        self.check_cluster(1, 20)


# ----------------------------------------------------------------------------
# Delay steps, fill count and mute
# ----------------------------------------------------------------------------

class DepthStepTest(unittest.TestCase):

    def run_case(self, step, late=0):
        bench = Bench(source=RandomSource(7))
        bench.reset()
        bench.set_delays(1, 20, 30)
        bench.write(tap_address(5, 1), 9 << 9)
        bench.write(ADDRESS_TILE_ENABLE, 1 << 5)
        bench.step(100)
        if step:
            bench.write(delay_address(1), 2)
            bench.model.pairing_count += late
        else:
            bench.write(ADDRESS_SOFT_SHIFT, 4)
        rows = []
        for _ in range(160):
            bench.step()
            rows.append((bench.model.edge, [entry[0] for entry in bench.model.decision_row()[0]]))
        return bench, rows

    def test_c2_unchanged_by_c1_step(self):
        stepped, rows = self.run_case(True)
        _, reference = self.run_case(False)
        self.assertEqual([stepped.model.depth(k) for k in (1, 2, 3)], [2, 18, 10])
        self.assertEqual(stepped.model.delay(1), 2)
        self.assertTrue(all(any(row) for _, row in reference))
        self.assertEqual(rows, reference)

    def test_step_flushes_adaptation(self):
        bench = Bench(source=lambda edge: (1, FfeModel.pack_row([8] * 24)))
        bench.reset()
        bench.set_delays(1, 10, 20)
        bench.write(ADDRESS_MU, 0)
        bench.write(ADDRESS_TILE_ENABLE, 1 << 8)
        bench.write(ADDRESS_ADAPT_ENABLE, 1 << 8)
        bench.watch = lambda model: model.tap(8, 0)
        bench.step(60)
        handshake, _ = bench.write(delay_address(1), 2)
        change = handshake + 5
        bench.step(change + 41 - bench.model.edge)
        updates = [edge for edge in range(change - 10, change + 41)
                   if bench.trace[edge] != bench.trace[edge - 1]]
        history_depth = 20 - 8
        first = change + 9 + history_depth + 4
        expected = list(range(change - 10, change + 2)) + list(range(first, change + 41))
        self.assertEqual(updates, expected)
        self.assertEqual({bench.trace[edge] - bench.trace[edge - 1] for edge in updates}, {24})

    def test_late_pairing_is_seen(self):
        _, rows = self.run_case(True, late=1)
        _, reference = self.run_case(False)
        self.assertNotEqual(rows, reference)


class FillCountTest(unittest.TestCase):

    def run_case(self, traffic_before_reset, force_fill=False):
        bench = Bench(source=RandomSource(11, valid_from=0 if traffic_before_reset else 10 ** 9))
        bench.reset()
        bench.set_delays(20, 45, 63)
        bench.write(ADDRESS_TILE_ENABLE, 0x0FFF)
        bench.step(300)
        bench.source.valid_from = 0
        bench.inputs['rst_n'] = 0
        bench.step(8)
        bench.inputs['rst_n'] = 1
        bench.step(4)
        if force_fill:
            bench.model.fill = 64
        bench.watch = lambda model: (model.out_data, model.out_valid)
        bench.write(tap_address(0, 1), 20 << 9)
        bench.write(delay_address(3), 65)
        bench.step(300)
        return sorted(bench.trace.items())

    def test_unwritten_rows_never_reach_output(self):
        self.assertEqual(self.run_case(True), self.run_case(False))

    def test_unmasked_rows_are_seen(self):
        self.assertNotEqual(self.run_case(True, force_fill=True), self.run_case(False))


class MuteTest(unittest.TestCase):

    def test_decrease_mutes_echo_clusters(self):
        bench = Bench(source=RandomSource(3))
        bench.reset()
        bench.set_delays(10, 20, 30)
        for tile in (2, 6, 10):
            bench.write(tap_address(tile, 0), 20 << 9)
        bench.write(ADDRESS_TILE_ENABLE, (1 << 2) | (1 << 6) | (1 << 10))
        bench.step(100)
        bench.watch = lambda model: ((model.status() >> 4) & 7, model.launch_valid[1:],
                                     any(entry[0] for entry in model.decision_row()[0]))
        handshake, response = bench.write(delay_address(1), 9)
        self.assertEqual(response, OKAY)
        change = handshake + 5
        self.assertEqual([bench.model.depth(k) for k in (1, 2, 3)], [9, 11, 10])
        self.assertEqual(bench.model.delay(1), 9)
        bench.step(change + 300 - bench.model.edge)
        muted = {edge: entry[0] for edge, entry in bench.trace.items()}
        launches = {edge: entry[1] for edge, entry in bench.trace.items()}
        sums = {edge: entry[2] for edge, entry in bench.trace.items()}
        for edge in range(handshake, change + 300):
            inside = change <= edge <= change + 255
            self.assertEqual(muted[edge], 7 if inside else 0, edge)
            self.assertEqual(launches[edge], [not (change + 1 <= edge <= change + 256)] * 3, edge)
        self.assertFalse(any(sums[edge] for edge in range(change + 30, change + 257)))
        self.assertTrue(all(sums[edge] for edge in range(change + 290, change + 300)))


# ----------------------------------------------------------------------------
# Refusal rules
# ----------------------------------------------------------------------------

class RefusalTest(unittest.TestCase):

    def setUp(self):
        self.bench = Bench(source=RandomSource(5))
        self.bench.reset()

    def refused(self, address, value):
        bench = self.bench
        self.assertEqual(bench.write(ADDRESS_STATUS, STATUS_REFUSED)[1], OKAY)
        self.assertEqual(bench.write(address, value)[1], OKAY)
        bench.step(2)
        return bool(bench.model.status() & STATUS_REFUSED)

    def test_offset_range(self):
        bench = self.bench
        self.assertTrue(self.refused(offset_address(4), 98 - TAPS))
        self.assertEqual(bench.model.offset(4), bench.model.slot_offset(4, 0))
        self.assertFalse(self.refused(offset_address(4), 97 - TAPS))
        self.assertEqual(bench.model.offset(4), 97 - TAPS)
        self.assertFalse(self.refused(offset_address(4), 0))
        self.assertEqual(self.bench.read(offset_address(4)), (0, OKAY))

    def test_delay_range(self):
        bench = self.bench
        self.assertTrue(self.refused(delay_address(1), 0))
        self.assertTrue(self.refused(delay_address(1), 2))
        self.assertTrue(self.refused(delay_address(3), 66))
        self.assertFalse(self.refused(delay_address(3), 65))
        self.assertEqual([bench.model.depth(k) for k in (1, 2, 3)], [1, 1, 63])
        self.assertTrue(self.refused(delay_address(2), 1))
        self.assertFalse(self.refused(delay_address(2), 40))
        self.assertTrue(bench.model.status() & STATUS_PAIRING)
        self.assertTrue(self.refused(delay_address(3), 60))
        self.assertFalse(self.refused(delay_address(2), 40))
        self.assertEqual(bench.model.delay(3), 65)
        bench.settle()
        self.assertEqual([bench.model.depth(k) for k in (1, 2, 3)], [1, 39, 25])
        self.assertFalse(self.refused(delay_address(1), 1))
        self.assertEqual(bench.read(ADDRESS_STATUS), (0, OKAY))

    def test_pairing_length(self):
        bench = self.bench
        bench.set_delays(1, 10, 20)
        bench.watch = lambda model: (bool(model.status() & STATUS_PAIRING),
                                     tuple(model.pin_step))
        handshake, _ = bench.write(delay_address(1), 4)
        change = handshake + 5
        bench.step(40)
        pending = [edge for edge, entry in sorted(bench.trace.items()) if entry[0]]
        self.assertEqual(pending, list(range(change, change + 11)))
        stepped = [edge for edge, entry in sorted(bench.trace.items()) if any(entry[1])]
        self.assertEqual(stepped, list(range(change + 1, change + 10)))
        self.assertEqual({entry[1] for entry in bench.trace.values() if any(entry[1])},
                         {tuple(8 <= i < 12 for i in range(16))})
        self.assertEqual(bench.model.depth(2), 6)

    def run_writes(self, writes):
        bench = Bench(source=RandomSource(5))
        bench.reset()
        bench.set_delays(1, 40, 60)
        bench.set_delays(10, 40, 80)
        bench.watch = lambda model: (tuple(model.delay(k) for k in (1, 2, 3)),
                                     tuple(model.depth(k) for k in (1, 2, 3)),
                                     model.status())
        handshake, _ = bench.write(delay_address(1), 20)
        change = handshake + 5
        for offset, k, value in writes:
            bench.schedule_write(delay_address(k), value, change + offset - 4)
        bench.step(change + writes[-1][0] + 4 - bench.model.edge)
        return change, bench.trace

    def test_raise_behind_raise(self):
        # The pairing on FIFO2 ends at c + 32
        change, trace = self.run_writes([(33, 2, 70), (43, 3, 90), (53, 2, 70), (63, 2, 70)])
        self.assertFalse(trace[change + 32][2] & STATUS_PAIRING)
        self.assertEqual(trace[change + 32][1], (20, 20, 40))
        self.assertEqual(trace[change + 34], ((20, 40, 80), (20, 20, 40), STATUS_REFUSED))
        self.assertEqual(trace[change + 44][:2], ((20, 40, 90), (20, 20, 50)))
        for offset in (53, 63):
            self.assertEqual(trace[change + offset + 1], trace[change + offset], offset)

        # A decrease is not held back, and the window ends after c + 63
        change, trace = self.run_writes([(35, 2, 30), (65, 2, 70)])
        self.assertEqual(trace[change + 36][:2], ((20, 30, 80), (20, 10, 50)))
        self.assertEqual(trace[change + 66][:2], ((20, 70, 80), (20, 50, 50)))
        self.assertEqual(trace[change + 66][2] & (STATUS_REFUSED | STATUS_PAIRING), STATUS_PAIRING)

    def test_windows_per_fifo(self):
        # C2 fills its row during the pairing on FIFO2 and steps as it ends.
        # Its own pairing on FIFO3 is over by c + 48, but FIFO2 still refuses
        # a raise of DELAY2 until c + 63.
        bench = self.bench
        bench.set_delays(1, 41, 44)
        bench.write(ADDRESS_SEARCH_DWELL, 14)
        bench.watch = lambda model: (model.delay(2), model.status())
        handshake, _ = bench.write(delay_address(1), 2)
        change = handshake + 5
        bench.write(ADDRESS_SEARCH_ENABLE, 0b0100)
        for offset in (55, 65):
            bench.schedule_write(delay_address(2), 43, change + offset - 4)
        bench.step(change + 70 - bench.model.edge)
        trace = bench.trace
        steps = [edge - 1 for edge in range(change, change + 70)
                 if trace[edge][0] != trace[edge - 1][0]]
        self.assertEqual(steps, [change + 42, change + 65])
        self.assertFalse(any(trace[edge][1] & STATUS_PAIRING
                             for edge in range(change + 48, change + 66)))
        self.assertEqual(trace[change + 56], (42, STATUS_REFUSED))


# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------

class AxiTest(unittest.TestCase):

    def setUp(self):
        self.bench = Bench()
        self.bench.reset()
        self.bench.align()

    def test_write_timing(self):
        bench = self.bench
        model = bench.model
        start = model.edge
        bench.inputs.update(s_axi_awaddr=ADDRESS_LEVEL, s_axi_wdata=300, s_axi_wstrb=0xF,
                            s_axi_awvalid=1, s_axi_wvalid=1, s_axi_bready=0)
        ready = []
        valid = []
        for _ in range(12):
            edge = model.edge
            out = bench.step()
            ready.append((edge, out['s_axi_awready'], out['s_axi_wready']))
            valid.append((edge, out['s_axi_bvalid']))
            if edge == start + 2:
                bench.inputs.update(s_axi_awvalid=0, s_axi_wvalid=0)
            if edge == start + 5:
                self.assertEqual(model.level, 256)
            if edge == start + 6:
                self.assertEqual(model.level, 300)
        self.assertEqual([edge for edge, aw, w in ready if aw and w], [start + 1, start + 2])
        self.assertEqual([edge for edge, aw, w in ready if aw != w], [])
        self.assertEqual([edge for edge, v in valid if v][0], start + 7)
        self.assertEqual(bench.last['s_axi_bresp'], OKAY)
        self.assertEqual(model.edge % 2, 0)
        bench.inputs['s_axi_bready'] = 1
        bench.step()
        self.assertEqual(bench.last['s_axi_bvalid'], 1)
        bench.step()
        self.assertEqual(bench.last['s_axi_bvalid'], 0)

    def test_core_write_takes_effect(self):
        bench = self.bench
        model = bench.model
        start = model.edge
        bench.inputs.update(s_axi_awaddr=offset_address(3), s_axi_wdata=33, s_axi_wstrb=0xF,
                            s_axi_awvalid=1, s_axi_wvalid=1, s_axi_bready=1)
        bench.step(3)
        bench.inputs.update(s_axi_awvalid=0, s_axi_wvalid=0)
        handshake = start + 2
        while model.edge <= handshake + 4:
            bench.step()
            self.assertEqual(model.offset(3), model.slot_offset(3, 3))
        bench.step()
        self.assertEqual(model.edge - 1, handshake + 5)
        self.assertEqual(model.offset(3), 33)

    def test_back_to_back_writes(self):
        bench = self.bench
        model = bench.model
        start = model.edge
        bench.inputs.update(s_axi_awaddr=ADDRESS_MU, s_axi_wdata=3, s_axi_wstrb=0xF,
                            s_axi_awvalid=1, s_axi_wvalid=1, s_axi_bready=1)
        handshakes = []
        for _ in range(24):
            edge = model.edge
            out = bench.step()
            if edge % 2 == 0 and out['s_axi_awready']:
                handshakes.append(edge)
        self.assertEqual(handshakes, [start + 2, start + 12, start + 22])

    def test_read_timing(self):
        bench = self.bench
        model = bench.model
        start = model.edge
        bench.inputs.update(s_axi_araddr=ADDRESS_ID, s_axi_arvalid=1, s_axi_rready=0)
        trace = []
        for _ in range(10):
            edge = model.edge
            out = bench.step()
            trace.append((edge, out['s_axi_arready'], out['s_axi_rvalid']))
            if edge == start + 2:
                bench.inputs['s_axi_arvalid'] = 0
        self.assertEqual([edge for edge, ready, _ in trace if ready], [start + 1, start + 2])
        self.assertEqual([edge for edge, _, valid in trace if valid][0], start + 5)
        self.assertEqual(bench.last['s_axi_rdata'], 0x46464500 + TAPS)
        bench.inputs['s_axi_rready'] = 1
        bench.step(3)
        self.assertEqual(bench.last['s_axi_rvalid'], 0)
        self.assertEqual(bench.last['s_axi_rdata'], 0x46464500 + TAPS)

    def test_read_sees_register_at_handshake(self):
        for offset, expected in ((-1, 50), (1, 60)):
            bench = Bench()
            bench.reset()
            bench.write(offset_address(0), 50)
            bench.align()
            model = bench.model
            start = model.edge
            bench.inputs.update(s_axi_awaddr=offset_address(0), s_axi_wdata=60, s_axi_wstrb=0xF,
                                s_axi_awvalid=1, s_axi_wvalid=1, s_axi_bready=1)
            bench.step(3)
            bench.inputs.update(s_axi_awvalid=0, s_axi_wvalid=0)
            handshake = start + 2 + 5 + offset
            bench.step(handshake - 2 - model.edge)
            bench.inputs.update(s_axi_araddr=offset_address(0), s_axi_arvalid=1, s_axi_rready=1)
            bench.step(3)
            bench.inputs['s_axi_arvalid'] = 0
            self.assertEqual(model.read_address, offset_address(0))
            bench.step(3)
            self.assertEqual((bench.last['s_axi_rvalid'], bench.last['s_axi_rdata']), (1, expected))

    def test_slverr_cases(self):
        bench = self.bench
        self.assertEqual(bench.write(ADDRESS_ID, 1)[1], SLVERR)
        self.assertEqual(bench.write(depth_address(2), 5)[1], SLVERR)
        self.assertEqual(bench.write(0x024, 5)[1], SLVERR)
        self.assertEqual(bench.write(tap_address(0, TAPS), 5)[1], SLVERR)
        self.assertEqual(bench.write(ADDRESS_LEVEL, 5, strobes=0x7)[1], SLVERR)
        self.assertEqual(bench.model.level, 256)
        self.assertEqual(bench.write(ADDRESS_LEVEL + 1, 5)[1], OKAY)
        self.assertEqual(bench.model.level, 5)
        self.assertEqual(bench.read(tap_address(15, TAPS)), (0, SLVERR))
        self.assertEqual(bench.read(0x300), (0, SLVERR))
        self.assertEqual(bench.write(ADDRESS_MU, 0xFFFFFFFF)[1], OKAY)
        self.assertEqual(bench.read(ADDRESS_MU), (7, OKAY))
        self.assertEqual(bench.write(tap_address(4, 2), 0xFFFF8001)[1], OKAY)
        bench.step(4)
        self.assertEqual(bench.read(tap_address(4, 2)), (0xFFFF8001, OKAY))
        self.assertEqual(bench.write(ADDRESS_TAP_CLEAR, 1 << 4)[1], OKAY)
        self.assertEqual(bench.read(ADDRESS_TAP_CLEAR), (0, OKAY))
        bench.step(4)
        self.assertEqual(bench.read(tap_address(4, 2)), (0, OKAY))

    def test_reset_view_timing(self):
        cases = [(shift, kind, parity) for shift in range(8)
                 for kind in ('read', 'write') for parity in (0, 1)]
        for shift, kind, parity in cases:
            bench = Bench()
            bench.reset()
            bench.inputs['rst_n'] = 0
            bench.step(12)
            bench.align()
            bench.step(parity)
            bench.inputs['rst_n'] = 1
            bench.watch = lambda model: model.in_core_reset()
            handshake = bench.model.edge + 2 + parity + 2 * shift
            if kind == 'read':
                bench.step(handshake - 2 - bench.model.edge)
                bench.inputs.update(s_axi_araddr=ADDRESS_STATUS, s_axi_arvalid=1, s_axi_rready=1)
                bench.step(3)
                bench.inputs['s_axi_arvalid'] = 0
                bench.step(3)
                response = bench.last['s_axi_rresp']
                in_reset = bench.trace[handshake - 1]
            else:
                bench.schedule_write(ADDRESS_STATUS, 0, handshake)
                bench.step(5)
                response = bench.last['s_axi_bresp']
                in_reset = bench.trace[handshake + 1]
            self.assertEqual(response, SLVERR if in_reset else OKAY, (kind, shift, parity))

    def test_core_side_access_during_core_reset(self):
        bench = self.bench
        bench.write(ADDRESS_TILE_ENABLE, 0x1234)
        bench.write(delay_address(3), 9)
        bench.inputs['rst_n'] = 0
        bench.step(8)
        self.assertTrue(bench.model.in_core_reset())
        self.assertEqual(bench.read(ADDRESS_STATUS), (0, SLVERR))
        self.assertEqual(bench.read(delay_address(3)), (0, SLVERR))
        self.assertEqual(bench.write(offset_address(2), 5)[1], SLVERR)
        self.assertEqual(bench.read(ADDRESS_ID), (0x46464500 + TAPS, OKAY))
        self.assertEqual(bench.read(ADDRESS_TILE_ENABLE), (0x1234, OKAY))
        bench.inputs['rst_n'] = 1
        while bench.model.in_core_reset():
            bench.step()
        self.assertEqual(bench.read(delay_address(3)), (3, OKAY))


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

class ResetTest(unittest.TestCase):

    def test_core_reset_timing(self):
        bench = Bench(source=RandomSource(2))
        bench.reset()
        bench.step(20)
        self.assertEqual(bench.last['dec_valid'], 1)
        bench.inputs['rst_n'] = 0
        low = bench.model.edge
        self.assertEqual(bench.model.outputs(bench.inputs)['dec_valid'], 0)
        while not bench.model.in_core_reset():
            bench.step()
        self.assertEqual(bench.model.edge - 1, low + 3)
        bench.step(6)
        bench.inputs['rst_n'] = 1
        high = bench.model.edge
        while bench.model.in_core_reset():
            bench.step()
        self.assertEqual(bench.model.edge - 1, high + 3)
        valid = []
        for _ in range(12):
            edge = bench.model.edge
            valid.append((edge, bench.step()['dec_valid']))
        self.assertEqual([edge for edge, v in valid if v][0], high + 4 + 7 + 1)

    def test_control_reset_timing(self):
        bench = Bench()
        bench.reset()
        bench.align()
        bench.write(ADDRESS_TILE_ENABLE, 0xFF)
        bench.align()
        bench.inputs.update(s_axi_araddr=ADDRESS_ID, s_axi_arvalid=1)
        bench.step(2)
        self.assertEqual(bench.model.outputs(bench.inputs)['s_axi_arready'], 1)
        bench.inputs['ctrl_rst_n'] = 0
        self.assertEqual(bench.model.outputs(bench.inputs)['s_axi_arready'], 0)
        low = bench.model.edge
        while not bench.model.in_ctrl_reset():
            bench.step()
        self.assertEqual(bench.model.edge - 1, low + 2)
        self.assertEqual(bench.model.tile_enable, 0xFF)
        bench.step(2)
        self.assertEqual(bench.model.tile_enable, 0)
        self.assertEqual(bench.model.read_address, None)


# ----------------------------------------------------------------------------
# Search controller
# ----------------------------------------------------------------------------

class SearchTest(unittest.TestCase):

    def start(self, echoes, threshold=4):
        bench = Bench(source=EchoSource(21, echoes))
        bench.reset()
        bench.write(offset_address(15), 94)
        bench.write(tap_address(15, 0), 32 << 9)
        bench.write(ADDRESS_MU, 2)
        bench.write(ADDRESS_SEARCH_DWELL, 60)
        bench.write(ADDRESS_SEARCH_THRESHOLD, threshold)
        bench.write(ADDRESS_TILE_ENABLE, 0x8F00)
        bench.write(ADDRESS_ADAPT_ENABLE, 0x0F00)
        bench.write(ADDRESS_SEARCH_ENABLE, 0b0010)
        return bench

    def test_echo_missed_by_start_slots(self):
        model = FfeModel(TAPS)
        base = formula_delay(model, 8, model.slot_offset(8, 0), 0)
        echo = base + 5 * TAPS + 2
        bench = self.start({echo: (1, 4)})
        bench.step(1500)
        model = bench.model
        self.assertEqual(model.slot(9), 5)
        self.assertEqual(model.coefficient(9, 2), -8)
        self.assertEqual(formula_delay(model, 9, model.offset(9), 2), echo)
        self.assertEqual(model.delay(1), 1)
        self.assertEqual(sum(1 for i in range(8, 12) if model.strong[i]), 1)

    def test_two_echoes_in_one_class(self):
        model = FfeModel(TAPS)
        base = formula_delay(model, 8, model.slot_offset(8, 0), 0)
        echoes = {base + 1 * TAPS + 1: (1, 8), base + 5 * TAPS + 1: (1, 8)}
        bench = self.start(echoes, threshold=3)
        visited = set()
        for _ in range(20):
            bench.step(100)
            visited |= {bench.model.slot(i) for i in (8, 11)}
        model = bench.model
        holders = {model.slot(i): i for i in range(8, 12) if model.strong[i]}
        self.assertEqual(sorted(holders), [1, 5])
        for slot, tile in holders.items():
            self.assertEqual(model.coefficient(tile, 1), -4)
        self.assertEqual(model.delay(1), 1)
        self.assertEqual(visited, set(range(8)) - {1, 5})

    def test_dwell_and_move_order(self):
        dwell = 10
        for blocked in (False, True):
            bench = Bench()
            bench.reset()
            bench.write(ADDRESS_SEARCH_DWELL, dwell)
            bench.watch = lambda model: tuple(model.slots[8:12])
            handshake, _ = bench.write(ADDRESS_SEARCH_ENABLE, 0b0010)
            move = handshake + 4 + dwell
            if blocked:
                bench.schedule_write(offset_address(15), 50, move - 4)
            bench.step(move + 12 - bench.model.edge)
            changes = [edge for edge in range(handshake, move + 12)
                       if bench.trace[edge] != bench.trace[edge - 1]]
            first = move + 1 + int(blocked)
            self.assertEqual(changes, [first, first + 1, first + 2, first + 3])
            self.assertEqual(bench.trace[first + 3], (4, 5, 6, 7))
            expected = 50 if blocked else bench.model.slot_offset(15, 3)
            self.assertEqual(bench.model.offset(15), expected)

    def test_move_takes_next_free_slot(self):
        dwell = 20
        bench = Bench()
        bench.reset()
        bench.write(tap_address(10, 0), 10 << 9)
        bench.write(ADDRESS_SEARCH_DWELL, dwell)
        handshake, _ = bench.write(ADDRESS_SEARCH_ENABLE, 0b0010)
        move = handshake + 4 + dwell
        bench.step(move + 4 - bench.model.edge)
        self.assertEqual(tuple(bench.model.slots[8:12]), (4, 5, 2, 6))
        bench.schedule_write(tap_address(8, 0), 0, move + 6)
        bench.step(move + 32 - bench.model.edge)
        self.assertEqual(tuple(bench.model.slots[8:12]), (4, 7, 2, 0))
        bench.step()
        self.assertEqual(tuple(bench.model.slots[8:12]), (5, 7, 2, 0))

    def test_dwell_minimum(self):
        # At the reset delays C1 and C2 refuse their steps, and with C3 left
        # out no restart can come, so nothing but moves clears a counter.
        enable = 0b0111
        tiles = range(4, 16)
        minimum = FfeModel(TAPS).search_dwell_minimum(enable)
        self.assertEqual(minimum, 11)
        self.assertEqual(FfeModel(TAPS).search_dwell_minimum(0b1111), 15)
        for dwell in (minimum, minimum - 1):
            bench = Bench()
            bench.reset()
            bench.write(ADDRESS_SEARCH_DWELL, dwell)
            bench.watch = lambda model: (tuple(model.slots), model.expired())
            handshake, _ = bench.write(ADDRESS_SEARCH_ENABLE, enable)
            first = handshake + 4 + dwell
            last = first + 40 * (dwell + 1)
            bench.step(last + 2 - bench.model.edge)

            moves = {tile: [] for tile in tiles}
            for edge in range(first - 4, last):
                before, after = bench.trace[edge][0], bench.trace[edge + 1][0]
                for tile in tiles:
                    if before[tile] != after[tile]:
                        moves[tile].append(edge)

            # Round robin in tile order, each tile again dwell + 1 cycles on
            served = tiles if dwell == minimum else range(4, 15)
            for tile in served:
                self.assertEqual(moves[tile], list(range(first + tile - 4, last, dwell + 1)),
                                 (dwell, tile))
            if dwell < minimum:
                self.assertEqual(moves[15], [])
                self.assertTrue(all(15 in bench.trace[edge][1] for edge in range(first, last)))

    def test_strength_two_edges_behind_taps(self):
        bench = Bench()
        bench.reset()
        bench.watch = lambda model: (model.tap(9, 0), bool(model.strong[9]))
        handshake, _ = bench.write(tap_address(9, 0), 10 << 9)
        cycle = handshake + 4
        bench.step(cycle + 12 - bench.model.edge)
        changes = [edge for edge in range(handshake, cycle + 12)
                   if bench.trace[edge] != bench.trace[edge - 1]]
        self.assertEqual(changes, [cycle + 4, cycle + 6])
        self.assertEqual(bench.trace[cycle + 6], (10 << 9, True))

    def test_written_tap_against_short_dwell(self):
        # Tile 12 is the only weak tile of C0, so it moves whenever it expires
        for dwell, kept in ((4, False), (5, True)):
            bench = Bench()
            bench.reset()
            for tile in (13, 14, 15):
                bench.write(tap_address(tile, 0), 10 << 9)
            bench.write(ADDRESS_SEARCH_DWELL, dwell)
            bench.write(ADDRESS_SEARCH_ENABLE, 0b0001)
            bench.step(3 * dwell)
            bench.watch = lambda model: model.slot(12)
            handshake, _ = bench.write(tap_address(12, 0), 10 << 9)
            cycle = handshake + 4
            bench.step(cycle + 20 - bench.model.edge)
            moves = [edge - 1 for edge in range(cycle + 1, cycle + 20)
                     if bench.trace[edge] != bench.trace[edge - 1]]
            if kept:
                self.assertEqual(moves, [])
                self.assertEqual(bench.model.tap(12, 0), 10 << 9)
            else:
                self.assertEqual(moves[:1], [cycle + 1 + dwell])
                self.assertEqual(bench.model.tap(12, 0), 0)

    def run_write_before_step(self, address, value, lead):
        bench = Bench()
        bench.reset()
        bench.set_delays(1, 30, 40)
        bench.write(ADDRESS_SEARCH_THRESHOLD, 63)
        bench.write(ADDRESS_SEARCH_DWELL, 8)
        bench.write(ADDRESS_SEARCH_ENABLE, 0b0100)
        bench.watch = lambda model: (model.delay(2), model.visited[2],
                                     bool(model.status() & STATUS_PAIRING))
        handshake, _ = bench.write(delay_address(1), 2)
        change = handshake + 5
        free = change + 31
        write = free - lead
        bench.schedule_write(address, value, write - 4)
        bench.step(free + 40 - bench.model.edge)
        trace = bench.trace
        self.assertEqual(trace[free - 1][1:], (bench.model.full_slots, True))
        self.assertFalse(trace[free][2])
        steps = [edge - 1 for edge in range(change, free + 40)
                 if trace[edge][0] != trace[edge - 1][0]]
        return bench, write, steps

    def test_fresh_write_holds_step(self):
        # C2 has visited every slot and waits for the pairing on FIFO2 to end
        for lead in (2, 4):
            bench, _, steps = self.run_write_before_step(tap_address(6, 0), 0x7E00, lead)
            self.assertEqual(steps, [], lead)
            self.assertEqual(bench.model.tap(6, 0), 0x7E00)

            _, write, steps = self.run_write_before_step(offset_address(6), 5, lead)
            self.assertEqual(steps[:1], [write + 6], lead)

    def test_muted_cluster_holds_dwell(self):
        dwell = 10
        bench = Bench()
        bench.reset()
        bench.set_delays(10, 20, 30)
        bench.write(ADDRESS_SEARCH_DWELL, dwell)
        bench.watch = lambda model: (tuple(model.slots[8:12]), model.visited[1],
                                     tuple(model.dwell[8:12]), model.expired())
        handshake, _ = bench.write(delay_address(1), 9)
        change = handshake + 5
        bench.write(ADDRESS_SEARCH_ENABLE, 0b0010)
        bench.step(change + 300 - bench.model.edge)
        trace = bench.trace
        quiet = range(handshake, change + 257)
        self.assertTrue(all(trace[edge][1:] == (0, (0, 0, 0, 0), []) for edge in quiet))
        self.assertEqual(trace[change + 257][2], (1, 1, 1, 1))
        moves = [edge - 1 for edge in range(handshake, change + 300)
                 if trace[edge][0] != trace[edge - 1][0]]
        first = change + 256 + dwell
        self.assertEqual(moves[:4], [first, first + 1, first + 2, first + 3])

    def test_restart_at_end_of_range(self):
        dwell = 12
        bench = Bench()
        bench.reset()
        bench.write(ADDRESS_SEARCH_DWELL, dwell)
        bench.write(ADDRESS_SEARCH_ENABLE, 0b1110)
        model = bench.model
        steps = 0
        previous = [1, 2, 3]
        while not model.status() & STATUS_RESTARTED:
            self.assertLess(model.edge, 60000)
            bench.step()
            delays = [model.delay(k) for k in (1, 2, 3)]
            steps += sum(1 for new, old in zip(delays, previous) if new > old)
            previous = delays
        self.assertTrue(model.status() & STATUS_RESTARTED)
        self.assertEqual(steps, 62 + 124 + 186)
        self.assertEqual([model.delay(k) for k in (1, 2, 3)], [1, 2, 3])
        self.assertEqual([model.depth(k) for k in (1, 2, 3)], [1, 1, 1])
        self.assertEqual((model.status() >> 4) & 7, 7)
        self.assertEqual([model.slot(i) for i in range(12)], [i % 4 for i in range(12)])
        self.assertEqual([model.offset(i) for i in range(12)],
                         [model.slot_offset(i, i % 4) for i in range(12)])
        self.assertEqual(model.visited[1:], [0, 0, 0])
        restart = model.edge - 1
        bench.watch = lambda model: (tuple(model.slots[:12]), model.visited[1:],
                                     [model.delay(k) for k in (1, 2, 3)])
        self.assertEqual(bench.write(ADDRESS_STATUS, STATUS_RESTARTED)[1], OKAY)
        bench.step(2)
        self.assertFalse(model.status() & STATUS_RESTARTED)

        # The echo clusters stay where the restart left them while muted
        bench.step(restart + 256 + dwell + 2 - model.edge)
        trace = bench.trace
        first = restart + 256 + dwell
        home = tuple(i % 4 for i in range(12))
        for edge in range(restart + 1, first + 1):
            self.assertEqual(trace[edge], (home, [0, 0, 0], [1, 2, 3]), edge)
        self.assertEqual(trace[first + 1][0], (4,) + home[1:])


if __name__ == '__main__':
    unittest.main()
