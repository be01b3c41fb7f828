# ============================================================================
# core_reset.py
# Core reset alone in mid-traffic, with full FIFOs
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, CURSOR_TILE, DELAY, ID, MU, OFFSET, OKAY,
                     SLVERR, TAP, TILE_ENABLE, accumulator, equalizer_targets, lane_channel,
                     unpack_decisions)

SEED = 21

ECHO_LAG = 626


def dec_valid_dropped(bench, first, last):
    """dec_valid must be low in every line in which rst_n is low."""
    for line in range(first, last):
        if not bench.in_words[line] & 1:
            bench.expect(not bench.outputs[line]["dec_valid"], f"dec_valid high at line {line}")


def scenario(bench):
    bench.power_on()
    channel = lane_channel(SEED, {ECHO_LAG: 1})
    targets = equalizer_targets(channel)
    bench.traffic(channel)

    # Lane running with every FIFO word written
    bench.set_delays((20, 40, 100))
    bench.load_cursor(targets)
    bench.load_echo(9, 0, CURSOR_DELAY + ECHO_LAG, targets[CURSOR_DELAY + ECHO_LAG])
    bench.write(TILE_ENABLE, 0xFFFF)
    bench.write(ADAPT_ENABLE, 0x0FFF)
    bench.run(150)

    # Core reset at its minimum length, then quiet valid rows
    first = bench.line
    bench.core_reset(8)
    bench.quiet()
    released = bench.line
    dec_valid_dropped(bench, first, released)
    bench.expect(bench.model.delay(3) == 3 and bench.model.tap(CURSOR_TILE, bench.cursor_tap) == 0,
                 "core reset left delays or taps")
    bench.expect(bench.model.offset(0) == bench.model.slot_offset(0, 0), "offset not reset")

    # Access in the first control cycle after the reset ends
    write = bench.post_write(DELAY(3), 63, expect=None)
    read = bench.post_read(OFFSET(2), expect=None)
    control = bench.post_read(ID, expect=None)
    bench.wait(write, read)
    bench.wait(control)
    bench.expect(control.resp == OKAY, "control-side read refused after core reset")
    while write.resp != OKAY:
        write = bench.write(DELAY(3), 63, expect=None)

    # Stale FIFO rows must never reach a multiplier
    for tile in (0, 4, 8):
        bench.write(TAP(tile, 0), accumulator(40))
    bench.run(100)
    for line in range(released + 8, bench.line):
        out = bench.outputs[line]
        if out["dec_valid"]:
            _, softs = unpack_decisions(out["dec_data"])
            bench.expect(not any(softs), f"stale FIFO row reached the sum at line {line}")

    # Accesses started in every core cycle from the reset edge onward
    answers = []
    for lag in range(16):
        bench.traffic(channel)
        bench.run(20 + lag % 2)
        start = bench.line + lag
        if lag % 4 < 2:
            transfer = bench.post_read(OFFSET(3), at=start, expect=None)
        else:
            transfer = bench.post_write(OFFSET(3), 30 + lag, at=start, expect=None)
        bench.core_reset(8)
        bench.wait(transfer)
        bench.expect(transfer.resp in (OKAY, SLVERR), "no response around a core reset")
        if transfer.kind == "read" and transfer.resp == SLVERR:
            bench.expect(transfer.rdata == 0, "SLVERR read returned data")
        answers.append(transfer.resp)
        bench.run(6)
    bench.expect(SLVERR in answers and answers[-1] == OKAY,
                 f"core-side answers around reset {answers}")

    # Both resets together in mid-traffic
    bench.write(MU, 2)
    bench.run(40)
    first = bench.line
    bench.resets(core=8, ctrl=8)
    dec_valid_dropped(bench, first, bench.line)
    bench.run(12)
    bench.read(MU, expect_data=4)
    bench.read(TILE_ENABLE, expect_data=0)
    bench.read(DELAY(1), expect_data=1)
    bench.run(40)

    # Core reset falling with valid rows in every stage. The two-line pulse is
    # shorter than the minimum: the pin is high again before the core enters
    # reset, so the output register still loads valid rows and only the
    # second gate flop keeps dec_valid low until two edges after the rise.
    for length in (8, 2):
        bench.traffic(channel)
        bench.run(20)
        first = bench.line
        bench.expect(bench.outputs[first - 1]["dec_valid"], "no valid rows before the reset")
        bench.core_reset(length)
        if length < 8:
            bench.expect(not bench.model.in_core_reset(), "core in reset before the pin rose")
        bench.run(4)
        for line in range(first, first + length + 2):
            bench.expect(not bench.outputs[line]["dec_valid"],
                         f"dec_valid high at line {line}, {line - first} after the fall")
    bench.run(40)
