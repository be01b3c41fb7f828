# ============================================================================
# delay_settle.py
# DELAY2 raises while FIFO2 settles after a DELAY1 raise
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, DELAY, DEPTH, MU, PAIRING, REFUSED, STATUS,
                     TAP, TILE_ENABLE, accumulator, cluster_tiles, equalizer_targets,
                     lane_channel)

SEED = 67

ECHO_TILE  = 1
ECHO_DELAY = 2450
C2_TAPS    = (3, -3, 2, -2)

# A cluster launches rows of a changed delay from the third line after the
# change shows in the model.
SETTLE_LINES = 3


def stream_check(bench):
    """Each echo cluster's launch row against the cursor cluster's, a row delay earlier."""
    history = []
    changed = {k: 0 for k in (1, 2, 3)}
    delays = {k: bench.model.delay(k) for k in (1, 2, 3)}

    def check(bench):
        model = bench.model
        history.append((model.launch_row[0].tobytes(), model.launch_valid[0]))
        for k in (1, 2, 3):
            if model.delay(k) != delays[k]:
                delays[k] = model.delay(k)
                changed[k] = bench.line
            lag = bench.row_delay(k)
            if not model.launch_valid[k] or bench.line < changed[k] + SETTLE_LINES:
                continue
            if lag >= len(history):
                continue
            row, valid = history[-1 - lag]
            bench.expect(valid and model.launch_row[k].tobytes() == row,
                         f"C{k} launches a row other than the one {lag} rows back")

    return bench.watch(check)


def write_in(bench, addr, data, cycle):
    bench.run(max(0, cycle - 20 - bench.line))
    start, landing = bench.write_start(addr, data, cycle)
    bench.expect(landing == cycle, f"no write of 0x{addr:03x} reaches cycle {cycle}")
    return bench.post_write(addr, data, at=start)


def delay_raise(bench, k, value):
    """DELAYk raise, returning the edge c at which it takes effect."""
    write = bench.write(DELAY(k), value)
    bench.run(2)
    bench.expect(bench.model.delay(k) == value and bench.status() & PAIRING,
                 f"DELAY{k} raise to {value} not taken")
    return write.request_cycle + 1


def scenario(bench):
    bench.power_on()
    channel = lane_channel(SEED, {ECHO_DELAY - CURSOR_DELAY: 1})
    targets = equalizer_targets(channel)
    bench.traffic(channel)

    # Cursor, C3 echo and fixed C2 taps, all adapting
    bench.write(MU, 2)
    bench.set_delays((10, 40, 80))
    cursor = bench.load_cursor(targets)
    bench.load_echo(ECHO_TILE, 0, ECHO_DELAY, targets[ECHO_DELAY])
    for tile, value in zip(cluster_tiles(2), C2_TAPS):
        bench.write(TAP(tile, 0), accumulator(value))
    enabled = cursor | (1 << ECHO_TILE) | 0x00F0
    bench.write(TILE_ENABLE, enabled)
    bench.write(ADAPT_ENABLE, enabled)
    stream_check(bench)
    bench.run(200)

    # DELAY1 raise by 10, paired with a DELAY2 depth drop 32 cycles later
    c1 = delay_raise(bench, 1, 20)

    # Raise of DELAY2 in the first cycle after the pairing: refused
    retry = write_in(bench, DELAY(2), 70, c1 + 33)
    bench.run_until(lambda: bench.line == c1 + 33, 80, "cycle after the pairing")
    bench.expect(not bench.status() & PAIRING and bench.model.depth(2) == 20,
                 "pairing still pending when DELAY2 is written")
    bench.wait(retry)
    bench.run(2)
    bench.expect(bench.status() & REFUSED and bench.model.delay(2) == 40,
                 f"DELAY2 raise in cycle {c1 + 33} taken, DELAY2 = {bench.model.delay(2)}")
    reads = [bench.post_read(STATUS), bench.post_read(DELAY(2))]
    bench.post_write(STATUS, REFUSED)

    # Same raise in the first cycle after the window: taken
    retry = write_in(bench, DELAY(2), 70, c1 + 65)
    bench.wait(*reads)
    bench.expect([read.rdata for read in reads] == [REFUSED, 40],
                 f"STATUS and DELAY2 read {[read.rdata for read in reads]} after the refusal")
    bench.wait(retry)
    bench.run(2)
    bench.expect(not bench.status() & REFUSED and bench.model.delay(2) == 70,
                 f"DELAY2 raise in cycle {c1 + 65} refused")
    bench.run(120)
    bench.read(DELAY(2), expect_data=70)
    bench.read(DEPTH(2), expect_data=50)
    bench.read(DEPTH(3), expect_data=10)
    bench.read(STATUS, expect_data=0)
    for tile in cluster_tiles(2) + [ECHO_TILE]:
        bench.read(TAP(tile, 0))

    # Raise of DELAY2 in the last cycle of the window: refused
    c3 = delay_raise(bench, 1, 25)
    late = write_in(bench, DELAY(2), 75, c3 + 63)
    bench.wait(late)
    bench.run(2)
    bench.expect(bench.status() & REFUSED and bench.model.delay(2) == 70,
                 f"DELAY2 raise in cycle {c3 + 63} taken")
    bench.read(STATUS, expect_data=REFUSED)
    bench.read(DELAY(2), expect_data=70)
    bench.read(DEPTH(2), expect_data=45)
    bench.write(STATUS, REFUSED)
    bench.run(60)
