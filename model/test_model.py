#!/usr/bin/env python3
# ==================================================================
# test_model.py    Hand-computed checks of the reference model
# ==================================================================

import random
import struct
import unittest

import kvp_model as model


def padded_block(values):
    return list(values) + [0] * (model.BLOCK_COLUMNS - len(values))


def constant_latent(element, scale):
    return [element] * model.LATENT, [scale] * model.BLOCKS


def constant_weights(weight):
    return [[weight] * model.HEAD_WIDTH for _ in range(model.LATENT)]


class Quantization(unittest.TestCase):

    def check(self, values, scale, away, even):
        block = padded_block(values)
        self.assertEqual(model.block_scale(block), scale)
        elements, scales = model.quantize(block, model.HALF_AWAY)
        self.assertEqual(scales, [scale])
        self.assertEqual(elements[:len(away)], away)
        elements, scales = model.quantize(block, model.HALF_EVEN)
        self.assertEqual(elements[:len(even)], even)

    def test_ties_at_scale_1(self):
        values = [255, 3, 5, -3, -5, 1, -1, 254, 128, -255]
        away   = [127, 2, 3, -2, -3, 1, -1, 127,  64, -127]
        even   = [127, 2, 2, -2, -2, 0,  0, 127,  64, -127]
        self.check(values, 1, away, even)

    def test_ties_at_scale_3(self):
        values = [1023, 12, 20, -4, -28, 1020, 1019, -1020]
        away   = [ 127,  2,  3, -1,  -4,  127,  127,  -127]
        even   = [ 127,  2,  2,  0,  -4,  127,  127,  -127]
        self.check(values, 3, away, even)

    def test_exact_at_scale_0(self):
        values = [127, -127, 64, -1, 0]
        self.check(values, 0, values, values)

    def test_minus_128_alone(self):
        self.check([-128], 1, [-64], [-64])

    def test_all_zero_block(self):
        self.check([], 0, [0] * 32, [0] * 32)

    def test_largest_magnitude(self):
        values = [1 << 26, -(1 << 26), 1 << 25, (1 << 20) + (1 << 19), -((1 << 20) + (1 << 19))]
        away   = [64, -64, 32, 2, -2]
        even   = [64, -64, 32, 2, -2]
        self.check(values, 20, away, even)
        self.check([(1 << 26) - 1, 3 << 18, 5 << 18, -(5 << 18)], 19, [127, 2, 3, -3], [127, 2, 2, -2])


