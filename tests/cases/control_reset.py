# ============================================================================
# control_reset.py
# Control reset alone in mid-traffic
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, CURSOR_TILE, DELAY, LEVEL, MU, OFFSET, OKAY,
                     SEARCH_DWELL, SEARCH_ENABLE, SEARCH_THRESHOLD, SOFT_SHIFT, STATUS,
                     TAP, TILE_ENABLE, equalizer_targets, lane_channel)

SEED = 31

HANDSHAKES = ("s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid")

CONTROL_RESET_VALUES = {
    TILE_ENABLE: 0, ADAPT_ENABLE: 0, MU: 4, LEVEL: 256, SOFT_SHIFT: 4,
    SEARCH_ENABLE: 0, SEARCH_THRESHOLD: 4, SEARCH_DWELL: 1024,
}


def scenario(bench):
    bench.power_on()
    channel = lane_channel(SEED, {300: 1})
    targets = equalizer_targets(channel)
    bench.traffic(channel)

    # Lane running with every control register away from reset
    bench.set_delays((4, 9, 15))
    cursor = bench.load_cursor(targets)
    bench.load_echo(8, 0, CURSOR_DELAY + 300, targets[CURSOR_DELAY + 300])
    bench.write(MU, 3)
    bench.write(SOFT_SHIFT, 5)
    bench.write(SEARCH_THRESHOLD, 40)
    bench.write(SEARCH_DWELL, 3000)
    bench.write(TILE_ENABLE, 0xFFFF)
    bench.write(ADAPT_ENABLE, 0xFFFF)
    bench.run(120)

    # Control reset at its minimum length
    offsets = [bench.model.offset(i) for i in range(16)]
    delays = [bench.model.delay(k) for k in (1, 2, 3)]
    first = bench.line
    bench.ctrl_reset(8)
    released = bench.line
    for line in range(first, released):
        bench.expect(bench.outputs[line]["dec_valid"], f"core stopped at line {line}")

    # Access in the first control cycle after the reset ends
    enable = bench.post_write(TILE_ENABLE, cursor)
    tap = bench.post_read(TAP(CURSOR_TILE, bench.cursor_tap))
    bench.wait(enable, tap)
    bench.expect(tap.rdata & 0xFFFF == bench.model.tap(CURSOR_TILE, bench.cursor_tap) & 0xFFFF,
                 "cursor tap lost in control reset")
    bench.expect([bench.model.offset(i) for i in range(16)] == offsets, "offsets lost")
    bench.expect([bench.model.delay(k) for k in (1, 2, 3)] == delays, "delays lost")

    # Every control register back at its reset value, taps frozen
    held = [bench.model.tap(i, t) for i in range(16) for t in range(bench.T)]
    for address, value in CONTROL_RESET_VALUES.items():
        if address != TILE_ENABLE:
            bench.read(address, expect_data=value)
    bench.read(DELAY(2), expect_data=delays[1])
    bench.read(OFFSET(8), expect_data=offsets[8])
    bench.expect(held == [bench.model.tap(i, t) for i in range(16) for t in range(bench.T)],
                 "taps moved with adaptation off")

    # Accesses started in every core cycle after release
    for lag in range(8):
        bench.run(10 + lag % 2)
        bench.ctrl_reset(8)
        if lag % 2:
            transfer = bench.post_write(MU, lag, at=bench.line + lag)
        else:
            transfer = bench.post_read(STATUS, at=bench.line + lag)
        bench.wait(transfer)
        bench.expect(transfer.resp == OKAY, "access after control reset refused")

    # Reset falling on a write and a read whose responses wait on their readies.
    # The two-line pulse is shorter than the minimum: the pin is high again
    # before the register file enters reset, so the responses are still held
    # there and only the second gate flop keeps them off the ports.
    for length in (8, 2):
        bench.run(6)
        start = bench.next_start()
        write = bench.post_write(MU, 5, at=start, ready_delay=16, expect=None)
        read = bench.post_read(LEVEL, at=start, ready_delay=16, expect=None)
        waiting = ("s_axi_bvalid", "s_axi_rvalid")
        bench.run_until(lambda: all(bench.outputs[-1][name] for name in waiting), 40,
                        "both responses waiting")
        first = bench.line
        bench.ctrl_reset(length)
        if length < 8:
            bench.expect(not bench.model.in_ctrl_reset(),
                         "register file in reset before the pin rose")
        bench.wait(write, read)
        bench.run(8)
        for line in range(first, bench.line):
            high = [name for name in HANDSHAKES if bench.outputs[line][name]]
            bench.expect(not high,
                         f"{', '.join(high)} high at line {line}, {line - first} after the fall")

    bench.write(TILE_ENABLE, 0xFFFF)
    bench.run(60)
