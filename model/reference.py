# Floating-point estimate

import numpy as np

import dpd_model

FULL_SCALE = 32768.0


def lagrange_delay(x, mu):
    # Cubic Lagrange value at n - mu from x[n+1], x[n], x[n-1], x[n-2]
    padded = np.r_[0, 0, x, 0]
    a = padded[3:]
    b = padded[2:-1]
    c = padded[1:-2]
    d = padded[:-3]
    f = -mu
    return (a * f * (f + 1) * (f + 2) / 6
            - b * (f - 1) * (f + 1) * (f + 2) / 2
            + c * (f - 1) * f * (f + 2) / 2
            - d * (f - 1) * f * (f + 1) / 6)


def regressor(refs, obs, lags, mus):
    rows = []
    targets = []
    for x, y, lag, mu in zip(refs, obs, lags, mus):
        xf = (x[:, 0] + 1j * x[:, 1]) / FULL_SCALE
        yf = (y[:, 0] + 1j * y[:, 1]) / FULL_SCALE
        aligned = lagrange_delay(xf, mu / 65536.0)
        m = np.array(dpd_model.ROWS)
        n = 2 * m - lag
        columns = []
        for order in dpd_model.ORDERS:
            term = aligned * np.abs(aligned) ** (order - 1)
            for tap in range(dpd_model.TAPS):
                columns.append(term[n - tap])
        rows.append(np.stack(columns, axis=1))
        targets.append(yf[m])
    return np.concatenate(rows), np.concatenate(targets)


def fit(refs, obs, lags, mus):
    basis, target = regressor(refs, obs, lags, mus)
    coef, *_ = np.linalg.lstsq(basis, target, rcond=None)
    return coef, basis, target


def nmse_db(basis, target, coef):
    error = target - basis @ coef
    return 10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(target) ** 2))


def condition(basis):
    gram = basis.conj().T @ basis
    scale = 1 / np.sqrt(np.real(np.diag(gram)))
    unit = gram * np.outer(scale, scale)
    return np.linalg.cond(unit), np.linalg.cond(gram)


def coef_float(result):
    return np.array([complex(i, q) for i, q in result["coef"]]) / 4096.0
