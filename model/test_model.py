"""Checks of the reference model against the worked figures of the specification."""

import os
import sys
import unittest
from collections import Counter

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from vocoder_model import (DILATED, IDENT, LANES, TIME_PARALLEL, Engine, Layer, ModelError, Planner,  # noqa: E402
                           RingError, ScheduleError, Weights, pass_cycles, plan, requantize, run_case,
                           useful_macs, wrap_accumulator)


def quantize(accumulator, scale, shift, relu=False, pcm=False):
    return int(requantize(np.array([accumulator]), np.array([scale]), shift, relu, pcm)[0])


class Requantizer(unittest.TestCase):

    def test_worked_example(self):
        self.assertEqual(quantize(1000, 300, 12), 73)
        self.assertEqual(quantize(-1000, 300, 12), -73)
        self.assertEqual(quantize(-1000, 300, 12, relu=True), -10)

    def test_rounding_half_up(self):
        self.assertEqual(quantize(5, 1, 1), 3)
        self.assertEqual(quantize(-5, 1, 1), -2)

    def test_leaky_relu(self):
        self.assertEqual(quantize(-1, 1, 0, relu=True), -1)
        self.assertEqual(quantize(-9, 1, 0, relu=True), -2)

    def test_saturation(self):
        self.assertEqual(quantize(200, 1, 0), 127)
        self.assertEqual(quantize(-200, 1, 0), -128)
        self.assertEqual(quantize(40000, 1, 0, pcm=True), 32767)
        self.assertEqual(quantize(-40000, 1, 0, pcm=True), -32768)

    def test_residual_saturates(self):
        residual = requantize(np.array([-100, 100]), np.array([1, 1]), 0, True, False, np.array([-120, 120]))
        self.assertEqual(list(residual), [-128, 127])

    def test_shift_47_leaves_zero(self):
        largest = (1 << 25) - 1
        self.assertEqual(quantize(largest, 65535, 47), 0)
        self.assertEqual(quantize(-largest - 1, 65535, 47), 0)

    def test_accumulator_wraps_in_26_bits(self):
        self.assertEqual(int(wrap_accumulator(1 << 25)), -(1 << 25))
        self.assertEqual(int(wrap_accumulator((1 << 25) - 1)), (1 << 25) - 1)
        bias = (1 << 23) - 1
        self.assertLess(bias + 506 * 16384, 1 << 25)


class Workload(unittest.TestCase):

    def setUp(self):
        self.layers = make_cases.workload_layers()

    def test_passes_per_frame(self):
        passes = plan(self.layers, 180)
        counts = Counter(index for index, _ in passes)
        wanted = {0: 1, 1: 1, 2: 1, 3: 1, 4: 8, 5: 8, 6: 8, 7: 8, 8: 32, 9: 32, 10: 32, 11: 32, 12: 16}
        self.assertEqual(dict(counts), wanted)

    def test_cycles_and_macs(self):
        passes = plan(self.layers, 180)
        broadcast, _ = pass_cycles(self.layers, passes)
        self.assertEqual(broadcast, 115696)
        self.assertEqual(useful_macs(self.layers, passes), 3399168)

    def test_rings(self):
        self.assertEqual(sum(1 << layer.in_log2 for layer in self.layers), 225)

    def test_time_parallel_rows(self):
        layer = Layer(TIME_PARALLEL, 32, 7, 1, 1, 16)
        kernel = np.arange(1, 8)[None, :].repeat(32, axis=0)
        rows = make_cases.kernel_rows(layer, kernel)
        self.assertEqual(int(rows[0, 15]), 7)
        self.assertEqual(int(rows[0, 21]), 1)
        self.assertEqual(int(np.count_nonzero(rows[0])), 7)


class Registers(unittest.TestCase):

    def test_ident(self):
        self.assertEqual(IDENT, 0x0107_1020)


def small_network(ring12_log2=5):
    layers = make_cases.workload_layers()
    layers[11].out_log2 = layers[12].in_log2 = ring12_log2
    return layers


class Checks(unittest.TestCase):
    """Every check of the model must fail on a bad input."""

    def test_small_ring_deadlocks(self):
        planner = Planner(small_network(ring12_log2=4))
        with self.assertRaises(ScheduleError):
            for _ in range(2000):
                planner.next()

    def test_workload_ring_is_enough(self):
        planner = Planner(small_network(ring12_log2=5))
        for _ in range(2000):
            planner.next()

    def test_overwritten_entry_is_caught(self):
        case = make_cases.case_tiny()
        engine = Engine(case.layers, case.weights)
        engine.run(case.mel)
        engine.read_step(2, 180)
        with self.assertRaises(RingError):
            engine.read_step(2, 100)
        with self.assertRaises(RingError):
            engine.read_step(2, 200)

    def test_overlapping_rings(self):
        case = make_cases.case_tiny()
        case.layers[2].in_base = case.layers[1].out_base = 2
        with self.assertRaises(ModelError):
            run_case(case.layers, case.weights, case.mel)

    def test_stray_time_parallel_byte(self):
        case = make_cases.case_tiny()
        case.weights[2].rows[0, 0] = 5
        with self.assertRaises(ModelError):
            run_case(case.layers, case.weights, case.mel)

    def test_deadlock_case(self):
        case = make_cases.case_deadlock()
        result = run_case(case.layers, case.weights, case.mel)
        self.assertEqual(result.deadlock, 0)

    def test_history_does_not_leak(self):
        case = make_cases.case_tiny()
        first = run_case(case.layers, case.weights, case.mel, seed=1).pcm
        second = run_case(case.layers, case.weights, case.mel, seed=2).pcm
        self.assertEqual(first, second)

    def test_saturated_rung(self):
        case = make_cases.case_shifts_a()
        lines, _ = make_cases.layer_statistics(case)
        self.assertEqual(make_cases.check_statistics(case, lines), [])
        case.layers[1].shift = 0
        lines, _ = make_cases.layer_statistics(case)
        problems = make_cases.check_statistics(case, lines)
        self.assertTrue(any(problem.startswith("layer 1 saturates") for problem in problems), problems)

    def test_illegal_descriptor(self):
        layer = Layer(DILATED, 8, 3, 1, 1, 4)
        weights = Weights(np.zeros((24, LANES), dtype=np.int64), np.zeros(LANES, dtype=np.int64),
                          np.ones(LANES, dtype=np.int64))
        last = Layer(TIME_PARALLEL, 32, 1, 1, 1, 4, pcm=True)
        last_weights = Weights(np.zeros((32, LANES), dtype=np.int64), np.zeros(LANES, dtype=np.int64),
                               np.ones(LANES, dtype=np.int64))
        with self.assertRaises(ModelError):
            Engine(make_cases.chain([layer, last], [(0, 3), (8, 3)]), [weights, last_weights])


if __name__ == "__main__":
    unittest.main()
