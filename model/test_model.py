# ----------------------------------------------------------------------------
# test_model.py : self-tests of the reference model
# ----------------------------------------------------------------------------

import os
import sys
import unittest
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csu_model as model
from csu_model import Config, LinkReset, Single, decode_record, run


def pairs_of(records):
    return [(decode_record(record)["first_module"], decode_record(record)["second_module"])
            for record in records]


class SlidingRuleTest(unittest.TestCase):
    # Singles a (0, module 0), b (4, module 16), c (6, module 2), window 5
    singles = [Single(0, 0, energy=300), Single(16, 4, energy=500), Single(2, 6, energy=700)]

    def run_policy(self, policy):
        return run(Config(window_width=5, ring_min=4, policy=policy), [self.singles])

    def test_policy0_discards_group(self):
        result = self.run_policy(0)
        self.assertEqual(result.prompt, [])
        self.assertEqual(result.counters["multiples"], 1)

    def test_policy1_keeps_both_pairs(self):
        result = self.run_policy(1)
        self.assertEqual(pairs_of(result.prompt), [(0, 16), (16, 2)])

    def test_policy2_keeps_b_c(self):
        result = self.run_policy(2)
        self.assertEqual(pairs_of(result.prompt), [(16, 2)])
        fields = decode_record(result.prompt[0])
        self.assertEqual((fields["first_ts"], fields["dt"], fields["members"]), (4, 2, 3))
        self.assertTrue(fields["multiple"])


class DelayedWindowTest(unittest.TestCase):
    def test_two_copies_due_on_one_prompt(self):
        # Copies 100 and 107 both fall due on prompt 107
        config = Config(window_width=5, delay_offset=50, ring_min=1, policy=1)
        singles = [Single(9, 50), Single(5, 57), Single(5, 107), Single(20, 109)]
        result = run(config, [singles])
        self.assertEqual(len(result.delayed), 1)
        fields = decode_record(result.delayed[0])
        self.assertEqual((fields["first_ts"], fields["first_module"]), (107, 5))
        self.assertEqual((fields["dt"], fields["second_module"]), (2, 20))
        self.assertTrue(fields["delayed"])
        self.assertEqual(fields["members"], 3)
        self.assertEqual(pairs_of(result.prompt), [(5, 20)])

    def test_prompt_first_pair_is_not_a_random(self):
        # Group (prompt 58, copy 60, prompt 61) keeps only the copy-first pair
        config = Config(window_width=5, delay_offset=50, ring_min=1, policy=1)
        singles = [Single(3, 10), Single(20, 58), Single(9, 61)]
        result = run(config, [singles])
        self.assertEqual(pairs_of(result.delayed), [(3, 9)])

    def test_delay_buffer_full(self):
        config = Config(window_width=2, delay_offset=0xFFFF)
        singles = [Single(k % 32, 10 * k) for k in range(300)]
        result = run(config, [singles])
        self.assertEqual(result.counters["delay_drops"], 300 - model.DELAY_DEPTH)
        self.assertEqual(model.timing_dependence(config, [singles]), [])

    def test_copy_fifo_overflow(self):
        config = Config(window_width=8, delay_offset=8000)
        backlog = [Single(k % 32, 20 * k) for k in range(200)]
        burst = [Single(8 * (k % 4), 12000 + 10 * k) for k in range(28)]
        result = run(config, [backlog, burst])
        # The last three wait for module 0 to go idle, and the FIFO has
        # drained by then
        self.assertEqual(result.counters["copy_drops"], 28 - 3 - model.COPY_FIFO_DEPTH)
        self.assertEqual(model.timing_dependence(config, [backlog, burst]), [])


class PolicyTwoTieTest(unittest.TestCase):
    def test_tie_goes_to_smallest_first_member(self):
        # Pairs (0,3), (1,2), (1,3) and (2,3) are valid with equal sums
        config = Config(window_width=10, ring_min=4, policy=2)
        singles = [Single(0, 0, energy=1000), Single(2, 1, energy=1000),
                   Single(30, 2, energy=1000), Single(16, 3, energy=1000)]
        result = run(config, [singles])
        self.assertEqual(pairs_of(result.prompt), [(0, 16)])


class WrapTest(unittest.TestCase):
    def test_pair_and_copy_across_wrap(self):
        config = Config(window_width=5, delay_offset=0x10, ring_min=4, policy=1)
        singles = [Single(0, 0xFFFF_FFFE), Single(16, 0x0000_0001), Single(8, 0x0000_0010)]
        result = run(config, [singles])
        prompt = [decode_record(record) for record in result.prompt]
        self.assertEqual([(r["first_ts"], r["dt"]) for r in prompt], [(0xFFFF_FFFE, 3)])
        delayed = [decode_record(record) for record in result.delayed]
        self.assertEqual([(r["first_ts"], r["first_module"], r["dt"]) for r in delayed],
                         [(0x0000_000E, 0, 2)])

    def test_merge_order_across_wrap(self):
        merged = model.merge_phase([Single(3, 0x0000_0002), Single(1, 0xFFFF_FFF0),
                                    Single(2, 0x0000_0002)])
        self.assertEqual([single.module for single in merged], [1, 2, 3])


