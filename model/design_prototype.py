import json
import os
import sys

# pinned so that the least-squares steps, and the rounded result, repeat exactly
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

COEF_SUM = 1 << 13
POLY_ENERGY = 1 << 21
COEF_MAX = 2047
STOPBAND_EDGE = np.pi / 4
PASSBAND_EDGE = np.pi / 16


def mirror(half):
    return np.concatenate([half, half[::-1]])


def frame_constraints(half, taps):
    """Residuals and Jacobian of the tight-frame equations, h scaled to sum 1."""
    length = 8 * taps
    h = mirror(half)
    residuals = []
    rows = []
    # components 2 and 3 are the reversed 1 and 0, with the same autocorrelation
    for c in range(2):
        component = h[c::4]
        positions = np.arange(c, length, 4)
        size = len(component)
        for p in range(taps):
            lag = 2 * p
            target = POLY_ENERGY / COEF_SUM ** 2 if p == 0 else 0.0
            residuals.append(np.dot(component[:size - lag], component[lag:]) - target)
            gradient = np.zeros(size)
            gradient[:size - lag] += component[lag:]
            gradient[lag:] += component[:size - lag]
            full_gradient = np.zeros(length)
            full_gradient[positions] = gradient
            rows.append(full_gradient[:4 * taps] + full_gradient[::-1][:4 * taps])
    residuals.append(2 * half.sum() - 1)
    rows.append(2 * np.ones(4 * taps))
    return np.array(residuals), np.array(rows)


def stopband_matrix(taps, points_per_tap=60):
    length = 8 * taps
    grid = np.linspace(STOPBAND_EDGE, np.pi, points_per_tap * taps)
    return 2 * np.cos(np.outer(grid, np.arange(4 * taps) - (length - 1) / 2))


def constrained_step(half, taps, quadratic):
    half_length = len(half)
    residuals, jacobian = frame_constraints(half, taps)
    count = len(residuals)
    kkt = np.block([[2 * quadratic, jacobian.T], [jacobian, np.zeros((count, count))]])
    rhs = np.concatenate([np.zeros(half_length), jacobian @ half - residuals])
    return np.linalg.lstsq(kkt, rhs, rcond=None)[0][:half_length]


def design_float(taps):
    best = None
    for beta in (2.0, 3.5, 5.0, 6.5, 8.0):
        for power in (0.3, 0.5):
            h = design_from(taps, beta, power)
            if h is not None and (best is None or figures(h)["stopband_db"] > figures(best)["stopband_db"]):
                best = h
    return best


def design_from(taps, beta, power, iterations=300):
    length = 8 * taps
    half_length = 4 * taps
    n = np.arange(length) - (length - 1) / 2
    start = np.sinc(n / 8) * np.kaiser(length, beta)
    half = (start / start.sum())[:half_length]
    response = stopband_matrix(taps)
    weights = np.ones(response.shape[0])
    best = None
    best_peak = np.inf

    # constrained least squares steps, reweighted towards equiripple (Lawson),
    # polishing a copy now and then and keeping the lowest stopband peak
    for step in range(iterations):
        quadratic = (response.T * weights) @ response / len(weights) + 1e-12 * np.eye(half_length)
        half = half + 0.5 * (constrained_step(half, taps, quadratic) - half)
        if step >= 20:
            magnitude = np.abs(response @ half)
            weights = weights * (magnitude / magnitude.max()) ** power + 1e-9
            weights /= weights.mean()
        if step % 10 == 9:
            polished = half.copy()
            for _ in range(8):
                residuals, jacobian = frame_constraints(polished, taps)
                polished = polished - np.linalg.lstsq(jacobian, residuals, rcond=None)[0]
            residuals, _ = frame_constraints(polished, taps)
            peak = np.abs(response @ polished).max()
            if np.abs(residuals).max() < 1e-10 and peak < best_peak:
                best_peak = peak
                best = polished
    return None if best is None else mirror(best)


def frame_error(h):
    """Mean squared reconstruction error of the float bank for white input."""
    taps = len(h) // 8
    h = np.asarray(h, dtype=float)
    scale = h.sum() ** 2 / 32
    error = 0.0
    for c in range(4):
        component = h[c::4]
        size = len(component)
        for p in range(taps):
            value = np.dot(component[:size - 2 * p], component[2 * p:]) / scale
            error += (value - 1) ** 2 if p == 0 else 2 * value ** 2
    return error / 4


