from dataclasses import dataclass, field

import numpy as np

DIMS = 128
PROBE_ROWS = 64
BLOCK_ROWS = 64
GROUP_SLOTS = 16
LIST_MAX = 256
MAX_N = 4096
BEATS_PER_QUERY = 8
VALUES_PER_BEAT = 16

CHAIN_BITS = 44
ACC_BITS = 36
ROW_SUM_BITS = 22       # probe L, units of 2^-9
RUN_SUM_BITS = 18       # gathered S, units of 2^-9
SUM_BITS = 28           # column and diagonal sums, units of 2^-21
SUM_MAX = (1 << SUM_BITS) - 1
SCORE_FRACTION = 18     # scores in units of 2^-18
MAX_SHIFT = 63
ROW_BYTES = 128


# FP8 E4M3

def e4m3_units(code):
    sign = code >> 7 & 1
    exponent = code >> 3 & 15
    mantissa = code & 7
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (8 + mantissa) << (exponent - 1)
    return -magnitude if sign else magnitude


E4M3_UNITS = np.array([e4m3_units(code) for code in range(256)], dtype=np.int64)
E4M3_CODE_OF_UNITS = {e4m3_units(code): code for code in range(0x7F)}


def decode_rows(codes):
    return E4M3_UNITS[np.asarray(codes, dtype=np.uint8)]


def p_code(units):
    return E4M3_CODE_OF_UNITS[units]


# FP32 SCORE