class RootTest(unittest.TestCase):
    def test_late_and_restart(self):
        config = Config(window_width=4, restart_ticks=1000)
        phases = [
            [Single(0, 10000), Single(1, 10100)],
            [Single(3, 9100), Single(4, 10099), Single(5, 10100)],
            [Single(6, 9099)],
            [Single(7, 0x9000_0000 + 9099)],
        ]
        result = run(config, phases)
        self.assertEqual(result.counters["late_singles"], 2)
        self.assertEqual(result.counters["restarts"], 2)
        self.assertEqual(result.counters["singles_in"], 5)

    def test_rejected_restart_empties_delay_buffer(self):
        # Copies 1100 and 1110 would pair with prompt 1100 had they stayed
        config = Config(window_width=4, delay_offset=100, energy_low=10, energy_high=1000,
                        restart_ticks=50)
        phases = [
            [Single(0, 1000, energy=500), Single(16, 1010, energy=500)],
            [Single(3, 900, energy=2000), Single(5, 1100, energy=500), Single(21, 1112, energy=500)],
        ]
        result = run(config, phases)
        self.assertEqual(result.counters["restarts"], 1)
        self.assertEqual(result.counters["energy_rejects"], 1)
        self.assertEqual(result.counters["singles_in"], 4)
        self.assertEqual(result.delayed, [])

    def test_full_group_closes(self):
        depth = model.WINDOW_DEPTH
        config = Config(window_width=20, policy=1)
        singles = [Single(k, k) for k in range(depth + 2)]
        result = run(config, [singles])
        self.assertEqual(result.counters["window_overflows"], 1)
        self.assertEqual(len(result.prompt), depth * (depth - 1) // 2 + 1)


class LinkResetTest(unittest.TestCase):
    config = Config(window_width=4, delay_offset=100, ring_min=0, policy=1)

    def test_next_single_restarts(self):
        phases = [[Single(0, 1000), Single(16, 1002)], LinkReset(),
                  [Single(3, 2000), Single(19, 2001)]]
        result = run(self.config, phases)
        self.assertEqual(result.counters["restarts"], 1)
        self.assertEqual(result.counters["singles_in"], 4)
        self.assertEqual(pairs_of(result.prompt), [(0, 16), (3, 19)])
        self.assertEqual(model.timing_dependence(self.config, phases), [])

    def test_restart_with_restarts_off(self):
        # Older by one tick is late without the reset and a restart after it
        config = replace(self.config, restart_ticks=0xFFFF_FFFF)
        before = [Single(0, 5000)]
        after = [Single(1, 4999), Single(2, 4999)]
        plain = run(config, [before, after])
        self.assertEqual((plain.counters["late_singles"], plain.counters["restarts"]), (2, 0))
        reset = run(config, [before, LinkReset(), after])
        self.assertEqual((reset.counters["late_singles"], reset.counters["restarts"]), (0, 1))
        self.assertEqual(reset.counters["singles_in"], 3)

    def test_restart_empties_delay_buffer(self):
        # Copies 1100 and 1102 fall due on prompts 1101 and 1102 and pair with them
        before = [Single(0, 1000), Single(16, 1002)]
        after = [Single(8, 1101), Single(24, 1102), Single(8, 1300)]
        plain = run(self.config, [before, after])
        self.assertEqual(pairs_of(plain.delayed), [(0, 8), (0, 24), (16, 24)])
        reset = run(self.config, [before, LinkReset(), after])
        self.assertEqual(reset.delayed, [])
        self.assertEqual(reset.counters["delay_drops"], 0)

    def test_rejected_restart_single(self):
        config = replace(self.config, energy_low=10, energy_high=1000)
        phases = [[Single(0, 50, energy=500)], LinkReset(),
                  [Single(1, 60, energy=2000), Single(2, 61, energy=500)]]
        result = run(config, phases)
        self.assertEqual(result.counters["restarts"], 1)
        self.assertEqual(result.counters["energy_rejects"], 1)
        self.assertEqual(result.counters["singles_in"], 2)

    def test_resets_in_a_row_and_at_the_end(self):
        phases = [[Single(0, 10)], LinkReset(), LinkReset(), [Single(1, 20)], LinkReset()]
        result = run(self.config, phases)
        self.assertEqual(result.counters["restarts"], 1)
        self.assertEqual(result.counters["singles_in"], 2)

    def test_backed_up_reset_cuts_phase(self):
        # Module 5 runs out at tick 4 while modules 0 and 16 have later singles
        phase = [Single(0, 0), Single(5, 4), Single(0, 10), Single(16, 11), Single(0, 30)]
        self.assertEqual(model.backlog_reach(model.merge_phase(phase)), 2)
        result = run(self.config, [phase, LinkReset(backed_up=True)])
        self.assertEqual(result.counters["singles_in"], 2)
        self.assertEqual(result.counters["restarts"], 0)
        self.assertEqual(pairs_of(result.prompt), [(0, 5)])

        after = [Single(9, 2), Single(25, 3)]
        result = run(self.config, [phase, LinkReset(backed_up=True), after])
        self.assertEqual((result.counters["singles_in"], result.counters["restarts"]), (4, 1))
        self.assertEqual(pairs_of(result.prompt), [(0, 5), (9, 25)])

    def test_backed_up_reset_needs_a_stop(self):
        with self.assertRaises(ValueError):
            model.backlog_reach(model.merge_phase([Single(3, 1), Single(3, 2)]))
        with self.assertRaises(ValueError):
            run(self.config, [LinkReset(backed_up=True), [Single(0, 1)]])


if __name__ == "__main__":
    unittest.main()
