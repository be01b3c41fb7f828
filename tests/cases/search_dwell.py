# ============================================================================
# search_dwell.py
# Search moves at the minimum dwell and below it
# ============================================================================

from harness import OFFSET, SEARCH_DWELL, SEARCH_ENABLE, lane_channel, muted_bit

SEED = 131

ALL_CLUSTERS = 0b1111
CLEAN_ROUNDS = 5
FAIR_LINES   = 900

# At the reset delays C1 and C2 refuse their steps, and with C3 left out no
# restart can come, so only moves clear the dwell counters.
NO_STEP       = 0b0111
NO_STEP_TILES = range(4, 16)
ROUNDS        = 30


class MoveLog:
    """Moves, expired tiles, and steps or restarts of the model, by cycle."""

    def __init__(self, bench):
        self.slots = [bench.model.slot(tile) for tile in range(16)]
        self.delays = [bench.model.delay(k) for k in (1, 2, 3)]
        self.moves = {}
        self.expired = {}
        self.other = set()

    def __call__(self, bench):
        cycle = bench.line - 1
        slots = [bench.model.slot(tile) for tile in range(16)]
        delays = [bench.model.delay(k) for k in (1, 2, 3)]

        # A restart also returns slots, so a change of delay marks the cycle
        if delays != self.delays:
            self.other.add(cycle - 1)
        else:
            moved = [tile for tile in range(16) if slots[tile] != self.slots[tile]]
            if moved:
                self.moves[cycle - 1] = moved

        self.slots = slots
        self.delays = delays
        self.expired[cycle] = bench.model.expired()

    def cycles(self, tile, first, last):
        return [cycle for cycle in sorted(self.moves)
                if first <= cycle < last and tile in self.moves[cycle]]


def read_offsets(bench, tiles):
    """Posts reads back to back, so that the search runs on while they are answered."""
    return [bench.post_read(OFFSET(tile)) for tile in tiles]


def longest_clean_wait(log, first, last):
    """Longest wait from expiry to move that no step or restart interrupted."""
    longest = 0
    waiting = {}
    for cycle in range(first, last):
        expired = log.expired[cycle]
        waiting = {tile: since for tile, since in waiting.items() if tile in expired}
        for tile in expired:
            waiting.setdefault(tile, cycle)
        for tile in log.moves.get(cycle, []):
            since = waiting.pop(tile)
            if log.other.isdisjoint(range(since, cycle + 1)):
                longest = max(longest, cycle - since)
    return longest


def scenario(bench):
    bench.power_on()
    bench.traffic(lane_channel(SEED))

    # Every cluster searched at its minimum dwell
    minimum = bench.model.search_dwell_minimum(ALL_CLUSTERS)
    bench.expect(minimum == 15, f"minimum dwell {minimum} for four clusters")
    bench.write(SEARCH_DWELL, minimum)
    log = MoveLog(bench)
    bench.watch(log)
    enable = bench.write(SEARCH_ENABLE, ALL_CLUSTERS)
    first = enable.request_cycle + minimum

    # Every tile expires at once, and the moves go round all sixteen in tile
    # order until C3 has visited every slot and steps
    clean = first + CLEAN_ROUNDS * (minimum + 1)
    reads = read_offsets(bench, [15, 14, 11, 7, 3, 0, 15, 12, 8])
    bench.run(clean + 2 - bench.line)
    bench.wait(*reads)
    for tile in range(16):
        moves = log.cycles(tile, enable.request_cycle, clean)
        bench.expect(moves == list(range(first + tile, clean, minimum + 1)),
                     f"tile {tile} moved in cycles {moves}")

    # Steps among the moves
    end = bench.line + FAIR_LINES
    while bench.line < end:
        bench.wait(*read_offsets(bench, [15, 13, 10, 6, 1]))
    longest = longest_clean_wait(log, first, bench.line - 2)
    bench.expect(longest <= minimum, f"an expired tile waited {longest} cycles")
    bench.expect(log.other, "no step among the moves")
    for tile in range(16):
        moves = log.cycles(tile, clean, end)
        bench.expect(len(moves) >= FAIR_LINES // 32, f"tile {tile} moved {len(moves)} times")

    # C1, C2 and C0 searched at their minimum. Lowering the delays mutes C1
    # to C3, and muted tiles neither dwell nor expire, so the search starts
    # only once the mute is over.
    bench.write(SEARCH_ENABLE, 0)
    bench.set_delays((1, 2, 3))
    muted = muted_bit(1) | muted_bit(2) | muted_bit(3)
    bench.run_until(lambda: not bench.status() & muted, 300, "end of the mute")
    minimum = bench.model.search_dwell_minimum(NO_STEP)
    bench.write(SEARCH_DWELL, minimum)
    enable = bench.write(SEARCH_ENABLE, NO_STEP)
    first = enable.request_cycle + minimum
    last = first + ROUNDS * (minimum + 1)
    while bench.line < last + 2:
        bench.wait(*read_offsets(bench, [15, 4, 11, 14]))
    for tile in NO_STEP_TILES:
        moves = log.cycles(tile, enable.request_cycle, last)
        bench.expect(moves == list(range(first + tile - 4, last, minimum + 1)),
                     f"tile {tile} moved in cycles {moves}")

    # One below it, tiles 4 to 14 take every move and tile 15 waits
    below = bench.write(SEARCH_DWELL, minimum - 1)
    settled = below.request_cycle + 2 * minimum
    last = settled + ROUNDS * minimum
    while bench.line < last + 2:
        bench.wait(*read_offsets(bench, [15, 14, 4]))
    bench.expect(not log.cycles(15, settled, last), "tile 15 moved below the minimum")
    bench.expect(all(15 in log.expired[cycle] for cycle in range(settled, last)),
                 "tile 15 not expired while it waits")
    for tile in range(4, 15):
        moves = log.cycles(tile, settled, last)
        gaps = {later - earlier for earlier, later in zip(moves, moves[1:])}
        bench.expect(gaps == {minimum}, f"tile {tile} moved at intervals {sorted(gaps)}")

    bench.write(SEARCH_ENABLE, 0)
    bench.unwatch(log)
    for tile in range(16):
        bench.read(OFFSET(tile), expect_data=bench.model.offset(tile))
