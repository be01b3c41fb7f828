# ============================================================================
# contiguous.py
# C3 groups side by side, adapting from zero
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, MU, OFFSET, ROW, TILE_ENABLE, cluster_tiles,
                     equalizer_targets, lane_channel)

SEED = 91

FIRST_OFFSET = 90


def scenario(bench):
    T = bench.T
    bench.power_on()

    # Span of 4T taps whose first group needs the oldest window row
    delta = bench.row_delay(3)
    start = ROW * (19 + delta) - 4 * T + 1 - FIRST_OFFSET
    groups = {tile: start + T * (3 - tile % 4) for tile in cluster_tiles(3)}
    offsets = {tile: bench.offset_for(tile, 0, delay) for tile, delay in groups.items()}
    bench.expect(offsets[0] == FIRST_OFFSET and offsets[0] > 73 - T,
                 "span start reachable without the fifth window row")

    # One echo under the middle of every group, alternating in sign
    echoes = {delay + T // 2 - CURSOR_DELAY: (-1) ** index
              for index, delay in enumerate(groups.values())}
    channel = lane_channel(SEED, echoes, pre=0, post=0)
    targets = equalizer_targets(channel)
    bench.traffic(channel)

    cursor = bench.load_cursor(targets)
    for tile, offset in offsets.items():
        bench.write(OFFSET(tile), offset)
    bench.write(MU, 3)
    bench.write(TILE_ENABLE, 0x000F | cursor)
    bench.write(ADAPT_ENABLE, 0x000F | cursor)
    bench.run(900)

    for tile, delay in groups.items():
        echo = delay + T // 2
        value = bench.coefficient(tile, T // 2)
        bench.expect(bench.tap_delay(tile, T // 2) == echo, f"tile {tile} misplaced")
        bench.expect(value * targets[echo] > 0 and abs(value) >= 4,
                     f"tile {tile} echo tap at {value}, target {targets[echo]}")
