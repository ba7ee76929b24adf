#!/usr/bin/env python3
# Reference model self-checks

import os
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sce_model import (SceModel, blend, covered, filter_stat, interpolate, pwl, read_schedule,
                       rnd, row_crc, sample, weight_product)


def configure(model, angle=0, weight=0x200, offset=0, slope=0, lo=0, hi=255, count=1, shift=0,
              table=None):
    values = [weight & 0xFF, weight >> 8, offset & 0xFF, (offset >> 8) & 0xFF,
              slope & 0xFF, (slope >> 8) & 0xFF, lo, hi]
    for n, value in enumerate(values):
        model.ring_write(8 * angle + n, value)
    model.ring_write(0x48, count)
    model.ring_write(0x49, shift)
    for e, value in enumerate(table or [256 * e for e in range(16)]):
        model.ring_write(0x50 + 2 * e, value & 0xFF)
        model.ring_write(0x51 + 2 * e, value >> 8)
    model.ring_write(0x7F, 0)


def check_rounding_ties_up():
    assert rnd(128, 8) == 1
    assert rnd(127, 8) == 0
    assert rnd(-128, 8) == 0
    assert rnd(-129, 8) == -1
    assert interpolate(100, 101, 0x80) == 101
    assert interpolate(101, 100, 0x80) == 101
    assert interpolate(0, 0xFFFF, 0xFF) == 65279
    assert blend(0, 1, 2048) == 1
    assert blend(1, 0, 2048) == 1


def check_weight_truncates():
    assert weight_product(4095, 1023) == 4091
    assert weight_product(1, 1023) == 0
    assert weight_product(4095, 0) == 0


def check_saturation_by_construction():
    # Use kw above u0.12 to reach the clamp, because no legal kw can.
    assert blend(0, 0xFFFF, 4091) == 65455
    assert blend(0, 0xFFFF, 8191) == 0xFFFF
    assert blend(0xFFFF, 0, 8191) == 0


def check_pwl_segments():
    table = [0, 1, 0] + [0] * 11 + [1000, 3000]
    assert pwl(table, 0x0800) == 1
    assert pwl(table, 0x1800) == 1
    assert pwl(table, 0xE800) == 2000
    assert pwl(table, 0xE000) == 1000
    assert pwl(table, 0xF000) == 3000
    assert pwl(table, 0xFFFF) == 3000


def check_coverage_edges():
    assert covered(10, 10, 20)
    assert not covered(9, 10, 20)
    assert covered(19, 10, 20)
    assert not covered(20, 10, 20)
    assert not any(covered(i, 20, 20) for i in range(-300, 300))
    assert not any(covered(i, 120, 90) for i in range(-300, 300))
    assert covered(0, 0, 1)


def check_statistic_filter():
    assert filter_stat(1000, 64 * 5000, 0) == 5000
    assert filter_stat(1000, 64 * 5000 + 63, 0) == 5000
    assert filter_stat(1000, 64 * 5000, 2) == 2000
    assert filter_stat(100, 64 * 104, 3) == 101
    assert filter_stat(104, 64 * 100, 3) == 104
    assert filter_stat(0, 64 * 65535, 7) == 512


def check_row_checksum_order():
    assert row_crc([0x3231, 0x3433]) == zlib.crc32(b"1234")
    assert row_crc([0] * 256) == zlib.crc32(bytes(512))


def check_samples():
    assert {sample(0x1234, 2, r, j) for r in range(4) for j in range(64)} == {0, 0xFFFF, 0x8000, 0x7FFF}
    assert all(0 <= sample(0xFFFFFFFF, mode, 255, 255) <= 0xFFFF for mode in range(3))
    assert sample(0, 1, 0, 0) < 0x40


