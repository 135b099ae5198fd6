#!/usr/bin/env python3
# Reference model tests

import os
import random
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Take the model from DAZAIFU_MODEL_DIR when set, so a mutated copy can be tested
MODEL_DIR = os.environ.get("DAZAIFU_MODEL_DIR", os.path.join(ROOT, "model"))
sys.path.insert(0, MODEL_DIR)

import dazaifu_model as model  # noqa: E402

ALL_ONES = (1 << 64) - 1


def operand(lane, kind, words):
    return model.operand_transfers(lane, kind, words)


def value(words):
    return model.words_to_int(words)


def error_bit(cause, lane):
    return 1 << (model.ERROR_FIELDS[cause] + lane)


class StreamCase(unittest.TestCase):

    def assertProduct(self, result, a_words, b_words):
        expected = value(a_words) * value(b_words)
        self.assertEqual(len(result.words), len(a_words) + len(b_words))
        self.assertEqual(value(result.words), expected)
        self.assertEqual(result.a.words, a_words)
        self.assertEqual(result.b.words, b_words)
        beats = result.beats()
        self.assertEqual([last for _, last, _ in beats], [False] * (len(beats) - 1) + [True])
        self.assertTrue(all(tid == result.lane for _, _, tid in beats))


class ErrorTest(StreamCase):

    def test_unknown_lane_on_three_lanes(self):
        a = [5, 6]
        b = [7]
        events = operand(3, "A", [1, 2, 3]) + operand(0, "A", a) + operand(3, "B", [4]) + operand(0, "B", b)
        outcome = model.run_stream(events, lanes=3)
        self.assertEqual(outcome.error, error_bit("unknown_lane", 3))
        self.assertEqual([(drop.lane, drop.kind, drop.cause, drop.words) for drop in outcome.drops],
                         [(3, "A", "unknown_lane", 3), (3, "B", "unknown_lane", 1)])
        self.assertEqual(len(outcome.results[0]), 1)
        self.assertProduct(outcome.results[0][0], a, b)
        self.assertNotIn(3, outcome.results)

    def test_tdest_six_and_seven(self):
        events = [model.Transfer(9, 6, True), model.Transfer(9, 7, True)]
        outcome = model.run_stream(events, lanes=3)
        self.assertEqual(outcome.error, 0x8)
        self.assertEqual(model.run_stream(events, lanes=4).error, 0)
        self.assertEqual(len(model.run_stream(events, lanes=4).results[3]), 1)

    def test_unknown_lane_overlong_sets_only_unknown(self):
        events = operand(3, "B", list(range(140)))
        outcome = model.run_stream(events, lanes=3)
        self.assertEqual(outcome.error, error_bit("unknown_lane", 3))
        self.assertEqual(outcome.drops[0].words, 140)

    def test_disabled_lane(self):
        a = [11]
        b = [12, 13]
        events = operand(1, "A", [99]) + operand(1, "A", a) + operand(1, "B", b)
        outcome = model.run_stream(events, lane_enable=0b1101)
        self.assertEqual(outcome.error, error_bit("disabled", 1))
        self.assertEqual(len(outcome.drops), 3)
        self.assertEqual(len(outcome.results[1]), 0)

        events = operand(1, "A", [99]) + [model.LaneEnableWrite(0xF)] + operand(1, "A", a) + operand(1, "B", b)
        outcome = model.run_stream(events, lane_enable=0b1101)
        self.assertEqual(outcome.error, error_bit("disabled", 1))
        self.assertEqual(len(outcome.results[1]), 1)
        self.assertProduct(outcome.results[1][0], a, b)

    def test_single_operand_survives_disable(self):
        a = [21, 22]
        b = [23]
        events = (operand(2, "A", a) + [model.LaneEnableWrite(0b1011)] + operand(2, "B", [0])
                  + [model.LaneEnableWrite(0b1111)] + operand(2, "B", b))
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, error_bit("disabled", 2))
        self.assertEqual(len(outcome.results[2]), 1)
        self.assertProduct(outcome.results[2][0], a, b)

    def test_disable_during_operand_keeps_loading(self):
        a = [1, 2, 3]
        b = [4]
        events = operand(0, "A", a)
        events = events[:1] + [model.LaneEnableWrite(0)] + events[1:] + [model.LaneEnableWrite(1)] + operand(0, "B", b)
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, 0)
        self.assertProduct(outcome.results[0][0], a, b)

    def test_order_rule_broken(self):
        first = [1]
        second = [2]
        third = [3]
        events = operand(0, "A", first) + operand(0, "A", second) + operand(0, "A", third)
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, error_bit("order", 0))
        self.assertEqual(outcome.drops[0].position, 2)
        self.assertEqual(outcome.status(), 0x1)

        b0 = [4]
        b1 = [5]
        events += operand(0, "B", b0) + operand(0, "B", b1) + operand(0, "A", third) + operand(0, "B", [6])
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, error_bit("order", 0))
        self.assertEqual(len(outcome.results[0]), 3)
        self.assertProduct(outcome.results[0][0], first, b0)
        self.assertProduct(outcome.results[0][1], second, b1)
        self.assertProduct(outcome.results[0][2], third, [6])
        self.assertEqual(outcome.status(), 0)

    def test_order_rule_on_b(self):
        events = operand(1, "B", [1]) + operand(1, "B", [2]) + operand(1, "B", [3]) + operand(1, "A", [4])
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, error_bit("order", 1))
        self.assertEqual(len(outcome.results[1]), 1)
        self.assertProduct(outcome.results[1][0], [4], [1])

    def test_overlong_keeps_first_128_words(self):
        rng = random.Random(5)
        long_words = [rng.getrandbits(64) for _ in range(130)]
        b = [rng.getrandbits(64) for _ in range(3)]
        events = operand(2, "A", long_words) + operand(2, "B", b)
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, error_bit("overlong", 2))
        self.assertEqual(outcome.drops[0].cause, "overlong")
        self.assertEqual(outcome.drops[0].words, 2)
        self.assertEqual(outcome.drops[0].position, 128)
        self.assertEqual(len(outcome.results[2]), 1)
        self.assertProduct(outcome.results[2][0], long_words[:128], b)
        self.assertEqual(len(outcome.results[2][0].words), 131)

    def test_overlong_b_on_busy_lane(self):
        a0 = [7]
        b0 = [8]
        a1 = [9, 10]
        long_words = [ALL_ONES] * 200
        events = (operand(1, "A", a0) + operand(1, "B", b0) + operand(1, "A", a1)
                  + operand(1, "B", long_words) + operand(0, "A", [3]) + operand(0, "B", [3]))
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, error_bit("overlong", 1))
        self.assertEqual(outcome.drops[0].words, 72)
        self.assertProduct(outcome.results[1][0], a0, b0)
        self.assertProduct(outcome.results[1][1], a1, long_words[:128])
        self.assertProduct(outcome.results[0][0], [3], [3])

    def test_exactly_128_words_is_no_error(self):
        events = operand(0, "A", [ALL_ONES] * 128) + operand(0, "B", [1] * 128)
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, 0)
        self.assertEqual(len(outcome.results[0][0].words), 256)

    def test_disabled_before_order(self):
        events = operand(0, "A", [1]) + operand(0, "A", [2]) + [model.LaneEnableWrite(0xE)] + operand(0, "A", [3])
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, error_bit("disabled", 0))

    def test_errors_are_sticky_and_raise_irq(self):
        events = (operand(0, "A", [1]) + operand(0, "A", [1]) + operand(0, "A", [1])
                  + operand(2, "B", [0] * 129) + operand(3, "A", [1]))
        outcome = model.run_stream(events, lanes=3, lane_enable=0x7)
        self.assertEqual(outcome.error, error_bit("order", 0) | error_bit("overlong", 2) | error_bit("unknown_lane", 3))
        self.assertEqual(outcome.int_status(), 0x100)
        self.assertTrue(outcome.irq(0x100))
        self.assertFalse(outcome.irq(0x00F))

    def test_done_and_product_count(self):
        events = operand(2, "A", [1]) + operand(2, "B", [2]) + operand(2, "B", [3]) + operand(2, "A", [4])
        outcome = model.run_stream(events)
        self.assertEqual(outcome.int_status(), 0x4)
        self.assertEqual(outcome.product_count(2), 2)
        self.assertEqual(outcome.product_count(0), 0)
        self.assertTrue(outcome.irq(0x4))
        self.assertFalse(outcome.irq(0x1))


