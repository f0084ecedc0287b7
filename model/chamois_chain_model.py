import numpy as np

import chamois_fixed as fixed

# FRAME SCHEDULE
CHAINS = 8
TRANSMITTERS = 8
TAPS_PER_TRANSMITTER = 3
TAPS = TRANSMITTERS * TAPS_PER_TRANSMITTER
FRAME_SAMPLES = 512
UPDATES_PER_FRAME = 16
FIRST_UPDATE_SAMPLE = 8
UPDATE_SPACING_SAMPLES = 19
SWAP_SAMPLE = 508
UPDATE_SAMPLES = {FIRST_UPDATE_SAMPLE + UPDATE_SPACING_SAMPLES * u: u for u in range(UPDATES_PER_FRAME)}

# REGISTER DEFAULTS
DELAY_MIN = 2
DELAY_MAX = 60
DELAY_DEFAULT = 2
DELAY_REGISTER_DEFAULT = 0x02020202
POWER_MAX = (1 << 32) - 1


def clamp_delay(value):
    return min(max(value, DELAY_MIN), DELAY_MAX)


def delay_register(delays):
    """DELAY0 or DELAY1 word of four written delays."""
    word = 0
    for index, delay in enumerate(delays):
        word |= (delay & 0x3F) << (8 * index)
    return word