def check_restart_frame():
    seed = 0x0000BEEF
    model = SceModel()
    model.reset_both()
    configure(model, lo=16, hi=32)
    rows = model.frame(seed, 0, 0)
    assert len(rows) == 256 and not model.restart
    row, pixels = rows[0]
    assert pixels[:16] == [0] * 16 and pixels[32:] == [0] * 224
    assert pixels[16:32] == [sample(seed, 0, 0, c) for c in range(16, 32)]
    assert model.stats[0] == 0 and model.stats[1] == 0 and model.stats[4] == 0
    total = sum(sample(seed, 0, r, c) for r in range(8) for c in range(16, 24))
    assert model.stats[2] == total // 64


def check_uncovered_region_keeps_stat():
    model = SceModel()
    model.reset_both()
    configure(model, lo=16, hi=32)
    model.frame(0x11, 0, 0)
    model.stats[0] = 777
    before = [row[:] for row in model.compound[:8]]
    model.frame(0x22, 0, 0)
    assert model.stats[0] == 777
    assert model.compound[0][:16] == before[0][:16]
    total = sum(abs(sample(0x22, 0, r, c) - before[r][c]) for r in range(8) for c in range(16, 24))
    assert model.stats[2] == total // 64


def check_restart_persistence():
    model = SceModel()
    model.reset_both()
    configure(model)
    assert model.frame(0x1, 0, 0, "early", 5) and model.restart
    assert model.frame(0x2, 0, 3, "drop") == [] and model.restart
    assert model.flags == 0x24
    model.frame(0x3, 0, 0)
    assert not model.restart
    model.reset_core()
    assert model.restart and model.flags == 0
    model.frame(0x4, 0, 0)
    assert not model.restart and model.last_restart


def check_partial_row_dropped():
    model = SceModel()
    model.reset_both()
    configure(model)
    model.frame(0x5, 0, 0)
    kept = [row[:] for row in model.compound]
    stats = model.stats[:]
    swept = model.frame(0x6, 0, 0, "partial", 9)
    assert [row for row, _ in swept] == list(range(9))
    assert model.flags == 0x04 and not model.restart
    assert model.compound[9:] == kept[9:]
    assert model.stats[32:] == stats[32:]


def check_ring_events_and_resets():
    model = SceModel()
    model.reset_both()
    configure(model)
    model.frame(0x1, 0, 0)
    model.stray(2)
    model.ring_write(0x4C, 0x03)
    assert model.ring_read(0x71) == 0x01
    model.ring_write(0x7F, 0)
    assert model.ring_read(0x4C) == 0 and model.ring_read(0x71) == 0x05
    assert model.ring_read(0x70) == 0x08
    model.frame(0x2, 0, 0)
    assert model.last_restart and model.flags == 0

    model.ring_write(0x49, 5)
    model.ring_write(0x7F, 0)
    model.reset_ring()
    model.frame(0x3, 0, 0)
    assert model.shadow.shift == 0 and model.shadow_valid

    model.reset_core()
    assert model.frame(0x4, 0, 0) == [] and model.flags == 0x40 and model.restart


def check_read_schedule():
    aligned = read_schedule(0)
    assert aligned["k0"] == 0 and aligned["m"] == 0
    assert [read["edge"] for read in aligned["reads"]] == [2 * j - 3 for j in range(16)]
    assert [group["latency"] for group in aligned["groups"][:4]] == [11, 12, 11, 12]
    late = read_schedule(8)
    assert [group["latency"] for group in late["groups"][:4]] == [12, 11, 12, 11]
    west = read_schedule(-3)
    assert west["k0"] == -1 and west["m"] == 13
    assert west["reads"][0] == {"relative": 1, "word": 0, "edge": -2}
    assert len(west["reads"]) == 16
    assert not read_schedule(-300)["reads"]


CHECKS = [
    check_rounding_ties_up,
    check_weight_truncates,
    check_saturation_by_construction,
    check_pwl_segments,
    check_coverage_edges,
    check_statistic_filter,
    check_row_checksum_order,
    check_samples,
    check_restart_frame,
    check_uncovered_region_keeps_stat,
    check_restart_persistence,
    check_partial_row_dropped,
    check_ring_events_and_resets,
    check_read_schedule,
]


def main():
    passed = failed = 0
    for check in CHECKS:
        name = check.__name__[len("check_"):]
        try:
            check()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, repr(error)))
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