class OrderTest(StreamCase):

    def test_a_a_b_b(self):
        a0, a1, b0, b1 = [1, 2], [3], [4, 5, 6], [7]
        outcome = model.run_stream(operand(0, "A", a0) + operand(0, "A", a1) + operand(0, "B", b0) + operand(0, "B", b1))
        self.assertEqual(outcome.error, 0)
        self.assertProduct(outcome.results[0][0], a0, b0)
        self.assertProduct(outcome.results[0][1], a1, b1)

    def test_b_then_a(self):
        a, b = [ALL_ONES], [ALL_ONES, ALL_ONES]
        outcome = model.run_stream(operand(3, "B", b) + operand(3, "A", a))
        self.assertEqual(outcome.error, 0)
        self.assertProduct(outcome.results[3][0], a, b)

    def test_three_products_interleaved(self):
        a1, b1, a2, a3, b2, b3 = [1], [2], [3, 4], [5], [6], [7, 8]
        events = (operand(1, "A", a1) + operand(1, "B", b1) + operand(1, "A", a2)
                  + operand(1, "A", a3) + operand(1, "B", b2) + operand(1, "B", b3))
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, 0)
        self.assertEqual(len(outcome.results[1]), 3)
        self.assertProduct(outcome.results[1][0], a1, b1)
        self.assertProduct(outcome.results[1][1], a2, b2)
        self.assertProduct(outcome.results[1][2], a3, b3)

    def test_breaking_order_with_other_lane_behind(self):
        events = operand(2, "A", [1]) + operand(2, "A", [2]) + operand(2, "A", [3])
        events += operand(0, "A", [5]) + operand(0, "B", [6]) + operand(2, "B", [7]) + operand(2, "B", [8])
        outcome = model.run_stream(events)
        self.assertEqual(outcome.error, error_bit("order", 2))
        self.assertProduct(outcome.results[0][0], [5], [6])
        self.assertProduct(outcome.results[2][0], [1], [7])
        self.assertProduct(outcome.results[2][1], [2], [8])

    def test_unpaired_operand_keeps_lane_busy(self):
        outcome = model.run_stream(operand(1, "A", [1]) + operand(2, "B", [1, 2]))
        self.assertEqual(outcome.status(), 0x6)
        self.assertEqual(outcome.results[1], [])

    def test_incomplete_operand_forms_no_product(self):
        events = operand(0, "A", [1]) + operand(0, "B", [1, 2])[:1]
        outcome = model.run_stream(events)
        self.assertEqual(outcome.results[0], [])
        self.assertFalse(outcome.pending(0)[1].complete)


