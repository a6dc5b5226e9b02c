"""Tests of the PQR reference model (python3 -m unittest in model/)."""

import os
import sys
import unittest

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import pqr_model  # noqa: E402
from pqr_model import (EARLY, LATE, NEVER, S_MAX, STRIPES, WRONG_TAG, Config,  # noqa: E402
                       StripePredictor, run_frame)

SMALL_CASES = [case for case in gen_cases.CASE_LIST if case[0] != "workload"]
_frames = {}


def frame(name):
    """Samples, configuration and model result of a generated case, cached."""
    if name not in _frames:
        _, config, scene_options, coder = next(c for c in gen_cases.CASE_LIST if c[0] == name)
        samples = gen_cases.build_case(config, scene_options)
        _frames[name] = (config, samples, run_frame(config, samples, coder))
    return _frames[name]


def positions(config):
    """(y, x, z, s, t) of every sample in stream order."""
    for y in range(config.ny):
        for x in range(config.ns):
            for z in range(config.nz):
                for s in range(STRIPES):
                    yield y, x, z, s, y * config.ns + x


def unmap(index, shat, stilde, m, t):
    """Inverse of the mapped index, section 4.11, written from the standard."""
    step = 1 if t == 0 else 2 * m + 1
    below = (shat + (0 if t == 0 else m)) // step
    above = (S_MAX - shat + (0 if t == 0 else m)) // step
    theta = min(below, above)
    if index > 2 * theta:
        magnitude = index - theta
        return magnitude if below <= above else -magnitude
    parity = -1 if stilde & 1 else 1
    if index % 2 == 0:
        return parity * (index // 2)
    return -parity * ((index + 1) // 2)


def decode(config, index_words, weight_check=None):
    """Rebuild s'' from the index words alone (the limit is in every word)."""
    predictors = [StripePredictor(config) for _ in range(STRIPES)]
    recon = []
    for word, (y, x, z, s, t) in zip(index_words, positions(config)):
        index, stripe, m = word & 0xFFFF, (word >> 16) & 7, word >> 19
        assert stripe == s, f"stripe field {stripe} at stripe {s}"
        prediction = predictors[s].predict(y, x, z)
        q = unmap(index, prediction.shat, prediction.stilde, m, t)
        step = 1 if t == 0 else 2 * m + 1
        value = min(max(prediction.shat + q * step, 0), S_MAX)
        predictors[s].update(y, x, z, prediction, value)
        recon.append(value)
        if weight_check:
            weight_check(predictors[s].weights[z])
    return recon


def first_difference(actual, expected):
    """Position of the first differing entry, or None. unittest's own list diff
    is quadratic and takes minutes on a frame."""
    if len(actual) != len(expected):
        return min(len(actual), len(expected))
    return next((k for k, (a, b) in enumerate(zip(actual, expected)) if a != b), None)


class DecoderAgreement(unittest.TestCase):

    def test_decoder_rebuilds_recon(self):
        for name, *_ in SMALL_CASES:
            with self.subTest(case=name):
                config, _, result = frame(name)
                self.assertIsNone(first_difference(decode(config, result.index_words), result.recon))

    def test_weights_stay_in_range(self):
        config, _, result = frame("fixed_extremes")
        self.assertGreater(result.clips["weight_low"], 0)
        self.assertGreater(result.clips["weight_high"], 0)

        def check(weights):
            for weight in weights:
                self.assertGreaterEqual(weight, config.weight_min)
                self.assertLessEqual(weight, config.weight_max)
        decode(config, result.index_words, check)


class ErrorBound(unittest.TestCase):

    def test_error_within_limit(self):
        for name, *_ in SMALL_CASES:
            with self.subTest(case=name):
                config, samples, result = frame(name)
                for k, (y, x, z, s, t) in enumerate(positions(config)):
                    if t == 0:
                        self.assertEqual(result.recon[k], samples[k])
                    else:
                        self.assertLessEqual(abs(result.recon[k] - samples[k]), result.limits[y][s])

    def test_lossless_is_exact(self):
        config, samples, result = frame("lossless")
        self.assertIsNone(first_difference(result.recon, samples))

        # saturated scene, limit 0
        extremes, samples, _ = frame("fixed_extremes")
        config = Config(extremes.ns, extremes.nz, extremes.ny, extremes.p, extremes.omega,
                        extremes.nu_min, extremes.nu_max, extremes.t_inc_exponent, 0)
        self.assertIsNone(first_difference(run_frame(config, samples).recon, samples))

    def test_every_clip_hit(self):
        _, _, result = frame("fixed_extremes")
        for name in ("stilde_low", "stilde_high", "recon_low", "recon_high",
                     "weight_low", "weight_high"):
            self.assertGreater(result.clips[name], 0, name)

    def test_index_word_fields(self):
        for name, *_ in SMALL_CASES:
            with self.subTest(case=name):
                config, _, result = frame(name)
                for word, (y, x, z, s, t) in zip(result.index_words, positions(config)):
                    self.assertLess(word, 1 << 24)
                    self.assertEqual((word >> 16) & 7, s)
                    self.assertEqual(word >> 19, result.limits[y][s])

    def test_index_fits_16_bits(self):
        # Mapping alone, over the whole range of shat and q at a few limits.
        for m in (0, 1, 7, 16):
            step = 2 * m + 1
            for shat in (0, 1, 2, 100, 32767, 32768, 65434, 65534, 65535):
                for stilde in (2 * shat, 2 * shat + 1):
                    low = -((shat + m) // step)
                    high = (S_MAX - shat + m) // step
                    for q in range(low, high + 1, max(1, (high - low) // 500)):
                        index = pqr_model.map_index(q, shat, stilde, m, 1)
                        self.assertTrue(0 <= index < 1 << 16)
                        self.assertEqual(unmap(index, shat, stilde, m, 1), q)


class HandExample(unittest.TestCase):
    """Stripe 0 starts with s = 1000, 1010 at x = 0 and 1007, 1012 at x = 1
    (bands 0 and 1), Omega 13, P 3, limit 2. Worked by hand:

    x=0 z=0  stilde = 2 s_mid = 65536, shat 32768, q = -31768,
             theta 32767, q < 0 with even stilde, index 2*31768 - 1 = 63535
    x=0 z=1  stilde = 2 * 1000, shat 1000, q = 10, theta 1000, index 20
    x=1 z=0  sigma = 4 W = 4000, U = 0, shigh = 8192 (4000 - 131072)
             + 2^15 * 32768 + 2^14 = 32784384, stilde = 32784384 >> 14 = 2001,
             shat 1000, delta 7, q = (7 + 2) // 5 = 1, s'' = 1005,
             theta = min(1002 // 5, 64537 // 5) = 200, stilde odd, index 1
    x=1 z=1  sigma 4040, d(z-1) = 4 * 1005 - 4000 = 20, central weight
             7 * 8192 / 8 = 7168, dhat = 143360, shigh = 143360
             + 8192 (4040 - 131072) + 2^29 + 2^14 = 33255424, stilde 2029,
             shat 1014, delta -2, q = 0, s'' 1014, index 0
             e = 2028 - 2029 < 0, rho = clip(-1 + (1 - 8) // 64, -1, 3) + 3 = 2,
             central weight 7168 + ((-20 + 4) >> 3) = 7166
    """

    config = Config(8, 4, 1, 3, 13, -1, 3, 6, 2)
    stripe0 = {(0, 0): 1000, (0, 1): 1010, (1, 0): 1007, (1, 1): 1012}

    def samples(self):
        return [self.stripe0.get((x, z), 1000) if s == 0 else 1000
                for _, x, z, s, _ in positions(self.config)]

    def test_local_sum(self):
        west, north, north_west, north_east = 10, 20, 30, 40
        cases = {(1, 3): 100, (0, 3): 40, (1, 0): 120, (1, 7): 80}
        for (y, x), expected in cases.items():
            self.assertEqual(pqr_model.local_sum(y, x, 8, west, north, north_west, north_east),
                             expected)
        self.assertEqual(pqr_model.directional_differences(1, 3, 100, west, north, north_west),
                         (-20, -60, 20))
        self.assertEqual(pqr_model.directional_differences(1, 0, 120, west, north, north_west),
                         (-40, -40, -40))
        self.assertEqual(pqr_model.directional_differences(0, 3, 40, west, north, north_west),
                         (0, 0, 0))

    def test_frame_start(self):
        result = run_frame(self.config, self.samples())
        word = {(x, z): result.index_words[(x * 4 + z) * STRIPES] for x in (0, 1) for z in (0, 1)}
        recon = {(x, z): result.recon[(x * 4 + z) * STRIPES] for x in (0, 1) for z in (0, 1)}
        self.assertEqual(word, {(0, 0): 63535 | 2 << 19, (0, 1): 20 | 2 << 19,
                                (1, 0): 1 | 2 << 19, (1, 1): 0 | 2 << 19})
        self.assertEqual(recon, {(0, 0): 1000, (0, 1): 1010, (1, 0): 1005, (1, 1): 1014})

    def test_prediction_and_weights(self):
        predictor = StripePredictor(self.config)
        steps = [((0, 0), 65536, 1000), ((0, 1), 2000, 1010),
                 ((1, 0), 2001, 1005), ((1, 1), 2029, 1014)]
        for (x, z), stilde, recon in steps:
            prediction = predictor.predict(0, x, z)
            self.assertEqual(prediction.stilde, stilde, (x, z))
            predictor.update(0, x, z, prediction, recon)
        self.assertEqual(predictor.weights[1], [0, 0, 0, 7166, 896, 112])
        self.assertEqual(predictor.weights[0], [0, 0, 0, 7168, 896, 112])

    def test_quantizer_and_index(self):
        self.assertEqual(pqr_model.quantize(-31768, 2, 0), -31768)
        self.assertEqual(pqr_model.quantize(7, 2, 1), 1)
        self.assertEqual(pqr_model.quantize(-2, 2, 1), 0)
        self.assertEqual(pqr_model.quantize(-8, 2, 1), -2)
        self.assertEqual(pqr_model.reconstruct(1000, 1, 2, 1), 1005)
        self.assertEqual(pqr_model.reconstruct(65530, 1, 2, 1), 65535)
        self.assertEqual(pqr_model.map_index(-31768, 32768, 65536, 2, 0), 63535)
        self.assertEqual(pqr_model.map_index(1, 1000, 2001, 2, 1), 1)
        self.assertEqual(pqr_model.map_index(1, 1000, 2000, 2, 1), 2)
        # theta = min(4 // 5, 65537 // 5) = 0, so |q| > theta
        self.assertEqual(pqr_model.map_index(3, 2, 4, 2, 1), 3)

    def test_code_length(self):
        # A 23, G 2: threshold 23, and 2 * 2^(k+1) <= 23 up to k = 2
        self.assertEqual(pqr_model.code_parameter(23, 2), 2)
        self.assertEqual(pqr_model.code_length(20, 23, 2), 8)
        self.assertEqual(pqr_model.code_parameter(3, 2), 0)
        self.assertEqual(pqr_model.code_length(60000, 3, 2), 34)
        self.assertEqual(pqr_model.update_statistics(5, 23, 2), (28, 3))
        self.assertEqual(pqr_model.update_statistics(5, 1000, 63), (503, 32))


class Reciprocal(unittest.TestCase):

    def test_division_identity(self):
        n = numpy.arange(1 << 17, dtype=numpy.int64)
        for m in range(17):
            product = n * pqr_model.reciprocal(m)
            self.assertTrue(numpy.array_equal(product >> 23, n // (2 * m + 1)), m)


class RateLaw(unittest.TestCase):
    config = Config(8, 4, 2, limit=5, rate_enable=True, target=64)

    def decide(self, m, estimate, bias=0, config=None):
        return pqr_model.next_limit(m, estimate, bias, config or self.config)[0]

    def test_steps(self):
        # target * 32 = 2048 sixteenths; at m = 5 the band is (4 * 32) >> 1 = 64
        # above and (5 * 32) >> 1 = 80 below
        self.assertEqual(self.decide(5, 128 + 4), 5)
        self.assertEqual(self.decide(5, 128 + 5), 6)
        self.assertEqual(self.decide(5, 128 - 5), 5)
        self.assertEqual(self.decide(5, 128 - 6), 4)
        self.assertEqual(self.decide(5, 128, bias=5), 6)
        self.assertEqual(self.decide(5, 128, bias=-6), 4)
        self.assertEqual(pqr_model.next_limit(5, 130, -1, self.config)[1], 16)

    def test_no_cycle_between_two_limits(self):
        # Constant content at a target of 4 bits: 5.0 bits a sample at m = 0
        # and 3.44 at m = 1, after the 1.56-bit step. The limit must settle at 1.
        config = Config(8, 4, 2, limit=0, rate_enable=True, target=64)
        line_cost = {0: 160, 1: 110, 2: 86}
        m = 0
        trajectory = []
        for _ in range(8):
            m = self.decide(m, line_cost[m], config=config)
            trajectory.append(m)
        self.assertEqual(trajectory, [1] * 8)

    def test_band_sides_match_the_step(self):
        # A step up from m and the step back down from m + 1 use the same cost
        config = Config(8, 4, 2, limit=0, rate_enable=True, target=64)
        for m in range(16):
            half = (pqr_model.STEP_COST[m] * 32) >> 1
            for estimate in range(80, 180):
                err = 16 * estimate - 2048
                self.assertEqual(self.decide(m, estimate, config=config) == m + 1, err > half)
                self.assertEqual(self.decide(m + 1, estimate, config=config) == m, err < -half)

    def test_limits_clip(self):
        self.assertEqual(self.decide(16, 4000), 16)
        self.assertEqual(self.decide(15, 4000), 16)
        self.assertEqual(self.decide(0, 0), 0)
        self.assertEqual(self.decide(1, 0), 0)

    def test_disabled_holds(self):
        config = Config(8, 4, 2, limit=5, rate_enable=False, target=64)
        self.assertEqual(self.decide(5, 4000, config=config), 5)
        self.assertEqual(self.decide(5, 0, config=config), 5)

    def test_trajectories(self):
        _, _, fast = frame("rate_fast")
        self.assertEqual([row[0] for row in fast.limits[:18]], list(range(17)) + [16])
        _, _, moving = frame("rate_control")
        ups, downs = gen_cases.limit_moves(moving)
        self.assertGreater(ups, 20)
        self.assertGreater(downs, 20)
        _, _, steady = frame("rate_hold")
        returns = 0
        for s in range(6):
            column = [row[s] for row in steady.limits]
            returns += sum(column[y] == column[y - 2] != column[y - 1] for y in range(2, len(column)))
        self.assertLessEqual(returns, 2)


class CountReturn(unittest.TestCase):
    # (y, stripe): class; everything else is early
    classes = {(0, 1): LATE, (1, 2): NEVER, (2, 3): WRONG_TAG,
               (2, 4): LATE, (3, 4): LATE, (3, 5): WRONG_TAG}

    def coder(self, y, s, estimate):
        return self.classes.get((y, s), EARLY), estimate + 100 * (s + 1) + y

    def test_drops_and_missing(self):
        config = Config(8, 4, 4, limit=8, rate_enable=True, target=96)
        samples = [1000 + (k * 37) % 500 for k in range(config.frame_samples)]
        result = run_frame(config, samples, self.coder)

        # drops: late of line 0 and 2, both wrong tags
        self.assertEqual(result.count_drops, 4)
        self.assertEqual(result.count_missing, 0b011110)

        def bias(y, s):
            return 100 * (s + 1) + y
        self.assertEqual([result.biases[y][0] for y in range(4)], [0, bias(0, 0), bias(1, 0), bias(2, 0)])
        self.assertEqual([result.biases[y][1] for y in range(4)], [0, 0, bias(1, 1), bias(2, 1)])
        self.assertEqual([result.biases[y][2] for y in range(4)], [0, bias(0, 2), bias(0, 2), bias(2, 2)])
        self.assertEqual([result.biases[y][3] for y in range(4)], [0, bias(0, 3), bias(1, 3), bias(1, 3)])
        self.assertEqual([result.biases[y][4] for y in range(4)], [0, bias(0, 4), bias(1, 4), bias(1, 4)])
        self.assertEqual(result.limits_register,
                         sum(m << 5 * s for s, m in enumerate(result.limits[3])))

    def test_exact_counts_change_no_limit(self):
        # The bench checks rate_hold run after a frame with no word, where
        # every count is dropped, against rate_hold's own data.
        config, samples, result = frame("rate_hold")
        unused = run_frame(config, samples, lambda y, s, estimate: (LATE, estimate))
        self.assertEqual(unused.index_words, result.index_words)
        self.assertEqual(unused.count_missing, 0b111111)
        self.assertEqual(result.count_missing, 0)

    def test_unused_counts_step_down(self):
        # Taken as a count, any all-ones word would raise a limit instead
        for ny in range(2, 6):
            name = f"unused_counts_ny{ny}"
            _, _, result = frame(name)
            self.assertEqual(result.limits, [[8 - y] * STRIPES for y in range(ny)])
            self.assertEqual(result.count_drops, STRIPES * (ny - 1))
            self.assertEqual(result.count_missing, 0b111111)

    def test_limits_follow_decisions(self):
        _, _, result = frame("rate_control")
        for y in range(1, len(result.limits)):
            self.assertEqual(result.limits[y], result.decisions[y - 1])


if __name__ == "__main__":
    unittest.main()