def magnitude_response(h, points=8192):
    omega = np.linspace(0, np.pi, points)
    h = np.asarray(h, dtype=float)
    response = np.exp(-1j * np.outer(omega, np.arange(len(h)))) @ h
    return omega, np.abs(response) / h.sum()


def figures(h):
    omega, magnitude = magnitude_response(h)
    passband = magnitude[omega <= PASSBAND_EDGE]
    return {
        "ripple_db": 20 * np.log10(passband.max() / passband.min()),
        "stopband_db": -20 * np.log10(magnitude[omega >= STOPBAND_EDGE].max()),
        "error_db": 10 * np.log10(frame_error(h) + 1e-30),
    }


def integer_cost(half, taps, response):
    h = mirror(half).astype(float)
    stop = np.abs(response @ half.astype(float)).max() / COEF_SUM
    return frame_error(h) + 0.1 * stop ** 2


def quantize(h_float, taps):
    half_length = 4 * taps
    response = stopband_matrix(taps)
    half = np.round(h_float[:half_length] * COEF_SUM).astype(np.int64)
    half[-1] += COEF_SUM // 2 - half.sum()
    best = integer_cost(half, taps, response)

    # pair moves keep the sum at exactly 2^13
    improved = True
    while improved:
        improved = False
        for i in range(half_length):
            for j in range(half_length):
                if i == j:
                    continue
                trial = half.copy()
                trial[i] += 1
                trial[j] -= 1
                if np.abs(trial).max() > COEF_MAX:
                    continue
                cost = integer_cost(trial, taps, response)
                if cost < best:
                    best = cost
                    half = trial
                    improved = True
    return mirror(half)


def design(taps):
    h = quantize(design_float(taps), taps)
    assert h.sum() == COEF_SUM
    assert np.abs(h).max() <= COEF_MAX
    assert np.array_equal(h, h[::-1])
    return [int(value) for value in h]


def model_error(taps, count=4000, sigma=450):
    import ddrs_model

    rng = np.random.default_rng(taps)
    values = np.clip(np.round(rng.normal(0, sigma, (count, 2))), -2048, 2047).astype(int)
    samples = [(int(i), int(q)) for i, q in values]
    out = np.array([complex(*v) for v in ddrs_model.run_segment(taps, samples, {}, count)])
    reference = np.array([complex(*v) for v in samples])
    return 10 * np.log10(np.mean(np.abs(out - reference) ** 2) / np.mean(np.abs(reference) ** 2))


def band_edge_gains(taps=6, count=900):
    import ddrs_model

    rows = []
    n = np.arange(count)
    for frequency in (200.0, 218.75, 225.0, 230.0, 235.0, 240.0, 245.0):
        gains = []
        for sign in (1, -1):
            for j in range(8):
                tau = 10 + j / 32
                tone = 1500 * np.exp(2j * np.pi * sign * frequency / 500 * n)
                samples = [(int(round(v.real)), int(round(v.imag))) for v in tone]
                parameters = ddrs_model.ParameterSet([ddrs_model.delay_word(tau)] * 8)
                out = np.array([complex(*v) for v in ddrs_model.run_segment(taps, samples, {0: parameters}, count)])
                ideal = 1500 * np.exp(2j * np.pi * sign * frequency / 500 * (n - 4 * tau))
                gains.append(np.abs(np.mean(out[300:] * np.conj(ideal[300:]))) / 1500 ** 2)
        rows.append((frequency, min(gains), max(gains)))
    return rows


def print_figures():
    table = json.load(open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "prototype.json")))
    print("taps ripple_db stopband_db frame_error_db model_error_db")
    for taps in range(4, 9):
        h = np.array(table["coefficients"][str(taps)])
        values = figures(h)
        print(taps, f"{values['ripple_db']:.2f} {values['stopband_db']:.1f} {values['error_db']:.1f} "
              f"{model_error(taps):.1f}")
    print("frequency_mhz min_gain max_gain")
    for frequency, low, high in band_edge_gains():
        print(f"{frequency:.2f} {low:.3f} {high:.3f}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--figures":
        print_figures()
        return
    table = {"coefficients": {}, "figures": {}}
    for taps in range(4, 9):
        h = design(taps)
        table["coefficients"][str(taps)] = h
        table["figures"][str(taps)] = {name: round(float(value), 2) for name, value in figures(np.array(h)).items()}
        print(taps, table["figures"][str(taps)])
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "prototype.json"), "w") as handle:
        json.dump(table, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
