import numpy as np

TAPS = 24
SAMPLE_SCALE = 2048.0
ENTRY_SCALE = float(1 << 24)


class FloatEngine:
    """Complex Givens QRD-RLS with exponential forgetting, samples at full scale 1.0."""

    def __init__(self, round_output=True):
        self.round_output = round_output
        self.factor = np.zeros((TAPS, TAPS + 1), dtype=complex)  # column 24 holds z

    def clear(self, delta):
        self.factor[:] = 0.0
        self.factor[np.arange(TAPS), np.arange(TAPS)] = delta / ENTRY_SCALE

    def zero_weights(self):
        return np.zeros(TAPS, dtype=complex)

    def update(self, regressor, rx, m):
        x = np.empty(TAPS + 1, dtype=complex)
        x[:TAPS] = [complex(re, im) for re, im in regressor]
        x[TAPS] = complex(rx[0], rx[1])
        x /= SAMPLE_SCALE
        factor = self.factor
        factor *= np.sqrt(1.0 - 2.0 ** -m)
        for i in range(TAPS):
            pivot = x[i]
            if pivot == 0:
                continue
            a = factor[i, i].real
            g = abs(pivot)
            r = np.hypot(a, g)
            c = a / r
            s = g / r
            u = x[i + 1:] * (pivot.conjugate() / g)
            b = factor[i, i + 1:].copy()
            factor[i, i + 1:] = c * b + s * u
            x[i + 1:] = c * u - s * b
            factor[i, i] = r

    def flush(self, m):
        """Back-substitution w = R^-1 z."""
        return back_substitute(self.factor)

    def cancel(self, weights, regressor, rx):
        h = np.array([complex(re, im) for re, im in regressor])
        replica = np.dot(weights, h)
        if self.round_output:
            replica = complex(np.floor(replica.real + 0.5), np.floor(replica.imag + 0.5))
            return (min(max(rx[0] - replica.real, -2048.0), 2047.0),
                    min(max(rx[1] - replica.imag, -2048.0), 2047.0))
        return rx[0] - replica.real, rx[1] - replica.imag

    def weights_as_complex(self, weights):
        return np.asarray(weights, dtype=complex)


def back_substitute(factor):
    """Solves R w = z for an upper-triangular R held with z as column 24."""
    size = factor.shape[0]
    weights = np.zeros(size, dtype=complex)
    for i in range(size - 1, -1, -1):
        weights[i] = (factor[i, size] - np.dot(factor[i, i + 1:size], weights[i + 1:])) / factor[i, i]
    return weights


def factor_from_entries(entries):
    """Complex array of a fixed-point factor (list of rows of (re, im))."""
    size = len(entries)
    factor = np.zeros((size, size + 1), dtype=complex)
    for i in range(size):
        for j in range(i, size + 1):
            factor[i, j] = complex(entries[i][j][0], entries[i][j][1]) / ENTRY_SCALE
    return factor