def fp32_round(c):
    magnitude = abs(c)
    drop = magnitude.bit_length() - 24
    if drop <= 0:
        return c
    kept = magnitude >> drop
    rest = magnitude - (kept << drop)
    half = 1 << (drop - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    rounded = kept << drop
    return -rounded if c < 0 else rounded


def fp32_round_array(c):
    c = np.asarray(c, dtype=np.int64)
    magnitude = np.abs(c)
    length = np.zeros_like(magnitude)
    for bit in range(CHAIN_BITS):
        length += magnitude >= (np.int64(1) << bit)
    drop = np.maximum(length - 24, 0)
    kept = magnitude >> drop
    rest = magnitude - (kept << drop)
    half = np.where(drop > 0, np.int64(1) << np.maximum(drop - 1, 0), 0)
    up = (drop > 0) & ((rest > half) | ((rest == half) & (kept & 1 == 1)))
    rounded = (kept + up) << drop
    return np.where(c < 0, -rounded, rounded)


def ceil_score(r):
    return -((-r) >> SCORE_FRACTION)


def fp32_bits(r):
    if r == 0:
        return 0
    sign = 0x80000000 if r < 0 else 0
    magnitude = abs(r)
    exponent = magnitude.bit_length() - 1
    mantissa = (magnitude << 23 >> exponent) - (1 << 23)
    return sign | (exponent - SCORE_FRACTION + 127) << 23 | mantissa


# EXP2 TO E4M3

def _compare_power(numerator, denominator_log2, q):
    # Sign of (numerator / 2^denominator_log2) - 2^(q/256), raised to the 256th power on both sides.
    left = numerator ** 256 << -q
    right = 1 << 256 * denominator_log2
    return (left > right) - (left < right)


def exp2_exact(q):
    levels = [e4m3_units(code) for code in range(0x39)]
    below = 0
    for code in range(len(levels)):
        if _compare_power(levels[code], 9, q) <= 0:
            below = code
    if _compare_power(levels[below], 9, q) == 0:
        return levels[below]
    above = below + 1
    middle = _compare_power(levels[below] + levels[above], 10, q)
    if middle > 0:
        return levels[below]
    if middle < 0:
        return levels[above]
    return levels[below] if below % 2 == 0 else levels[above]


EXP2_SPAN = 3072
EXP2_TABLE = np.array([exp2_exact(-d) for d in range(EXP2_SPAN)], dtype=np.int64)

# Rounding thresholds of f in each binade k
THRESHOLDS = {k: (23, 64, 101, 135, 165, 194, 220, 245) for k in range(-6, 0)}
THRESHOLDS[-7] = (44, 118, 180, 233)
THRESHOLDS[-8] = (83, 207)
THRESHOLDS[-9] = (150,)
BINADE_BASE = {k: 8 << (k + 6) for k in range(-6, 0)}
BINADE_BASE.update({-7: 4, -8: 2, -9: 1})


def exp2_by_thresholds(q, thresholds=None):
    thresholds = THRESHOLDS if thresholds is None else thresholds
    k = q >> 8
    f = q & 255
    if k == 0:
        return 512
    if k == -10:
        return 1 if f > 0 else 0
    if k < -10:
        return 0
    count = sum(1 for threshold in thresholds[k] if threshold <= f)
    if k >= -6:
        return (8 + count) << (k + 6)
    return BINADE_BASE[k] + count


def derive_thresholds(table=EXP2_TABLE):
    derived = {}
    for k in range(-9, 0):
        steps = []
        for f in range(1, 256):
            if table[-(256 * k + f)] != table[-(256 * k + f - 1)]:
                steps.append(f)
        derived[k] = tuple(steps)
    return derived


def check_exp2_table(table=EXP2_TABLE, thresholds=None):
    thresholds = THRESHOLDS if thresholds is None else thresholds
    for k in range(-9, 0):
        if table[-256 * k] != BINADE_BASE[k]:
            raise AssertionError(f"P(2^{k}) is {table[-256 * k]}, expected {BINADE_BASE[k]}")
    derived = derive_thresholds(table)
    if derived != {k: tuple(thresholds[k]) for k in range(-9, 0)}:
        raise AssertionError(f"threshold table differs: derived {derived}")
    for d in range(len(table)):
        if table[d] != exp2_by_thresholds(-d, thresholds):
            raise AssertionError(f"P differs from the threshold rule at q = {-d}")


check_exp2_table()


def exp2_units(q):
    if q > 0:
        raise ValueError("score above the row maximum")
    return int(EXP2_TABLE[min(-q, EXP2_SPAN - 1)])


def exp2_units_array(q):
    q = np.asarray(q, dtype=np.int64)
    if np.any(q > 0):
        raise ValueError("score above the row maximum")
    return EXP2_TABLE[np.minimum(-q, EXP2_SPAN - 1)]


def exp2_exponent(r, row_max):
    return (r - (row_max << SCORE_FRACTION)) >> 10


# SUM CODE AND BF16

def sum_code(v):
    if v < 1 << 11:
        return v
    h = v.bit_length() - 1
    return (h - 10) << 11 | (v >> (h - 11)) & 0x7FF


def bf16_quotient(a, s):
    if a == 0:
        return 0
    sign = 0x8000 if a < 0 else 0
    a = abs(a)
    denominator = s << 9
    exponent = a.bit_length() - denominator.bit_length()
    if (a << max(-exponent, 0)) < (denominator << max(exponent, 0)):
        exponent -= 1
    shift = 7 - exponent
    if shift >= 0:
        mantissa, rest = divmod(a << shift, denominator)
        divisor = denominator
    else:
        divisor = denominator << -shift
        mantissa, rest = divmod(a, divisor)
    if 2 * rest > divisor or (2 * rest == divisor and mantissa & 1):
        mantissa += 1
    if mantissa == 256:
        mantissa = 128
        exponent += 1
    if not -126 <= exponent <= 127:
        raise ValueError("quotient outside the normal BF16 range")
    return sign | (exponent + 127) << 7 | (mantissa - 128)


# CONFIGURATION AND RESULTS

@dataclass
class Config:
    n: int
    nv: int
    ns: int
    lead: int = 128
    q_base: int = 0
    k_base: int = 0
    v_base: int = 0

    def check(self):
        if not 1 <= self.n <= MAX_N:
            raise ValueError("N out of range")
        if not 0 <= self.nv <= 128:
            raise ValueError("NV out of range")
        if not 1 <= self.ns <= 128:
            raise ValueError("NS out of range")
        if not 1 <= self.lead <= 255:
            raise ValueError("LEAD out of range")
        for base in (self.q_base, self.k_base, self.v_base):
            if base % ROW_BYTES or not 0 <= base < 1 << 32:
                raise ValueError("base address not a 128-byte row address")


@dataclass
class Probe:
    rows: list                      # query positions p
    row_max: list                   # final M per probe row
    row_sum: list                   # final L per probe row
    row_sum_history: list = field(default_factory=list)
    column_sums: np.ndarray = None  # exact v, saturated
    diagonal_sums: np.ndarray = None
    column_codes: list = None
    diagonal_codes: list = None


@dataclass
class Query:
    row: int
    row_max: int
    run_sum: int
    accumulators: list
    outputs: list                   # BF16 bit patterns, dimension order
    shifts: list                    # h per unmasked group
    run_sums: list                  # S after each unmasked group


@dataclass
class Result:
    config: Config
    probe: Probe
    verticals: list
    slashes: list
    lists: list
    queries: dict
    requests: list
    beats: list


# PROBE

def probe(q_units, k_units, n):
    first = max(0, n - PROBE_ROWS)
    rows = list(range(first, n))
    scores = fp32_round_array(q_units[first:n] @ k_units[:n].T)
    ceilings = ceil_score(scores)

    # Pass 1
    row_max = []
    row_sum = []
    history = []
    for index, p in enumerate(rows):
        score_row = scores[index, :p + 1].tolist()
        ceiling_row = ceilings[index, :p + 1].tolist()
        current_max = None
        current_sum = 0
        sums = []
        for j in range(p + 1):
            new_max = ceiling_row[j] if current_max is None else max(current_max, ceiling_row[j])
            if current_max is not None:
                current_sum >>= min(new_max - current_max, MAX_SHIFT)
            current_sum += exp2_units(exp2_exponent(score_row[j], new_max))
            if not 256 <= current_sum < 1 << ROW_SUM_BITS:
                raise AssertionError(f"probe row {p} sum {current_sum} after key {j}")
            sums.append(current_sum)
            current_max = new_max
        row_max.append(current_max)
        row_sum.append(current_sum)
        history.append(sums)

    # Pass 2
    column_sums = np.zeros(n, dtype=np.int64)
    diagonal_sums = np.zeros(n, dtype=np.int64)
    for index, p in enumerate(rows):
        level = row_sum[index].bit_length() - 1
        if not 8 <= level <= 21:
            raise AssertionError(f"probe row {p} sum {row_sum[index]} below 256")
        exponents = exp2_exponent(scores[index, :p + 1], row_max[index])
        contributions = exp2_units_array(exponents) << (21 - level)
        column_sums[:p + 1] += contributions
        diagonal_sums[:p + 1] += contributions[::-1]
    column_sums = np.minimum(column_sums, SUM_MAX)
    diagonal_sums = np.minimum(diagonal_sums, SUM_MAX)

    return Probe(
        rows=rows,
        row_max=row_max,
        row_sum=row_sum,
        row_sum_history=history,
        column_sums=column_sums,
        diagonal_sums=diagonal_sums,
        column_codes=[sum_code(int(v)) for v in column_sums],
        diagonal_codes=[sum_code(int(v)) for v in diagonal_sums],
    )


# SELECTION

def top_by_code(codes, count, first=0):
    order = sorted(range(first, len(codes)), key=lambda index: (-codes[index], index))
    return sorted(order[:count])


def select(probe_result, config):
    n = config.n
    verticals = top_by_code(probe_result.column_codes, min(config.nv, n))
    slashes = [0] + top_by_code(probe_result.diagonal_codes, min(config.ns - 1, n - 1), first=1)
    return verticals, slashes


# MERGE

def block_rows(block, n):
    return BLOCK_ROWS * block, min(BLOCK_ROWS * block + BLOCK_ROWS - 1, n - 1)


def merge(verticals, slashes, n):
    lists = []
    for block in range((n + BLOCK_ROWS - 1) // BLOCK_ROWS):
        low, last = block_rows(block, n)
        chosen = set()
        candidates = [j for j in verticals if j <= last]
        for offset in slashes:
            candidates.extend(j for j in range(low - offset, last - offset + 1) if j >= 0)
        for j in candidates:
            if len(chosen) == LIST_MAX:
                break
            chosen.add(j)
        keys = sorted(chosen)
        if keys[-(last - low + 1):] != list(range(low, last + 1)):
            raise AssertionError(f"block {block} list misses its own rows")
        lists.append(keys)
    return lists


# GATHERED ATTENTION

def attend_block(q_units, k_units, v_units, block, keys, n):
    low, last = block_rows(block, n)
    keys = np.array(keys, dtype=np.int64)
    scores = fp32_round_array(q_units[low:last + 1] @ k_units[keys].T)
    ceilings = ceil_score(scores)
    values = v_units[keys]
    queries = {}
    for x in range(low, last + 1):
        score_row = scores[x - low]
        ceiling_row = ceilings[x - low]
        visible = keys <= x
        row_max = None
        run_sum = 0
        accumulators = np.zeros(DIMS, dtype=np.int64)
        shifts = []
        run_sums = []
        for start in range(0, len(keys), GROUP_SLOTS):
            group = slice(start, start + GROUP_SLOTS)
            unmasked = visible[group]
            if not unmasked.any():
                continue
            group_max = int(ceiling_row[group][unmasked].max())
            if row_max is None:
                new_max = group_max
                shift = 0
            else:
                new_max = max(row_max, group_max)
                shift = min(new_max - row_max, MAX_SHIFT)
            run_sum >>= shift
            accumulators >>= shift
            exponents = np.where(unmasked, exp2_exponent(score_row[group], new_max), -EXP2_SPAN)
            probabilities = exp2_units_array(exponents)
            run_sum += int(probabilities.sum())
            accumulators += probabilities @ values[group]
            row_max = new_max
            shifts.append(shift)
            run_sums.append(run_sum)
        if not 256 <= run_sum < 1 << RUN_SUM_BITS:
            raise AssertionError(f"query {x} running sum {run_sum}")
        limit = 1 << (ACC_BITS - 1)
        if np.any(accumulators >= limit) or np.any(accumulators < -limit):
            raise AssertionError(f"query {x} accumulator out of range")
        totals = accumulators.tolist()
        queries[x] = Query(
            row=x,
            row_max=row_max,
            run_sum=run_sum,
            accumulators=totals,
            outputs=[bf16_quotient(a, run_sum) for a in totals],
            shifts=shifts,
            run_sums=run_sums,
        )
    return queries


# PORT SEQUENCES

def request_addresses(config, lists):
    n = config.n
    rows = [config.q_base + ROW_BYTES * r for r in range(max(0, n - PROBE_ROWS), n)]
    rows += [config.k_base + ROW_BYTES * j for j in range(n)] * 2
    for block, keys in enumerate(lists):
        low, last = block_rows(block, n)
        rows += [config.q_base + ROW_BYTES * r for r in range(low, last + 1)]
        rows += [config.k_base + ROW_BYTES * j for j in keys]
        rows += [config.v_base + ROW_BYTES * j for j in keys]
    return rows


def result_beats(outputs):
    beats = []
    for beat in range(BEATS_PER_QUERY):
        word = 0
        for k in range(VALUES_PER_BEAT):
            word |= outputs[VALUES_PER_BEAT * beat + k] << 16 * k
        beats.append(word)
    return beats


# WHOLE ENGINE

def run(config, q_codes, k_codes, v_codes, blocks=None):
    config.check()
    n = config.n
    q_units = decode_rows(q_codes)[:n]
    k_units = decode_rows(k_codes)[:n]
    v_units = decode_rows(v_codes)[:n]
    if q_units.shape != (n, DIMS) or k_units.shape != (n, DIMS) or v_units.shape != (n, DIMS):
        raise ValueError("each matrix must hold N rows of 128 elements")

    probe_result = probe(q_units, k_units, n)
    verticals, slashes = select(probe_result, config)
    lists = merge(verticals, slashes, n)

    queries = {}
    block_count = len(lists)
    for block in range(block_count) if blocks is None else blocks:
        queries.update(attend_block(q_units, k_units, v_units, block, lists[block], n))

    beats = []
    if blocks is None:
        for x in range(n):
            beats += result_beats(queries[x].outputs)

    return Result(
        config=config,
        probe=probe_result,
        verticals=verticals,
        slashes=slashes,
        lists=lists,
        queries=queries,
        requests=request_addresses(config, lists),
        beats=beats,
    )


# CASE FILES

def read_hex(path):
    lines = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if line:
            lines.append(int(line, 16))
    return lines


def row_codes(word):
    return [word >> 8 * i & 0xFF for i in range(DIMS)]


def load_case(folder):
    n, nv, ns, lead, q_base, k_base, v_base = read_hex(f"{folder}/cfg.hex")
    rows = np.array([row_codes(word) for word in read_hex(f"{folder}/mem.hex")], dtype=np.uint8)
    if len(rows) != 3 * n:
        raise ValueError("mem.hex must hold 3N rows")
    config = Config(n, nv, ns, lead, q_base, k_base, v_base)
    return config, rows[:n], rows[n:2 * n], rows[2 * n:]


def main(argv):
    for folder in argv:
        config, q_codes, k_codes, v_codes = load_case(folder)
        result = run(config, q_codes, k_codes, v_codes)
        print(f"{folder}: N={config.n} NV={config.nv} NS={config.ns}")
        print(f"  verticals {result.verticals}")
        print(f"  slashes {result.slashes}")
        print(f"  list lengths {[len(keys) for keys in result.lists]}")
        print(f"  probe row max {result.probe.row_max}")
        print(f"  probe row sum {result.probe.row_sum}")
        print(f"  requests {len(result.requests)}, beats {len(result.beats)}")
        if read_hex(f"{folder}/req.hex") != result.requests or read_hex(f"{folder}/res.hex") != result.beats:
            print("  expected files differ from the model")
            return 1
    return 0


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv[1:]))
