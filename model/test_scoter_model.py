import unittest

from scoter_model import CheckError, Config, Router, simulate


class NormalOperation(unittest.TestCase):
    def test_head_latency(self):
        r = simulate(traffic="single", packet=1, cycles=200, warmup=50)
        self.assertEqual(r["head_latency"], 6)

    def test_one_vc_two_flits_a_cycle(self):
        r = simulate(traffic="single", packet=1000, depth=6, cycles=1200, warmup=400)
        self.assertGreaterEqual(r["vc_rate"], 1.95)

    def test_four_slot_window_is_too_small(self):
        r = simulate(traffic="single", packet=1000, depth=4, cycles=1200, warmup=400)
        self.assertLess(r["vc_rate"], 1.4)

    def test_every_option_keeps_the_checks(self):
        for option, rules, traffic in (("A", (), "uniform"), ("A", "proposed", "mix"), ("B", (), "uniform"),
                                       ("B", ("cancel_mask",), "mix"), ("inloop", (), "uniform")):
            with self.subTest(option=option, rules=rules, traffic=traffic):
                r = simulate(vcs=6, option=option, rules=rules, traffic=traffic, cycles=900, warmup=300, seed=5)
                self.assertGreater(r["throughput"], 0.5)

    def test_proposed_rules_meet_the_target(self):
        r = simulate(vcs=6, option="A", rules="proposed", cycles=2500, warmup=700, seed=2)
        self.assertGreaterEqual(r["throughput"], 2.8)

    def test_write_queue_bound_is_reached(self):
        for vcs in (4, 6, 8):
            with self.subTest(vcs=vcs):
                r = simulate(vcs=vcs, traffic="phase", packet=1, cycles=300, warmup=50)
                self.assertEqual(r["queue_max"], (3 * vcs) // 4)

    def test_queue_depth_follows_vcs(self):
        self.assertEqual([Config(vcs=v).queue_depth for v in range(4, 9)], [3, 3, 4, 5, 6])
        self.assertEqual(Config(vcs=6).credits, 40)


class ChecksFire(unittest.TestCase):
    def expect(self, text, **kwargs):
        with self.assertRaises(CheckError) as caught:
            Router(Config(**kwargs)).run()
        self.assertIn(text, str(caught.exception))

    def test_interleave(self):
        self.expect("interleaves", fault="lock_ignored", option="inloop", cycles=600, warmup=100)

    def test_window(self):
        self.expect("window", fault="window_unchecked", traffic="single", packet=64,
                    cycles=300, warmup=50)

    def test_write_queue(self):
        self.expect("write queue holds", fault="short_queue", traffic="phase", packet=1, vcs=8, cycles=300, warmup=50)

    def test_credit(self):
        self.expect("credits", fault="credit_twice", cycles=600, warmup=100)

    def test_order(self):
        self.expect("out of order", fault="lanes_reversed", cycles=300, warmup=50)

    def test_lanes(self):
        self.expect("reads", fault="no_trim", option="B", cycles=300, warmup=50)

    def test_sub_channels(self):
        self.expect("more than four flits", fault="sub_channels_unbounded", cycles=300, warmup=50)

    def test_cancel_without_cascade(self):
        self.expect("before its tail", fault="no_cascade", option="B", traffic="mix", cycles=3000, warmup=100)


if __name__ == "__main__":
    unittest.main()
