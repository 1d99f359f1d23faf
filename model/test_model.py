#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Self-test of the reference model
# ----------------------------------------------------------------------------
import cmath
import math
import random
import unittest

import bfr_model as model


def float_reconstruct(indices):
    """Same sequence as the model in floating point, exact angles."""
    matrix = [[0j, 0j] for _ in range(8)]
    matrix[0][0] = 1.0
    matrix[1][1] = 1.0

    def givens(i, l, index):
        angle = math.pi * index / 512
        c, s = math.cos(angle), math.sin(angle)
        for k in range(2):
            upper, lower = matrix[i][k], matrix[l][k]
            matrix[i][k] = c * upper - s * lower
            matrix[l][k] = s * upper + c * lower

    def phase(r, index):
        for k in range(2):
            matrix[r][k] *= cmath.exp(1j * math.pi * index / 512)

    for l in range(7, 1, -1):
        givens(1, l, indices[18 + l])
    for r in range(1, 7):
        phase(r, indices[13 + r])
    for l in range(7, 0, -1):
        givens(0, l, indices[6 + l])
    for r in range(0, 7):
        phase(r, indices[r])
    return matrix


def random_codes(generator, codebook):
    return [generator.randrange(1 << width) for width in model.code_widths(codebook)]


def header(ru_start, ru_end, codebook, bandwidth=0, grouping=0, nr_index=7, nc_index=1):
    return ru_start | ru_end << 6 | codebook << 12 | bandwidth << 14 | grouping << 16 | nr_index << 17 | nc_index << 20


class Rounding(unittest.TestCase):
    def test_ties_away_from_zero(self):
        self.assertEqual(model.rnd(512), 1)
        self.assertEqual(model.rnd(-512), -1)
        self.assertEqual(model.rnd(1536), 2)
        self.assertEqual(model.rnd(-1536), -2)
        self.assertEqual(model.rnd(-1535), -1)
        self.assertEqual(model.rnd(511), 0)
        self.assertEqual(model.rnd(-511), 0)

    def test_overflow_asserts(self):
        with self.assertRaises(AssertionError):
            model.rnd(2048 * 1024)

    def test_table_quadrants(self):
        self.assertEqual([model.sin_q(p) for p in (0, 512, 1024, 2048, 3072)], [0, 724, 1024, 0, -1024])
        self.assertEqual([model.cos_q(p) for p in (0, 1024, 2048, 3072)], [1024, 0, -1024, 0])


class Reconstruction(unittest.TestCase):
    def test_unitary_and_close_to_float(self):
        generator = random.Random(7)
        for codebook in range(4):
            for _ in range(100):
                indices = model.angle_indices(codebook, random_codes(generator, codebook))
                matrix = model.reconstruct(indices)
                reference = float_reconstruct(indices)
                for c in range(2):
                    for d in range(2):
                        gram = sum(complex(*matrix[r][c]).conjugate() * complex(*matrix[r][d]) for r in range(8))
                        target = 1024 * 1024 if c == d else 0
                        self.assertLess(abs(gram - target), 0.01 * 1024 * 1024)
                    for r in range(8):
                        error = abs(complex(*matrix[r][c]) - 1024 * reference[r][c])
                        self.assertLess(error, 8.0)

    def test_angle_indices(self):
        codes = [0] * 7 + [3] * 7 + [15] * 6 + [1] * 6
        indices = model.angle_indices(0, codes)
        self.assertEqual(indices[0], 32)
        self.assertEqual(indices[7], 7 * 32)
        self.assertEqual(indices[14], 31 * 32)
        self.assertEqual(indices[20], 3 * 32)

    def test_hand_example(self):
        # psi21 = pi/4 and phi11 = pi/2, every other angle 0
        indices = [0] * 26
        indices[7] = 128
        indices[0] = 256
        matrix = model.reconstruct(indices)
        self.assertEqual(matrix[0], [(0, 724), (0, -724)])
        self.assertEqual(matrix[1], [(724, 0), (724, 0)])
        self.assertTrue(all(matrix[r] == [(0, 0), (0, 0)] for r in range(2, 8)))

        # Quarter-turn rotation of column 0 gives -j
        rotated = model.rotate(matrix, (1024, 0))
        self.assertEqual(rotated[0][0], (724, 0))
        self.assertEqual(rotated[1][0], (0, -724))
        words = model.tone_words(rotated)
        self.assertEqual(words[0] & 0xFFFFFF, 724)
        self.assertEqual((words[0] >> 24) & 0xFFFFFF, 0xD2C000)


