#!/usr/bin/env python3
import sys
import time
from pathlib import Path

import numpy as np

import chamois_chain_model as chain_model
import chamois_fixed as fixed

SAMPLES = 1600
UNIT_VECTOR_COUNT = 500
DEFAULT_DELAYS = [chain_model.DELAY_DEFAULT] * chain_model.TRANSMITTERS


def chain_settings(delays=None, config=fixed.FORGET_DEFAULT, delta=fixed.DELTA_DEFAULT):
    delays = delays or DEFAULT_DELAYS
    return {"config": config, "delta": delta,
            "delay0": chain_model.delay_register(delays[:4]),
            "delay1": chain_model.delay_register(delays[4:])}


def random_delays(rng):
    return rng.integers(chain_model.DELAY_MIN, chain_model.DELAY_MAX + 1, chain_model.TRANSMITTERS).tolist()


def workload_case(rng):
    delays = [random_delays(rng) for _ in range(chain_model.CHAINS)]
    return {
        "title": "eight different channels, adaptation on every chain",
        "transmit": {},
        "chains": [chain_settings(d) for d in delays],
        "channels": [[(0, d)] for d in delays],
    }


def idle_case(rng):
    return {
        "title": "transmitter 3 idle, default configuration",
        "transmit": {"idle": (3,)},
        "chains": [chain_settings() for _ in range(chain_model.CHAINS)],
        "channels": [[(0, DEFAULT_DELAYS)] for _ in range(chain_model.CHAINS)],
    }


def delays_case(rng):
    written = [[0] * 8, [1] * 8, [61] * 8, [63] * 8]
    first = [2, 9, 17, 25, 33, 41, 50, 60]
    second = [60, 44, 31, 3, 12, 58, 7, 20]
    spread = [[2, 60, 30, 31, 5, 47, 13, 59], [60, 2, 59, 3, 40, 22, 11, 36], [14, 28, 42, 56, 7, 21, 35, 49]]
    settings = [chain_settings(d) for d in written] + [chain_settings(first)] + [chain_settings(d) for d in spread]
    channels = [[(0, [chain_model.clamp_delay(v) for v in d])] for d in written]
    channels += [[(0, first), (chain_model.FRAME_SAMPLES, second)]]
    channels += [[(0, d)] for d in spread]
    return {
        "title": "written delays out of range on chains 0 to 3, delay change on chain 4",
        "samples": 2 * chain_model.FRAME_SAMPLES + 16,
        "transmit": {},
        "chains": settings,
        "channels": channels,
        "writes": [(188, 4, "delay0", chain_model.delay_register(second[:4])),
                   (188, 4, "delay1", chain_model.delay_register(second[4:]))],
    }


def config_case(rng):
    configs = [0, 3, 4, 5, 7, 8, 15, 6]
    deltas = [0x00010000, 0x00200000, 0x00080000, 0x01000000, 0x00200000, 0x00400000, 0x00020000, 0x00200000]
    delays = [random_delays(rng) for _ in range(chain_model.CHAINS)]
    return {
        "title": "forgetting exponents and start diagonals per chain, chain 7 not adapting",
        "transmit": {"correlation": 0.99},
        "control": 0x7F,
        "chains": [chain_settings(d, c, delta) for d, c, delta in zip(delays, configs, deltas)],
        "channels": [[(0, d)] for d in delays],
    }


