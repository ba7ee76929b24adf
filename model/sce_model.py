# Cusimanse-SCE reference model

import struct
import zlib

ROWS = 256
COLUMNS = 256
REGIONS = 1024
ANGLES = 9
COMMIT_ADDRESS = 0x7F
FLAGS_ADDRESS = 0x70
STATUS_ADDRESS = 0x71
EVENTS_ADDRESS = 0x4C

FLAG_FRAME_START = 0
FLAG_ROW_ORDER = 1
FLAG_EARLY_LAST = 2
FLAG_STRAY = 3
FLAG_NO_LAST = 4
FLAG_ANGLE = 5
FLAG_NO_CONFIG = 6

END_KINDS = ("full", "nolast", "early", "partial", "tail", "cut", "skip", "drop")

MASK32 = 0xFFFFFFFF


def register_mask(address):
    if address < 8 * ANGLES:
        return 0x03 if address % 8 == 1 else 0xFF
    if address == 0x48:
        return 0x0F
    if address == 0x49:
        return 0x07
    if address in (0x4A, 0x4B):
        return 0xFF
    if address == EVENTS_ADDRESS:
        return 0x03
    if 0x50 <= address <= 0x6F:
        return 0xFF if address % 2 == 0 else 0x0F
    return 0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return min(max(value, 0), 0xFFFF)


# Generate samples

def sample_hash(seed, row, index):
    h = (seed ^ (row * 0x9E3779B1) ^ (index * 0x85EBCA77)) & MASK32
    h ^= h >> 16
    h = (h * 0x7FEB352D) & MASK32
    h ^= h >> 15
    h = (h * 0x846CA68B) & MASK32
    h ^= h >> 16
    return h


def sample(seed, mode, row, index):
    h = sample_hash(seed, row, index)
    if mode == 0:
        return h & 0xFFFF
    if mode == 1:
        return ((index * 181 + row * 67 + (seed & 0xFFFF)) & 0xFFFF) ^ (h & 0x3F)
    if mode == 2:
        return (0x0000, 0xFFFF, 0x8000, 0x7FFF)[h & 3]
    raise ValueError("sample mode %d" % mode)


def source_row(seed, mode, row):
    return [sample(seed, mode, row, index) for index in range(COLUMNS)]


def row_crc(pixels):
    return zlib.crc32(struct.pack("<%dH" % len(pixels), *pixels)) & MASK32


# Compute pixel arithmetic

def row_base(origin, offset, slope, row):
    return origin + offset + row * slope


def covered(index, lo, hi):
    return lo <= index and index + 1 <= hi


def interpolate(left, right, fraction):
    return left + rnd(fraction * (right - left), 8)


def pwl(table, stat):
    segment = stat >> 12
    position = stat & 0xFFF
    if segment == 15:
        return table[15]
    return table[segment] + rnd((table[segment + 1] - table[segment]) * position, 12)


def weight_product(k, weight):
    return (k * weight) >> 10


def blend(compound, x, kw):
    return sat16(compound + rnd(kw * (x - compound), 12))


def filter_stat(stat, total, shift):
    target = total >> 6
    if shift == 0:
        return target
    return stat + rnd(target - stat, shift)


# Decode shadow registers

class Angle:
    def __init__(self, weight, offset, slope, lo, hi):
        self.weight = weight
        self.offset = offset
        self.slope = slope
        self.lo = lo
        self.hi = hi


class Config:
    def __init__(self, registers):
        self.angles = []
        for a in range(ANGLES):
            r = registers[8 * a:8 * a + 8]
            self.angles.append(Angle(
                weight=r[0] | (r[1] & 0x03) << 8,
                offset=signed(r[2] | r[3] << 8, 16),
                slope=signed(r[4] | r[5] << 8, 16),
                lo=r[6],
                hi=r[7]))
        self.count = registers[0x48] & 0x0F
        self.shift = registers[0x49] & 0x07
        self.origin = signed(registers[0x4A] | registers[0x4B] << 8, 16)
        self.k_table = [registers[0x50 + 2 * e] | (registers[0x51 + 2 * e] & 0x0F) << 8
                        for e in range(16)]

    def accepts(self, angle):
        return angle < self.count and angle < ANGLES

    def row_shift(self, angle, row):
        entry = self.angles[angle]
        base = row_base(self.origin, entry.offset, entry.slope, row)
        return base >> 8, base & 0xFF


# Schedule row-buffer reads

def read_schedule(shift):
    word, m = shift >> 4, shift & 15
    late = 3 if m < 8 else 4
    reads = []
    for j in range(17):
        if 0 <= word + j <= 15:
            reads.append({"relative": j, "word": word + j, "edge": 2 * j - late})
    # Count latency from the earliest word's slot, which is fixed even when that
    # word lies outside the row and is not read.
    groups = []
    for g in range(32):
        first = (8 * g + m) >> 4
        last = (8 * g + m + 8) >> 4
        fed = [j for j in range(first, last + 1) if 0 <= word + j <= 15]
        groups.append({
            "group": g,
            "first_word": first,
            "read": bool(fed),
            "output_edge": g + 8,
            "latency": g + 8 - (2 * first - late)})
    return {"k0": word, "m": m, "reads": reads, "groups": groups}


def row_schedule(config, angle, row):
    shift, fraction = config.row_shift(angle, row)
    schedule = read_schedule(shift)
    schedule["shift"] = shift
    schedule["fraction"] = fraction
    return schedule


# Track block state

