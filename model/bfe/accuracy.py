# ----------------------------------------------------------------------------
#  accuracy.py   Model results against a double-precision SVD
# ----------------------------------------------------------------------------

import numpy as np

from .tile import run_tone

# columns whose singular value lies closer than this (relative to sigma_0)
# to another one, or below it, have no well-defined direction and are skipped
GAP = 0.02


def as_complex(h):
    return np.array([[complex(re, im) for re, im in row] for row in h]) / 32768.0


def compare(h, result):
    """Per-tone errors of one model result against numpy's SVD of h."""
    reference = as_complex(h)
    _, s, vh = np.linalg.svd(reference)
    v_ref = vh.conj().T
    v_model = np.array([[complex(*result.v[m][n]) for n in range(4)] for m in range(4)]) / 32768.0
    sigma_model = np.array(result.sigma) / 8192.0
    # singular values in LSBs of the normalized Q1.15 matrix and of the output
    scale = 2.0 ** result.shift
    sigma_norm_lsb = np.abs(sigma_model - s) * scale * 32768.0
    expected_out = np.minimum(np.floor(s * 8192.0 + 0.5), 65535)
    sigma_out_lsb = np.abs(np.array(result.sigma) - expected_out)
    cross = np.abs(v_model.conj().T @ v_ref)
    columns = []
    for n in range(4):
        others = [abs(s[n] - s[k]) for k in range(4) if k != n]
        if s[0] == 0 or min(others) < GAP * s[0] or s[n] < GAP * s[0]:
            continue
        off = max(cross[n, k] for k in range(4) if k != n)
        columns.append((abs(1.0 - cross[n, n]), off))
    return sigma_norm_lsb, sigma_out_lsb, columns


def statistics(tones, sweeps=4, threshold=0):
    sigma_norm, sigma_out, columns, skipped = [], [], [], 0
    for h in tones:
        result = run_tone(h, sweeps, threshold)
        a, b, c = compare(h, result)
        sigma_norm += list(a)
        sigma_out += list(b)
        columns += c
        skipped += 4 - len(c)
    columns = np.array(columns) if columns else np.zeros((0, 2))
    return {
        "tones": len(tones),
        "sigma_norm_lsb_max": float(np.max(sigma_norm)),
        "sigma_norm_lsb_rms": float(np.sqrt(np.mean(np.square(sigma_norm)))),
        "sigma_out_lsb_max": float(np.max(sigma_out)),
        "sigma_out_lsb_mean": float(np.mean(sigma_out)),
        "columns": len(columns),
        "columns_skipped": skipped,
        "v_diagonal_max": float(columns[:, 0].max()) if len(columns) else 0.0,
        "v_offdiagonal_max": float(columns[:, 1].max()) if len(columns) else 0.0,
        "v_offdiagonal_rms": float(np.sqrt(np.mean(np.square(columns[:, 1])))) if len(columns) else 0.0,
    }


def random_channels(count, seed):
    rng = np.random.default_rng(seed)
    tones = []
    for _ in range(count):
        h = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / np.sqrt(2)
        peak = 32767.0 * 10.0 ** (-rng.uniform(0.0, 40.0) / 20.0)
        largest = max(np.abs(h.real).max(), np.abs(h.imag).max())
        h = h * (peak / largest)
        tones.append([[(int(round(h[i, j].real)), int(round(h[i, j].imag))) for j in range(4)]
                      for i in range(4)])
    return tones
