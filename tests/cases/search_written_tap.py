# ============================================================================
# search_written_tap.py
# Tap writes just ahead of a search step or restart
# ============================================================================

from harness import (DELAY, PAIRING, RESTARTED, SEARCH_DWELL, SEARCH_ENABLE, SEARCH_THRESHOLD,
                     STATUS, TAP, TAP_CLEAR, accumulator)

SEED = 83

WRITTEN = accumulator(50)


def changes(trial, probe, limit, what):
    before = probe(trial)
    return trial.run_until(lambda: probe(trial) != before, limit, what)


def write_in(bench, addr, data, cycles):
    """Write that the core acts on in the first of the given cycles that it can reach."""
    bench.run(max(0, cycles[0] - 20 - bench.line))
    for cycle in cycles:
        start, landing = bench.write_start(addr, data, cycle)
        if landing == cycle:
            return bench.post_write(addr, data, at=start), cycle
    bench.expect(False, f"no write of 0x{addr:03x} reaches cycles {list(cycles)}")


def delays(bench):
    return [bench.model.delay(k) for k in (1, 2, 3)]


def scenario(bench):
    bench.power_on()
    bench.quiet()

    # C3 searched alone at DELAY3 = 63
    bench.write(SEARCH_DWELL, 20)
    bench.write(SEARCH_THRESHOLD, 4)
    bench.write(DELAY(3), 63)
    bench.write(SEARCH_ENABLE, 1 << 3)
    alone = changes(bench.fork(), lambda b: b.model.delay(3), 600, "C3 step")

    # A DELAY2 raise about 40 cycles ahead holds the step until its pairing ends
    start, _ = bench.write_start(DELAY(2), 3, alone - 40)
    bench.wait(bench.post_write(DELAY(2), 3, at=start))
    bench.expect(bench.status() & PAIRING, "no pairing after the DELAY2 raise")
    stepped = changes(bench.fork(), lambda b: b.model.delay(3), 200, "C3 step after the pairing")
    paired = changes(bench.fork(), lambda b: b.status() & PAIRING, 200, "end of pairing")
    bench.expect(stepped > alone and stepped >= paired, "C3 stepped inside the pairing")

    # The strength register shows a tap write five cycles late, so a write two
    # or three cycles ahead of the step must keep the tile from counting as weak.
    taken = stepped - 2
    tap_write, cycle = write_in(bench, TAP(0, 0), WRITTEN, (taken - 3, taken - 2))
    bench.wait(tap_write)
    bench.run(80)
    held = bench.model.tap(0, 0) & 0xFFFF
    bench.expect(held == WRITTEN, f"TAP0_0 holds 0x{held:04x} after a write in cycle {cycle}")
    bench.expect(bench.model.delay(3) == 63,
                 f"C3 stepped to {bench.model.delay(3)} with a strong tile")
    bench.read(TAP(0, 0), expect_data=WRITTEN)
    bench.read(DELAY(3), expect_data=63)
    bench.write(SEARCH_ENABLE, 0)

    # Every echo step refused, so a full sweep restarts the search
    bench.write(TAP_CLEAR, 0x0FFF)
    bench.set_delays((63, 126, 189))
    bench.write(SEARCH_DWELL, 12)
    bench.write(SEARCH_ENABLE, 0xE)
    trial = bench.fork()
    restarted = trial.run_until(lambda: trial.status() & RESTARTED, 1200, "restart")

    # Tap write two or three cycles ahead of the restart
    taken = restarted - 2
    tap_write, cycle = write_in(bench, TAP(8, 0), WRITTEN, (taken - 3, taken - 2))
    bench.wait(tap_write)
    bench.run(80)
    held = bench.model.tap(8, 0) & 0xFFFF
    bench.expect(held == WRITTEN, f"TAP8_0 holds 0x{held:04x} after a write in cycle {cycle}")
    bench.expect(not bench.status() & RESTARTED and delays(bench) == [63, 126, 189],
                 f"search restarted to {delays(bench)} with a strong tile")
    bench.read(TAP(8, 0), expect_data=WRITTEN)
    bench.read(DELAY(1), expect_data=63)
    bench.read(STATUS, expect_data=0)
    bench.write(SEARCH_ENABLE, 0)