class SceModel:
    def __init__(self):
        self.compound = [[None] * COLUMNS for _ in range(ROWS)]
        self.stats = [None] * REGIONS
        self.restart = True
        self.shadow = None
        self.shadow_valid = False
        self.flags = 0
        self.working = bytearray(0x80)
        self.staged = [bytes(0x80), bytes(0x80)]
        self.staged_valid = [False, False]
        self.newest = 0
        self.pending_events = 0
        self.last_restart = None
        self.hits = {}

    def count(self, name, amount=1):
        self.hits[name] = self.hits.get(name, 0) + amount

    # Apply resets

    def reset_core(self):
        self.restart = True
        self.shadow_valid = False
        self.flags = 0

    def reset_ring(self):
        self.staged_valid = [False, False]
        self.newest = 0
        self.pending_events = 0

    def reset_both(self):
        self.reset_core()
        self.reset_ring()

    def reset(self, domain):
        {"core": self.reset_core, "ring": self.reset_ring, "both": self.reset_both}[domain]()

    # Access register ring

    def ring_write(self, address, data):
        if address == COMMIT_ADDRESS:
            self.commit()
            return
        mask = register_mask(address)
        if mask:
            self.working[address] = data & mask

    def ring_read(self, address):
        if address == FLAGS_ADDRESS:
            return self.flags
        if address == STATUS_ADDRESS:
            status = int(self.staged_valid[self.newest])
            status |= 4 if self.pending_events else 0
            return status
        if register_mask(address):
            return self.working[address]
        return 0

    def commit(self):
        target = self.newest ^ 1
        self.staged[target] = bytes(self.working)
        self.staged_valid[target] = True
        self.newest = target
        self.pending_events |= self.working[EVENTS_ADDRESS] & 0x03
        self.working[EVENTS_ADDRESS] = 0

    def transfer(self):
        if not self.staged_valid[self.newest]:
            return
        self.shadow = Config(self.staged[self.newest])
        self.shadow_valid = True
        events, self.pending_events = self.pending_events, 0
        if events & 1:
            self.restart = True
        if events & 2:
            self.flags = 0

    def set_flag(self, flag):
        self.flags |= 1 << flag

    def stray(self, beats):
        if beats:
            self.set_flag(FLAG_STRAY)

    # Run frames

    def frame(self, seed, mode, angle, end="full", rows=256):
        """Run one frame start and burst, return the swept rows as (row, pixels)."""
        if end not in END_KINDS:
            raise ValueError("end kind %s" % end)
        self.transfer()
        self.last_restart = None
        if not self.shadow_valid:
            self.set_flag(FLAG_NO_CONFIG)
            return []
        if not self.shadow.accepts(angle):
            self.set_flag(FLAG_ANGLE)
            return []
        if end == "drop":
            raise ValueError("frame on angle %d is not dropped" % angle)

        swept = ROWS if end in ("full", "nolast") else rows
        restart = self.restart
        self.last_restart = restart
        output = []
        totals = [0] * 32
        touched = [False] * 32
        for row in range(swept):
            if row % 8 == 0:
                totals = [0] * 32
                touched = [False] * 32
            output.append((row, self.sweep_row(seed, mode, angle, row, restart, totals, touched)))
            if row % 8 == 7:
                self.update_band(row >> 3, restart, totals, touched)

        if swept == ROWS:
            self.restart = False
        flag = {"nolast": FLAG_NO_LAST, "early": FLAG_EARLY_LAST, "partial": FLAG_EARLY_LAST,
                "tail": FLAG_FRAME_START, "cut": FLAG_FRAME_START, "skip": FLAG_ROW_ORDER}.get(end)
        if flag is not None:
            self.set_flag(flag)
        return output

    def sweep_row(self, seed, mode, angle, row, restart, totals, touched):
        config = self.shadow
        entry = config.angles[angle]
        shift, fraction = config.row_shift(angle, row)
        samples = source_row(seed, mode, row)
        old = self.compound[row]
        new = [0] * COLUMNS
        band = row >> 3

        for g in range(32):
            if not restart:
                stat = self.stats[32 * band + g]
                k = pwl(config.k_table, stat)
                kw = weight_product(k, entry.weight)
                self.count_coefficient(stat, k)
            for c in range(8 * g, 8 * g + 8):
                index = c + shift
                compound = 0 if restart else old[c]
                if not covered(index, entry.lo, entry.hi):
                    new[c] = compound
                    self.count("uncovered")
                    continue
                left, right = samples[index], samples[index + 1]
                if (fraction * (right - left)) & 0xFF == 0x80:
                    self.count("interpolation_tie")
                x = interpolate(left, right, fraction)
                touched[g] = True
                totals[g] += abs(x - compound)
                if restart:
                    new[c] = x
                    continue
                if (kw * (x - compound)) & 0xFFF == 0x800:
                    self.count("blend_tie")
                new[c] = blend(compound, x, kw)

        self.compound[row] = new
        return new

    def count_coefficient(self, stat, k):
        if stat >> 12 == 15:
            self.count("segment_15")
        if k == 0:
            self.count("k_zero")
        if k == 0xFFF:
            self.count("k_full")

    def update_band(self, band, restart, totals, touched):
        shift = self.shadow.shift
        for g in range(32):
            region = 32 * band + g
            if restart:
                self.stats[region] = totals[g] >> 6
            elif touched[g]:
                self.stats[region] = filter_stat(self.stats[region], totals[g], shift)
            else:
                self.count("region_kept")