def extremes_case(rng):
    # Start diagonals at half the flush threshold of each chain's m, so that
    # the weak transmitters' diagonals end on both sides of it.
    configs = [3, 4, 5, 6, 7, 8, 0, 15]
    used = [fixed.clamp_forget(c) for c in configs]
    deltas = [fixed.flush_threshold(m) // 2 for m in used]
    delays = [random_delays(rng) for _ in range(chain_model.CHAINS)]

    # Chains 6 and 7 change m after the second sample of every update, while
    # the passes before it are in flight.
    sequence = [4, 9, 1, 7, 5, 15, 6, 3]
    writes = []
    for u in range(chain_model.UPDATES_PER_FRAME - 1):
        sample = chain_model.FIRST_UPDATE_SAMPLE + chain_model.UPDATE_SPACING_SAMPLES * u + 2
        for chain in (6, 7):
            writes.append((sample, chain, "config", sequence[(u + chain) % len(sequence)]))

    # Chains 0 and 5 move to new delays, so frame 1 starts with a factor clear right after
    # their first swap.
    for chain in (0, 5):
        moved = random_delays(rng)
        writes.append((300, chain, "delay0", chain_model.delay_register(moved[:4])))
        writes.append((300, chain, "delay1", chain_model.delay_register(moved[4:])))
    return {
        "title": "weak transmitters near the flush threshold, m changed during passes, "
                 "transmit level raised after the last update, factor clear after the first swap",
        "samples": 720,
        "tap_rms": 0.3,
        "transmit": {"gains": {2: 2.0 ** -9, 4: 2.0 ** -7, 6: 2.0 ** -5, 7: 2.0 ** -4},
                     "raised": (320, 8.0, (0, 1, 3, 5))},
        "chains": [chain_settings(d, c, delta) for d, c, delta in zip(delays, configs, deltas)],
        "channels": [[(0, d)] for d in delays],
        "writes": writes,
    }


# Transmitters correlated at 0.99 drive factor entries past 1.0 within frame 0,
# where the forgetting of an entry carries into its integer bits.
def correlated_case(rng):
    delays = [random_delays(rng) for _ in range(chain_model.CHAINS)]
    return {
        "title": "eight channels, transmitters correlated at 0.99, default m and DELTA",
        "samples": 640,
        "transmit": {"correlation": 0.99},
        "chains": [chain_settings(d) for d in delays],
        "channels": [[(0, d)] for d in delays],
    }


# Delays of 7 to 12 put taps with D_p + k from 9 to 14 into update 0 at frame
# sample 8, so its regressor reaches back before frame sample 0, where the
# history holds zeros.
def short_delays_case(rng):
    delays = [rng.integers(7, 13, chain_model.TRANSMITTERS).tolist() for _ in range(chain_model.CHAINS)]
    return {
        "title": "delays 7 to 12 on every chain, default m and DELTA",
        "samples": chain_model.FRAME_SAMPLES + 16,
        "transmit": {},
        "chains": [chain_settings(d) for d in delays],
        "channels": [[(0, d)] for d in delays],
    }


CASES = [
    ("workload", 101, workload_case),
    ("idle", 102, idle_case),
    ("delays", 103, delays_case),
    ("config", 104, config_case),
    ("extremes", 105, extremes_case),
    ("correlated", 106, correlated_case),
    ("short_delays", 107, short_delays_case),
]


def hex_word(samples):
    """192-bit bus of eight (re, im) samples, chain 0 in the low bits."""
    word = 0
    for c, (re, im) in enumerate(samples):
        word |= (((re & 0xFFF) << 12) | (im & 0xFFF)) << (24 * c)
    return format(word, "048x")


def build_case(name, seed, builder):
    rng = np.random.default_rng(seed)
    case = builder(rng)
    samples = case.get("samples", SAMPLES)
    tap_rms = case.get("tap_rms", 0.15)
    tx_re, tx_im = chain_model.transmit_streams(rng, samples, **case["transmit"])
    rx_streams = []
    for segments in case["channels"]:
        with_taps = [(start, delays, chain_model.leakage_taps(rng, tap_rms)) for start, delays in segments]
        rx_streams.append(chain_model.receive_stream(rng, tx_re, tx_im, with_taps))
    tx = chain_model.sample_lists(tx_re, tx_im)
    rx = list(zip(*[chain_model.sample_lists(re, im) for re, im in rx_streams]))
    case["tx"] = tx
    case["rx"] = rx
    return case


def run_case(case):
    top = chain_model.Top(control=case.get("control", 0xFF), chains=case["chains"])
    writes = {}
    for sample, chain, register, value in case.get("writes", []):
        writes.setdefault(sample, []).append((chain, register, value))
    cancel = []
    for n in range(case.get("samples", SAMPLES)):
        cancel.append(top.step(case["tx"][n], case["rx"][n]))
        for chain, register, value in writes.get(n, []):
            top.write(chain, register, value)
    return top, cancel


def write_case(outdir, name, case, top, cancel):
    folder = Path(outdir) / name
    folder.mkdir(parents=True, exist_ok=True)
    control = case.get("control", 0xFF)

    samples = case.get("samples", SAMPLES)
    lines = ["# %s: %s" % (name, case["title"]),
             "samples %d" % samples,
             "control %08x" % control]
    for c, settings in enumerate(case["chains"]):
        used = chain_model.decode_delays(settings["delay0"], settings["delay1"])
        lines.append("# chain %d uses m %d, delays %s" % (
            c, fixed.clamp_forget(settings["config"]), " ".join(str(d) for d in used)))
        lines.append("chain %d config %08x delta %08x delay0 %08x delay1 %08x" % (
            c, settings["config"], settings["delta"] & 0xFFFFFFFF, settings["delay0"], settings["delay1"]))
    for sample, chain, register, value in case.get("writes", []):
        lines.append("write %d chain %d %s %08x" % (sample, chain, register, value))
    (folder / "case.cfg").write_text("\n".join(lines) + "\n")

    lines = ["# tx_data rx_data cancel_data"]
    for n in range(samples):
        lines.append("%s %s %s" % (hex_word(case["tx"][n]), hex_word(case["rx"][n]), hex_word(cancel[n])))
    (folder / "samples.hex").write_text("\n".join(lines) + "\n")

    lines = ["# sample chain " + " ".join("weight_i%d weight_q%d" % (t, t) for t in range(chain_model.TAPS))]
    events = sorted((n, c, weights) for c, chain in enumerate(top.chains) for n, weights in chain.events)
    for n, c, weights in events:
        fields = ["%08x" % (v & 0xFFFFFFFF) for pair in weights for v in pair]
        lines.append("%d %d %s" % (n, c, " ".join(fields)))
    (folder / "weights.hex").write_text("\n".join(lines) + "\n")

    lines = ["# frame chain rx_power cancel_power"]
    powers = sorted((frame, c, rx_power, cancel_power)
                    for c, chain in enumerate(top.chains) for frame, rx_power, cancel_power in chain.powers)
    for frame, c, rx_power, cancel_power in powers:
        lines.append("%d %d %08x %08x" % (frame, c, rx_power, cancel_power))
    (folder / "power.hex").write_text("\n".join(lines) + "\n")


def main(argv):
    outdir = argv[0] if argv else "tests/cases"
    for name, seed, builder in CASES:
        start = time.time()
        case = build_case(name, seed, builder)
        top, cancel = run_case(case)
        write_case(outdir, name, case, top, cancel)
        print("%-9s %d samples in %.1f s" % (name, case.get("samples", SAMPLES), time.time() - start))
    fixed.write_unit_vectors(Path(outdir) / "units", UNIT_VECTOR_COUNT)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
