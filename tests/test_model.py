# Reference model tests

import math
import os
import random
import sys
from decimal import Decimal, ROUND_HALF_UP, getcontext

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dpd_model
import gen_rtl_tables
import make_cases
import reference
import stimulus
import tables


def workload_stats():
    rows = []
    for chain in make_cases.workload():
        result = dpd_model.run_chain(chain.refs[0], chain.refs[1], chain.obs[0], chain.obs[1])
        coef, basis, target = reference.fit(chain.refs, chain.obs, result["lags"], result["mus"])
        fixed = reference.coef_float(result)
        rows.append((chain.number, result, reference.nmse_db(basis, target, coef),
                     reference.nmse_db(basis, target, fixed)))
    return rows


# Tables

def test_root_segments():
    getcontext().prec = 60
    scale = Decimal(2) ** 34
    for index in range(tables.RSQRT_FIRST, tables.RSQRT_LAST + 1):
        drop = scale / Decimal(index).sqrt() - scale / Decimal(index + 1).sqrt()
        assert abs(tables.rsqrt_slope(index) - drop) <= Decimal("0.51")
        assert 0 < tables.rsqrt_slope(index) < 1 << gen_rtl_tables.SLOPE_BITS
        assert 1 << 29 < tables.rsqrt_base(index) < 1 << gen_rtl_tables.BASE_BITS
    for index in (tables.RSQRT_FIRST - 1, tables.RSQRT_LAST + 1):
        with pytest.raises(ValueError):
            tables.rsqrt_base(index)
    print("root segments: 192 slopes within 0.51 of the exact drop")


@pytest.mark.parametrize("lanes, passes", [(3, 51), (4, 39)])
def test_schedule_rules(lanes, passes):
    assert tables.check_schedule(lanes)
    assert tables.passes(lanes) == passes
    assert [sorted(rows) for rows in tables.lane_rows(lanes)] == \
        [sorted(rows) for rows in tables.LANE_ROWS[lanes]]
    print(f"schedule: {lanes} lanes in {passes} passes")


def test_schedule_check_rejects_early_entry():
    table = tables.schedule(3)
    broken = [list(lane_table) for lane_table in table]
    broken[0][0], broken[0][-1] = broken[0][-1], broken[0][0]
    with pytest.raises(AssertionError):
        tables.check_schedule(3, broken)


def test_rtl_package_matches_generator():
    with open(gen_rtl_tables.TARGET) as handle:
        assert handle.read() == gen_rtl_tables.package_text()


def test_cases_match_generator():
    for name, builder in make_cases.CASE_BUILDERS.items():
        files, _ = make_cases.case_files(name, builder())
        for file_name, text in files.items():
            with open(os.path.join(make_cases.CASES, file_name)) as handle:
                assert handle.read() == text, f"{file_name} is stale"
        print(f"cases: {name} matches the generator")


# Root

def rsqrt_array(values):
    # The model's root on an array, checked against dpd_model.rsqrt below
    index = (values >> np.uint64(24)).astype(np.int64)
    fraction = (values >> np.uint64(12)) & np.uint64(0xFFF)
    base = np.array([tables.rsqrt_base(i) for i in range(256) if i >= 64], dtype=np.uint64)
    slope = np.array([tables.rsqrt_slope(i) for i in range(256) if i >= 64], dtype=np.uint64)
    seed = ((base[index - 64] << np.uint64(12)) + slope[index - 64] * (np.uint64(0xFFF) - fraction)) >> np.uint64(12)
    product = (values * seed) >> np.uint64(31)
    square = (seed * seed) >> np.uint64(30)
    root = ((np.uint64(3) * seed << np.uint64(31)) - product * square) >> np.uint64(32)
    return seed, root


def step_ends():
    # Both ends of every 2^12-wide fraction step of every segment
    segment = np.arange(64, 256, dtype=np.uint64)
    step = np.arange(4096, dtype=np.uint64)
    first = ((segment[:, None] << np.uint64(24)) + (step[None, :] << np.uint64(12))).ravel()
    return np.concatenate([first, first + np.uint64(4095)])


def relative_error(values, roots):
    exact = 2.0 ** 46 / np.sqrt(values.astype(np.float64))
    return np.abs(roots.astype(np.float64) / exact - 1.0)