class Phase(unittest.TestCase):
    def test_cordic_against_atan2(self):
        generator = random.Random(11)
        for _ in range(20000):
            radius = generator.uniform(2 ** 12, 2 ** 24.9)
            angle = generator.uniform(-math.pi, math.pi)
            x, y = round(radius * math.cos(angle)), round(radius * math.sin(angle))
            expected = math.atan2(y, x) / (2 * math.pi) * 4096
            difference = (model.cordic_phase(x, y) - expected) % 4096
            self.assertLessEqual(min(difference, 4096 - difference), 2.0)

    def test_edge_phase_of_rotated_copy(self):
        generator = random.Random(3)
        matrix = model.reconstruct(model.angle_indices(3, random_codes(generator, 3)))
        turned = model.rotate(matrix, (4096 - 300, 4096 - 1000))
        self.assertLessEqual(abs(model.edge_phase(matrix, turned, 0) - 300), 2)
        self.assertLessEqual(abs(model.edge_phase(matrix, turned, 1) - 1000), 2)


class Headers(unittest.TestCase):
    def setUp(self):
        self.block = model.Block()
        self.block.apb_write(0x100, 0b0111)
        self.block.apb_write(0x110, 0b1101)
        self.block.apb_write(0x018, 0x03)

    def send(self, user, word, beats=None, codebook=3):
        count = model.payload_beats(word & 0x3F, (word >> 6) & 0x3F, codebook) if beats is None else beats
        self.block.beat(user, word, count == 0)
        for index in range(count):
            self.block.beat(user, 0, index == count - 1)
        status, _ = self.block.apb_read(0x008)
        self.block.apb_write(0x008, 0xFF)
        return status

    def test_good(self):
        self.assertEqual(self.send(0, header(0, 3, 3)), 0)
        self.assertEqual(self.send(1, header(5, 5, 2, 2, 1), codebook=2), 0)
        self.assertEqual(self.block.apb_read(0x00C)[0], 0x03)

    def test_bad(self):
        good = header(2, 9, 3)
        bad_words = [
            good | 1 << 23,
            good | 1 << 63,
            header(2, 9, 3, nr_index=6),
            header(2, 9, 3, nc_index=0),
            header(9, 2, 3),
            header(2, 9, 3, 1, 0),
            header(2, 9, 3, 2, 1),
            header(2, 9, 2),
        ]
        for word in bad_words:
            self.assertEqual(self.send(0, word, beats=model.payload_beats(2, 9, 3)), 1, hex(word))
        self.assertEqual(self.send(2, good), 1 << 2)
        self.assertEqual(self.send(1, header(0, 0, 2), codebook=2), 1 << 1)
        self.assertEqual(self.send(0, good, beats=0), 1)
        self.assertEqual(self.send(0, good, beats=model.payload_beats(2, 9, 3) - 1), 1)
        self.assertEqual(self.send(0, good, beats=model.payload_beats(2, 9, 3) + 1), 1)
        self.assertEqual(self.block.apb_read(0x014)[0], 0)
        self.assertEqual(self.block.map_word(0, 6), (0, 1, 0))

    def test_registers(self):
        self.assertEqual(self.block.apb_read(0x004), (0, 1))
        self.assertEqual(self.block.apb_read(0x101), (0, 1))
        self.assertEqual(self.block.apb_write(0x101, 0xF), 1)
        self.assertEqual(self.block.apb_write(0x014, 0xFF), 0)
        self.assertEqual(self.block.apb_read(0x200), (0b0111, 0))
        self.block.apb_write(0x104, 0xFFFF)
        self.assertEqual(self.block.apb_read(0x204), (0, 0))
        self.assertEqual(self.block.apb_read(0x018), (0, 0))


if __name__ == "__main__":
    unittest.main()