class DownProjection(unittest.TestCase):

    def test_largest_sums(self):
        row = [-128, 127] + [0] * (model.LATENT - 2)
        weights = model.pack_down_weights([row] * model.HIDDEN)
        tokens = [[-128] * model.HIDDEN, [127] * model.HIDDEN,
                  [0] * model.HIDDEN, [1, -1] * (model.HIDDEN // 2)]
        sums = model.down_project(tokens, weights)
        self.assertEqual(sums[0][:3], [1 << 26, -66584576, 0])
        self.assertEqual(sums[1][:3], [-66584576, 66064384, 0])
        self.assertEqual(sums[2], [0] * model.LATENT)
        self.assertEqual(sums[3], [0] * model.LATENT)

        elements, scales = model.quantize(sums[0], model.HALF_AWAY)
        self.assertEqual((elements[:2], scales[0]), ([64, -64], 20))
        elements, scales = model.quantize(sums[1], model.HALF_AWAY)
        self.assertEqual((elements[:2], scales[0]), ([-127, 126], 19))
        self.assertEqual(scales[1:], [0] * 15)

    def test_packed_sum_against_direct_sum(self):
        raw = model.down_weight_bytes()
        weights = model.pack_generated_down_weights(raw)
        hidden = model.activations(0)[0]
        sums = model.down_project([hidden], weights)[0]
        for column in (0, 1, 63, 64, 300, 511):
            direct = 0
            for row in range(model.HIDDEN):
                byte = raw[row * model.LATENT + column]
                direct += hidden[row] * (byte - 256 if byte & 0x80 else byte)
            self.assertEqual(sums[column], direct)

    def test_generator_matches_single_values(self):
        raw = model.test_bytes(16 + 5, 300)
        for index in (0, 1, 255, 299):
            self.assertEqual(model.signed_bytes(raw[index:index + 1])[0], model.test_value(21, index))


class UpProjection(unittest.TestCase):

    def test_largest_sums(self):
        weights = constant_weights(-128)
        result = model.up_project(constant_latent(127, 20), weights)
        self.assertEqual(result, [-127 << 36] * model.HEAD_WIDTH)
        self.assertEqual(model.to_binary32(result[0]), 0xD4FE0000)
        result = model.up_project(constant_latent(-127, 20), weights)
        self.assertEqual(model.to_binary32(result[0]), 0x54FE0000)

    def test_block_scaling(self):
        elements = [1] * 32 + [0] * (model.LATENT - 32)
        scales = [3] + [0] * 15
        weights = [[column - 64 for column in range(model.HEAD_WIDTH)] for _ in range(model.LATENT)]
        result = model.up_project((elements, scales), weights)
        self.assertEqual(result[65], 256)
        self.assertEqual(result[64], 0)
        self.assertEqual(result[0], -16384)
        self.assertEqual([model.to_binary32(result[o]) for o in (65, 64, 0)],
                         [0x43800000, 0x00000000, 0xC6800000])

    def test_two_scales_in_one_slice(self):
        elements = [0] * model.LATENT
        elements[64] = 3
        elements[127] = -2
        scales = [0] * 16
        scales[2] = 5
        scales[3] = 1
        weights = constant_weights(1)
        result = model.up_project((elements, scales), weights)
        self.assertEqual(result[0], (3 << 5) - (2 << 1))


class Binary32(unittest.TestCase):

    cases = [
        (0,                              0x00000000),
        (1,                              0x3F800000),
        (-1,                             0xBF800000),
        (3,                              0x40400000),
        ((1 << 24) - 1,                  0x4B7FFFFF),
        ((1 << 24) + 1,                  0x4B800000),
        ((1 << 24) + 3,                  0x4B800002),
        (-((1 << 24) + 1),               0xCB800000),
        ((1 << 25) + 2,                  0x4C000000),
        ((1 << 25) + 5,                  0x4C000001),
        ((1 << 25) + 6,                  0x4C000002),
        ((1 << 44) - 1,                  0x55800000),
        (-(1 << 44),                     0xD5800000),
        (-((1 << 44) - 1),               0xD5800000),
        ((1 << 44) - (1 << 20),          0x557FFFFF),
        ((1 << 44) - (1 << 19),          0x55800000),
        ((1 << 44) - (1 << 19) - 1,      0x557FFFFF),
        ((1 << 44) - 3 * (1 << 19),      0x557FFFFE),
    ]

    def test_hand_cases(self):
        for value, expected in self.cases:
            self.assertEqual(model.to_binary32(value), expected, "value %d" % value)

    def test_against_host_float(self):
        generator = random.Random(1)
        for _ in range(20000):
            width = generator.randint(1, 45)
            value = generator.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
            host = struct.unpack("<I", struct.pack("<f", float(value)))[0]
            self.assertEqual(model.to_binary32(value), host, "value %d" % value)


class BlockBehaviour(unittest.TestCase):

    def setUp(self):
        self.projector = model.Projector()
        self.projector.write_page_map(1, 0x80000002)
        self.projector.banks[33] = constant_latent(1, 0)
        self.weights = constant_weights(1)

    def test_page_lookup(self):
        self.assertEqual(self.projector.physical_token(17), 33)
        self.assertIsNone(self.projector.physical_token(0))
        self.assertEqual(self.projector.read_page_map(1), 0x80000002)
        self.projector.write_page_map(1, 0x7FFFFFFF)
        self.assertEqual(self.projector.read_page_map(1), 0)

    def test_normal_request(self):
        beats = self.projector.up_block(4, [(17, 4)], self.weights)
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[0], (False, 0x44000000 * 0x1_00000001_00000001_00000001))
        self.assertEqual(self.projector.status, 0)

    def test_head_mismatch(self):
        beats = self.projector.up_block(4, [(17, 5)], self.weights)
        nan_beat = model.QUIET_NAN * 0x1_00000001_00000001_00000001
        self.assertEqual(beats, [(False, nan_beat)] * 31 + [(True, nan_beat)])
        self.assertEqual(self.projector.status, 1 << model.STATUS_HEAD_MISMATCH)

    def test_unmapped_request(self):
        beats = self.projector.up_block(4, [(3, 4), (17, 4)], self.weights)
        self.assertEqual(beats[0][1] & 0xFFFFFFFF, model.QUIET_NAN)
        self.assertEqual(beats[1][1] & 0xFFFFFFFF, 0x44000000)
        self.assertEqual(self.projector.status, 1 << model.STATUS_REQ_UNMAPPED)

    def test_unmapped_drain(self):
        tokens = [[0] * model.HIDDEN] * 4
        weights = [0] * model.HIDDEN
        self.projector.down_group(8, tokens, weights)
        self.assertEqual(sorted(self.projector.banks), [33])
        self.assertEqual(self.projector.status, 1 << model.STATUS_DRAIN_UNMAPPED)

    def test_drain_to_mapped_page(self):
        tokens = [[0] * model.HIDDEN] * 4
        weights = [0] * model.HIDDEN
        self.projector.down_group(20, tokens, weights)
        self.assertEqual(sorted(self.projector.banks), [33, 36, 37, 38, 39])
        self.assertEqual(self.projector.banks[36], ([0] * 512, [0] * 16))


class Formats(unittest.TestCase):

    def test_shared_beat_order(self):
        vectors = [[(request << 8) | element for element in range(model.HEAD_WIDTH)]
                   for request in range(4)]
        beats = model.result_beats(vectors)
        self.assertEqual(len(beats), 128)
        self.assertEqual([last for last, _ in beats], [False] * 124 + [True] * 4)
        self.assertEqual(beats[1][1], 0x00000103_00000102_00000101_00000100)
        self.assertEqual(beats[4][1], 0x00000007_00000006_00000005_00000004)
        self.assertEqual(beats[127][1] >> 96, 0x37F)

    def test_beat_hex(self):
        self.assertEqual(model.beat_hex((True, 0x7FC00000)), "1" + "0" * 24 + "7fc00000")
        self.assertEqual(len(model.beat_hex((False, 0))), 33)

    def test_latent_hex(self):
        elements = [0] * model.LATENT
        elements[511] = -1
        elements[0] = 2
        scales = [0] * model.BLOCKS
        scales[15] = 20
        scales[0] = 7
        text = model.latent_hex((elements, scales))
        self.assertEqual(len(text), 1056)
        self.assertEqual(text[:2], "ff")
        self.assertEqual(text[1022:1026], "0214")
        self.assertEqual(text[-2:], "07")


if __name__ == "__main__":
    unittest.main()
