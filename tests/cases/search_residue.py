# ============================================================================
# search_residue.py
# Search of residues, held steps and C0 slot moves
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, DELAY, MU, OFFSET, PAIRING, ROW, SEARCH_DWELL,
                     SEARCH_ENABLE, SEARCH_THRESHOLD, STATUS, TAP, TAP_CLEAR, TILE_ENABLE,
                     accumulator, cluster_tiles, equalizer_targets, lane_channel)

SEED = 71

WRITTEN_TILE = 9
STRONG       = accumulator(16)
WEAK         = accumulator(3)
STEP_DWELL   = 16


def tile_bits(tiles):
    return sum(1 << tile for tile in tiles)


def c1_slots(bench):
    return [bench.model.slot(tile) for tile in cluster_tiles(1)]


def c1_step(trial):
    return trial.run_until(lambda: trial.model.delay(1) == 2, 800, "C1 step")


def c1_even_move(trial):
    """First line at which a C1 slot changes, two lines after an even cycle."""
    while True:
        slots = c1_slots(trial)
        moved = trial.run_until(lambda: c1_slots(trial) != slots, 200, "C1 move")
        if moved % 2 == 0:
            return moved


def free_slot(bench, tile, slot):
    """Next slot after the given one that no other tile of the cluster holds."""
    held = {bench.model.slot(other) for other in cluster_tiles(3 - tile // 4) if other != tile}
    count = 24 // bench.T
    ahead = [(slot + step) % count for step in range(1, count)]
    return next(candidate for candidate in ahead if candidate not in held)


def c3_paired_step(bench, delay3):
    """Line at which C3 steps once a DELAY2 raise, timed ahead of its step, has paired."""
    bench.set_delays((bench.model.delay(1), bench.model.delay(2), delay3))
    bench.write(SEARCH_ENABLE, 1 << 3)
    trial = bench.fork()
    alone = trial.run_until(lambda: trial.model.delay(3) != delay3, 600, "C3 step")

    raised = bench.model.delay(2) + 1
    start, _ = bench.write_start(DELAY(2), raised, alone - 40)
    bench.wait(bench.post_write(DELAY(2), raised, at=start))
    bench.expect(bench.status() & PAIRING, "no pairing after the DELAY2 raise")
    trial = bench.fork()
    stepped = trial.run_until(lambda: trial.model.delay(3) != delay3, 200,
                              "C3 step after the pairing")
    bench.expect(stepped > alone, "C3 stepped inside the pairing")
    return stepped


def c0_moves(bench, weak, strong, moves):
    """Lets the weak C0 tiles make the given moves, with the other tiles held strong."""
    for tile in strong:
        bench.write(TAP(tile, 0), STRONG)
    bench.write(TAP_CLEAR, tile_bits(weak))
    slots = {tile: bench.model.slot(tile) for tile in cluster_tiles(0)}
    others = {tile: slot for tile, slot in slots.items() if tile not in weak}
    bench.write(SEARCH_ENABLE, 1 << 0)
    for tile, slot in moves:
        bench.run_until(lambda: bench.model.slot(tile) != slots[tile], 120, f"move of tile {tile}")
        bench.expect(bench.model.slot(tile) == slot,
                     f"tile {tile} moved to slot {bench.model.slot(tile)}, expected {slot}")
        slots[tile] = slot
    bench.write(SEARCH_ENABLE, 0)
    bench.expect(all(bench.model.slot(tile) == slot for tile, slot in others.items()),
                 "a strong C0 tile moved")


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

    cursor = bench.load_cursor(targets)
    bench.write(MU, 3)
    bench.write(SEARCH_DWELL, 96)

    # The groups beside the echo pick up small taps from the pre- and
    # post-cursor taps. The threshold is kept above them, so that they move on.
    bench.write(SEARCH_THRESHOLD, 6)
    bench.write(TILE_ENABLE, 0xF00 | cursor)
    bench.write(ADAPT_ENABLE, 0xF00 | cursor)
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

    # C1 searched with no echo and room to step
    bench.write(ADAPT_ENABLE, 1 << 12)
    bench.write(TAP_CLEAR, tile_bits(tiles))
    bench.set_delays((1, 4, 6))

    bench.write(SEARCH_DWELL, STEP_DWELL)
    bench.write(SEARCH_ENABLE, 1 << 1)
    stepped = c1_step(bench.fork())

    # A software write reaches the core only in even cycles, so C1 must be
    # ready to step in one. Otherwise a STATUS write holds off one C1 move by
    # a cycle, which shifts the rest of the sweep. A slot or delay change
    # shows two lines after the cycle that makes it.
    if stepped % 2:
        move = c1_even_move(bench.fork()) - 2
        start, landing = bench.write_start(STATUS, 0, move)
        bench.expect(landing == move, "no write reaches the move cycle")
        bench.wait(bench.post_write(STATUS, 0, at=start))
        stepped = c1_step(bench.fork())
        bench.expect(stepped % 2 == 0, "C1 is never ready to step in an even cycle")
    ready = stepped - 2

    # Tap write in the ready cycle. It is performed first, and the written
    # tile does not count as weak until its strength register shows the
    # write, so C1 does not step and the tap is kept.
    start, landing = bench.write_start(TAP(WRITTEN_TILE, 0), STRONG, ready)
    bench.expect(landing == ready, "no write reaches the ready cycle")
    write = bench.post_write(TAP(WRITTEN_TILE, 0), STRONG, at=start)
    bench.wait(write)
    bench.expect(write.request_cycle == ready, "write missed the ready cycle")
    bench.run(max(0, stepped + STEP_DWELL - bench.line))
    bench.expect(bench.model.delay(1) == 1, "C1 stepped with a strong written tile")
    bench.expect(bench.model.tap(WRITTEN_TILE, 0) == STRONG, "written tap cleared by the step")
    bench.read(TAP(WRITTEN_TILE, 0), expect_data=STRONG)
    bench.read(DELAY(1), expect_data=1)

    # A tap below the threshold frees the step once the strength register
    # shows it, six cycles after the write, and the step's clear removes it
    write = bench.post_write(TAP(WRITTEN_TILE, 0), WEAK)
    stepped = bench.run_until(lambda: bench.model.delay(1) == 2, 80, "C1 step after a weak write")
    bench.wait(write)
    bench.expect(stepped == write.request_cycle + 6 + 2,
                 f"C1 stepped {stepped - write.request_cycle} lines after the weak write")
    bench.write(SEARCH_ENABLE, 0)
    bench.expect(bench.model.tap(WRITTEN_TILE, 0) == 0, "written tap survived the step")
    bench.read(TAP(WRITTEN_TILE, 0), expect_data=0)
    bench.read(DELAY(1), expect_data=2)
    bench.run(40)

    # Cursor moved to tile 15, and the rest of C0 weak and out of the sum
    cluster = cluster_tiles(0)
    bench.expect([bench.model.slot(tile) for tile in cluster] == [0, 1, 2, 3], "C0 slots moved")
    bench.write(TAP_CLEAR, tile_bits(cluster))
    cursor_tap = min(1, T - 1)
    offset = bench.offset_for(15, cursor_tap, CURSOR_DELAY)
    bench.load_taps(15, offset, {t: targets[bench.tap_delay(15, t, offset)] for t in range(T)
                                 if bench.tap_delay(15, t, offset) in targets})
    bench.write(TILE_ENABLE, 1 << 15)
    bench.write(ADAPT_ENABLE, 1 << 15)
    bench.write(SEARCH_DWELL, 32)

    # Slots 3, 4 and 5 held by tiles 15, 13 and 12, so tile 14 skips three
    c0_moves(bench, [13], [12, 14], [(13, 4)])
    c0_moves(bench, [12], [13], [(12, 1), (12, 5)])
    bench.expect([bench.model.slot(tile) for tile in (15, 13, 12)] == [3, 4, 5],
                 "slots after tile 14 not held")
    c0_moves(bench, [14], [12], [(14, 6)])
    for tile in (12, 13, 14):
        bench.read(OFFSET(tile), expect_data=bench.model.slot_offset(tile, bench.model.slot(tile)))
    bench.read(OFFSET(15), expect_data=offset)

    # Tile 14 in the sum at its new delay
    bench.write(TAP(14, 0), accumulator(-6))
    bench.write(TILE_ENABLE, 3 << 14)
    bench.run(60)

    # A tap written in cycle n is seen strong at edge n + 6. Below a dwell of
    # 5 the weak tile expires first, and its move clears the written tap.
    bench.write(TAP_CLEAR, tile_bits([12]))
    for dwell, kept in ((4, False), (5, True)):
        bench.write(SEARCH_DWELL, dwell)
        bench.write(SEARCH_ENABLE, 1 << 0)
        bench.run(3 * dwell)
        bench.write(TAP(12, 0), STRONG)
        bench.run(20)
        bench.write(SEARCH_ENABLE, 0)
        written = STRONG if kept else 0
        bench.expect(bench.model.tap(12, 0) == written,
                     f"tile 12 holds {bench.model.tap(12, 0)} at a dwell of {dwell}")
        bench.read(TAP(12, 0), expect_data=written)
        bench.read(OFFSET(12), expect_data=bench.model.offset(12))

    # Tile 15 moved twice. Each move starts from the slot of the one before.
    bench.write(ADAPT_ENABLE, 0)
    bench.write(SEARCH_DWELL, 16)
    first = free_slot(bench, 15, bench.model.slot(15))
    c0_moves(bench, [15], [12, 13, 14], [(15, first), (15, free_slot(bench, 15, first))])
    bench.read(OFFSET(15), expect_data=bench.model.slot_offset(15, bench.model.slot(15)))

    # C3 held ready by a pairing, with DELAY3 chosen so that it steps two
    # lines after an even cycle, the only cycles in which a write can land
    bench.write(SEARCH_DWELL, 20)
    for delay3 in (63, 62):
        stepped = c3_paired_step(bench.fork(), delay3)
        if stepped % 2 == 0:
            break
    bench.expect(stepped % 2 == 0, "C3 never steps two lines after an even cycle")
    stepped = c3_paired_step(bench, delay3)

    # Tap write four cycles ahead of the step. The written tile must not count
    # as weak until its strength register shows the write, so the tap is kept.
    ahead = stepped - 2 - 4
    start, landing = bench.write_start(TAP(3, 0), STRONG, ahead)
    bench.expect(landing == ahead, "no write reaches four cycles ahead of the C3 step")
    bench.wait(bench.post_write(TAP(3, 0), STRONG, at=start))
    bench.run(80)
    bench.expect(bench.model.tap(3, 0) == STRONG, "TAP3_0 cleared by a C3 step")
    bench.expect(bench.model.delay(3) == delay3,
                 f"C3 stepped to {bench.model.delay(3)} with a strong tile")
    bench.read(TAP(3, 0), expect_data=STRONG)
    bench.read(DELAY(3), expect_data=delay3)
    bench.write(SEARCH_ENABLE, 0)