class SizeTest(StreamCase):

    def test_size_grid(self):
        rng = random.Random(11)
        sizes = (1, 2, 3, 7, 8, 31, 32, 33, 64, 127, 128)
        for wa in sizes:
            for wb in sizes:
                a = [rng.getrandbits(64) for _ in range(wa)]
                b = [rng.getrandbits(64) for _ in range(wb)]
                outcome = model.run_stream(operand(0, "A", a) + operand(0, "B", b))
                self.assertProduct(outcome.results[0][0], a, b)

    def test_upper_words_sent_when_zero(self):
        outcome = model.run_stream(operand(0, "A", [1]) + operand(0, "B", [2, 0, 0, 0]))
        self.assertEqual(outcome.results[0][0].words, [2, 0, 0, 0, 0])

    def test_all_ones_128_words(self):
        a = [ALL_ONES] * 128
        outcome = model.run_stream(operand(1, "A", a) + operand(1, "B", a))
        words = outcome.results[1][0].words
        self.assertEqual(words[0], 1)
        self.assertEqual(words[127], 0)
        self.assertEqual(words[128], ALL_ONES - 1)
        self.assertEqual(words[255], ALL_ONES)

    def test_random_traffic(self):
        for seed in range(6):
            rng = random.Random(seed)
            lanes = 3 if seed % 2 else 4
            events = model.random_traffic(rng, lanes, products=3, max_words=rng.choice((4, 40, 128)))
            outcome = model.run_stream(events, lanes)
            self.assertEqual(outcome.error, 0)
            for lane in range(lanes):
                self.assertEqual(len(outcome.results[lane]), 3)
                for result in outcome.results[lane]:
                    self.assertProduct(result, result.a.words, result.b.words)


