# ============================================================================
# search_restart.py
# Echoes held in one residue class, and the search restart
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, DELAY, MU, OFFSET, RESTARTED, ROW, SEARCH_DWELL,
                     SEARCH_ENABLE, STATUS, TAP, TAP_CLEAR, TILE_ENABLE, accumulator,
                     cluster_tiles, equalizer_targets, lane_channel, muted_bit)

SEED = 81

END_DELAYS = (63, 126, 188)
END_DWELL  = 16
MUTE       = 256


def holder(bench, cluster, delay):
    for tile in cluster_tiles(cluster):
        for t in range(bench.T):
            if bench.tap_delay(tile, t) == delay and abs(bench.coefficient(tile, t)) >= 4:
                return tile
    return None


def moved_any(bench):
    return any(bench.model.slot(tile) != tile % 4 for tile in range(12))


def scenario(bench):
    T = bench.T
    bench.power_on()

    # Two echoes in C1's row and a third in C2's, in the residue class of the first
    base = {k: ROW * (19 - 4 * (3 - k) + bench.row_delay(k)) - 96 for k in (1, 2)}
    echoes = {
        (1, "start"): base[1] + T + 1,
        (1, "moved"): base[1] + 7 * T + 1,
        (2, "start"): base[2] + T + 1,
    }
    bench.expect(echoes[(1, "start")] % ROW == echoes[(2, "start")] % ROW, "residue classes differ")
    channel = lane_channel(SEED, {delay - CURSOR_DELAY: 1 for delay in echoes.values()})
    targets = equalizer_targets(channel)
    bench.traffic(channel)

    cursor = bench.load_cursor(targets)
    bench.write(MU, 3)
    bench.write(SEARCH_DWELL, 96)
    bench.write(TILE_ENABLE, 0xFF0 | cursor)
    bench.write(ADAPT_ENABLE, 0xFF0 | cursor)
    bench.write(SEARCH_ENABLE, 0b0110)

    def all_held():
        return all(holder(bench, key[0], delay) is not None for key, delay in echoes.items())

    bench.run_until(all_held, 2500, "all three echoes held")
    holders = {key: holder(bench, key[0], delay) for key, delay in echoes.items()}
    slots = {tile: bench.model.slot(tile) for tile in holders.values()}
    bench.expect(len(slots) == 3, f"echoes shared a group {holders}")
    for _ in range(300):
        bench.step()
        for tile, slot in slots.items():
            bench.expect(bench.model.slot(tile) == slot, f"tile {tile} left an echo")
    bench.expect(bench.model.delay(1) == 1 and bench.model.delay(2) == 2, "a holding cluster stepped")

    # Quiet search near the end of every range
    bench.write(SEARCH_ENABLE, 0)
    bench.write(ADAPT_ENABLE, 1 << 12)
    bench.write(TAP_CLEAR, 0x0FFF)
    bench.set_delays(END_DELAYS)

    # Moves go to the lowest-numbered expired tile, so the dwell is kept above
    # the twelve echo tiles. A shorter dwell lets C3 and C2 starve C1.
    bench.write(SEARCH_DWELL, END_DWELL)
    bench.write(TILE_ENABLE, 0xFFFF)
    bench.write(SEARCH_ENABLE, 0b1110)

    # C3 steps once to the end of its range, then the search restarts
    bench.run_until(lambda: bench.model.delay(3) == END_DELAYS[2] + 1, 600, "last C3 step")
    bench.expect(bench.model.delay(1) == END_DELAYS[0] and bench.model.delay(2) == END_DELAYS[1],
                 "C1 or C2 stepped past its range")
    bench.run_until(lambda: bench.status() & RESTARTED, 600, "search restart")
    bench.expect([bench.model.delay(k) for k in (1, 2, 3)] == [1, 2, 3], "delays after restart")
    bench.expect(all(bench.model.slot(tile) == tile % 4 for tile in range(12)), "slots after restart")
    bench.expect(all(bench.model.offset(tile) == bench.model.slot_offset(tile, tile % 4)
                     for tile in range(12)), "offsets after restart")
    bench.expect(all(bench.model.tap(tile, t) == 0 for tile in range(12) for t in range(T)),
                 "taps after restart")
    muted = muted_bit(1) | muted_bit(2) | muted_bit(3)
    bench.expect(bench.status() & muted == muted, "echo clusters not muted by the restart")

    # Muted tiles hold their dwell at zero, so the first move comes a full
    # dwell after the mute ends
    restarted = bench.line
    trial = bench.fork()
    moved = trial.run_until(lambda: moved_any(trial), MUTE + 200, "move after the restart")
    bench.expect(moved == restarted + MUTE + END_DWELL + 1,
                 f"first move {moved - restarted} lines after the restart")

    # No move and no visited slot while the mute lasts
    def still(bench):
        if bench.status() & muted:
            visited = [bench.model.visited[k] for k in (1, 2, 3)]
            bench.expect(not moved_any(bench) and not any(visited),
                         f"search acted in the mute: visited {visited}")

    bench.watch(still)
    reads = [bench.post_read(OFFSET(tile)) for tile in range(12)]
    bench.run_until(lambda: not bench.status() & muted, MUTE, "end of the mute")
    bench.unwatch(still)
    bench.wait(*reads)
    for tile, read in enumerate(reads):
        bench.expect(read.rdata == bench.model.slot_offset(tile, tile % 4),
                     f"OFFSET{tile} read 0x{read.rdata:x} in the mute")

    # Search stopped in the cycle in which the first tiles expire. The search
    # sees a new SEARCH_ENABLE from the cycle in which a core-side write of
    # the same handshake would be acted on.
    latest = None
    for start in range(bench.line, moved):
        trial = bench.fork()
        trial.wait(trial.post_write(SEARCH_ENABLE, 0, at=start))
        trial.run(4)
        if moved_any(trial):
            break
        latest = start
    bench.expect(latest is not None, "no stop ahead of the first move")
    stop = bench.write(SEARCH_ENABLE, 0, at=latest)
    bench.expect(stop.request_cycle == moved - 2, "stop is not in the cycle of the first expiry")
    bench.run(4)
    bench.expect(not moved_any(bench), "an echo tile moved before its dwell")
    for tile in range(12):
        bench.read(OFFSET(tile), expect_data=bench.model.slot_offset(tile, tile % 4))

    # Software sees and clears the restart
    status = bench.read(STATUS)
    bench.expect(status & RESTARTED, f"STATUS 0x{status:x} without RESTARTED")
    bench.write(STATUS, RESTARTED)
    bench.expect(not bench.read(STATUS) & RESTARTED, "RESTARTED not cleared")
    bench.run(20)

    # C3 alone, with an OFFSET0 write landing a few cycles before tile 0 expires
    home = bench.model.slot_offset(0, 0)
    bench.write(SEARCH_ENABLE, 1 << 3)
    trial = bench.fork()
    expiry = trial.run_until(lambda: trial.model.slot(0) != 0, 100, "tile 0 move") - 2
    start, landing = bench.write_start(OFFSET(0), home, expiry - 8)
    bench.expect(landing <= expiry - 4, "OFFSET0 write lands too late")

    # Tiles 1 to 3 move on time, and tile 0 takes the slot that tile 1 left a
    # full dwell after the write. Its counter clears at the next edge, and a
    # move shows two lines after the cycle that makes it.
    write = bench.post_write(OFFSET(0), home, at=start)
    moved = bench.run_until(lambda: bench.model.slot(0) != 0, 100, "tile 0 move")
    bench.expect(moved == landing + 1 + END_DWELL + 2,
                 f"tile 0 moved {moved - landing} lines after the write")
    bench.expect([bench.model.slot(tile) for tile in range(4)] == [1, 4, 5, 6], "C3 slots")
    bench.wait(write)
    bench.write(SEARCH_ENABLE, 0)
    for tile in range(4):
        bench.read(OFFSET(tile), expect_data=bench.model.slot_offset(tile, bench.model.slot(tile)))

    # Tile 0 in the sum at its new delay
    bench.write(TAP(0, 0), accumulator(-5))
    bench.run(60)

    # Every tile strong with every cluster searched: no tile may move, so each
    # tile's own strength register is seen to hold it
    bench.write(ADAPT_ENABLE, 0)
    for tile in range(16):
        bench.write(TAP(tile, 0), accumulator(6 if tile % 2 else -6))
    held = {tile: bench.model.slot(tile) for tile in range(16)}
    bench.write(SEARCH_ENABLE, 0b1111)
    for _ in range(4 * END_DWELL):
        bench.step()
        for tile, slot in held.items():
            bench.expect(bench.model.slot(tile) == slot, f"strong tile {tile} moved")
    bench.write(SEARCH_ENABLE, 0)
    for tile in range(16):
        bench.read(OFFSET(tile), expect_data=bench.model.offset(tile))
    bench.run(20)

    # At the depths that the restart left, C1 and C2 refuse their steps
    # until C3 steps, and then C2 and C1 follow
    bench.write(TAP_CLEAR, 0x0FFF)
    bench.write(SEARCH_ENABLE, 0b1110)
    bench.run_until(lambda: bench.model.delay(1) == 2, 800, "C1 step after the restart")
    bench.write(SEARCH_ENABLE, 0)
    bench.expect(bench.model.delay(2) > 2 and bench.model.delay(3) > 3, "C1 stepped first")
    for k in (1, 2, 3):
        bench.read(DELAY(k), expect_data=bench.model.delay(k))
    bench.run(20)
