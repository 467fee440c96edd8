"""Reference model of Munnar-CDEC, from bitstreams to AXI4-Stream beats."""

from collections import namedtuple

COLUMNS = 4096
PARTITIONS = 4
BEATS_PER_ROW = 1024
N_MIN = 2
N_MAX = 255
PERIOD_CYCLES = 256

MASK32 = 0xFFFFFFFF
RESET_THRESHOLD = 64

Period = namedtuple("Period", "index col_reset phase weight operation")


def check_n(n):
    if not N_MIN <= n <= N_MAX:
        raise ValueError(f"N = {n} is outside {N_MIN} to {N_MAX}")


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-0x8000, min(0x7FFF, value))


# Row schedule

def row_schedule(n):
    check_n(n)
    periods = [Period(0, 1, 0, None, "none")]
    for p in range(1, n + 1):
        periods.append(Period(p, 0, 0, n + 1 - p, "subtract"))
    periods.append(Period(n + 1, 1, 1, None, "none"))
    for p in range(n + 2, 2 * n + 2):
        periods.append(Period(p, 0, 1, 2 * n + 2 - p, "add"))
    periods.append(Period(2 * n + 2, 0, 1, None, "none"))
    periods.append(Period(2 * n + 3, 0, 1, None, "none"))
    return periods


def row_cycles(n):
    return len(row_schedule(n)) * PERIOD_CYCLES


# Bitstream generator

def column_hash(seed, row, period, column):
    x = (seed ^ (row * 0x9E3779B1) ^ (period * 0x85EBCA77) ^ (column * 0xC2B2AE3D)) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x


def threshold(row, period, column, n):
    if period <= n:
        return RESET_THRESHOLD
    return (column * 7 + row * 13) % 256


def bit(seed, row, period, column, n):
    return 1 if (column_hash(seed, row, period, column) >> 24) < threshold(row, period, column, n) else 0


def column_bits(seed, row, column, n):
    return [bit(seed, row, p, column, n) for p in range(2 * n + 4)]


# Column sum

def column_sum(n, bits):
    """D of one column, given its bit in every period of the row (index = period)."""
    total = 0
    for period in row_schedule(n):
        if period.operation == "none" or not bits[period.index]:
            continue
        if period.operation == "subtract":
            total -= period.weight
        else:
            total += period.weight

        # The accumulator is 16 bits and has no saturation, so a sum that leaves
        # the range here would wrap in the design. We stop rather than model that.
        if not -0x8000 <= total <= 0x7FFF:
            raise OverflowError(f"column sum {total} leaves 16 bits at period {period.index}")
    return total


def row_sums(seed, row, n):
    return [column_sum(n, column_bits(seed, row, c, n)) for c in range(COLUMNS)]


# Gain, offset, rounding

def result(d, gain, offset):
    if not 0 <= gain <= 0xFFFF:
        raise ValueError(f"gain {gain:#x} is not 16-bit unsigned")
    if not -0x8000 <= offset <= 0x7FFF:
        raise ValueError(f"offset {offset} is not 16-bit signed")
    if not -0x8000 <= d <= 0x7FFF:
        raise ValueError(f"sum {d} is not 16-bit signed")
    return sat16(((d * gain + 8192) >> 14) + offset)


# Coefficients

def coefficient_word(gain, offset):
    return ((offset & 0xFFFF) << 16) | gain


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


# Row output

def row_results(seed, row, n, coefficients):
    sums = row_sums(seed, row, n)
    return [result(d, gain, offset) for d, (gain, offset) in zip(sums, coefficients)]


def row_beats(results):
    beats = []
    for i in range(BEATS_PER_ROW):
        tdata = 0
        for lane in range(4):
            tdata |= (results[4 * i + lane] & 0xFFFF) << (16 * lane)
        beats.append(tdata)
    return beats


def header(row, dropped, errors, n):
    check_n(n)
    if not 0 <= errors <= 0xF:
        raise ValueError(f"error flags {errors:#x} are wider than four partitions")
    if dropped < 0:
        raise ValueError("dropped count is negative")
    return (row & 0xFFFF) | (min(dropped, 0xFFFF) << 16) | (errors << 32) | (n << 40)


def error_flags(row, withheld):
    flags = 0
    for withheld_row, partition in withheld:
        if not 0 <= partition < PARTITIONS:
            raise ValueError(f"partition {partition} does not exist")
        if withheld_row == row:
            flags |= 1 << partition
    return flags


# Column interface errors and header timing

HEADER_AFTER_ROW = 14
FIRST_BEAT_AFTER_ROW = 21


def error_row(cycle, n_per_row):
    """Row that an error at the south pins flags, with cycle 0 the first cycle of row 0's period 0."""
    start = 0
    for row, n in enumerate(n_per_row):
        end = start + row_cycles(n)
        if start <= cycle < end:
            return row
        start = end
    raise ValueError(f"cycle {cycle} is after the last row")


def late_flags(row, errors, n_per_row):
    """Header flags of a row from (cycle, partition) errors, each in its own row."""
    flags = 0
    for cycle, partition in errors:
        if not 0 <= partition < PARTITIONS:
            raise ValueError(f"partition {partition} does not exist")
        if error_row(cycle, n_per_row) == row:
            flags |= 1 << partition
    return flags


def stall_allowance(n, gain_lanes=4):
    """Cycles that the sink may stall in a row before the next row is dropped.

    The header leaves 14 cycles after the row's last cycle E and the last beat at E+1044 with a ready sink.
    The next row is decided in its cycle S+4 (S+5 with two gain lanes), E+(2N+1)*256+7 (+8).
    """
    check_n(n)
    decision = (2 * n + 1) * PERIOD_CYCLES + (7 if gain_lanes == 4 else 8)
    last_beat = FIRST_BEAT_AFTER_ROW + BEATS_PER_ROW - 1
    return decision - last_beat - 1


def stream(seed, n_per_row, coefficients, dropped=(), withheld=()):
    """Beats (tdata, tuser, tlast) of consecutive rows from a core reset.

    A row in dropped still takes its row number but leaves no beats, and the
    next header counts it.
    """
    if len(coefficients) != COLUMNS:
        raise ValueError(f"{len(coefficients)} coefficients, expected {COLUMNS}")
    beats = []
    dropped_since_header = 0
    for row, n in enumerate(n_per_row):
        check_n(n)
        if row in dropped:
            dropped_since_header += 1
            continue

        row_number = row & 0xFFFF
        beats.append((header(row_number, dropped_since_header, error_flags(row, withheld), n), 1, 0))
        dropped_since_header = 0

        data = row_beats(row_results(seed, row_number, n, coefficients))
        for i, tdata in enumerate(data):
            beats.append((tdata, 0, 1 if i == BEATS_PER_ROW - 1 else 0))
    return beats