class AccumulatorTest(unittest.TestCase):

    def check_product(self, a_limbs, b_limbs):
        run = model.accumulate(a_limbs, b_limbs)
        expected = value(model.limbs_to_words(a_limbs)) * value(model.limbs_to_words(b_limbs))
        self.assertEqual(value(model.limbs_to_words(run.limbs)), expected)
        self.assertEqual(run.columns, model.column_sums(a_limbs, b_limbs))
        self.assertEqual(run.final_carry, 0)
        self.assertLess(run.largest, 1 << 41)
        return run

    def test_random_sizes(self):
        rng = random.Random(3)
        for wa, wb in ((1, 1), (1, 128), (128, 1), (2, 3), (3, 2), (5, 17), (32, 32), (33, 31)):
            a = [rng.getrandbits(32) for _ in range(2 * wa)]
            b = [rng.getrandbits(32) for _ in range(2 * wb)]
            self.check_product(a, b)

    def test_largest_column(self):
        ones = [0xFFFFFFFF] * 256
        run = self.check_product(ones, ones)
        terms = max(sum(1 for i in range(256) for j in range(256) if column in (i + j, i + j + 1))
                    for column in (254, 255, 256))
        self.assertLessEqual(terms, 512)
        self.assertLess(terms * 0xFFFFFFFF, 1 << 41)
        self.assertGreater(run.largest, 1 << 39)

    def test_random_128_words(self):
        rng = random.Random(8)
        a = [rng.getrandbits(32) for _ in range(256)]
        b = [rng.getrandbits(32) for _ in range(256)]
        self.check_product(a, b)

    def test_booth_pair_wraps(self):
        rng = random.Random(9)
        pairs = [(3, 3), (0, 0xFFFFFFFF), (0xFFFFFFFF, 0xFFFFFFFF)]
        pairs += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(300)]
        for a, b in pairs:
            pair = model.booth_carry_save(a, b)
            self.assertEqual((pair[0] + pair[1]) % (1 << 64), a * b)
        self.assertGreaterEqual(sum(model.booth_carry_save(3, 3)), 1 << 64)
        self.assertGreaterEqual(sum(model.booth_carry_save(0, 0xFFFFFFFF)), 1 << 64)

    def test_split_carry_save_is_wrong(self):
        cases = (([3, 0], [3, 0]), ([0, 0], [0xFFFFFFFF, 0]))
        for a, b in cases:
            expected = model.int_to_words(value(model.limbs_to_words(a)) * value(model.limbs_to_words(b)), 2)
            split = model.limbs_to_words(model.accumulate(a, b, model.booth_carry_save).limbs)
            exact = model.limbs_to_words(model.accumulate(a, b).limbs)
            self.assertNotEqual(split, expected)
            self.assertEqual(exact, expected)


class BudgetTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.wide = model.lane_budget(64, 64, products=3)

    def test_back_to_back_2048_bit(self):
        print(f"\n    2,048-bit interval {self.wide.interval()} cycles, one product "
              f"{self.wide.single_product_cycles()} cycles to write-back", end=" ")
        self.assertEqual(self.wide.interval(), 4096)
        self.assertLessEqual(self.wide.interval(), 4311)
        self.assertEqual(self.wide.single_product_cycles(), 4096 + 8)
        self.assertGreaterEqual(self.wide.rate(), 0.95)

    def test_products_run_back_to_back(self):
        for earlier, later in zip(self.wide.windows, self.wide.windows[1:]):
            self.assertEqual(later.first_issue, earlier.last_issue + 1)
            self.assertEqual(earlier.bubbles, 0)
        for index, resolution in enumerate(self.wide.resolutions):
            self.assertLess(resolution.last_read, self.wide.windows[index + 1].last_issue)

    def test_read_lead_two_clashes(self):
        budget = model.lane_budget(64, 64, products=3, timing=model.Timing(read_lead=2))
        self.assertGreater(budget.interval(), 4320)
        self.assertAlmostEqual(budget.rate(), 0.75, delta=0.02)
        self.assertGreater(budget.windows[0].bank_stalls, 1000)

    def test_three_stage_multiplier(self):
        budget = model.lane_budget(64, 64, products=3, timing=model.Timing(compress=6))
        self.assertEqual(budget.interval(), 4096)
        self.assertEqual(budget.single_product_cycles(), 4096 + 7)

    def test_short_rows_stall(self):
        for nb in (2, 4, 6):
            self.assertGreater(model.lane_budget(8, nb).windows[0].hazard_stalls, 0)
        for nb in (8, 12, 16, 64):
            budget = model.lane_budget(8, nb)
            self.assertEqual(budget.windows[0].hazard_stalls, 0)
            self.assertEqual(budget.windows[0].bubbles, 0)

    def test_row_boundary_bubble(self):
        budget = model.lane_budget(16, 10)
        self.assertEqual(budget.windows[0].bubbles, 15)
        self.assertEqual(budget.windows[0].hazard_stalls, 0)

    def test_bank_accesses(self):
        na, nb = 6, 10
        budget = model.lane_budget(na, nb, products=2)
        window_accesses = 2 * (na * nb + na)
        expected = len(budget.windows) * window_accesses + len(budget.resolutions) * (na + nb)
        self.assertEqual(len(budget.table.taken), expected)

    def test_bank_taken_twice_raises(self):
        table = model.BankTable()
        table.take(10, [1])
        with self.assertRaises(AssertionError):
            table.take(10, [1])


class CommandLineTest(unittest.TestCase):

    def command(self, *arguments, stdin=None):
        script = os.path.join(MODEL_DIR, "dazaifu_model.py")
        finished = subprocess.run([sys.executable, script, *arguments], input=stdin,
                                  capture_output=True, text=True, timeout=60)
        self.assertEqual(finished.returncode, 0, finished.stderr)
        return finished.stdout

    def test_generate_and_run(self):
        traffic = self.command("generate", "--seed", "4", "--lanes", "3", "--products", "2", "--max-words", "5")
        events = model.read_traffic(traffic.splitlines())
        expected = model.run_stream(events, 3)
        lines = self.command("run", "-", "--lanes", "3", stdin=traffic).splitlines()
        words = [line for line in lines if line.startswith("m_axis")]
        self.assertEqual(len(words), sum(len(result.words) for lane in range(3) for result in expected.results[lane]))
        self.assertIn("ERROR 0x00000000", lines)
        self.assertIn("PRODUCT_COUNT[2] 2", lines)

    def test_run_reports_errors(self):
        traffic = "word 6 0x1 1\nword 0 0x3 0\nword 0 0x0 1\nenable 0x6\nword 1 0x3 1\n"
        lines = self.command("run", "-", "--lanes", "3", stdin=traffic).splitlines()
        self.assertIn("ERROR 0x01000008", lines)
        self.assertIn("drop position=0 lane=3 operand=A cause=unknown_lane words=1", lines)
        self.assertIn("pending lane=0 operand=A words=2 complete", lines)

    def test_budget(self):
        output = self.command("budget", "--a-limbs", "64", "--b-limbs", "64")
        self.assertIn("interval 4096 cycles", output)
        self.assertIn("within", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
