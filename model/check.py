#!/usr/bin/env python3
import sys
import time

import numpy as np

import chamois_chain_model as chain_model
import chamois_fixed as fixed
import chamois_float as floating

FRAMES = 32
SETTLED_FRAME = 20
BOUND_DB = 1.0

# Weight check tolerance in weight steps (2^-20). Each division is within one
# step and each elimination rounds to an entry step, and the back substitution
# carries an error in w_i into w_j scaled by R_ji / R_jj. The channels below
# stay under 5 steps.
WEIGHT_TOLERANCE = 16

CASES = [
    ("uncorrelated", {"correlation": 0.0, "idle": ()}, fixed.FORGET_DEFAULT),
    ("correlated 0.99", {"correlation": 0.99, "idle": ()}, fixed.FORGET_DEFAULT),
    ("one transmitter idle", {"correlation": 0.0, "idle": (5,)}, fixed.FORGET_DEFAULT),
    ("uncorrelated, m = 3", {"correlation": 0.0, "idle": ()}, 3),
    ("uncorrelated, m = 8", {"correlation": 0.0, "idle": ()}, 8),
]


class CheckedFixedEngine(chain_model.FixedEngine):
    """Fixed engine that compares every flush with R^-1 z of its own factor."""

    def __init__(self):
        super().__init__()
        self.weight_errors = []

    def flush(self, m):
        weights = super().flush(m)
        exact = floating.back_substitute(floating.factor_from_entries(self.factor))
        flushed = self.weights_as_complex(weights)
        error = np.abs(flushed - exact) * float(1 << 20)
        self.weight_errors.append(float(np.max(error)))
        return weights


def make_channel(seed, samples, correlation, idle):
    rng = np.random.default_rng(seed)
    tx_re, tx_im = chain_model.transmit_streams(rng, samples, correlation=correlation, idle=idle)
    delays = rng.integers(chain_model.DELAY_MIN, chain_model.DELAY_MAX + 1, chain_model.TRANSMITTERS).tolist()
    taps = chain_model.leakage_taps(rng)
    rx_re, rx_im = chain_model.receive_stream(rng, tx_re, tx_im, [(0, delays, taps)])
    return (chain_model.sample_lists(tx_re, tx_im), chain_model.sample_lists(rx_re, rx_im), delays)


def residual(engine, tx, rx, delays, m):
    chain = chain_model.Chain(engine, config=m,
                              delay0=chain_model.delay_register(delays[:4]),
                              delay1=chain_model.delay_register(delays[4:]))
    for n in range(len(rx)):
        chain.step(n, tx[n], rx[n])
    settled = [power for frame, _, power in chain.powers if frame >= SETTLED_FRAME]
    return float(np.mean(settled)) / chain_model.FRAME_SAMPLES


def main():
    failures = 0
    start = time.time()
    samples = FRAMES * chain_model.FRAME_SAMPLES
    print("residual power per sample in LSB^2, frames %d to %d" % (SETTLED_FRAME, FRAMES - 1))
    print("%-22s %9s %9s %9s %8s %8s %10s" % ("case", "fixed", "float", "unrounded", "dB", "dB unr.", "weight err"))
    for seed, (name, channel, m) in enumerate(CASES, start=11):
        tx, rx, delays = make_channel(seed, samples, **channel)
        engine = CheckedFixedEngine()
        fixed_power = residual(engine, tx, rx, delays, m)
        float_power = residual(floating.FloatEngine(round_output=True), tx, rx, delays, m)
        unrounded_power = residual(floating.FloatEngine(round_output=False), tx, rx, delays, m)
        excess = 10.0 * np.log10(fixed_power / float_power)
        excess_unrounded = 10.0 * np.log10(fixed_power / unrounded_power)
        weight_error = max(engine.weight_errors)

        verdict = []
        if excess > BOUND_DB:
            verdict.append("residual")
        if weight_error > WEIGHT_TOLERANCE:
            verdict.append("weights")
        failures += len(verdict)
        print("%-22s %9.4f %9.4f %9.4f %8.3f %8.3f %10.2f  %s"
              % (name, fixed_power, float_power, unrounded_power, excess, excess_unrounded,
                 weight_error, "FAIL " + ", ".join(verdict) if verdict else "ok"))

    print("bound %.1f dB against the float model with the same output rounding, "
          "weight tolerance %d steps" % (BOUND_DB, WEIGHT_TOLERANCE))
    print("run time %.1f s" % (time.time() - start))
    if failures:
        print("FAILED: %d check(s)" % failures)
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