def test_rsqrt_array_matches_model():
    rng = random.Random(11)
    values = [rng.randrange(1 << 30, 1 << 32) for _ in range(20000)]
    values += [1 << 30, (1 << 32) - 1] + [(i << 24) + (f << 12) for i in range(64, 256) for f in (0, 4095)]
    _, roots = rsqrt_array(np.array(values, dtype=np.uint64))
    assert [int(root) for root in roots] == [dpd_model.rsqrt(value) for value in values]


def test_rsqrt_error_bound():
    # The seed is constant on a fraction step while 1/sqrt(X) falls, so its
    # error is extreme at a step end, and the step ends bound it everywhere.
    values = step_ends()
    seeds, roots = rsqrt_array(values)
    seed_error = relative_error(values, seeds).max()

    # One Newton step leaves 1.5 e^2 + 0.5 e^3. The truncated X * R0 and
    # R0^2 add less than (2^31 (1 + e) + 2^32) / 2^32 units, the final shift
    # takes less than one, and R is above 2^30.
    bound = 1.5 * seed_error ** 2 + 0.5 * seed_error ** 3 + 1.5 * (1 + seed_error) / 2 ** 30
    print(f"rsqrt: seed error 2^{math.log2(seed_error):.2f}, bound 2^{math.log2(bound):.2f}")
    assert bound < 2.0 ** -27

    # Measure the step ends and a random sample
    rng = np.random.default_rng(13)
    sample = rng.integers(1 << 30, 1 << 32, size=1 << 20, dtype=np.uint64)
    values = np.concatenate([values, sample])
    _, roots = rsqrt_array(values)
    worst = relative_error(values, roots).max()
    print(f"rsqrt: worst relative error 2^{math.log2(worst):.2f} over {len(values)} inputs")
    assert worst < bound
    assert roots.min() >= 1 << 30 and roots.max() < 1 << 31


def test_normalize_even_shift():
    for value in [1, 2, 3, 1 << 29, (1 << 30) - 1, 1 << 30, (1 << 32) - 1, 1 << 32,
                  (1 << 39) - 1, 12345678901]:
        scaled, half_shift = dpd_model.normalize(value)
        assert (1 << 30) <= scaled < (1 << 32)
        shift = 2 * half_shift
        assert scaled == (value >> shift if shift >= 0 else value << -shift)
    assert dpd_model.root(0) is None


# Farrow and terms

def test_farrow_exact_at_zero_fraction():
    rng = np.random.default_rng(3)
    x = rng.integers(-32768, 32768, size=(512, 2))
    xd = dpd_model.farrow(x, 0)
    assert np.array_equal(xd, (6 * 5461 * x + 32768) >> 16)
    assert np.max(np.abs(xd - x / 2)) <= 1


def test_farrow_is_cubic_lagrange():
    rng = np.random.default_rng(4)
    n = np.arange(512)
    cubic = 2e-5 * (n - 256.0) ** 3 / 256 - 0.05 * (n - 256.0) ** 2 + 3 * n - 700
    x = np.stack([np.rint(cubic), np.rint(-0.5 * cubic)], axis=1).astype(np.int64)
    for mu in [1, 16384, 32768, 49152, 65535] + list(rng.integers(0, 65536, 10)):
        xd = dpd_model.farrow(x, int(mu))
        exact = reference.lagrange_delay(x[:, 0] + 1j * x[:, 1], mu / 65536)
        error = np.abs(xd[2:-1, 0] - exact.real[2:-1] / 2) + np.abs(xd[2:-1, 1] - exact.imag[2:-1] / 2)
        assert error.max() <= 2, f"mu {mu}"
    x = rng.integers(-16384, 16384, size=(512, 2))
    for mu in rng.integers(0, 65536, 10):
        xd = dpd_model.farrow(x, int(mu))
        exact = reference.lagrange_delay(x[:, 0] + 1j * x[:, 1], mu / 65536)
        assert np.max(np.abs(xd[:, 0] - exact.real / 2)) <= 2
        assert np.max(np.abs(xd[:, 1] - exact.imag / 2)) <= 2


def test_lagrange_reproduces_cubic():
    n = np.arange(40, dtype=float)
    poly = lambda t: 0.01 * t ** 3 - 0.4 * t ** 2 + 2 * t + 5
    for mu in (0.0, 0.25, 0.5, 0.9):
        value = reference.lagrange_delay(poly(n), mu)
        assert np.allclose(value[2:-1], poly(n - mu)[2:-1], atol=1e-9)


