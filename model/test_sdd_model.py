"""Tests of the decoder reference model."""

import random
import unittest

from model.sdd_model import (
    BITS, DATA_POSITIONS, GRAY_INDEX, INVALID_METRIC, LEVELS, PAYLOAD_BITS,
    apply_map, backward, backward_maps, beats_from_words, bits_to_int, cfg_default, cfg_from_registers,
    cfg_pack, cfg_unpack, compose, decode_codeword, decode_pass, encode, forward, forward_maps, frame,
    pack_beat, pack_channel, pack_ext, pack_llr, pattern_order, pay_pairs, payload_bits_of,
    registers_from_cfg, syndrome, unpack_beat, unpack_channel, unpack_ext, unpack_llr,
)


def random_cfg(rng):
    return {
        "t_nn": rng.randint(0, 7), "t_nb": rng.randint(0, 7),
        "t_bn": rng.randint(0, 7), "t_bb": rng.randint(0, 7),
        "c_n0": rng.randint(0, 7), "c_n1": rng.randint(0, 7),
        "c_b0": rng.randint(0, 7), "c_b1": rng.randint(0, 7),
        "c_init": rng.randint(0, 7),
        "ind_thr": rng.randint(0, 15),
        "dm_thr_half": rng.randint(-32, 31),
        "dm_thr_quarter": rng.randint(-32, 31),
        "ext_shift": rng.randint(0, 3),
        "ext_default": rng.randint(0, 7),
    }


def extreme_cfgs():
    low = dict.fromkeys(cfg_default(), 0)
    low.update(dm_thr_half=-32, dm_thr_quarter=-32)
    high = {
        "t_nn": 7, "t_nb": 7, "t_bn": 7, "t_bb": 7, "c_n0": 7, "c_n1": 7, "c_b0": 7, "c_b1": 7,
        "c_init": 7, "ind_thr": 15, "dm_thr_half": 31, "dm_thr_quarter": 31, "ext_shift": 3, "ext_default": 7,
    }
    # t_nn + t_bb > t_nb + t_bn, so hi_f and hi_b both come from the max
    transient = dict(cfg_default(), t_nn=7, t_nb=0, t_bn=0, t_bb=7, c_n1=7, c_b0=7, c_b1=0, c_n0=0)
    return [cfg_default(), low, high, transient]


def nominal_samples(code):
    return [LEVELS[GRAY_INDEX[(code[2 * j], code[2 * j + 1])]] for j in range(64)]


def random_payload(rng):
    return [rng.getrandbits(1) for _ in range(PAYLOAD_BITS)]


def random_tree(maps, rng):
    if len(maps) == 1:
        return maps[0]
    split = rng.randint(1, len(maps) - 1)
    return compose(random_tree(maps[:split], rng), random_tree(maps[split:], rng))


class EncoderTest(unittest.TestCase):

    def test_data_positions(self):
        self.assertEqual(len(DATA_POSITIONS), 120)
        self.assertEqual(DATA_POSITIONS[:5], (3, 5, 6, 7, 9))
        self.assertEqual(DATA_POSITIONS[-1], 127)

    def test_single_payload_bit(self):
        payload = [0] * PAYLOAD_BITS
        payload[0] = 1
        code = encode(payload)
        self.assertEqual([i for i in range(BITS) if code[i]], [0, 1, 2, 3])

    def test_zero_syndrome(self):
        rng = random.Random(11)
        for _ in range(200):
            payload = random_payload(rng)
            code = encode(payload)
            self.assertEqual(syndrome(code), (0, 0))
            self.assertEqual(payload_bits_of(code), payload)


