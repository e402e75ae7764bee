import filecmp
import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import vsa_model as model

# Exp2 thresholds from Interface and behaviour, section Probability (exp2)
THRESHOLD_ROWS = {k: (23, 64, 101, 135, 165, 194, 220, 245) for k in range(-6, 0)}
THRESHOLD_ROWS[-7] = (44, 118, 180, 233)
THRESHOLD_ROWS[-8] = (83, 207)
THRESHOLD_ROWS[-9] = (150,)

# E4M3 steps in each binade below 1.0
LEVELS_PER_BINADE = {k: 8 for k in range(-6, 0)}
LEVELS_PER_BINADE.update({-7: 4, -8: 2, -9: 1})


# INDEPENDENT ORACLES

def first_f_above(numerator, denominator):
    """Smallest f in 0..255 with 2^(f/256) > numerator / denominator, in integers."""
    for f in range(256):
        if (1 << f) * denominator ** 256 > numerator ** 256:
            return f
    return None


def fp32_oracle(c):
    return int(np.float64(np.float32(np.float64(c) / 2 ** 18)) * 2 ** 18)


BF16_VALUES = None


def bf16_oracle(a, s):
    global BF16_VALUES
    if BF16_VALUES is None:
        codes = range(1, 0x7F80)
        BF16_VALUES = [(Fraction(128 + (code & 0x7F), 128) * Fraction(2) ** ((code >> 7) - 127), code)
                       for code in codes if code >> 7]
    if a == 0:
        return 0
    exact = Fraction(abs(a), s * 512)
    low = 0
    high = len(BF16_VALUES) - 1
    while high - low > 1:
        middle = (low + high) // 2
        if BF16_VALUES[middle][0] <= exact:
            low = middle
        else:
            high = middle
    below, below_code = BF16_VALUES[low]
    above, above_code = BF16_VALUES[high]
    if exact - below < above - exact:
        code = below_code
    elif exact - below > above - exact:
        code = above_code
    else:
        code = below_code if below_code % 2 == 0 else above_code
    return code | (0x8000 if a < 0 else 0)


# EXP2 THRESHOLDS

def test_thresholds_from_first_principles():
    for k, count in LEVELS_PER_BINADE.items():
        base = count
        thresholds = tuple(first_f_above(2 * base + 2 * i - 1, 2 * base) for i in range(1, count + 1))
        assert thresholds == THRESHOLD_ROWS[k], f"k = {k}"


def test_model_table_matches_thresholds():
    assert model.derive_thresholds() == THRESHOLD_ROWS
    model.check_exp2_table(model.EXP2_TABLE, THRESHOLD_ROWS)
    for q in range(-3000, 1):
        assert model.exp2_units(q) == model.exp2_by_thresholds(q, THRESHOLD_ROWS), q


def test_exp2_ends():
    assert model.exp2_units(0) == 512
    assert model.exp2_units(-256) == 256
    assert model.exp2_units(-2559) == 1
    assert model.exp2_units(-2560) == 0
    assert model.exp2_units(-100000) == 0
    assert all(p in model.E4M3_CODE_OF_UNITS for p in model.EXP2_TABLE.tolist())


# FP32 AND BF16 ROUNDING

FP32_CASES = [
    (0, 0),
    ((1 << 24) - 1, (1 << 24) - 1),
    ((1 << 24) + 1, 1 << 24),
    ((1 << 24) + 3, (1 << 24) + 4),
    ((1 << 25) + 2, 1 << 25),
    ((1 << 25) + 3, (1 << 25) + 4),
    ((1 << 25) + 6, (1 << 25) + 8),
    ((1 << 25) - 1, 1 << 25),
    (-((1 << 24) + 1), -(1 << 24)),
    (-((1 << 24) + 3), -((1 << 24) + 4)),
    ((1 << 43) - 1, 1 << 43),
    (-(1 << 43), -(1 << 43)),
]


@pytest.mark.parametrize("c, rounded", FP32_CASES)
def test_fp32_ties(c, rounded):
    assert model.fp32_round(c) == rounded
    assert fp32_oracle(c) == rounded


def test_fp32_array_and_bits():
    rng = random.Random(1)
    values = [c for c, _ in FP32_CASES]
    for _ in range(20000):
        bits = rng.randrange(1, 44)
        values.append(rng.choice((-1, 1)) * rng.randrange(1 << (bits - 1), 1 << bits))
    array = model.fp32_round_array(np.array(values, dtype=np.int64)).tolist()
    for c, rounded in zip(values, array):
        assert rounded == model.fp32_round(c) == fp32_oracle(c), c
        expected = struct.unpack(">I", struct.pack(">f", rounded / 2 ** 18))[0]
        assert model.fp32_bits(rounded) == expected, c


