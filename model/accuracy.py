#!/usr/bin/env python3
# Fixed-point against floating-point accuracy

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model
import make_cases
import reference
import stimulus


def fixed_and_float(chain, loading=dpd_model.LOADING_DEFAULT):
    result = dpd_model.run_chain(chain.refs[0], chain.refs[1], chain.obs[0], chain.obs[1], loading)
    if "entries" not in result:
        return result, None
    coef, basis, target = reference.fit(chain.refs, chain.obs, result["lags"], result["mus"])
    stats = {
        "condition": reference.condition(basis),
        "nmse_float": reference.nmse_db(basis, target, coef),
        "largest_float": np.max(np.abs(np.r_[coef.real, coef.imag])),
    }
    if result["sent"]:
        fixed = reference.coef_float(result)
        stats["nmse_fixed"] = reference.nmse_db(basis, target, fixed)
        stats["largest_fixed"] = np.max(np.abs(np.r_[fixed.real, fixed.imag]))
        stats["min_pivot"] = min(result["solver"]["pivots"]) / 2 ** 30
    stats["largest_entry"] = max(max(abs(part) for part in value)
                                 for value in result["entries"].values()) / 2 ** 39
    return result, stats


def case_table():
    print("accuracy: case chains, fixed point against floating point")
    print(f"{'case':9s} {'chain':>5s} {'flags':>5s} {'cond':>9s} {'min pivot':>10s} "
          f"{'float dB':>9s} {'fixed dB':>9s} {'max |c| fl':>10s} {'fx':>6s} {'acc/2^39':>8s}")
    for name, builder in make_cases.CASE_BUILDERS.items():
        for chain in builder():
            result, stats = fixed_and_float(chain)
            line = f"{name:9s} {chain.number:5d}  0x{result['flags']:02x}"
            if stats is not None:
                line += f" {stats['condition'][0]:9.2e}"
                if "nmse_fixed" in stats:
                    line += (f" {stats['min_pivot']:10.2e} {stats['nmse_float']:9.2f}"
                             f" {stats['nmse_fixed']:9.2f} {stats['largest_float']:10.3f}"
                             f" {stats['largest_fixed']:6.3f}")
                else:
                    line += f" {'-':>10s} {stats['nmse_float']:9.2f} {'-':>9s} {'-':>10s} {'-':>6s}"
                line += f" {stats['largest_entry']:8.3f}"
            print(line)


def aligned_table():
    print("accuracy: workload with the programmed delay instead of the searched one")
    for chain, delays in zip(make_cases.workload(), ((5.3, 6.3), (9.75, 8.75), (2.4, 3.4),
                                                      (12.6, 11.6))):
        lags = [int(np.floor(d)) for d in delays]
        mus = [int(round((d - np.floor(d)) * 65536)) for d in delays]
        result = dpd_model.run_chain(chain.refs[0], chain.refs[1], chain.obs[0], chain.obs[1])
        searched = [lag + mu / 65536 for lag, mu in zip(result["lags"], result["mus"])]
        coef, basis, target = reference.fit(chain.refs, chain.obs, lags, mus)
        print(f"chain {chain.number:2d} programmed {delays} searched "
              f"({searched[0]:.3f}, {searched[1]:.3f}) float NMSE at the programmed delay "
              f"{reference.nmse_db(basis, target, coef):.2f} dB")


def loading_table():
    print("accuracy: fixed-point NMSE in dB against LOADING")
    loadings = [0, 1 << 4, 1 << 10, 1 << 14, 1 << 18]
    print(f"{'chain':>9s} " + " ".join(f"{'2^-%d' % (30 - v.bit_length() + 1) if v else '0':>9s}"
                                       for v in loadings))
    for chain in make_cases.workload() + make_cases.cond():
        cells = []
        for loading in loadings:
            result, stats = fixed_and_float(chain, loading)
            if result["sent"]:
                cells.append(f"{stats['nmse_fixed']:9.2f}")
            else:
                cells.append(f"0x{result['flags']:02x}".rjust(9))
        print(f"{chain.number:9d} " + " ".join(cells))


def backoff_table():
    print("accuracy: largest Q12 coefficient against reference backoff (class_ab amplifier)")
    for backoff_db in (0, 3, 6, 9, 12):
        factor = 10 ** (backoff_db / 20)
        rng = np.random.default_rng(77)
        signal = stimulus.multicarrier(stimulus.capture_length(), rng, peak=0.95 / factor)
        model = stimulus.rescaled(stimulus.AMPLIFIERS["class_ab"], factor)
        refs, obs = stimulus.chain_capture(rng, model, (5.3, 6.3), signal=signal)
        chain = make_cases.Chain(0, "", refs, obs)
        result, stats = fixed_and_float(chain)
        print(f"backoff {backoff_db:2d} dB flags 0x{result['flags']:02x} largest float "
              f"{stats['largest_float']:8.3f} fixed {stats['largest_fixed']:6.3f} "
              f"NMSE float {stats['nmse_float']:.2f} fixed {stats['nmse_fixed']:.2f}")


def main():
    case_table()
    aligned_table()
    loading_table()
    backoff_table()


if __name__ == "__main__":
    main()
