# ============================================================================
# access_rules.py
# Register access, responses and tap readback of every tile
# ============================================================================

from harness import (ADAPT_ENABLE, DELAY, DEPTH, ID, LEVEL, MU, OFFSET, OKAY, REFUSED,
                     SEARCH_DWELL, SEARCH_ENABLE, SEARCH_THRESHOLD, SLVERR, SOFT_SHIFT, STATUS,
                     TAP, TAP_CLEAR, TILE_ENABLE, lane_channel)

SEED = 121

CONTROL = {
    TILE_ENABLE:      (0,    0xFFFF),
    ADAPT_ENABLE:     (0,    0xFFFF),
    MU:               (4,    0x7),
    LEVEL:            (256,  0x3FFF),
    SOFT_SHIFT:       (4,    0xF),
    SEARCH_THRESHOLD: (4,    0x3F),
    SEARCH_DWELL:     (1024, 0xFFFF),
    SEARCH_ENABLE:    (0,    0xF),
}

UNMAPPED = [0x024, 0x03C, 0x060, 0x07C, 0x0C0, 0x0FC, 0x200, 0x800, 0xFFC]


def tap_pattern(tile, t):
    value = 0x0101 * (tile * 3 + t + 1)
    return value if (tile + t) % 2 else (-value) & 0xFFFF


def sign_extend(value):
    return value | 0xFFFF0000 if value & 0x8000 else value


def scenario(bench):
    T = bench.T
    bench.power_on()
    bench.traffic(lane_channel(SEED))

    # Reset values of every register kind
    bench.read(ID, expect_data=0x46464500 + T)
    for address, (reset, _) in CONTROL.items():
        bench.read(address, expect_data=reset)
    bench.read(STATUS, expect_data=0)
    for k in (1, 2, 3):
        bench.read(DELAY(k), expect_data=k)
        bench.read(DEPTH(k), expect_data=1)
    bench.read(TAP_CLEAR, expect_data=0)
    for tile in range(16):
        g = tile % 4
        bench.read(OFFSET(tile), expect_data=97 - T - 24 * g - g * T)

    # Reserved bits ignored on write and read as zero
    for address, (reset, mask) in CONTROL.items():
        bench.write(address, 0xFFFFFFFF)
        bench.read(address, expect_data=mask)
    for address, (reset, _) in reversed(list(CONTROL.items())):
        bench.write(address, reset)
    bench.write(OFFSET(6), 0xFFFFFF80 | 10)
    bench.read(OFFSET(6), expect_data=10)
    bench.write(DELAY(3), 0x100 | 4)
    bench.read(DELAY(3), expect_data=4)

    # SLVERR: read-only, unmapped and partial strobes
    bench.write(ID, 0, expect=SLVERR)
    bench.write(DEPTH(2), 5, expect=SLVERR)
    bench.read(DEPTH(3), expect_data=2)
    for address in UNMAPPED + [TAP(tile, T) for tile in (0, 7, 15) if T < 4]:
        bench.write(address, 0x5A5A5A5A, expect=SLVERR)
        read = bench.wait(bench.post_read(address, expect=SLVERR))
        bench.expect(read.rdata == 0, f"SLVERR read of 0x{address:03x} returned data")
    for strobe in (0x7, 0xE, 0x1, 0x0):
        bench.write(LEVEL, 0x123, strb=strobe, expect=SLVERR)
        bench.write(OFFSET(5), 3, strb=strobe, expect=SLVERR)
    bench.read(LEVEL, expect_data=256)
    bench.read(OFFSET(5), expect_data=97 - T - 24 - T)

    # Refused core-side writes
    bench.write(OFFSET(5), 97 - T + 1)
    bench.read(OFFSET(5), expect_data=97 - T - 24 - T)
    bench.read(STATUS, expect_data=REFUSED)
    bench.write(STATUS, REFUSED)
    bench.read(STATUS, expect_data=0)
    bench.write(OFFSET(5), 97 - T)
    bench.read(OFFSET(5), expect_data=97 - T)
    bench.write(DELAY(1), 2)
    bench.write(DELAY(3), 2 + 64)
    bench.read(STATUS, expect_data=REFUSED)
    bench.write(STATUS, 0xFFFFFFFE)
    bench.read(STATUS, expect_data=REFUSED)
    bench.write(STATUS, REFUSED)
    for k, value in ((1, 1), (2, 2), (3, 4)):
        bench.read(DELAY(k), expect_data=value)

    # Tap readback of every tile
    for tile in range(16):
        for t in range(T):
            bench.write(TAP(tile, t), tap_pattern(tile, t))
    for tile in range(16):
        for t in range(T):
            bench.read(TAP(tile, t), expect_data=sign_extend(tap_pattern(tile, t)))
    bench.write(TAP_CLEAR, 0x8421)
    for tile in range(16):
        for t in range(T):
            expected = 0 if (0x8421 >> tile) & 1 else sign_extend(tap_pattern(tile, t))
            bench.read(TAP(tile, t), expect_data=expected)

    # Handshake orders and held responses
    bench.write(MU, 3, w_lag=2)
    bench.write(SOFT_SHIFT, 5, aw_lag=3)
    bench.write(LEVEL, 300, ready_delay=3)
    bench.read(MU, expect_data=3, ready_delay=3)
    bench.read(SOFT_SHIFT, expect_data=5)
    bench.read(LEVEL, expect_data=300)

    # Read and write of one address in flight together
    for address, value in ((LEVEL, 320), (OFFSET(7), 12), (TAP(3, 0), 0x1234)):
        write = bench.post_write(address, value)
        read = bench.post_read(address)
        bench.wait(write, read)
        bench.expect(read.resp == OKAY, "read beside a write refused")
        bench.read(address, expect_data=value)

    # Back-to-back writes and reads on both channels
    writes = [bench.post_write(OFFSET(tile), 20 + tile) for tile in range(8, 12)]
    reads = [bench.post_read(OFFSET(tile)) for tile in range(12, 16)]
    bench.wait(*writes, *reads)
    for tile in range(8, 12):
        bench.read(OFFSET(tile), expect_data=20 + tile)
    bench.run(20)
