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


# ----------------------------------------------------------------------------
# Delayed window of release 2.0
# ----------------------------------------------------------------------------

INSERTED = model.INSERTED_RULE


def inserted(config, phases, groups=None):
    return run(config, phases, delayed_rule=INSERTED, delayed_groups=groups)


def arrive(config, stream, timing=model.NOMINAL, groups=None):
    """Run singles in the given arrival order, which may break module order within a tick."""
    core = model.Core(config, model.WINDOW_DEPTH, timing, delayed_rule=INSERTED, delayed_groups=groups)
    arrival = 0
    for single in stream:
        arrival += timing.prompt_interval
        core.take(arrival)
        core.enter(single)
    core.idle()
    return core.result()


def delayed_fields(result):
    """(first ts, first module, second module, dt, members, multiple) of each delayed record."""
    fields = [decode_record(record) for record in result.delayed]
    return [(f["first_ts"], f["first_module"], f["second_module"], f["dt"], f["members"], f["multiple"])
            for f in fields]


class InsertedRuleTest(unittest.TestCase):
    def assert_timing_free(self, config, phases, groups=None):
        self.assertEqual(model.timing_dependence(config, phases, delayed_rule=INSERTED,
                                                 delayed_groups=groups), [])

    def test_inserted_rule_is_default(self):
        config = Config(window_width=5, delay_offset=50, ring_min=1, policy=1)
        singles = [Single(9, 50), Single(5, 57), Single(5, 107), Single(20, 109)]
        result = run(config, [singles])
        self.assertEqual(result.group_drops, 0)
        self.assertEqual(tuple(result.counters), model.COUNTER_NAMES)
        self.assertEqual(result.counters["group_drops"], 0)
        merged = run(config, [singles], delayed_rule=model.MERGED_RULE)
        self.assertIsNone(merged.group_drops)
        self.assertEqual(merged.counters["group_drops"], 0)

    def test_burst_after_gap(self):
        # Copies 100 to 132 all fall due on prompt 135, and only copy 132
        # lies within the window of it
        config = Config(window_width=4, delay_offset=100, ring_min=4)
        before = [Single(2 * k % 32, 2 * k) for k in range(17)]
        release = [Single(16, 135)]
        for policy in (0, 1, 2):
            config = replace(config, policy=policy)
            for phases in ([before + release], [before, release]):
                result = inserted(config, phases, groups=1)
                self.assertEqual(delayed_fields(result), [(132, 0, 16, 3, 2, False)])
                self.assertEqual(result.group_drops, 0)
                self.assertEqual(result.group_occupancy, {0: (1, 16)})
                self.assert_timing_free(config, phases, groups=1)

    def test_restart_behind_pairing_single(self):
        # Copy 1100 pairs with prompt 1102, and the restart single comes
        # one or two singles later. Copy 1202 is discarded at the restart, so
        # it never meets prompt 1202 of the new time base.
        config = Config(window_width=4, delay_offset=100, ring_min=4, policy=1, restart_ticks=1000)
        leading = [Single(0, 1000), Single(16, 1102)]
        trailing = [Single(8, 10), Single(20, 1202)]
        for between in ([], [Single(24, 1200)]):
            for latency in (1, 4):
                stream = leading + between + trailing
                timing = replace(model.NOMINAL, latency=latency)
                outcomes = {}
                for rule in model.DELAYED_RULES:
                    core = model.Core(config, model.WINDOW_DEPTH, timing, delayed_rule=rule, delayed_groups=None)
                    for cycle, single in enumerate(stream, start=1):
                        core.take(cycle)
                        core.enter(single)
                    core.idle()
                    outcomes[rule] = core.result()
                result = outcomes[INSERTED]
                self.assertEqual(delayed_fields(result), [(1100, 0, 16, 2, 2, False)])
                self.assertEqual(result.counters["restarts"], 1)
                self.assertEqual(result.warnings, [])
                merged = outcomes[model.MERGED_RULE]
                if not between:
                    self.assertEqual(merged.delayed, [])
                    self.assertNotEqual(merged.warnings, [])

    def test_two_copies_released_by_one_single(self):
        config = Config(window_width=5, delay_offset=100, ring_min=4)
        singles = [Single(0, 0, energy=100), Single(8, 2, energy=200), Single(16, 104, energy=300)]
        for policy in (0, 1, 2):
            config = replace(config, policy=policy)
            result = inserted(config, [singles])
            self.assertEqual(delayed_fields(result), [(100, 0, 16, 4, 2, False), (102, 8, 16, 2, 2, False)])
            self.assertEqual(pairs_of(result.prompt), [(0, 8)])
            self.assert_timing_free(config, [singles])
        self.assertEqual(run(replace(config, policy=0), [singles], delayed_rule=model.MERGED_RULE).delayed, [])

        # With one place the second copy is left out
        result = inserted(config, [singles], groups=1)
        self.assertEqual(delayed_fields(result), [(100, 0, 16, 4, 2, False)])
        self.assertEqual(result.group_drops, 1)

    def test_limit_counts_groups_that_can_gain(self):
        # Copy 100's group ends at prompt 102 and cannot gain prompt 108, so
        # copy 105 still finds a place
        config = Config(window_width=4, delay_offset=100, ring_min=4, policy=1)
        singles = [Single(0, 0), Single(8, 5), Single(16, 102), Single(24, 108)]
        result = inserted(config, [singles], groups=1)
        self.assertEqual(delayed_fields(result), [(100, 0, 16, 2, 2, False), (105, 8, 24, 3, 3, True)])
        self.assertEqual(result.group_drops, 0)
        self.assert_timing_free(config, [singles], groups=1)

    def test_full_prompt_group_is_not_a_delayed_overflow(self):
        depth = model.WINDOW_DEPTH
        config = Config(window_width=8, delay_offset=100, policy=1)
        singles = [Single(4 * k % 32, k) for k in range(depth)] + [Single(20, 500)]
        result = inserted(config, [singles])
        self.assertEqual(result.counters["window_overflows"], 1)
        self.assertEqual(result.counters["delayed_overflows"], 0)
        self.assertEqual(result.delayed, [])
        self.assertEqual(run(config, [singles], delayed_rule=model.MERGED_RULE).counters["delayed_overflows"], 2)

    def test_zero_energy_pair_is_a_record(self):
        # Every pair sums to 0, so the first valid pair in (i, j) order wins
        config = Config(window_width=5, delay_offset=100, ring_min=4, policy=2)
        singles = [Single(0, 0), Single(16, 101), Single(18, 103)]
        result = inserted(config, [singles])
        self.assertEqual(delayed_fields(result), [(100, 0, 16, 1, 3, True)])

        # A valid prompt pair ahead of the copy takes the tie
        earlier = [Single(0, 0), Single(24, 99), Single(16, 101), Single(18, 103)]
        result = inserted(config, [earlier])
        self.assertEqual(result.delayed, [])
        self.assertEqual(pairs_of(result.prompt), [(24, 16)])

    def assert_arrival_timing_free(self, config, stream, groups=None):
        results = [arrive(config, stream, timing, groups) for timing in model.timing_variants()]
        nominal = results[0]
        for result in results[1:]:
            self.assertEqual((result.prompt, result.delayed, result.counters, result.group_drops),
                             (nominal.prompt, nominal.delayed, nominal.counters, nominal.group_drops))
        return nominal

    def test_same_tick_singles_in_either_order(self):
        # Copy 100 of module 2 sorts before prompt singles 100 of modules 10
        # and 25, and copy 100 of module 30 after both
        config = Config(window_width=4, delay_offset=100, ring_min=0)
        tick = [Single(10, 100, energy=50), Single(25, 100, energy=500)]
        for later in ([], [Single(7, 110)]):
            outcomes = {}
            for policy in (1, 2):
                config = replace(config, policy=policy)
                for order in (tick, tick[::-1]):
                    stream = [Single(2, 0, energy=100), Single(30, 0)] + order + later
                    result = self.assert_arrival_timing_free(config, stream)
                    outcomes.setdefault(policy, []).append(sorted(delayed_fields(result)))
            self.assertEqual(outcomes[1], 2 * [[(100, 2, 10, 0, 3, True), (100, 2, 25, 0, 3, True)]])
            self.assertEqual(outcomes[2], 2 * [[(100, 2, 25, 0, 3, True)]])

    def test_copies_in_buffer_order_against_either_order(self):
        # Originals 0 accepted module 20 first, so copy 20 arrives before
        # copy 2. Copy 20 is placed after one prompt copy 100 and copy 2
        # before both, whichever arrived first, and the tick enters in place
        # order, copy 2 first.
        config = Config(window_width=8, delay_offset=100, ring_min=0, policy=1)
        originals = [Single(20, 0), Single(2, 0)]
        expected = {
            10: [(100, 2, 10, 0, 3, True), (100, 2, 25, 0, 3, True), (100, 20, 25, 0, 3, True)],
            25: [(100, 2, 25, 0, 3, True), (100, 2, 10, 0, 3, True), (100, 20, 10, 0, 3, True)],
        }
        for first, second in ((10, 25), (25, 10)):
            for later in ([Single(7, 120)], []):
                stream = originals + [Single(first, 100), Single(second, 100)] + later
                result = self.assert_arrival_timing_free(config, stream)
                self.assertEqual(delayed_fields(result), expected[first])
                self.assertEqual(pairs_of(result.prompt), [(20, 2), (first, second)])

                # Copy 20 finds the group of copy 2 in the one place
                result = self.assert_arrival_timing_free(config, stream, groups=1)
                self.assertEqual(delayed_fields(result), expected[first][:2])
                self.assertEqual(result.group_drops, 1)

    def test_copy_released_at_idle(self):
        # Copy 100 of module 20 sorts after prompt 100 and no prompt copy
        # follows it, so it takes a place
        config = Config(window_width=4, delay_offset=100, ring_min=0, policy=1)
        stream = [Single(20, 0), Single(9, 100)]
        result = self.assert_arrival_timing_free(config, stream)
        self.assertEqual(result.delayed, [])
        self.assertEqual(result.group_occupancy, {0: (1, 0)})
        self.assertEqual(self.assert_arrival_timing_free(config, stream, groups=0).group_drops, 1)

        # Module 3 sorts before it and pairs with it
        result = self.assert_arrival_timing_free(config, [Single(3, 0), Single(9, 100)])
        self.assertEqual(delayed_fields(result), [(100, 3, 9, 0, 2, False)])

    def test_copy_judged_against_present_prompt_copy(self):
        # Single 1010 releases copy 1000. Its own copy is left out when the
        # delayed window takes nothing for 50 cycles, so copy 1000 finds no
        # prompt copy after it and takes a place.
        config = Config(window_width=4, delay_offset=1000, ring_min=0, policy=1)
        stream = [Single(4, 0)] + [Single(k, 500 + 10 * k) for k in range(15)] + [Single(8, 1010)]
        nominal = arrive(config, stream, groups=0)
        self.assertEqual((nominal.counters["copy_drops"], nominal.group_drops), (0, 0))
        self.assertEqual(nominal.group_occupancy, {0: (0, 1)})
        held = arrive(config, stream, replace(model.NOMINAL, latency=50), groups=0)
        self.assertEqual((held.counters["copy_drops"], held.group_drops), (1, 1))
        self.assertEqual(held.group_occupancy, {0: (1, 0)})

    def test_copy_bridges_two_runs(self):
        # Runs 100, 102 and 109, 110 of the prompt window, copy 105 between
        config = Config(window_width=4, delay_offset=100, ring_min=4, policy=1)
        singles = [Single(4, 5), Single(12, 100), Single(20, 102), Single(28, 109), Single(0, 110)]
        result = inserted(config, [singles])
        self.assertEqual(pairs_of(result.prompt), [(12, 20), (28, 0)])
        self.assertEqual(delayed_fields(result), [(105, 4, 28, 4, 5, True)])
        self.assert_timing_free(config, [singles])

    def test_copy_fills_group_at_its_place(self):
        # Copy 107 is the last member of prompt copies 100 to 106
        depth = model.WINDOW_DEPTH
        config = Config(window_width=4, delay_offset=100, ring_min=0, policy=1)
        prompts = [Single(4 * k % 32, 100 + k) for k in range(depth - 1)]
        singles = [Single(30, 7)] + prompts + [Single(2, 100 + depth)]
        for groups in (None, 0):
            result = inserted(config, [singles], groups=groups)
            self.assertEqual(result.delayed, [])
            self.assertEqual(result.counters["delayed_overflows"], 1)
            self.assertEqual(result.counters["window_overflows"], 1)
            self.assertEqual(result.group_drops, 0)


if __name__ == "__main__":
    unittest.main()