def test_regressor_terms():
    xd = np.array([[16384, 0], [0, -8192], [20480, 20480]], dtype=np.int64)
    terms = dpd_model.regressor_terms(xd)
    assert terms[1][0].tolist() == [(16384 * 8192) >> 15, 0]
    assert terms[1][1].tolist() == [0, (-8192 * 2048) >> 15]
    energy = (2 * 20480 * 20480) >> 15
    expected = 20480
    for order in range(1, 4):
        expected = (expected * energy) >> 15
        assert terms[order][2].tolist() == [expected, expected]


# Delay search

@pytest.mark.parametrize("delay", [0.0, 1.0, 3.5, 7.25, 14.0, 15.0])
def test_search_finds_delay(delay):
    rng = np.random.default_rng(1)
    refs, obs = stimulus.chain_capture(rng, "linear", (delay, delay))
    for x, y in zip(refs, obs):
        found = dpd_model.delay_search(x, y)
        assert not found["fail"]
        estimate = found["lag"] + found["mu"] / 65536
        print(f"search: delay {delay} found {estimate:.4f}")
        assert abs(estimate - delay) < 0.15
        assert -1 <= found["lag"] <= 15 and 0 <= found["mu"] <= 65535


@pytest.mark.parametrize("delays", [(16.4, 5.0), (-1.3, 5.0)])
def test_search_fails_at_edge(delays):
    rng = np.random.default_rng(2)
    refs, obs = stimulus.chain_capture(rng, "linear", delays)
    result = dpd_model.run_chain(refs[0], refs[1], obs[0], obs[1])
    assert result["flags"] == dpd_model.SEARCH_FAIL
    assert result["search"][0]["peak_lag"] in (-1, 16)
    assert not result["search"][1]["fail"]


def test_search_fails_on_silence():
    x = np.zeros((512, 2), dtype=np.int64)
    y = np.zeros((256, 2), dtype=np.int64)
    result = dpd_model.run_chain(x, x, y, y)
    assert result["flags"] == dpd_model.SEARCH_FAIL
    assert result["delay_words"] == [0xFF000000, 0xFF000000]


# Lanes and accumulators

def test_lane_product_split_precision():
    rng = random.Random(9)
    limit = 1 << 30
    for _ in range(5000):
        a = (rng.randrange(-limit, limit), rng.randrange(-limit, limit))
        b = (rng.randrange(-limit, limit), rng.randrange(-limit, limit))
        exact = dpd_model.conj_mul(a, b)
        got = dpd_model.lane_product(a, b)
        for part in range(2):
            error = got[part] - exact[part] / 2 ** 30
            assert -4 <= error <= 2
    with pytest.raises(ValueError):
        dpd_model.lane_product((1 << 31, 0), (0, 0))


def test_accumulator_saturates():
    vectors = np.full((488, 17, 2), 32767, dtype=np.int64) * 64
    _, saturated = dpd_model.normal_equations(vectors)
    assert saturated

    # Saturated adds clamp, and a later add in range is kept
    value, saturated = dpd_model.saturating_sum(np.array([(1 << 39) - 10, 100, -50]))
    assert saturated and value == (1 << 39) - 1 - 50


def test_workload_accumulators_in_range():
    for chain in make_cases.workload() + make_cases.clipped():
        result = dpd_model.run_chain(chain.refs[0], chain.refs[1], chain.obs[0], chain.obs[1])
        assert not result["flags"] & dpd_model.SATURATION
        largest = max(max(abs(p) for p in v) for v in result["entries"].values())
        print(f"accumulators: chain {chain.number} largest entry 2^{math.log2(largest):.2f}")
        assert largest < 2 ** 38.6


# Whole estimate

def test_unit_gain():
    rng = np.random.default_rng(5)
    x = stimulus.quantize(stimulus.multicarrier(3000, rng))
    delay = 4
    m = 2 * np.arange(256)
    refs = [x[256:768], x[1500:2012]]
    obs = [x[256 + m - delay], x[1500 + m - delay]]
    for loading, slack in ((0, 2), (dpd_model.LOADING_DEFAULT, 8)):
        result = dpd_model.estimate(refs, obs, [delay, delay], [0, 0], loading)
        assert result["flags"] == 0
        coef = result["coef"]
        print(f"unit gain: loading {loading} coefficient 0 is {coef[0]}")
        assert abs(coef[0][0] - 4096) <= slack and abs(coef[0][1]) <= slack
        assert max(max(abs(p) for p in c) for c in coef[1:]) <= 16