class DecodeTest(unittest.TestCase):

    def test_noiseless(self):
        rng = random.Random(12)
        for cfg in extreme_cfgs():
            for _ in range(10):
                payload = random_payload(rng)
                samples = nominal_samples(encode(payload))
                flags = [rng.getrandbits(1) for _ in range(64)]
                decoded, stats, _ = decode_codeword(samples, flags, cfg, 24)
                self.assertEqual(decoded, bits_to_int(payload))
                self.assertEqual(stats, 0)

    def test_single_bit_error(self):
        rng = random.Random(13)
        payload = random_payload(rng)
        code = encode(payload)
        for position in range(BITS):
            received = list(code)
            received[position] ^= 1
            samples = nominal_samples(received)
            decoded, stats, passes = decode_codeword(samples, [0] * 64, cfg_default(), 24)
            self.assertEqual(decoded, bits_to_int(payload))
            self.assertEqual(passes[0]["corrected"], 1)
            self.assertEqual(passes[0]["decision"], code)
            self.assertEqual(stats >> 3, 0)

    def test_best_tie_takes_lowest_pattern(self):
        # Bits 1, 3, 5 and 7 have reliability 0 and the word is a codeword.
        samples = [32] * 4 + [48] * 60
        result = decode_pass(samples, [0] * 64, [0] * BITS, 1, cfg_default(), 24)
        self.assertEqual(result["lrp"], [1, 3, 5, 7, 9])
        self.assertEqual(result["metrics"][0], 0)
        self.assertEqual(result["metrics"][16], 0)
        self.assertEqual(result["best"], 0)

        # Bits 9 and 13 in error make pattern 0 invalid, and patterns 1 and 2 both cost 0.
        samples[4] = 16
        samples[6] = 16
        result = decode_pass(samples, [0] * 64, [0] * BITS, 1, cfg_default(), 24)
        self.assertEqual(result["lrp"], [1, 3, 5, 7, 8])
        self.assertEqual((result["syndrome"], result["parity"]), (4, 0))
        self.assertEqual(result["metrics"][:3], [INVALID_METRIC, 0, 0])
        self.assertEqual(result["best"], 1)
        self.assertEqual(result["flip_sets"][1], {1, 5})
        self.assertEqual(result["corrected"], 2)

    def test_demapper_floor_shift(self):
        samples = [48] * 64
        samples[0] = 1
        samples[1] = -1
        samples[2] = -63
        result = decode_pass(samples, [0] * 64, [0] * BITS, 1, cfg_default(), 24)
        self.assertEqual(result["shifts"][:3], [2, 2, 2])
        self.assertEqual(result["llr"][0:6], [-1, -8, 0, -8, 15, 7])

    def test_lrp_ties(self):
        samples = [48] * 64
        for j in (30, 20, 10):
            samples[j] = 0
        result = decode_pass(samples, [0] * 64, [0] * BITS, 1, cfg_default(), 24)
        self.assertEqual(result["lrp"], [20, 40, 60, 1, 3])
        rng = random.Random(14)
        for _ in range(50):
            samples = [rng.choice((-17, -16, -15, 15, 16, 17, 47, 48, 49)) for _ in range(64)]
            result = decode_pass(samples, [0] * 64, [0] * BITS, 1, cfg_default(), 24)
            rel = result["rel"]
            lrp = result["lrp"]
            self.assertEqual(len(set(lrp)), 5)
            threshold = rel[lrp[-1]]
            for rank in range(4):
                self.assertLessEqual((rel[lrp[rank]], lrp[rank]), (rel[lrp[rank + 1]], lrp[rank + 1]))
            for i in range(BITS):
                if i not in lrp:
                    self.assertTrue(rel[i] > threshold or (rel[i] == threshold and i > lrp[-1]))

    def test_pattern_order(self):
        first = [0, 1, 2, 4, 8, 16, 3, 5, 6, 9, 10, 12, 17, 18, 20, 24]
        expected = {
            8: [0, 1, 2, 4, 8, 16, 3, 5],
            24: first + [7, 11, 13, 14, 19, 21, 22, 25],
            28: first + [7, 11, 13, 14, 19, 21, 22, 25, 26, 28, 15, 23],
        }
        order = pattern_order()
        self.assertEqual(sorted(order), list(range(32)))
        samples = nominal_samples(encode([0] * PAYLOAD_BITS))
        for count, masks in expected.items():
            self.assertEqual(order[:count], masks)
            result = decode_pass(samples, [0] * 64, [0] * BITS, 1, cfg_default(), count)
            self.assertEqual(result["masks"], masks)

    def test_candidates_and_extrinsics(self):
        rng = random.Random(15)
        for trial in range(60):
            cfg = random_cfg(rng) if trial % 2 else cfg_default()
            samples = [rng.randint(-64, 63) for _ in range(64)]
            flags = [rng.getrandbits(1) for _ in range(64)]
            apriori = [rng.randint(-8, 7) for _ in range(BITS)]
            count = rng.choice((8, 24, 28))
            result = decode_pass(samples, flags, apriori, rng.randint(1, 3), cfg, count)
            hard = result["hard"]
            rel = result["rel"]
            candidates = []
            for t, metric in enumerate(result["metrics"]):
                if metric == INVALID_METRIC:
                    continue
                word = [hard[i] ^ (1 if i in result["flip_sets"][t] else 0) for i in range(BITS)]
                self.assertEqual(syndrome(word), (0, 0))
                self.assertEqual(metric, sum(rel[i] for i in range(BITS) if word[i] != hard[i]))
                candidates.append((metric, word))
            best_metric = min(metric for metric, _ in candidates)
            self.assertEqual(result["metrics"][result["best"]], best_metric)
            decision = result["decision"]
            for i in range(BITS):
                rivals = [metric for metric, word in candidates if word[i] != decision[i]]
                if rivals:
                    magnitude = min(7, (min(rivals) - best_metric) >> cfg["ext_shift"])
                else:
                    magnitude = cfg["ext_default"]
                self.assertEqual(result["ext"][i], -magnitude if decision[i] else magnitude)

    def test_parity_fail(self):
        code = encode([1] * PAYLOAD_BITS)
        received = list(code)
        received[6] ^= 1
        received[77] ^= 1
        samples = nominal_samples(received)
        result = decode_pass(samples, [0] * 64, [0] * BITS, 1, cfg_default(), 24)
        self.assertEqual(result["parity"], 0)
        self.assertNotEqual(result["syndrome"], 0)
        self.assertEqual(result["stats"] >> 3, 1)
        received[9] ^= 1
        samples = nominal_samples(received)
        result = decode_pass(samples, [0] * 64, [0] * BITS, 1, cfg_default(), 24)
        self.assertEqual(result["stats"] >> 3, 0)
        clean = decode_pass(nominal_samples(code), [0] * 64, [0] * BITS, 1, cfg_default(), 24)
        self.assertEqual(clean["stats"], 0)

    def test_two_patterns_always_valid(self):
        rng = random.Random(16)
        for _ in range(100):
            samples = [rng.randint(-64, 63) for _ in range(64)]
            result = decode_pass(samples, [0] * 64, [0] * BITS, 1, cfg_default(), 2)
            self.assertNotEqual(result["metrics"][result["best"]], INVALID_METRIC)


