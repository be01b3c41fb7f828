# ============================================================================
# workload.py
# Sustained lane traffic, throughput and cursor latency
# ============================================================================

from harness import (ADAPT_ENABLE, CURSOR_DELAY, CURSOR_TILE, LEVEL, MU, ROW, TILE_ENABLE,
                     equalizer_targets, lane_channel)

SEED = 11

SUSTAINED_LINES = 3000
DELAYS = (12, 30, 40)

# A single tap per echo leaves second-order residues at the sums of the echo
# lags, which grow with the square of the echo gain. The cursor gain is raised
# to keep them small, and the level with it, so that the taps keep their
# resolution.
CURSOR_GAIN = 8
LEVEL_A     = 448
POST2_GAIN  = 1

# echo lag: (gain, tile), one echo for each echo cluster
ECHOES = {446: (1, 9), 1026: (-1, 5), 1426: (1, 1)}


def scenario(bench):
    bench.power_on()
    taps = {2: POST2_GAIN}
    taps.update({lag: gain for lag, (gain, _) in ECHOES.items()})
    channel = lane_channel(SEED, taps, cursor=CURSOR_GAIN)
    targets = equalizer_targets(channel, LEVEL_A)

    # Cursor latency probe with the cursor tap alone
    bench.write(MU, 2)
    bench.write(LEVEL, LEVEL_A)
    bench.load_cursor({CURSOR_DELAY: targets[CURSOR_DELAY]})
    bench.write(TILE_ENABLE, 1 << CURSOR_TILE)
    bench.run(24)
    symbol = ROW - 1
    probe = bench.pulse(symbol, 16)
    bench.run(24)
    changed = bench.first_change(probe, "dec_data")
    expected = 8 + (symbol + CURSOR_DELAY) // ROW
    bench.expect(changed is not None and changed - probe == expected,
                 f"cursor latency {None if changed is None else changed - probe}, "
                 f"expected {expected}")

    # Cursor, pre-cursor and two post-cursor taps over C0, one echo per echo cluster
    bench.traffic(channel)
    bench.set_delays(DELAYS)
    bench.load_cursor(targets)
    for lag, (_, tile) in ECHOES.items():
        bench.load_echo(tile, 0, CURSOR_DELAY + lag, targets[CURSOR_DELAY + lag])

    # Every tile enabled and adapting
    bench.write(TILE_ENABLE, 0xFFFF)
    bench.write(ADAPT_ENABLE, 0xFFFF)
    bench.run(2 * DELAYS[2] + 120)

    # Sustained window
    first = bench.line
    bench.window(True)
    bench.run(SUSTAINED_LINES)
    bench.window(False)
    last = bench.line
    bench.run(16)

    rows = sum(bench.outputs[line]["dec_valid"] for line in range(first, last))
    bench.expect(rows == last - first, f"{last - first - rows} rows missing in the window")
    errors, checked = bench.symbol_errors(first, last, CURSOR_DELAY)
    bench.expect(checked > 0 and errors <= checked // 512,
                 f"{errors} symbol errors in {checked}")
    for lag, (_, tile) in ECHOES.items():
        value = bench.coefficient(tile, 0)
        target = targets[CURSOR_DELAY + lag]
        bench.expect(value * target > 0 and 2 * abs(value) >= abs(target),
                     f"tile {tile} echo tap at {value}, loaded at {target}")