def float_solve(entries, loading):
    gram = np.zeros((17, 17), dtype=complex)
    for (k, j), (real, imag) in entries.items():
        gram[k, j] = real + 1j * imag
        gram[j, k] = real - 1j * imag
    scale = np.sqrt(np.real(np.diag(gram)))
    unit = gram / np.outer(scale, scale)
    unit[np.arange(16), np.arange(16)] += loading / 2 ** 30
    solution = np.linalg.solve(unit[:16, :16], unit[:16, 16]) * scale[16] / scale[:16]
    order = np.repeat([1, 3, 5, 7], 4)
    return solution * 2.0 ** (1 - order) * 4096


def test_solver_against_float_solve():
    for chain in make_cases.workload() + make_cases.lags():
        result = dpd_model.run_chain(chain.refs[0], chain.refs[1], chain.obs[0], chain.obs[1])
        exact = float_solve(result["entries"], result["loading"])
        fixed = np.array([complex(*c) for c in result["coef"]])
        error = np.max(np.abs(exact - fixed))
        print(f"solver: chain {chain.number} largest error {error:.2f} Q12 steps")
        assert error < 8


def test_fixed_point_against_float():
    for number, result, nmse_float, nmse_fixed in workload_stats():
        print(f"workload: chain {number} NMSE float {nmse_float:.2f} dB fixed {nmse_fixed:.2f} dB")
        assert result["flags"] == 0
        assert nmse_fixed < -30
        assert nmse_fixed - nmse_float < 0.5


def test_workload_coefficients_fit_q12():
    for number, result, _, _ in workload_stats():
        largest = max(max(abs(p) for p in c) for c in result["coef"])
        assert largest < 2 * 4096


def test_condition_number_above_million():
    for chain in make_cases.cond():
        result = dpd_model.run_chain(chain.refs[0], chain.refs[1], chain.obs[0], chain.obs[1])
        coef, basis, target = reference.fit(chain.refs, chain.obs, result["lags"], result["mus"])
        unit_condition, _ = reference.condition(basis)
        pivot = min(result["solver"]["pivots"]) / 2 ** 30
        nmse_fixed = reference.nmse_db(basis, target, reference.coef_float(result))
        nmse_float = reference.nmse_db(basis, target, coef)
        print(f"cond: chain {chain.number} condition {unit_condition:.2e} smallest pivot "
              f"{pivot:.2e} NMSE float {nmse_float:.2f} fixed {nmse_fixed:.2f}")
        assert unit_condition > 1e6
        assert result["flags"] == 0
        assert nmse_fixed - nmse_float < 1.0


def test_case_flags():
    expected = {"silent": [0x10, 0x10, 0x00], "edge": [0x10, 0x10],
                "clipped": [0x80, 0x00, 0x80], "cond": [0x00, 0x00],
                "pivot": [0x40, 0x40, 0x00]}
    for name, flags in expected.items():
        _, summary = make_cases.case_files(name, make_cases.CASE_BUILDERS[name]())
        assert [result["flags"] for _, result in summary] == flags


def test_pivot_case_fails_where_described():
    faint, unloaded, regular = make_cases.pivot()
    result = dpd_model.run_chain(*faint.refs, *faint.obs, faint.loading)
    assert result["solver"]["fail_at"] == ("diagonal", 4)
    assert result["entries"][(4, 4)][0] == 0
    result = dpd_model.run_chain(*unloaded.refs, *unloaded.obs, unloaded.loading)
    assert unloaded.loading == 0
    for terms in result["terms"]:
        assert np.all((terms[1] == 0) | (terms[1] == -1))
        assert np.array_equal(terms[1], terms[2]) and np.array_equal(terms[1], terms[3])
    assert result["solver"]["fail_at"] == ("pivot", 9)
    assert result["solver"]["pivots"][8:] == [3, -17]

    # The same capture with the reset loading is solved
    result = dpd_model.run_chain(*unloaded.refs, *unloaded.obs)
    assert result["flags"] & dpd_model.PIVOT_FAIL == 0
    result = dpd_model.run_chain(*regular.refs, *regular.obs, regular.loading)
    assert result["flags"] == 0