class RecursionTest(unittest.TestCase):

    def test_composition_of_clamp_maps(self):
        rng = random.Random(17)
        for _ in range(2000):
            first = (rng.randint(-30, 30), rng.randint(-20, 20), rng.randint(-20, 20))
            second = (rng.randint(-30, 30), rng.randint(-20, 20), rng.randint(-20, 20))
            combined = compose(first, second)
            for x in range(-60, 61, 3):
                self.assertEqual(apply_map(combined, x), apply_map(second, apply_map(first, x)))

    def test_prefix_matches_serial(self):
        rng = random.Random(18)
        cfgs = extreme_cfgs() + [random_cfg(rng) for _ in range(40)]
        for cfg in cfgs:
            e = [rng.getrandbits(1) for _ in range(64)]
            if rng.random() < 0.3:
                e = [rng.getrandbits(1)] * 64
            d = forward(e, cfg)
            g = backward(e, cfg)
            self.assertTrue(all(-14 <= v <= 14 for v in d))
            self.assertTrue(all(-7 <= v <= 7 for v in g))

            maps = forward_maps(e, cfg)
            for j in range(64):
                self.assertEqual(apply_map(random_tree(maps[:j + 1], rng), cfg["c_init"]), d[j])

            maps = backward_maps(e, cfg)
            for length in range(1, 64):
                self.assertEqual(apply_map(random_tree(maps[:length], rng), 0), g[63 - length])

    def test_max_log_when_persistent(self):
        rng = random.Random(19)
        checked = 0
        while checked < 30:
            cfg = random_cfg(rng)
            if cfg["t_nn"] + cfg["t_bb"] > cfg["t_nb"] + cfg["t_bn"]:
                continue
            checked += 1
            e = [rng.getrandbits(1) for _ in range(64)]
            emit = ((cfg["c_n0"], cfg["c_b0"]), (cfg["c_n1"], cfg["c_b1"]))
            normal, burst = 0, cfg["c_init"]
            forward_costs = []
            for j in range(64):
                normal, burst = (
                    min(normal + cfg["t_nn"], burst + cfg["t_bn"]) + emit[e[j]][0],
                    min(normal + cfg["t_nb"], burst + cfg["t_bb"]) + emit[e[j]][1],
                )
                forward_costs.append(burst - normal)
            self.assertEqual(forward(e, cfg), forward_costs)
            normal, burst = 0, 0
            backward_costs = [0] * 64
            for j in range(62, -1, -1):
                cost_n = normal + emit[e[j + 1]][0]
                cost_b = burst + emit[e[j + 1]][1]
                normal, burst = (
                    min(cost_n + cfg["t_nn"], cost_b + cfg["t_nb"]),
                    min(cost_n + cfg["t_bn"], cost_b + cfg["t_bb"]),
                )
                backward_costs[j] = burst - normal
            self.assertEqual(backward(e, cfg), backward_costs)


