# ============================================================================
# reset_write.py
# Resets in every cycle of a core-side write
# ============================================================================

from harness import ID, MU, OKAY, SLVERR, TAP, TILE_ENABLE, accumulator, lane_channel

SEED = 41

TILE = 13
SPAN = 16


def scenario(bench):
    bench.power_on()
    bench.traffic(lane_channel(SEED))
    bench.write(TILE_ENABLE, 0xFFFF)

    for kind in ("core", "control"):
        for lag in range(SPAN):
            value = accumulator(lag + 1 if kind == "core" else -(lag + 1))
            before = bench.model.tap(TILE, 0)

            # Write with its response held for two control cycles
            start = bench.next_start()
            write = bench.post_write(TAP(TILE, 0), value, at=start, ready_delay=2, expect=None)
            bench.run(start + lag - bench.line)
            if kind == "core":
                bench.core_reset(8)
            else:
                bench.ctrl_reset(8)
            bench.wait(write)
            bench.run(16)

            # Outcome read back once both sides are out of reset
            result = bench.read(TAP(TILE, 0)) & 0xFFFF
            bench.expect(result == bench.model.tap(TILE, 0) & 0xFFFF, "readback differs")
            if kind == "core":
                bench.expect(result in (0, value), f"lag {lag}: tap 0x{result:04x}")
                if write.status == "done" and write.resp == SLVERR:
                    bench.expect(result == 0, f"lag {lag}: refused write performed")
            else:
                performed = value if write.accepted else before & 0xFFFF
                bench.expect(result == performed,
                             f"lag {lag}: tap 0x{result:04x}, handshake "
                             f"{'seen' if write.accepted else 'not seen'}")
                if write.status == "done":
                    bench.expect(write.resp == OKAY, f"lag {lag}: write refused")
            bench.run(4)

    # Refused write across a control reset, so that a stray response shows
    for lag in range(SPAN):
        bench.write(MU, 4)
        start = bench.next_start()
        write = bench.post_write(ID, lag, at=start, ready_delay=2, expect=None)
        bench.run(start + lag - bench.line)
        bench.ctrl_reset(8)
        bench.wait(write)
        if write.status == "done":
            bench.expect(write.resp == SLVERR, f"lag {lag}: write to ID answered {write.resp}")
        bench.run(12)

    bench.write(TILE_ENABLE, 0xFFFF)
    bench.run(20)
