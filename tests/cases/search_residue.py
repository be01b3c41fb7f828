# ============================================================================
# search_residue.py
# Search finds an echo that no start slot covers
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, MU, ROW, SEARCH_DWELL, SEARCH_ENABLE,
                     TILE_ENABLE, cluster_tiles, equalizer_targets, lane_channel)

SEED = 71


def scenario(bench):
    T = bench.T
    bench.power_on()

    # Echo in C1's first row, at a residue above the four start slots
    residue = 5 * T + T - 1
    base = ROW * (19 - 8 + bench.row_delay(1)) - 96
    echo = base + residue
    channel = lane_channel(SEED, {echo - CURSOR_DELAY: 1})
    targets = equalizer_targets(channel)
    bench.traffic(channel)
    tiles = cluster_tiles(1)
    start = {tile: bench.model.slot(tile) for tile in tiles}
    bench.expect(all(slot * T + T <= residue for slot in start.values()),
                 "a start slot already covers the echo")

    bench.load_cursor(targets)
    bench.write(MU, 3)
    bench.write(SEARCH_DWELL, 96)
    bench.write(TILE_ENABLE, 0xF00 | 1 << 12)
    bench.write(ADAPT_ENABLE, 0xF00 | 1 << 12)
    bench.write(SEARCH_ENABLE, 1 << 1)

    # Search until one group holds the echo
    def holder():
        for tile in tiles:
            if bench.model.slot(tile) == residue // T and bench.strongest(tile) >= 4:
                return tile
        return None

    bench.run_until(lambda: holder() is not None, 1200, "echo found")
    found = holder()
    strongest = max(range(T), key=lambda t: abs(bench.coefficient(found, t)))
    bench.expect(bench.tap_delay(found, strongest) == echo,
                 f"tile {found} strongest tap at {bench.tap_delay(found, strongest)}, echo at {echo}")

    # The strong group stays while the others go on moving
    moves = {tile: 0 for tile in tiles}
    slots = {tile: bench.model.slot(tile) for tile in tiles}
    for _ in range(400):
        bench.step()
        for tile in tiles:
            if bench.model.slot(tile) != slots[tile]:
                moves[tile] += 1
                slots[tile] = bench.model.slot(tile)
    bench.expect(moves[found] == 0, f"tile {found} moved off the echo")
    bench.expect(sum(moves.values()) >= 4, f"weak groups idle {moves}")
    bench.expect(bench.model.delay(1) == 1, "C1 stepped while holding an echo")

    bench.write(SEARCH_ENABLE, 0)
    bench.run(20)