class PackingTest(unittest.TestCase):

    def test_cfg(self):
        self.assertEqual(cfg_pack(cfg_default()), 0x159110A8074E)
        self.assertEqual(registers_from_cfg(cfg_default()), (0x00051350, 0x00000240, 0x003A0004, 0x00000061))
        self.assertEqual(cfg_from_registers(0x00051350, 0x00000240, 0x003A0004, 0x00000061), cfg_default())
        rng = random.Random(20)
        for _ in range(200):
            cfg = random_cfg(rng)
            self.assertEqual(cfg_unpack(cfg_pack(cfg)), cfg)
            self.assertEqual(cfg_from_registers(*registers_from_cfg(cfg)), cfg)
        cfg = dict(cfg_default(), t_nn=7, ext_default=0, dm_thr_half=-1)
        self.assertEqual(cfg_pack(cfg) >> 45, 7)
        self.assertEqual(cfg_pack(cfg) & 7, 0)
        self.assertEqual((cfg_pack(cfg) >> 11) & 0x3F, 0x3F)
        with self.assertRaises(ValueError):
            cfg_pack(dict(cfg_default(), ind_thr=16))

    def test_words(self):
        samples = [0] * 64
        flags = [0] * 64
        samples[0] = 5
        samples[3] = -1
        flags[3] = 1
        samples[63] = -64
        word = pack_channel(samples, flags)
        self.assertEqual(word & 0xFF, 0x05)
        self.assertEqual((word >> 24) & 0xFF, 0xFF)
        self.assertEqual(word >> 504, 0x40)
        ext = [0] * BITS
        ext[1] = -8
        ext[127] = 7
        self.assertEqual(pack_ext(ext), (0x8 << 4) | (0x7 << 508))
        llr = [0] * BITS
        llr[2] = -31
        self.assertEqual(pack_llr(llr), 0x21 << 12)

        rng = random.Random(21)
        for _ in range(50):
            samples = [rng.randint(-64, 63) for _ in range(96)]
            flags = [rng.getrandbits(1) for _ in range(96)]
            self.assertEqual(unpack_beat(pack_beat(samples, flags)), (samples, flags))
            self.assertEqual(unpack_channel(pack_channel(samples[:64], flags[:64])), (samples[:64], flags[:64]))
            ext = [rng.randint(-8, 7) for _ in range(BITS)]
            self.assertEqual(unpack_ext(pack_ext(ext)), ext)
            llr = [rng.randint(-31, 31) for _ in range(BITS)]
            self.assertEqual(unpack_llr(pack_llr(llr)), llr)
            self.assertLess(pack_llr(llr), 1 << 768)


class StreamTest(unittest.TestCase):

    def test_gearbox(self):
        flags = [0] * 96
        first = pack_beat([i - 64 for i in range(96)], flags)
        second = pack_beat([i - 32 for i in range(96)], flags)
        words = frame([first, second])
        self.assertEqual(len(words), 3)
        expected = (
            [i - 64 for i in range(64)],
            [i - 64 for i in range(64, 96)] + [i - 32 for i in range(32)],
            [i - 32 for i in range(32, 96)],
        )
        for word, samples in zip(words, expected):
            self.assertEqual(unpack_channel(word)[0], samples)
        self.assertEqual(beats_from_words(words), [first, second])
        self.assertEqual(frame([first, second, first]), words + [words[0]])

    def test_pairs(self):
        payloads = [(1 << 119) | 1, 2, 3]
        pairs = pay_pairs(payloads)
        self.assertEqual(len(pairs), 1)
        self.assertEqual(pairs[0] & ((1 << 120) - 1), payloads[0])
        self.assertEqual(pairs[0] >> 120, 2)
        self.assertEqual(pay_pairs(payloads[:2]), pairs)


if __name__ == "__main__":
    unittest.main()
