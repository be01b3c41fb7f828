# ============================================================================
# valid_gap.py
# Sample valid low for 200 cycles with adaptation on
# ============================================================================

import numpy as np

from harness import (ADAPT_ENABLE, CURSOR_DELAY, CURSOR_TILE, TILE_ENABLE, cluster_tiles,
                     equalizer_targets, lane_channel)

SEED = 111

ECHO_LAG = 180
ECHO_TILE = 9
GAP = 200


def watched(bench):
    tiles = [ECHO_TILE] + cluster_tiles(0)
    return [bench.model.tap(tile, t) for tile in tiles for t in range(bench.T)]


def scenario(bench):
    bench.power_on()
    channel = lane_channel(SEED, {ECHO_LAG: 2})
    targets = equalizer_targets(channel)
    echo = CURSOR_DELAY + ECHO_LAG
    bench.traffic(channel)

    bench.load_cursor(targets)
    bench.load_echo(ECHO_TILE, 0, echo, targets[echo])
    bench.write(TILE_ENABLE, 0xFFFF)
    bench.write(ADAPT_ENABLE, 0xFFFF)
    bench.run(300)
    strong = bench.coefficient(ECHO_TILE, 0)
    bench.expect(abs(strong) >= 8, f"echo tap weak before the gap ({strong})")

    # No update while the decision rows are invalid
    bench.valid = 0
    bench.run(16)
    held = watched(bench)
    for _ in range(GAP - 16):
        bench.step()
        bench.expect(watched(bench) == held, "tap moved while every row was invalid")
    bench.valid = 1
    for _ in range(8):
        bench.step()
        bench.expect(watched(bench) == held, "tap moved while every row was invalid")
    bench.run(300)
    now = bench.coefficient(ECHO_TILE, 0)
    bench.expect(abs(now - strong) <= 3, f"echo tap ran from {strong} to {now}")

    # Rows valid at random
    pattern = np.random.default_rng(SEED).integers(0, 2, 400)
    first = bench.line
    bench.valid_pattern = lambda line: int(pattern[(line - first) % len(pattern)])
    bench.run(400)
    bench.valid_pattern = None
    bench.run(100)
    now = bench.coefficient(ECHO_TILE, 0)
    bench.expect(abs(now - strong) <= 3, f"echo tap ran from {strong} to {now}")
    cursor = bench.coefficient(CURSOR_TILE, bench.cursor_tap)
    bench.expect(abs(cursor - targets[CURSOR_DELAY]) <= 8, f"cursor tap ran to {cursor}")
