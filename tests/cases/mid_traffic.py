# ============================================================================
# mid_traffic.py
# Enable, adaptation, offset and level changes under traffic
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, CURSOR_TILE, LEVEL, MU, OFFSET, SOFT_SHIFT,
                     TAP, TAP_CLEAR, TILE_ENABLE, accumulator, cluster_tiles, equalizer_targets,
                     lane_channel)

SEED = 101

ECHO_LAG = 176
TILE = 9


def taps_of(bench, tile):
    return [bench.model.tap(tile, t) for t in range(bench.T)]


def frozen(bench, tile, lines):
    before = taps_of(bench, tile)
    for _ in range(lines):
        bench.step()
        bench.expect(taps_of(bench, tile) == before, f"tile {tile} adapted while it must hold")


def scenario(bench):
    T = bench.T
    bench.power_on()
    channel = lane_channel(SEED, {ECHO_LAG: 2})
    targets = equalizer_targets(channel)
    echo = CURSOR_DELAY + ECHO_LAG
    bench.traffic(channel)

    # Tap moved_tap starts one symbol late, and the offset step below puts it on the echo
    moved_tap = min(1, T - 1)
    cursor = bench.load_cursor(targets)
    bench.load_taps(TILE, bench.offset_for(TILE, moved_tap, echo) - 1, {0: targets[echo]})
    enabled = 0x0F00 | cursor
    bench.write(TILE_ENABLE, enabled)
    bench.write(ADAPT_ENABLE, enabled)
    bench.run(200)

    # Tile disabled and enabled again
    bench.write(TILE_ENABLE, enabled & ~(1 << TILE))
    bench.run(4)
    frozen(bench, TILE, 40)
    bench.write(TILE_ENABLE, enabled)
    bench.run(100)

    # Adaptation off and on again
    bench.write(ADAPT_ENABLE, enabled & ~(1 << TILE))
    bench.run(4)
    frozen(bench, TILE, 40)
    bench.write(ADAPT_ENABLE, enabled)
    bench.run(100)

    # Offset moved by one, so the echo falls on the moved tap after a flush
    offset = bench.model.offset(TILE)
    write = bench.post_write(OFFSET(TILE), offset + 1)
    bench.run_until(lambda: bench.model.offset(TILE) != offset, 60, "offset change")
    bench.step()
    frozen(bench, TILE, (20 - TILE) + 3)
    bench.wait(write)
    bench.write(OFFSET(TILE), offset + 1)
    bench.run(500)
    moved = bench.coefficient(TILE, moved_tap)
    bench.expect(bench.tap_delay(TILE, moved_tap) == echo and moved * targets[echo] > 0
                 and abs(moved) >= 4, f"echo not taken up by tap {moved_tap} ({moved})")

    # A stale tile enabled in mid-traffic
    stale = min(tile for tile in cluster_tiles(0) if not enabled >> tile & 1)
    bench.write(TAP(10, 0), accumulator(20))
    bench.write(TILE_ENABLE, enabled | 1 << stale)
    bench.write(ADAPT_ENABLE, enabled | 1 << stale)
    bench.run(60)

    # Step, level and soft value scaling
    bench.write(MU, 2)
    bench.write(LEVEL, 200)
    bench.run(150)
    bench.write(SOFT_SHIFT, 3)
    bench.run(60)

    # Tap write and clear while adapting
    value = accumulator(30)
    write = bench.post_write(TAP(CURSOR_TILE, bench.cursor_tap), value)
    bench.run_until(lambda: bench.model.tap(CURSOR_TILE, bench.cursor_tap) & 0xFFFF == value,
                    40, "tap write over an update")
    bench.wait(write)
    clear = bench.post_write(TAP_CLEAR, 1 << TILE)
    bench.run_until(lambda: not any(taps_of(bench, TILE)), 40, "tap clear over an update")
    bench.wait(clear)
    bench.run(120)

    # Everything off and on in one write
    bench.write(ADAPT_ENABLE, 0)
    bench.write(TILE_ENABLE, 0)
    bench.run(30)
    bench.write(TILE_ENABLE, 0xFFFF)
    bench.write(ADAPT_ENABLE, 0xFFFF)
    bench.run(80)
