# ============================================================================
# reset_read.py
# Resets in every cycle of a core-side and a control-side read
# ============================================================================

from harness import LEVEL, OKAY, SLVERR, TAP, TILE_ENABLE, accumulator, lane_channel

SEED = 51

TILE = 14
SPAN = 14


def scenario(bench):
    bench.power_on()
    bench.traffic(lane_channel(SEED))
    bench.write(TILE_ENABLE, 0xFFFF)

    for kind in ("core", "control"):
        for lag in range(SPAN):
            value = accumulator(-(lag + 3))
            bench.write(TAP(TILE, bench.T - 1), value)
            bench.write(LEVEL, 300 + lag)

            # Core-side read with its data held for two control cycles
            start = bench.next_start()
            read = bench.post_read(TAP(TILE, bench.T - 1), at=start, ready_delay=2, expect=None)
            bench.run(start + lag - bench.line)
            if kind == "core":
                bench.core_reset(8)
            else:
                bench.ctrl_reset(8)
            bench.wait(read)
            if read.status == "done":
                data = read.rdata & 0xFFFF
                if read.resp == SLVERR:
                    bench.expect(read.rdata == 0, f"lag {lag}: SLVERR read returned data")
                elif kind == "core":
                    bench.expect(data in (0, value), f"lag {lag}: read 0x{data:04x}")
                else:
                    bench.expect(read.resp == OKAY and data == value,
                                 f"lag {lag}: read 0x{data:04x} resp {read.resp}")
            bench.run(14)

            # Control-side read across the same reset
            bench.write(LEVEL, 400 + lag)
            start = bench.next_start()
            read = bench.post_read(LEVEL, at=start, ready_delay=1, expect=None)
            bench.run(start + lag - bench.line)
            if kind == "core":
                bench.core_reset(8)
            else:
                bench.ctrl_reset(8)
            bench.wait(read)
            if read.status == "done":
                bench.expect(read.resp == OKAY and read.rdata in (400 + lag, 256),
                             f"lag {lag}: LEVEL read {read.rdata} resp {read.resp}")
            if kind == "core":
                bench.expect(read.status == "done" and read.rdata == 400 + lag,
                             f"lag {lag}: LEVEL read across a core reset")
            bench.run(14)

    bench.run(20)