def test_ceil_score():
    unit = 1 << model.SCORE_FRACTION
    assert model.ceil_score(0) == 0
    assert model.ceil_score(1) == 1
    assert model.ceil_score(unit) == 1
    assert model.ceil_score(-1) == 0
    assert model.ceil_score(-unit - 1) == -1
    assert model.ceil_score(-5 * unit // 2) == -2


BF16_CASES = [
    (1 << 18, 512, 0x3F80),
    ((1 << 18) + (1 << 10), 512, 0x3F80),
    ((1 << 18) + 3 * (1 << 10), 512, 0x3F82),
    ((1 << 18) + (1 << 10) + 1, 512, 0x3F81),
    (-((1 << 18) + (1 << 10)), 512, 0xBF80),
    ((1 << 19) - (1 << 9), 512, 0x4000),
    (1 << 18, 768, 0x3F2B),
    (1, (1 << 18) - 1, 0x3200),
    (-1, 256, 0xB700),
    (0, 300, 0x0000),
]


@pytest.mark.parametrize("a, s, code", BF16_CASES)
def test_bf16_ties(a, s, code):
    assert model.bf16_quotient(a, s) == code
    assert bf16_oracle(a, s) == code


def test_bf16_random_quotients():
    rng = random.Random(2)
    for _ in range(3000):
        s = rng.randrange(256, 1 << 18)
        a = rng.randrange(-(1 << 35), 1 << 35) >> rng.randrange(0, 35)
        assert model.bf16_quotient(a, s) == bf16_oracle(a, s), (a, s)


# SUM CODES

def test_sum_code_values():
    assert model.sum_code(0) == 0
    assert model.sum_code(2047) == 2047
    assert model.sum_code(2048) == 2048
    assert model.sum_code(4095) == 4095
    assert model.sum_code(4096) == 4096
    assert model.sum_code(model.SUM_MAX) == 17 * 2048 + 2047
    assert model.sum_code(1 << 20) == model.sum_code((1 << 20) + 1)


def test_sum_code_order():
    rng = random.Random(3)
    values = set(range(0, 9000))
    for h in range(11, 28):
        values.update(range((1 << h) - 3, (1 << h) + 3))
    values.update(rng.randrange(0, 1 << 28) for _ in range(20000))
    values = sorted(v for v in values if v <= model.SUM_MAX)
    codes = [model.sum_code(v) for v in values]
    assert all(code < 1 << 16 for code in codes)
    assert all(low <= high for low, high in zip(codes, codes[1:]))
    for h in range(11, 28):
        assert model.sum_code((1 << h) - 1) < model.sum_code(1 << h)


def test_selection_ties_to_lower_index():
    codes = [5, 9, 9, 3, 9, 5]
    assert model.top_by_code(codes, 2) == [1, 2]
    assert model.top_by_code(codes, 4) == [0, 1, 2, 4]
    assert model.top_by_code(codes, 2, first=1) == [1, 2]
    assert model.top_by_code(codes, 3, first=3) == [3, 4, 5]


# SCALAR REFERENCE

def decode(code):
    exponent = code >> 3 & 15
    mantissa = code & 7
    magnitude = mantissa if exponent == 0 else (8 + mantissa) << (exponent - 1)
    return -magnitude if code & 0x80 else magnitude


def reference_score(q_row, k_row):
    c = sum(decode(int(a)) * decode(int(b)) for a, b in zip(q_row, k_row))
    return fp32_oracle(c)


def reference_p(score, row_max):
    q = math.floor(Fraction(256 * score, 1 << 18) - 256 * row_max)
    return model.exp2_by_thresholds(q, THRESHOLD_ROWS)


def reference_ceil(score):
    return math.ceil(Fraction(score, 1 << 18))


def reference_lists(verticals, slashes, n):
    lists = []
    for block in range((n + 63) // 64):
        first = 64 * block
        last = min(first + 63, n - 1)
        chosen = []
        candidates = [j for j in verticals if j <= last]
        for offset in slashes:
            candidates += [j for j in range(first - offset, last - offset + 1) if j >= 0]
        for j in candidates:
            if len(chosen) < 256 and j not in chosen:
                chosen.append(j)
        lists.append(sorted(chosen))
    return lists


def reference_job(config, q_codes, k_codes, v_codes):
    n = config.n
    rows = [p for p in range(n - 64, n) if p >= 0]
    scores = {(p, j): reference_score(q_codes[p], k_codes[j]) for p in rows for j in range(p + 1)}

    maxima = {}
    sums = {}
    for p in rows:
        row_max = None
        total = 0
        for j in range(p + 1):
            new_max = reference_ceil(scores[p, j]) if row_max is None else max(row_max, reference_ceil(scores[p, j]))
            if row_max is not None:
                total //= 2 ** min(new_max - row_max, 63)
            total += reference_p(scores[p, j], new_max)
            row_max = new_max
        maxima[p] = row_max
        sums[p] = total

    columns = [0] * n
    diagonals = [0] * n
    for p in rows:
        level = sums[p].bit_length() - 1
        for j in range(p + 1):
            c = reference_p(scores[p, j], maxima[p]) * 2 ** (21 - level)
            columns[j] = min(columns[j] + c, 2 ** 28 - 1)
            diagonals[p - j] = min(diagonals[p - j] + c, 2 ** 28 - 1)
    column_codes = [model.sum_code(v) for v in columns]
    diagonal_codes = [model.sum_code(v) for v in diagonals]

    verticals = sorted(sorted(range(n), key=lambda j: (-column_codes[j], j))[:min(config.nv, n)])
    others = sorted(range(1, n), key=lambda o: (-diagonal_codes[o], o))[:min(config.ns - 1, n - 1)]
    slashes = [0] + sorted(others)

    outputs = {}
    lists = reference_lists(verticals, slashes, n)
    for block, keys in enumerate(lists):
        first = 64 * block
        last = min(first + 63, n - 1)
        for x in range(first, last + 1):
            row_max = None
            run_sum = 0
            accumulators = [0] * 128
            for start in range(0, len(keys), 16):
                group = [j for j in keys[start:start + 16]]
                group_scores = {j: reference_score(q_codes[x], k_codes[j]) for j in group if j <= x}
                if not group_scores:
                    continue
                group_max = max(reference_ceil(s) for s in group_scores.values())
                new_max = group_max if row_max is None else max(row_max, group_max)
                shift = 0 if row_max is None else min(new_max - row_max, 63)
                run_sum //= 2 ** shift
                accumulators = [a // 2 ** shift for a in accumulators]
                for j in group:
                    p = reference_p(group_scores[j], new_max) if j in group_scores else 0
                    run_sum += p
                    for d in range(128):
                        accumulators[d] += p * decode(int(v_codes[j][d]))
                row_max = new_max
            assert run_sum >= 256
            outputs[x] = [bf16_oracle(a, run_sum) for a in accumulators]

    return dict(maxima=maxima, sums=sums, column_codes=column_codes, diagonal_codes=diagonal_codes,
                verticals=verticals, slashes=slashes, lists=lists, outputs=outputs)


def case_inputs(name):
    case = next(case for case in gen_cases.CASES if case["name"] == name)
    q_base, k_base, v_base = case["bases"]
    config = model.Config(case["n"], case["nv"], case["ns"], case["lead"], q_base, k_base, v_base)
    return config, case["build"]()


@pytest.mark.parametrize("name", ["short_1", "short_40", "short_100", "masked", "wide", "trim"])
def test_model_against_scalar_reference(name):
    config, (q_codes, k_codes, v_codes) = case_inputs(name)
    result = model.run(config, q_codes, k_codes, v_codes)
    expected = reference_job(config, q_codes, k_codes, v_codes)
    assert result.probe.row_max == [expected["maxima"][p] for p in result.probe.rows]
    assert result.probe.row_sum == [expected["sums"][p] for p in result.probe.rows]
    assert result.probe.column_codes == expected["column_codes"]
    assert result.probe.diagonal_codes == expected["diagonal_codes"]
    assert result.verticals == expected["verticals"]
    assert result.slashes == expected["slashes"]
    assert result.lists == expected["lists"]
    for x in range(config.n):
        assert result.queries[x].outputs == expected["outputs"][x], x


def test_merge_with_full_lists():
    rng = random.Random(5)
    n = 1000
    capped = 0
    for _ in range(20):
        verticals = sorted(rng.sample(range(n), 128))
        slashes = [0] + sorted(rng.sample(range(1, n), 127))
        lists = model.merge(verticals, slashes, n)
        assert lists == reference_lists(verticals, slashes, n)
        for block, keys in enumerate(lists):
            union = set(j for j in verticals if j <= min(64 * block + 63, n - 1))
            for offset in slashes:
                union.update(j for j in range(64 * block - offset, 64 * block + 64 - offset) if 0 <= j < n)
            if len(union) > 256:
                capped += 1
                assert len(keys) == 256
    assert capped > 100


# PORT SEQUENCES

def test_requests_and_beats_one_token():
    config, codes = case_inputs("short_1")
    result = model.run(config, *codes)
    q, k, v = config.q_base, config.k_base, config.v_base
    assert result.requests == [q, k, k, q, k, v]
    values = model.decode_rows(codes[2])[0].tolist()
    expected = [model.bf16_quotient(512 * value, 512) for value in values]
    assert result.queries[0].outputs == expected
    assert result.beats[0] & 0xFFFF == expected[0]
    assert result.beats[7] >> 240 == expected[127]


def test_masked_key_leaves_sum():
    config, codes = case_inputs("masked")
    result = model.run(config, *codes, blocks=[0])
    assert result.queries[0].run_sum == 512
    assert result.queries[0].row_max == 2


# LONG CHUNK

def uniform_rows(n, value_code):
    return np.full((n, model.DIMS), value_code, dtype=np.uint8)


def long_chunk_inputs(ranking):
    rng = np.random.default_rng(4)
    n = model.MAX_N
    queries = uniform_rows(n, 0x20)             # 0.125
    keys = np.zeros((n, model.DIMS), dtype=np.uint8)
    keys[:, :8] = 0x40                          # 2.0, so the score is 2
    if ranking:
        keys[n // 2:, :8] = 0x44                # 3.0, so the score is 3
    pairs = rng.integers(0, 0x60, size=(n, 60), dtype=np.uint8)
    if not ranking:
        pairs[:] = pairs[0]
    keys[:, 8::2] = pairs
    keys[:, 9::2] = pairs | 0x80
    values = rng.integers(0, 0x70, size=(n, model.DIMS), dtype=np.uint8) | (
        rng.integers(0, 2, size=(n, model.DIMS), dtype=np.uint8) << 7)
    return queries, keys, values


def test_long_chunk_equal_keys():
    n = model.MAX_N
    config = model.Config(n, 64, 64)
    result = model.run(config, *long_chunk_inputs(ranking=False), blocks=[0, 63])
    probe = result.probe
    assert probe.rows == list(range(n - 64, n))
    assert probe.row_max == [2] * 64
    assert probe.row_sum == [512 * (p + 1) for p in probe.rows]
    assert probe.row_sum[-1] == 1 << 21
    assert min(min(history) for history in probe.row_sum_history) >= 512
    assert result.verticals == list(range(64))
    assert all(query.run_sum >= 256 for query in result.queries.values())


def test_long_chunk_ranking():
    n = model.MAX_N
    config = model.Config(n, 128, 8)
    result = model.run(config, *long_chunk_inputs(ranking=True))
    probe = result.probe
    assert probe.row_max == [3] * 64
    half = n // 2
    assert probe.column_sums[half] == 2 * probe.column_sums[0] == 1 << 16
    assert result.verticals == list(range(half, half + 128))
    assert min(probe.row_sum) >= 256
    assert min(min(query.run_sums) for query in result.queries.values()) >= 256
    assert len(result.beats) == 8 * n


# CASE FILES

def test_case_files_are_current(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    for case in gen_cases.CASES:
        name = case["name"]
        for file_name in ("cfg.hex", "mem.hex", "req.hex", "res.hex", "len.hex"):
            written = tmp_path / name / file_name
            committed = gen_cases.CASES_DIR / name / file_name
            assert written.read_text().startswith(gen_cases.HEADER)
            assert filecmp.cmp(written, committed, shallow=False), f"{name}/{file_name} is out of date"


def hex_lines(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py"
    return lines[1:]


@pytest.mark.parametrize("name", [case["name"] for case in gen_cases.CASES])
def test_case_file_format(name):
    folder = gen_cases.CASES_DIR / name
    cfg = hex_lines(folder / "cfg.hex")
    assert len(cfg) == 7 and all(len(line) == 8 for line in cfg)
    n, nv, ns, lead, q_base, k_base, v_base = (int(line, 16) for line in cfg)
    mem = hex_lines(folder / "mem.hex")
    assert len(mem) == 3 * n and all(len(line) == 256 for line in mem)
    requests = hex_lines(folder / "req.hex")
    beats = hex_lines(folder / "res.hex")
    assert all(len(line) == 8 for line in requests) and all(len(line) == 64 for line in beats)
    assert [int(line, 16) for line in hex_lines(folder / "len.hex")] == [len(requests), len(beats)]
    assert len(beats) == 8 * n

    codes = np.array([[int(line[-2 * i - 2:len(line) - 2 * i], 16) for i in range(128)] for line in mem],
                     dtype=np.uint8)
    assert not np.any(codes & 0x7F == 0x7F)
    spans = sorted((base, base + 128 * n) for base in (q_base, k_base, v_base))
    assert spans[0][1] <= spans[1][0] and spans[1][1] <= spans[2][0]

    config = model.Config(n, nv, ns, lead, q_base, k_base, v_base)
    result = model.run(config, codes[:n], codes[n:2 * n], codes[2 * n:])
    assert [int(line, 16) for line in requests] == result.requests
    assert [int(line, 16) for line in beats] == result.beats
    assert min(min(history) for history in result.probe.row_sum_history) >= 256
    assert min(min(query.run_sums) for query in result.queries.values()) >= 256
