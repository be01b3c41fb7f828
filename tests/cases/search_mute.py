# ============================================================================
# search_mute.py
# Search held still while its clusters are muted
# ============================================================================

from harness import (ADAPT_ENABLE, DELAY, LEVEL, MU, OFFSET, PAIRING, RESTARTED, ROW,
                     SEARCH_DWELL, SEARCH_ENABLE, SEARCH_THRESHOLD, SOFT_SHIFT, STATUS, TAP,
                     TAP_CLEAR, TILE_ENABLE, Channel, accumulator, cluster_tiles, muted_bit)

SEED = 89

RESIDUE   = 13
DWELL     = 26
THRESHOLD = 3
MUTE      = 256


def delays(bench):
    return [bench.model.delay(k) for k in (1, 2, 3)]


def slots(bench, tiles):
    return [bench.model.slot(tile) for tile in tiles]


def echo_holder(bench, echo):
    if bench.model.delay(1) != 1:
        return None
    for tile in cluster_tiles(1):
        for t in range(bench.T):
            if (bench.tap_delay(tile, t) == echo
                    and abs(bench.coefficient(tile, t)) >= THRESHOLD):
                return tile
    return None


def scenario(bench):
    T = bench.T
    bench.power_on()

    # Echo at a residue of C1's first row that no start slot covers
    echo = ROW * (19 - 8 + bench.row_delay(1)) - 96 + RESIDUE
    bench.expect(RESIDUE >= 4 * T, "a start slot already covers the echo")
    bench.traffic(Channel(SEED, 8, {echo - 2: 2}))

    # Cursor alone in tile 15, every echo tile searched and adapting
    bench.write(OFFSET(15), 97 - T - 2)
    bench.write(TAP(15, 0), accumulator(24))
    bench.write(LEVEL, 192)
    bench.write(SOFT_SHIFT, 3)
    bench.write(MU, 4)
    bench.write(SEARCH_THRESHOLD, THRESHOLD)
    bench.write(SEARCH_DWELL, DWELL)
    bench.write(TILE_ENABLE, 0x8FFF)
    bench.write(ADAPT_ENABLE, 0x0FFF)
    bench.write(SEARCH_ENABLE, 0xE)
    bench.run_until(lambda: echo_holder(bench, echo) is not None, 3000, "echo found from reset")

    # Search at rest, echo taps cleared
    bench.write(SEARCH_ENABLE, 0)
    bench.write(TAP_CLEAR, 0x0FFF)

    # A C1 or C2 step refuses software raises of the delay behind it for 64
    # cycles, so set_delays waits that long.
    bench.run(64)

    # Every echo step refused, so an empty sweep restarts the search
    bench.set_delays((63, 126, 189))
    bench.write(SEARCH_ENABLE, 0xE)
    restarted = bench.run_until(lambda: bench.status() & RESTARTED, 1500, "restart")
    bench.expect(delays(bench) == [1, 2, 3], f"restart to delays {delays(bench)}")

    # Nothing moves or steps while C1 to C3 are muted
    echo_tiles = list(range(12))
    home = [tile % 4 for tile in echo_tiles]

    def still(bench):
        if bench.status() & muted_bit(1):
            bench.expect(delays(bench) == [1, 2, 3] and slots(bench, echo_tiles) == home,
                         f"search acted in the mute: delays {delays(bench)}, "
                         f"slots {slots(bench, echo_tiles)}")

    watcher = bench.watch(still)
    bench.run(2 * DWELL)
    muted = muted_bit(1) | muted_bit(2) | muted_bit(3)
    bench.read(STATUS, expect_data=RESTARTED | muted)
    for tile in (0, 4, 8, 9, 10, 11):
        bench.read(OFFSET(tile), expect_data=bench.model.slot_offset(tile, tile % 4))
    for k in (1, 2, 3):
        bench.read(DELAY(k), expect_data=k)
    bench.run_until(lambda: not bench.status() & muted, MUTE, "end of the mute")
    bench.unwatch(watcher)
    bench.expect(bench.line - restarted >= MUTE - 2, "mute ended early")
    bench.write(STATUS, RESTARTED)

    # The minimum delays are searched again and C1 finds the echo
    bench.run_until(lambda: echo_holder(bench, echo) is not None, 1500,
                    "echo found after the restart")
    holder = echo_holder(bench, echo)
    bench.read(DELAY(1), expect_data=1)
    bench.read(OFFSET(holder), expect_data=bench.model.offset(holder))
    bench.read(TAP(holder, 0))

    # C1 and C3 searched, C3 muted alone by a DELAY3 decrease just after a step
    bench.write(SEARCH_ENABLE, 0xA)
    trial = bench.fork()
    before = trial.model.delay(3)
    trial.run_until(lambda: trial.model.delay(3) != before, 800, "C3 step")
    bench.run(trial.line - bench.line)
    bench.expect(not bench.status() & PAIRING, "pairing pending after a C3 step")
    lowered = bench.model.delay(3) - 1
    bench.write(DELAY(3), lowered)
    bench.run(2)
    bench.expect(bench.status() & muted == muted_bit(3), "DELAY3 decrease did not mute C3 alone")

    c1_tiles = [tile for tile in cluster_tiles(1) if tile != holder]
    c1_before = slots(bench, c1_tiles)
    c3_before = slots(bench, cluster_tiles(3))
    bench.run(3 * DWELL)
    bench.expect(slots(bench, c1_tiles) != c1_before, "C1 stopped while C3 was muted")
    bench.expect(slots(bench, cluster_tiles(3)) == c3_before and bench.model.delay(3) == lowered,
                 f"muted C3 moved to slots {slots(bench, cluster_tiles(3))}")
    for tile in cluster_tiles(3):
        bench.read(OFFSET(tile), expect_data=bench.model.offset(tile))
    bench.read(DELAY(3), expect_data=lowered)
    bench.write(SEARCH_ENABLE, 0)
