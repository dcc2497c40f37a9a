import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rop_ref as ref


def exact_div255(x):
    return int(Fraction(x, 255) + Fraction(1, 2))


def div255_mismatches(divide):
    return [x for x in range(2 * 255 * 255 + 1) if divide(x) != exact_div255(x)]


def pix(r, g, b, a):
    return ref.pixel_from([r, g, b, a])


def random_tile(rng):
    return [[rng.getrandbits(32) for _ in range(8)] for _ in range(8)]


def plane_tile(base, dx, dy):
    return [[ref.pixel_from([(base[c] + x * dx[c] + y * dy[c]) & 0xFF for c in range(4)])
             for x in range(8)] for y in range(8)]


def delta_tile(rng, base, widths):
    tile = []
    for y in range(8):
        row = []
        for x in range(8):
            chans = []
            for c, w in enumerate(widths):
                if w == 0:
                    d = 0
                else:
                    d = rng.randint(-(1 << (w - 1)), (1 << (w - 1)) - 1)
                chans.append((base[c] + d) & 0xFF)
            row.append(ref.pixel_from(chans))
        tile.append(row)
    tile[0][0] = ref.pixel_from(base)
    return tile


def force_widths(tile, base, widths):
    # pixel (7,7) takes the most negative delta of each width, so the widths are exact
    chans = []
    for c, w in enumerate(widths):
        d = -(1 << (w - 1)) if w else 0
        chans.append((base[c] + d) & 0xFF)
    tile[7][7] = ref.pixel_from(chans)
    return tile