def decode_delays(delay0, delay1):
    words = (delay0, delay1)
    return [clamp_delay((words[p // 4] >> (8 * (p % 4))) & 0x3F) for p in range(TRANSMITTERS)]


class FixedEngine:
    """Integer arithmetic of chamois_fixed behind the chain's engine interface."""

    def __init__(self):
        self.factor = fixed.new_factor()

    def clear(self, delta):
        self.factor = fixed.new_factor(delta)

    def zero_weights(self):
        return [(0, 0)] * TAPS

    def update(self, regressor, rx, m):
        fixed.update_pass(self.factor, regressor, rx, m)

    def flush(self, m):
        return fixed.flush(self.factor, m)

    def cancel(self, weights, regressor, rx):
        return fixed.mac_cancel(weights, regressor, rx)

    def weights_as_complex(self, weights):
        return np.array([complex(re, im) for re, im in weights]) / float(1 << 20)


class Chain:
    """One receive chain as seen from the top's sample and register ports."""

    def __init__(self, engine, config=fixed.FORGET_DEFAULT, delta=fixed.DELTA_DEFAULT,
                 delay0=DELAY_REGISTER_DEFAULT, delay1=DELAY_REGISTER_DEFAULT):
        self.engine = engine
        self.config = config
        self.delta = delta
        self.delay0 = delay0
        self.delay1 = delay1
        self.delays = decode_delays(delay0, delay1)
        self.history = []
        self.events = []
        self.powers = []
        self.updates = 0
        self.swaps = 0
        self.full_clear()

    # full clear after reset: factor, weights and history
    def full_clear(self):
        self.factor_clear()
        self.history = []

    def factor_clear(self):
        self.engine.clear(self.delta)
        self.active = self.engine.zero_weights()
        self.shadow = self.engine.zero_weights()
        self.flushed = False

    @property
    def m(self):
        return fixed.clamp_forget(self.config & 0xF)

    def regressor(self, n):
        history = self.history
        values = []
        for p in range(TRANSMITTERS):
            for k in range(TAPS_PER_TRANSMITTER):
                index = n - self.delays[p] - k
                values.append(history[index][p] if index >= 0 else (0, 0))
        return values

    def start_frame(self, n):
        delays = decode_delays(self.delay0, self.delay1)
        if delays != self.delays:
            self.delays = delays
            self.factor_clear()
            self.events.append((n, self.active))
        self.flushed = False
        self.rx_power = 0
        self.cancel_power = 0

    def step(self, n, tx, rx, adapt=True):
        """Cancels sample n; tx holds the eight transmit samples of sample n."""
        frame_sample = n % FRAME_SAMPLES
        if frame_sample == 0:
            self.start_frame(n)
        if frame_sample == SWAP_SAMPLE and adapt and self.flushed:
            self.active, self.shadow = self.shadow, self.active
            self.swaps += 1
            self.events.append((n, self.active))

        self.history.append(tx)
        regressor = self.regressor(n)
        cancel = self.engine.cancel(self.active, regressor, rx)

        update = UPDATE_SAMPLES.get(frame_sample)
        if update is not None and adapt:
            self.engine.update(regressor, rx, self.m)
            if update == UPDATES_PER_FRAME - 1:
                self.shadow = self.engine.flush(self.m)
                self.flushed = True

        self.rx_power += rx[0] * rx[0] + rx[1] * rx[1]
        self.cancel_power += cancel[0] * cancel[0] + cancel[1] * cancel[1]
        if frame_sample == FRAME_SAMPLES - 1:
            self.powers.append((n // FRAME_SAMPLES, min(self.rx_power, POWER_MAX),
                                min(self.cancel_power, POWER_MAX)))
        return cancel


class Top:
    """Eight chains under one frame scheduler, with register writes between samples."""

    def __init__(self, engine_factory=FixedEngine, control=0xFF, chains=None):
        chains = chains or [{} for _ in range(CHAINS)]
        self.chains = [Chain(engine_factory(), **settings) for settings in chains]
        self.control = control
        self.sample = 0

    def write(self, chain, register, value):
        target = self.chains[chain]
        if register == "config":
            target.config = value & 0xF
        elif register == "delta":
            target.delta = value & 0xFFFFFFFF
            if target.delta >> 31:
                target.delta -= 1 << 32
        elif register == "delay0":
            target.delay0 = value & 0x3F3F3F3F
        elif register == "delay1":
            target.delay1 = value & 0x3F3F3F3F
        else:
            raise ValueError("unknown register " + register)

    def step(self, tx, rx):
        """tx: eight transmit samples, rx: eight receive samples, (re, im) each."""
        n = self.sample
        cancel = [chain.step(n, tx, rx[c], bool((self.control >> c) & 1))
                  for c, chain in enumerate(self.chains)]
        self.sample += 1
        return cancel


# TEST CHANNELS

def quantize(values):
    """Complex values at full scale 1.0 to 12-bit (re, im) integer arrays."""
    scaled = np.asarray(values) * 2048.0
    re = np.clip(np.floor(scaled.real + 0.5), -2048, 2047).astype(np.int64)
    im = np.clip(np.floor(scaled.imag + 0.5), -2048, 2047).astype(np.int64)
    return re, im


def complex_gaussian(rng, shape, power):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * np.sqrt(power / 2.0)


def transmit_streams(rng, samples, level_dbfs=-12.0, correlation=0.0, idle=(), gains=None, raised=None):
    """Eight quantized transmit streams, shape (samples, 8) for re and im.

    gains: {transmitter: amplitude factor}; raised: (first sample, amplitude
    factor, transmitters), a level step that applies from that sample on.
    """
    power = 10.0 ** (level_dbfs / 10.0)
    white = complex_gaussian(rng, (samples, TRANSMITTERS), power)
    if correlation:
        streams = np.empty_like(white)
        streams[0] = white[0]
        innovation = np.sqrt(1.0 - correlation * correlation)
        for n in range(1, samples):
            streams[n] = correlation * streams[n - 1] + innovation * white[n]
    else:
        streams = white
    for p in idle:
        streams[:, p] = 0.0
    for p, gain in (gains or {}).items():
        streams[:, p] *= gain
    if raised:
        first, gain, transmitters = raised
        for p in transmitters:
            streams[first:, p] *= gain
    return quantize(streams)


def leakage_taps(rng, tap_rms=0.15):
    return complex_gaussian(rng, (TRANSMITTERS, TAPS_PER_TRANSMITTER), tap_rms * tap_rms)


def receive_stream(rng, tx_re, tx_im, segments, noise_dbfs=-70.0):
    """Leakage of the eight transmitters plus receive noise, quantized.

    segments: list of (first sample, true delays, taps); each applies from its
    first sample to the next one's.
    """
    samples = tx_re.shape[0]
    tx = (tx_re + 1j * tx_im) / 2048.0
    leakage = np.zeros(samples, dtype=complex)
    bounds = [start for start, _, _ in segments[1:]] + [samples]
    for (start, delays, taps), end in zip(segments, bounds):
        for p in range(TRANSMITTERS):
            for k in range(TAPS_PER_TRANSMITTER):
                lag = delays[p] + k
                n = np.arange(start, end)
                source = n - lag
                valid = source >= 0
                leakage[n[valid]] += taps[p, k] * tx[source[valid], p]
    noise = complex_gaussian(rng, samples, 10.0 ** (noise_dbfs / 10.0))
    return quantize(leakage + noise)


def sample_lists(re, im):
    """Integer arrays to lists of (re, im) tuples of plain ints."""
    if re.ndim == 1:
        return list(zip(re.tolist(), im.tolist()))
    return [list(zip(row_re, row_im)) for row_re, row_im in zip(re.tolist(), im.tolist())]
