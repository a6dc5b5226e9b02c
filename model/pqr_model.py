"""Reference model of one PQR frame (CCSDS 123.0-B-2 profile of the block plan)."""

from collections import Counter
from dataclasses import dataclass, field

STRIPES = 6
DYNAMIC_RANGE = 16
S_MAX = (1 << DYNAMIC_RANGE) - 1
S_MID = 1 << (DYNAMIC_RANGE - 1)
LIMIT_MAX = 16

# rate estimate
CLOSE_LEAD = 8
INITIAL_ACCUMULATOR = 23
INITIAL_COUNTER = 2
COUNTER_LIMIT = 63
K_MAX = DYNAMIC_RANGE - 2
U_MAX = 18
STEP_COST = (25, 12, 8, 6, 5, 4, 3, 3, 3, 2, 2, 2, 2, 2, 2, 1, 1)

# count return
EARLY, LATE, NEVER, WRONG_TAG = 0, 1, 2, 3
COUNT_MASK = (1 << 24) - 1

RECIPROCAL_SHIFT = 23


def sgn(value):
    return (value > 0) - (value < 0)


def clip(value, low, high):
    return low if value < low else high if value > high else value


def reciprocal(m):
    """ceil(2^23 / (2m + 1)), the divisor form the RTL uses."""
    return -(-(1 << RECIPROCAL_SHIFT) // (2 * m + 1))


@dataclass(frozen=True)
class Config:
    ns: int
    nz: int
    ny: int
    p: int = 3
    omega: int = 13
    nu_min: int = -1
    nu_max: int = 3
    t_inc_exponent: int = 6
    limit: int = 0
    rate_enable: bool = False
    target: int = 0x80

    def __post_init__(self):
        ranges = {
            "ns": (8, 160), "nz": (4, 80), "ny": (1, 65535), "p": (0, 7),
            "omega": (4, 15), "nu_min": (-6, 9), "nu_max": (self.nu_min, 9),
            "t_inc_exponent": (4, 11), "limit": (0, LIMIT_MAX), "target": (0, 4095),
        }
        for name, (low, high) in ranges.items():
            if not low <= getattr(self, name) <= high:
                raise ValueError(f"{name} = {getattr(self, name)} outside {low}..{high}")

    @property
    def weight_min(self):
        return -(1 << (self.omega + 2))

    @property
    def weight_max(self):
        return (1 << (self.omega + 2)) - 1

    @property
    def line_samples(self):
        return self.ns * self.nz

    @property
    def frame_samples(self):
        return STRIPES * self.ns * self.nz * self.ny

    def registers(self):
        """Register values in the encoding of the interface document."""
        return {
            "GEOMETRY": self.ns | self.nz << 8,
            "LINES": self.ny,
            "PREDICTOR": (self.p | self.omega << 4 | (self.nu_min & 0x1F) << 8
                          | (self.nu_max & 0x1F) << 16 | self.t_inc_exponent << 24),
            "LIMIT": self.limit | int(self.rate_enable) << 8,
            "TARGET": self.target,
        }


# Predictor (CCSDS 123.0-B-2, sections 4.4 to 4.7 and 4.10)

def local_sum(y, x, ns, west, north, north_west, north_east):
    """Wide neighbour-oriented local sum, section 4.4. Only for t > 0."""
    if y == 0:
        return 4 * west
    if x == 0:
        return 2 * (north + north_east)
    if x == ns - 1:
        return west + north_west + 2 * north
    return west + north_west + north + north_east


def directional_differences(y, x, sigma, west, north, north_west):
    """(dN, dW, dNW) of section 4.5."""
    if y == 0:
        return 0, 0, 0
    if x == 0:
        return 4 * north - sigma, 4 * north - sigma, 4 * north - sigma
    return 4 * north - sigma, 4 * west - sigma, 4 * north_west - sigma


def initial_weights(p, omega):
    """Default weight initialization, section 4.6.3.1."""
    weights = [0, 0, 0]
    central = (7 << omega) >> 3
    for _ in range(p):
        weights.append(central)
        central >>= 3
    return weights


def high_resolution_prediction(dhat, sigma, omega):
    """Unclipped high-resolution predicted sample, section 4.7.2, with no
    offset or damping. R = 64 never wraps it."""
    inner = dhat + (sigma - 4 * S_MID) * (1 << omega)
    return inner + (S_MID << (omega + 2)) + (1 << (omega + 1))


def double_resolution_prediction(high, omega):
    high = clip(high, 0, (S_MAX << (omega + 2)) + (1 << (omega + 1)))
    return high >> (omega + 1)


def update_exponent(t, config):
    """rho(t) of section 4.10.2."""
    nu = config.nu_min + ((t - config.ns) >> config.t_inc_exponent)
    return clip(nu, config.nu_min, config.nu_max) + DYNAMIC_RANGE - config.omega


def weight_increment(signed_difference, rho):
    if rho >= 0:
        return (signed_difference + (1 << rho)) >> (rho + 1)
    return ((signed_difference << -rho) + 1) >> 1


@dataclass
class Prediction:
    t: int
    stilde: int
    sigma: int = 0
    local: tuple = ()

    @property
    def shat(self):
        return self.stilde >> 1


class StripePredictor:
    """Predictor state of one stripe image. Fed with s'' in sample order, so
    an encoder and a decoder can both drive it."""

    def __init__(self, config, clips=None):
        self.config = config
        self.weights = [initial_weights(config.p, config.omega) for _ in range(config.nz)]
        self.above = None
        self.line = [[0] * config.nz for _ in range(config.ns)]
        self.central = [0] * config.nz
        self.clips = clips if clips is not None else Counter()

    def predict(self, y, x, z):
        config = self.config
        t = y * config.ns + x

        # first pixel
        if t == 0:
            if z > 0 and config.p > 0:
                return Prediction(t, 2 * self.line[0][z - 1])
            return Prediction(t, 2 * S_MID)

        # neighbours and local sum
        west = self.line[x - 1][z] if x > 0 else 0
        north = north_west = north_east = 0
        if y > 0:
            north = self.above[x][z]
            north_west = self.above[x - 1][z] if x > 0 else 0
            north_east = self.above[x + 1][z] if x < config.ns - 1 else 0
        sigma = local_sum(y, x, config.ns, west, north, north_west, north_east)

        # local difference vector and dot product
        bands = min(z, config.p)
        local = directional_differences(y, x, sigma, west, north, north_west)
        local += tuple(self.central[z - i] for i in range(1, bands + 1))
        weights = self.weights[z]
        dhat = sum(weights[j] * local[j] for j in range(len(local)))

        # The clip counters only record coverage for the test cases.
        high = high_resolution_prediction(dhat, sigma, config.omega)
        if high < 0:
            self.clips["stilde_low"] += 1
        elif high > (S_MAX << (config.omega + 2)) + (1 << (config.omega + 1)):
            self.clips["stilde_high"] += 1
        stilde = double_resolution_prediction(high, config.omega)
        return Prediction(t, stilde, sigma, local)

    def update(self, y, x, z, prediction, recon):
        config = self.config
        self.line[x][z] = recon

        if prediction.t > 0:
            self.central[z] = 4 * recon - prediction.sigma

            # sign-algorithm weight update
            error = 2 * recon - prediction.stilde
            sign = 1 if error >= 0 else -1
            rho = update_exponent(prediction.t, config)
            weights = self.weights[z]
            for j, difference in enumerate(prediction.local):
                value = weights[j] + weight_increment(sign * difference, rho)
                if value < config.weight_min:
                    self.clips["weight_low"] += 1
                elif value > config.weight_max:
                    self.clips["weight_high"] += 1
                weights[j] = clip(value, config.weight_min, config.weight_max)

        if x == config.ns - 1 and z == config.nz - 1:
            self.above = self.line
            self.line = [[0] * config.nz for _ in range(config.ns)]


# Quantizer, reconstruction and mapping (sections 4.8, 4.9 and 4.11)

def quantize(delta, m, t):
    if t == 0:
        return delta
    return sgn(delta) * ((abs(delta) + m) // (2 * m + 1))


def reconstruct(shat, q, m, t):
    step = 1 if t == 0 else 2 * m + 1
    return clip(shat + q * step, 0, S_MAX)


def map_index(q, shat, stilde, m, t):
    if t == 0:
        theta = min(shat, S_MAX - shat)
    else:
        theta = min((shat + m) // (2 * m + 1), (S_MAX - shat + m) // (2 * m + 1))
    magnitude = abs(q)
    if magnitude > theta:
        return magnitude + theta
    signed = -q if stilde & 1 else q
    if 0 <= signed <= theta:
        return 2 * magnitude
    return 2 * magnitude - 1


def index_word(index, stripe, m):
    return index | stripe << 16 | m << 19


# Code-length estimate (section 5.4.3.2 statistics)

def code_parameter(accumulator, counter):
    threshold = accumulator + ((49 * counter) >> 7)
    if 2 * counter > threshold:
        return 0
    k = 0
    while k < K_MAX and counter << (k + 2) <= threshold:
        k += 1
    return k


def code_length(index, accumulator, counter):
    k = code_parameter(accumulator, counter)
    return min((index >> k) + 1 + k, U_MAX + DYNAMIC_RANGE)


def update_statistics(index, accumulator, counter):
    if counter < COUNTER_LIMIT:
        return accumulator + index, counter + 1
    return (accumulator + index + 1) >> 1, (counter + 1) >> 1


# Rate controller law

def next_limit(m, estimate, bias, config):
    """Decision at a line close: (limit of the next line, err)."""
    err = 16 * (estimate + bias) - config.target * config.line_samples
    if not config.rate_enable:
        return m, err
    if m < LIMIT_MAX and err > (STEP_COST[m] * config.line_samples) >> 1:
        return m + 1, err
    if m > 0 and err < -((STEP_COST[m - 1] * config.line_samples) >> 1):
        return m - 1, err
    return m, err


@dataclass
class FrameResult:
    index_words: list = field(default_factory=list)
    recon: list = field(default_factory=list)
    limits: list = field(default_factory=list)      # [y][s], limit used by line y
    estimates: list = field(default_factory=list)   # [y][s], E(y)
    biases: list = field(default_factory=list)      # [y][s], bias used at the close of y
    errors: list = field(default_factory=list)      # [y][s], err at the close of y
    decisions: list = field(default_factory=list)   # [y][s], limit decided for line y+1
    counts: list = field(default_factory=list)      # [y][s], (class, count) from the coder
    count_drops: int = 0
    count_missing: int = 0
    limits_register: int = 0
    clips: Counter = field(default_factory=Counter)


def exact_coder(y, stripe, estimate):
    """Coder that returns every count early and equal to the estimate."""
    return EARLY, estimate


def run_frame(config, samples, coder=exact_coder):
    """Compress one frame. samples are in stream order, coder(y, s, E) gives
    (delivery class, count) for line y of stripe s when that line closes."""
    if len(samples) != config.frame_samples:
        raise ValueError(f"expected {config.frame_samples} samples, got {len(samples)}")
    result = FrameResult()
    predictors = [StripePredictor(config, result.clips) for _ in range(STRIPES)]
    line_samples = config.line_samples
    close_index = line_samples - CLOSE_LEAD - 1

    # per-stripe rate state
    accumulators = [[0] * config.nz for _ in range(STRIPES)]
    counters = [[0] * config.nz for _ in range(STRIPES)]
    line_sum = [0] * STRIPES
    tail_sum = [0] * STRIPES
    bias = [0] * STRIPES
    limit = [config.limit] * STRIPES

    position = 0
    for y in range(config.ny):
        for name in ("limits", "estimates", "biases", "errors", "decisions", "counts"):
            getattr(result, name).append([None] * STRIPES)
        if y > 0:
            limit = list(result.decisions[y - 1])
        result.limits[y] = list(limit)

        for x in range(config.ns):
            for z in range(config.nz):
                for s in range(STRIPES):
                    sample = samples[position]
                    position += 1
                    m = limit[s]
                    predictor = predictors[s]

                    # predict, quantize, reconstruct
                    prediction = predictor.predict(y, x, z)
                    t = prediction.t
                    shat = prediction.shat
                    q = quantize(sample - shat, m, t)
                    unclipped = shat + q * (1 if t == 0 else 2 * m + 1)
                    if unclipped < 0:
                        result.clips["recon_low"] += 1
                    elif unclipped > S_MAX:
                        result.clips["recon_high"] += 1
                    recon = reconstruct(shat, q, m, t)
                    predictor.update(y, x, z, prediction, recon)

                    index = map_index(q, shat, prediction.stilde, m, t)
                    result.index_words.append(index_word(index, s, m))
                    result.recon.append(recon)

                    # code-length estimate
                    if t == 0:
                        length = DYNAMIC_RANGE
                        accumulators[s][z], counters[s][z] = INITIAL_ACCUMULATOR, INITIAL_COUNTER
                    else:
                        length = code_length(index, accumulators[s][z], counters[s][z])
                        accumulators[s][z], counters[s][z] = update_statistics(
                            index, accumulators[s][z], counters[s][z])
                    sample_in_line = x * config.nz + z
                    if sample_in_line <= close_index:
                        line_sum[s] += length
                    else:
                        tail_sum[s] += length

                    if sample_in_line == close_index:
                        close_line(config, result, coder, y, s, line_sum, tail_sum, bias, limit)

    result.limits_register = sum(m << (5 * s) for s, m in enumerate(result.limits[-1]))
    return result


def close_line(config, result, coder, y, s, line_sum, tail_sum, bias, limit):
    """Close E(y) of stripe s, take the count of line y-1 and decide line y+1."""
    estimate = line_sum[s] + tail_sum[s]
    line_sum[s] = tail_sum[s] = 0
    result.estimates[y][s] = estimate

    # Only an early count of line y-1 is still held at this close.
    if y > 0:
        delivery, count = result.counts[y - 1][s]
        if delivery == EARLY:
            bias[s] = count - result.estimates[y - 1][s]
        else:
            result.count_missing |= 1 << s

    m_next, err = next_limit(limit[s], estimate, bias[s], config)
    result.biases[y][s] = bias[s]
    result.errors[y][s] = err
    result.decisions[y][s] = m_next

    delivery, count = coder(y, s, estimate)
    if delivery not in (EARLY, LATE, NEVER, WRONG_TAG) or not 0 <= count <= COUNT_MASK:
        raise ValueError(f"coder gave class {delivery}, count {count} for line {y} stripe {s}")
    result.counts[y][s] = (delivery, count)
    if delivery == WRONG_TAG or (delivery == LATE and y <= config.ny - 2):
        result.count_drops += 1
