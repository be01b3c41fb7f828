# ============================================================================
# delay_steps.py
# Delay steps behind a converged echo, and muting
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, DELAY, DEPTH, MU, OKAY, PAIRING, REFUSED,
                     STATUS, TILE_ENABLE, equalizer_targets, lane_channel, muted_bit)

SEED = 61

ECHO_LAG = 1026
ECHO_TILE = 5


def held(bench, tile, value, lines, slack=2):
    for _ in range(lines):
        bench.step()
        now = bench.coefficient(tile, 0)
        bench.expect(abs(now - value) <= slack, f"tile {tile} echo tap moved from {value} to {now}")


def scenario(bench):
    bench.power_on()
    channel = lane_channel(SEED, {ECHO_LAG: 1})
    targets = equalizer_targets(channel)
    bench.traffic(channel)

    # C2 converged on its echo
    bench.write(MU, 2)
    bench.set_delays((1, 30, 34))
    bench.load_cursor(targets)
    bench.load_echo(ECHO_TILE, 0, CURSOR_DELAY + ECHO_LAG, targets[CURSOR_DELAY + ECHO_LAG])
    bench.write(TILE_ENABLE, 0xFFFF)
    bench.write(ADAPT_ENABLE, 0xF0F0)
    bench.run(300)
    converged = bench.coefficient(ECHO_TILE, 0)
    bench.expect(converged * targets[CURSOR_DELAY + ECHO_LAG] > 0 and abs(converged) >= 4,
                 f"C2 echo tap at {converged}")

    # C1 steps by one row, and C2 keeps its echo
    bench.write(DELAY(1), 2)
    bench.run(2)
    bench.expect(bench.status() & PAIRING, "no pairing after a DELAY1 step")
    bench.write(DELAY(2), 31)
    bench.run(4)
    bench.expect(bench.status() & REFUSED and bench.model.delay(2) == 30,
                 "DELAY2 write during a pairing not refused")
    bench.read(STATUS)
    bench.write(STATUS, REFUSED)
    bench.read(STATUS)
    held(bench, ECHO_TILE, converged, 300)
    bench.expect(not bench.status() & PAIRING, "pairing still pending")
    bench.expect([bench.model.depth(k) for k in (1, 2, 3)] == [2, 28, 4], "depths after the step")

    # C1 steps by three rows
    bench.write(DELAY(1), 5)
    held(bench, ECHO_TILE, converged, 200)
    for k, depth in ((1, 5), (2, 25), (3, 4)):
        bench.read(DEPTH(k), expect_data=depth)

    # Illegal delays are refused
    bench.write(STATUS, REFUSED)
    bench.write(DELAY(1), 30)
    bench.write(DELAY(3), 30 + 64)
    bench.run(4)
    bench.expect(bench.status() & REFUSED, "illegal delay not refused")
    bench.expect([bench.model.delay(k) for k in (1, 2, 3)] == [5, 30, 34], "illegal delay taken")
    bench.write(STATUS, REFUSED)

    # A decrease of DELAY2 mutes C2 and C3 for 256 cycles
    muted_lines = []
    watcher = bench.watch(lambda b: muted_lines.append(b.status()))
    bench.write(DELAY(2), 29)
    bench.run(40)
    frozen = bench.coefficient(ECHO_TILE, 0)
    mute = bench.read(STATUS)
    bench.expect(mute & muted_bit(2) and mute & muted_bit(3) and not mute & muted_bit(1),
                 f"STATUS 0x{mute:x} during the mute")
    held(bench, ECHO_TILE, frozen, 180, slack=0)
    bench.run(80)
    bench.unwatch(watcher)
    count = sum(1 for value in muted_lines if value & muted_bit(2))
    bench.expect(count == 256, f"C2 muted for {count} cycles")
    bench.expect(not bench.status() & (muted_bit(2) | muted_bit(3)), "mute did not end")
    bench.expect([bench.model.depth(k) for k in (1, 2, 3)] == [5, 24, 5], "depths after the decrease")

    # DELAY3 decrease mutes C3 alone
    bench.write(DELAY(3), 32)
    bench.run(8)
    bench.expect(bench.status() & (muted_bit(1) | muted_bit(2) | muted_bit(3)) == muted_bit(3),
                 "DELAY3 decrease muted more than C3")
    bench.read(STATUS)
    bench.run(40)
    bench.read(DELAY(3), expect_data=32)
    bench.read(DEPTH(3), expect_data=3)
    bench.expect(bench.write(STATUS, REFUSED).resp == OKAY, "STATUS write refused")