class Div255Test(unittest.TestCase):

    def test_rounding_is_exact_over_the_full_range(self):
        self.assertEqual(div255_mismatches(ref.div255), [])

    def test_edges(self):
        self.assertEqual(ref.div255(127), 0)
        self.assertEqual(ref.div255(128), 1)
        self.assertEqual(ref.div255(255 * 255), 255)
        self.assertEqual(ref.div255(382), 1)
        self.assertEqual(ref.div255(383), 2)

    def test_truncation_is_caught(self):
        # x // 255 is the usual mistake; the range check must see it
        mismatches = div255_mismatches(lambda x: x // 255)
        self.assertIn(128, mismatches)
        self.assertNotEqual(ref.div255(128), 128 // 255)


class BlendTest(unittest.TestCase):

    def test_reset_state_writes_source(self):
        state = ref.BlendState()
        self.assertEqual(state.write_mask, 0xF)
        self.assertEqual(ref.blend_pixel(state, 0x11223344, 0xAABBCCDD), 0x11223344)

    def test_source_over(self):
        state = ref.BlendState.make(6, 7, ref.OP_ADD, 1, 7, ref.OP_ADD)
        out = ref.blend_pixel(state, pix(255, 0, 0, 128), pix(0, 0, 255, 255))
        self.assertEqual(ref.channels(out), [128, 0, 127, 255])

    def test_half_alpha_rounding(self):
        state = ref.BlendState.make(6, 0, ref.OP_ADD, 6, 0, ref.OP_ADD)
        out = ref.blend_pixel(state, pix(1, 3, 255, 127), 0)
        # 1*127/255 = 0.498, 3*127/255 = 1.494, 255*127/255 = 127
        self.assertEqual(ref.channels(out), [0, 1, 127, 63])

    def test_add_saturates(self):
        state = ref.BlendState.make(1, 1, ref.OP_ADD, 1, 1, ref.OP_ADD)
        out = ref.blend_pixel(state, pix(200, 10, 255, 128), pix(100, 20, 1, 128))
        self.assertEqual(ref.channels(out), [255, 30, 255, 255])

    def test_subtract_clamps(self):
        state = ref.BlendState.make(1, 1, ref.OP_SUBTRACT, 1, 1, ref.OP_REVERSE_SUBTRACT)
        out = ref.blend_pixel(state, pix(10, 200, 0, 10), pix(20, 100, 0, 30))
        self.assertEqual(ref.channels(out), [0, 100, 0, 20])

    def test_min_max_ignore_factors(self):
        state = ref.BlendState.make(0, 0, ref.OP_MIN, 0, 0, ref.OP_MAX)
        out = ref.blend_pixel(state, pix(10, 200, 7, 10), pix(20, 100, 7, 30))
        self.assertEqual(ref.channels(out), [10, 100, 7, 30])

    def test_alpha_saturate(self):
        state = ref.BlendState.make(14, 0, ref.OP_ADD, 14, 0, ref.OP_ADD)
        out = ref.blend_pixel(state, pix(255, 255, 255, 200), pix(0, 0, 0, 100))
        # f = min(200, 155) = 155 for color, 255 for alpha
        self.assertEqual(ref.channels(out), [155, 155, 155, 200])

    def test_constant_factors(self):
        state = ref.BlendState.make(10, 13, ref.OP_ADD, 12, 11, ref.OP_ADD,
                                    const=pix(255, 0, 128, 64))
        out = ref.blend_pixel(state, pix(100, 100, 100, 100), pix(50, 50, 50, 50))
        # color: 100*C[c] + 50*191; alpha: 100*64 + 50*191
        self.assertEqual(ref.channels(out), [137, 37, 88, 63])

    def test_reserved_codes(self):
        state = ref.BlendState.make(15, 1, 7, 15, 1, 5)
        out = ref.blend_pixel(state, pix(9, 9, 9, 9), pix(1, 2, 3, 4))
        self.assertEqual(ref.channels(out), [1, 2, 3, 4])

    def test_write_mask_and_coverage(self):
        state = ref.BlendState.make(1, 0, ref.OP_ADD, 1, 0, ref.OP_ADD, write_mask=0b0101)
        src, dst = pix(1, 2, 3, 4), pix(5, 6, 7, 8)
        self.assertEqual(ref.channels(ref.blend_pixel(state, src, dst)), [1, 6, 3, 8])
        self.assertEqual(ref.blend_pixel(state, src, dst, covered=False), dst)

    def test_quad_positions(self):
        tile = ref.zero_tile()
        color = 0x44444444_33333333_22222222_11111111
        ref.blend_quad(ref.BlendState(), tile, 0b0111, color, 0b1011)
        self.assertEqual(tile[2][6], 0x11111111)
        self.assertEqual(tile[2][7], 0x22222222)
        self.assertEqual(tile[3][6], 0)
        self.assertEqual(tile[3][7], 0x44444444)

    def test_random_against_formula(self):
        rng = random.Random(7)
        for _ in range(2000):
            state = ref.BlendState(rng.getrandbits(32), rng.getrandbits(32))
            src, dst = rng.getrandbits(32), rng.getrandbits(32)
            out = ref.channels(ref.blend_pixel(state, src, dst))
            for c in range(4):
                self.assertTrue(0 <= out[c] <= 255)
                if not (state.write_mask >> c) & 1:
                    self.assertEqual(out[c], ref.channels(dst)[c])


class CodecTest(unittest.TestCase):

    def round_trip(self, tile):
        mode, sectors, byte = ref.encode(tile)
        self.assertEqual(ref.meta_fields(byte), (mode, len(sectors)))
        for sector in sectors:
            self.assertTrue(0 <= sector < 1 << 256)
        self.assertEqual(ref.decode(byte, sectors), tile)
        return mode, sectors, byte

    def test_random_tiles_are_raw(self):
        rng = random.Random(1)
        for _ in range(50):
            mode, sectors, byte = self.round_trip(random_tile(rng))
            self.assertEqual((mode, len(sectors), byte), (ref.MODE_RAW, 8, 0x1C))

    def test_plane_tiles(self):
        rng = random.Random(2)
        for _ in range(50):
            base = [rng.getrandbits(8) for _ in range(4)]
            dx = [rng.getrandbits(8) for _ in range(4)]
            dy = [rng.getrandbits(8) for _ in range(4)]
            mode, sectors, byte = self.round_trip(plane_tile(base, dx, dy))
            self.assertEqual((mode, len(sectors), byte), (ref.MODE_PLANE, 1, 0x01))
            self.assertEqual(sectors[0] >> 96, 0)

    def test_constant_tile_is_plane(self):
        tile = [[0x80402010] * 8 for _ in range(8)]
        mode, sectors, _ = self.round_trip(tile)
        self.assertEqual(mode, ref.MODE_PLANE)
        self.assertEqual(sectors, [0x80402010])

    def test_delta_widths_and_sector_counts(self):
        rng = random.Random(3)
        cases = [[1, 0, 0, 0], [2, 3, 0, 1], [4, 4, 4, 4], [8, 8, 8, 3], [7, 7, 7, 6]]
        for widths in cases:
            base = [rng.getrandbits(8) for _ in range(4)]
            tile = force_widths(delta_tile(rng, base, widths), base, widths)
            self.assertEqual(ref.delta_widths(tile), widths)
            total = sum(widths)
            mode, sectors, byte = self.round_trip(tile)
            if total <= 27:
                self.assertEqual(mode, ref.MODE_DELTA)
                self.assertEqual(len(sectors), -(-(48 + 64 * total) // 256))
                self.assertEqual(byte, 2 | (len(sectors) - 1) << 2)
            else:
                self.assertEqual(mode, ref.MODE_RAW)

    def test_width_27_is_delta_and_28_is_raw(self):
        rng = random.Random(4)
        for widths, mode, count in (([7, 7, 7, 6], ref.MODE_DELTA, 7), ([7, 7, 7, 7], ref.MODE_RAW, 8)):
            base = [rng.getrandbits(8) for _ in range(4)]
            tile = force_widths(delta_tile(rng, base, widths), base, widths)
            got_mode, sectors, _ = self.round_trip(tile)
            self.assertEqual((got_mode, len(sectors)), (mode, count))

    def test_delta_width_edges(self):
        base = [100, 0, 255, 128]
        tile = [[ref.pixel_from(base)] * 8 for _ in range(8)]
        tile[0][1] = ref.pixel_from([101, 0, 255, 128])   # +1 needs two bits
        tile[0][2] = ref.pixel_from([100, 255, 255, 128]) # -1 needs one bit
        tile[0][3] = ref.pixel_from([100, 0, 127, 128])   # -128 needs eight bits
        self.assertEqual(ref.delta_widths(tile), [2, 1, 8, 0])
        self.round_trip(tile)

    def test_delta_stream_layout(self):
        base = [1, 2, 3, 4]
        tile = [[ref.pixel_from(base)] * 8 for _ in range(8)]
        tile[0][1] = ref.pixel_from([0, 2, 3, 4])
        mode, sectors, byte = self.round_trip(tile)
        self.assertEqual((mode, len(sectors), byte), (ref.MODE_DELTA, 1, 0x02))
        # P(0,0), then w = 1,0,0,0, then one bit a pixel: only pixel (1,0) is -1
        self.assertEqual(sectors[0], 0x04030201 | 1 << 32 | 1 << (48 + 1))

    def test_structured_tiles(self):
        rng = random.Random(5)
        for _ in range(40):
            tile = [[0] * 8 for _ in range(8)]
            for y in range(8):
                for x in range(8):
                    tile[y][x] = ref.pixel_from([(x * 17) & 0xFF, (y * 3) & 0xFF, rng.getrandbits(2), 255])
            self.round_trip(tile)

    def test_reserved_and_zero_bytes(self):
        self.assertEqual(ref.decode(0x03, [(1 << 256) - 1]), ref.zero_tile())
        rows = [ref.row_to_bits([y * 8 + x for x in range(8)]) for y in range(8)]
        self.assertEqual(ref.meta_fields(0x00), (ref.MODE_RAW, 8))
        self.assertEqual(ref.decode(0x00, rows), ref.decode(0x1C, rows))
        self.assertEqual(ref.meta_fields(0x1F), (ref.MODE_RESERVED, 1))
        self.assertEqual(ref.meta_fields(0x0A), (ref.MODE_DELTA, 3))

    def test_unsigned_widths_are_caught(self):
        # widths taken from unsigned deltas give +1 one bit, which decodes as -1
        base = [10, 10, 10, 10]
        tile = [[ref.pixel_from(base)] * 8 for _ in range(8)]
        tile[3][3] = ref.pixel_from([11, 10, 10, 10])
        wrong = [max((((ref.channels(p)[c] - base[c]) & 0xFF).bit_length() for row in tile for p in row))
                 for c in range(4)]
        sectors = ref.encode_delta(tile, wrong)
        byte = ref.meta_byte(ref.MODE_DELTA, len(sectors))
        self.assertNotEqual(ref.decode(byte, sectors), tile)
        self.round_trip(tile)


class MemoryImageTest(unittest.TestCase):

    def test_tile_address(self):
        self.assertEqual(ref.tile_address(0x10000, 5), 0x10500)
        self.assertEqual(ref.tile_address(0x100FF, 1), 0x10100)
        self.assertEqual(ref.sector_address(0x10000, 5, 7), 0x105E0)

    def test_meta_address(self):
        self.assertEqual(ref.meta_address(0x2000, 37), 0x2025)
        self.assertEqual(ref.meta_address(0x201F, 37), 0x2025)
        self.assertEqual(ref.meta_sector_address(0x2000, 37), 0x2020)
        self.assertEqual(ref.meta_byte_position(0x2000, 37), 5)
        self.assertEqual(ref.meta_word_mask(0x2000, 37), 0xF0)

    def test_slice(self):
        self.assertEqual([ref.slice_of(t) for t in (0, 1, 6, 0xFFFFFF)], [0, 1, 2, 3])


class StateHistoryTest(unittest.TestCase):

    def setUp(self):
        self.old = ref.BlendState.make(1, 0, ref.OP_ADD, 1, 0, ref.OP_ADD, surface=1)
        self.new = ref.BlendState.make(1, 1, ref.OP_ADD, 1, 1, ref.OP_ADD, surface=2)
        self.history = ref.StateHistory()
        self.history.write(10, 12, 3, self.old)
        self.history.write(200, 206, 3, self.new)

    def surfaces(self, taken):
        return [state.surface for state in self.history.states_for(taken, 3)]

    def test_quads_before_the_write_use_the_old_state(self):
        # a quad taken at 50 that waits for its fill until after 206 still uses the old state
        self.assertEqual(self.surfaces(50), [1])
        self.assertEqual(self.surfaces(200), [1])

    def test_quads_after_the_response_use_the_new_state(self):
        self.assertEqual(self.surfaces(207), [2])

    def test_quads_in_between_use_either_whole(self):
        self.assertEqual(self.surfaces(203), [1, 2])

    def test_other_states_and_reset_values(self):
        self.assertEqual(self.history.states_for(50, 2)[0].ctrl, ref.BLEND_CTRL_RESET)
        self.assertEqual(self.surfaces(5), [0])

    def test_old_surface_with_new_factors_is_no_outcome(self):
        rng = random.Random(5)
        tiles = {1: random_tile(rng), 2: random_tile(rng)}
        color = rng.getrandbits(128) & int("3F" * 16, 16)
        outcomes = ref.quad_outcomes(self.history.states_for(203, 3), tiles, 6, color, 0xF)
        mixed = ref.blend_quad(self.new, ref.copy_tile(tiles[1]), 6, color, 0xF)
        self.assertEqual([surface for surface, _ in outcomes], [1, 2])
        self.assertNotIn((1, mixed), outcomes)
        self.assertEqual(tiles[1], ref.copy_tile(tiles[1]))

    def test_control_reset(self):
        self.history.control_reset(300, 330)
        self.assertEqual(self.surfaces(299), [2])
        self.assertEqual(self.surfaces(320), [2, 0])
        self.assertEqual(self.history.states_for(331, 3)[0].ctrl, ref.BLEND_CTRL_RESET)


class VectorTest(unittest.TestCase):

    def test_vectors_match_the_model(self):
        here = os.path.dirname(os.path.abspath(__file__))
        cases = os.path.join(os.path.dirname(here), "tests", "cases")
        names = ["blend_ref.hex", "codec_ref.hex", "codec_decode_ref.hex"]
        with tempfile.TemporaryDirectory() as out:
            subprocess.run([sys.executable, os.path.join(here, "gen_vectors.py"), "--out", out], check=True)
            for name in names:
                self.assertTrue(filecmp.cmp(os.path.join(out, name), os.path.join(cases, name), shallow=False),
                                f"{name} is stale: run model/gen_vectors.py")


if __name__ == "__main__":
    unittest.main()
