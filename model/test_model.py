import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ledge_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ONE = 1 << 16


def trap(height, y0, left, right, left_step=0, right_step=0):
    return model.trap_record(height, y0, int(left * 256), int(right * 256),
                             int(left_step * ONE), int(right_step * ONE))


def stream(records):
    beats = []
    for position, entry in enumerate(records):
        if isinstance(entry, tuple):
            record, tlast, first_tlast = entry
        else:
            record, tlast, first_tlast = entry, 0, 0
        beats += model.record_beats(record, tlast, first_tlast)
    return beats


def spans_of(tile):
    return sorted(span for placed in tile.traps for span in model.trap_spans(placed))


class RecordFormat(unittest.TestCase):
    def test_trap_fields(self):
        record = model.trap_record(0x123, -2, -256, 0x7FFFFF, -0x800000, 1)
        expected = (1 << 124) | (0x123 << 112) | (0xFFFE << 96) | (0xFFFF00 << 72) | (0x7FFFFF << 48) \
            | (0x800000 << 24) | 1
        self.assertEqual(record, expected)
        beats = model.record_beats(record, 1)
        self.assertEqual(beats, [(0, expected >> 64), (1, expected & ((1 << 64) - 1))])

    def test_ref_and_load_fields(self):
        self.assertEqual(model.ref_record(0x1FF, -1, 3), (2 << 124) | (0x1FF << 112) | (3 << 96) | (0xFFFF << 80))
        self.assertEqual(model.load_record(7, 600), (4 << 124) | (7 << 112) | (600 << 96))


class Geometry(unittest.TestCase):
    def test_spans_by_hand(self):
        placed = model.place_trap(trap(5, 2, 10.75, 20.75, -1.5, 0.5), 0, 0)
        spans = list(model.trap_spans(placed))
        self.assertEqual(spans, [(2, 10, 20), (3, 9, 21), (4, 7, 21), (5, 6, 22), (6, 4, 22)])

    def test_clamp_and_lines(self):
        placed = model.place_trap(trap(70, -3, -0.75, 4095.5, 0, 1), 0, 0)
        spans = list(model.trap_spans(placed))
        self.assertEqual(spans[0], (0, 0, 4096))
        self.assertEqual(len(spans), 64)
        self.assertEqual(spans[-1], (63, 0, 4096))
        self.assertEqual(list(model.trap_spans(model.place_trap(trap(0, 5, 0, 100), 0, 0))), [])
        self.assertEqual(list(model.trap_spans(model.place_trap(trap(9, 3, 50, 50.5), 0, 0))), [])
        self.assertEqual(list(model.trap_spans(model.place_trap(trap(1, 1, -1.25, -0.5), 0, 0))), [])

    def test_offsets_are_exact(self):
        placed = model.place_trap(trap(4095, 0, -20000, -19936, -7.5, -7.5), 50000, -4000)
        self.assertEqual(list(model.trap_spans(placed))[:2], [(0, 0, 64), (1, 0, 56)])

    def test_pieces_match_geometry(self):
        rng = random.Random(7)
        traps = []
        for _ in range(3000):
            height = rng.choice((rng.randint(0, 80), rng.randint(0, 4095)))
            top = rng.randint(-200, 100) if rng.random() < 0.8 else rng.randint(-32768, 32767)
            left = rng.randint(-(1 << 23), (1 << 23) - 1)
            right = rng.randint(-(1 << 23), (1 << 23) - 1)
            if rng.random() < 0.7:
                left = rng.randint(-500 * 256, 4600 * 256)
                right = left + rng.randint(-1000, 2000 * 256)
                right = max(min(right, (1 << 23) - 1), -(1 << 23))
            steps = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(2)]
            if rng.random() < 0.7:
                steps = [rng.randint(-4 * ONE, 4 * ONE) for _ in range(2)]
            record = model.trap_record(height, top, left, right, steps[0], steps[1])
            dx = sum(rng.randint(-32768, 32767) for _ in range(rng.randint(0, 4)))
            dy = sum(rng.randint(-32768, 32767) for _ in range(rng.randint(0, 4)))
            if rng.random() < 0.8:
                dx, dy = rng.randint(-300, 300), rng.randint(-80, 80)
            traps.append(model.place_trap(record, dx, dy))
        pieces_seen = 0
        spans_seen = 0
        for placed in traps:
            tile = model.Tile(0)
            tile.traps = [placed]
            pieces = model.tile_pieces(tile)
            from_pieces = [span for piece in pieces for span in model.piece_spans(piece)]
            self.assertEqual(from_pieces, list(model.trap_spans(placed)), placed)
            self.assertEqual(model.render_pieces(pieces), model.render_traps([placed]))
            pieces_seen += len(pieces)
            spans_seen += len(from_pieces)
        self.assertGreater(pieces_seen, 1000)
        self.assertGreater(spans_seen, 10000)

    def test_band_words(self):
        tile = model.Tile(0)
        tile.traps = [model.place_trap(trap(20, 10, 5.5, 9, 0.25, -0.125), 0, 0)]
        words = model.band_words(tile)
        self.assertEqual([len(band) for band in words], [2, 2, 1, 1])
        self.assertTrue(all(band[-1] == 1 << 133 for band in words))
        first = words[0][0]
        self.assertEqual(first, (10 << 129) | (6 << 124) | ((5 * 256 + 128) << 94) | ((9 << 16) << 48)
                         | ((ONE // 4) << 24) | ((-ONE // 8) & 0xFFFFFF))
        second = model.piece_from_data(1, words[1][0])
        self.assertEqual((second.first_line, second.line_count), (0, 14))
        self.assertEqual(second.left, (5 << 16) + (ONE // 2) + 6 * (ONE // 4))

    def test_extreme_piece_fits(self):
        record = model.trap_record(4095, -32768, -(1 << 23), (1 << 23) - 1, -(1 << 23), (1 << 23) - 1)
        placed = model.place_trap(record, -4 * 32768, 32768 - 4094)
        pieces = model.band_pieces(placed)
        self.assertTrue(pieces)
        for piece in pieces:
            self.assertEqual(model.piece_from_data(piece.band, model.piece_data(piece)), piece)


class Expander(unittest.TestCase):
    def test_walk_rules(self):
        cells = [trap(1, 0, 0, 1), model.ref_record(10, 1, 1), model.nop_record(), (9 << 124) | 5,
                 trap(1, 0, 2, 3), model.end_record()]
        cells += [model.nop_record()] * 4
        cells += [trap(1, 0, 0, 1), model.ref_record(20, 1, 1), model.end_record()]
        cells += [model.nop_record()] * 7
        cells += [trap(1, 0, 0, 1), model.ref_record(30, 1, 1), model.end_record()]
        cells += [model.nop_record()] * 7
        cells += [trap(1, 0, 0, 1), model.ref_record(0, 100, 0), trap(1, 0, 4, 5), model.end_record()]
        records = [model.load_record(0, len(cells))] + cells
        records += [model.end_record(), model.ref_record(0, 10, 0), (model.nop_record(), 1, 0)]
        tiles = model.expand_stream(stream(records))
        self.assertEqual(len(tiles), 1)
        self.assertEqual(tiles[0].dropped_refs, 1)
        self.assertEqual(tiles[0].deepest_level, 4)
        self.assertEqual(spans_of(tiles[0]),
                         [(0, 10, 11), (0, 12, 13), (1, 11, 12), (2, 12, 13), (3, 13, 14), (3, 17, 18)])

    def test_load_order_cap_and_wrap(self):
        first = [trap(1, 0, 5, 6), model.end_record()]
        second = [trap(1, 1, 7, 8), model.end_record()]
        payload = [(model.nop_record(), 1, 1)] * 509 + [trap(1, 2, 9, 10), trap(1, 3, 11, 12), model.end_record()]
        records = [model.load_record(3, 2)] + first + [model.ref_record(3, 0, 0), model.load_record(3, 2)]
        records += second + [model.ref_record(3, 0, 0)]
        records += [model.load_record(510, 1023)] + payload
        records += [model.ref_record(510, 0, 0), (model.end_record(), 1, 0), (trap(1, 9, 0, 1), 1, 0)]
        tiles = model.expand_stream(stream(records))
        self.assertEqual(len(tiles), 2)
        self.assertEqual(tiles[0].load_writes, 2 + 2 + 512)
        self.assertEqual(spans_of(tiles[0]), [(0, 5, 6), (1, 7, 8), (2, 9, 10), (3, 11, 12)])
        self.assertEqual(spans_of(tiles[1]), [(9, 0, 1)])
        self.assertEqual(tiles[1].first_beat, 2 * (len(records) - 1))

    def test_tlast_rules(self):
        records = [(trap(1, 0, 0, 1), 0, 1), (model.load_record(0, 1), 0, 0), (model.end_record(), 1, 0),
                   (trap(1, 1, 0, 1), 1, 0), ((7 << 124), 1, 0), (model.nop_record(), 1, 0)]
        tiles = model.expand_stream(stream(records))
        self.assertEqual([tile.first_beat for tile in tiles], [0, 8, 10])
        self.assertEqual([len(tile.traps) for tile in tiles], [2, 0, 0])


class Printing(unittest.TestCase):
    def test_positions_by_hand(self):
        table = [0] * 512
        table[32 * 3] = (0xABCDE << 12) | 1024
        table[32 * 3 + 1] = 4095
        table[32 * 3 + 2] = 3
        steps = model.sweep_steps(table, 3)
        self.assertEqual(steps[0], 1024)
        self.assertEqual(steps[127], 1024)
        self.assertEqual(steps[128], 2048)
        self.assertEqual(steps[256], 3)
        pixels = model.beam_pixels(-1536 & 0xFFFFFF, steps)
        self.assertEqual(pixels[:4], [-2, -1, 0, 1])
        self.assertEqual(pixels[129], 128)
        wrapped = model.beam_pixels(0x7FFFFF, [1] * 3)
        self.assertEqual(wrapped, [8191, -8192, -8192])

    def test_print_bits(self):
        bitmap = model.empty_bitmap()
        bitmap[0] = 1 << 5
        bitmap[63] = 1 << 4095
        bitmap[17] = 1
        offsets = [0] * 64
        offsets[0] = 3 * 1024 + 512
        offsets[17] = 2048
        table = [1024] * 512
        words = model.print_sweep(bitmap, table, 0, offsets)
        self.assertEqual(words[1], 0)
        self.assertEqual(words[2], 1)
        self.assertEqual(words[4095], 1 << 63)
        self.assertEqual(sum(1 for word in words if word & (1 << 17)), 0)
        offsets[17] = -2048 & 0xFFFFFF
        words = model.print_sweep(bitmap, table, 0, offsets)
        self.assertEqual([k for k, word in enumerate(words) if word & (1 << 17)], [2])


class CaseFiles(unittest.TestCase):
    def case_file(self, case, name):
        path = os.path.join(ROOT, "tests", "cases", case, name)
        if not os.path.exists(path):
            self.fail("missing case file %s" % path)
        return model.read_hex(path)

    def test_workload_checkerboards(self):
        for tile, parity in ((0, 0), (1, 1)):
            words = self.case_file("workload", "tile_%d.hex" % tile)
            self.assertEqual(len(words), 4096)
            for line in range(64):
                pattern = 0x5555555555555555 if (line + parity) % 2 == 0 else 0xAAAAAAAAAAAAAAAA
                self.assertEqual(set(words[64 * line:64 * line + 64]), {pattern}, (tile, line))
        words = self.case_file("workload", "print_0_f0.hex")
        self.assertEqual(len(words), 4096)
        self.assertTrue(all(words[k] ^ words[k - 1] == (1 << 64) - 1 for k in range(1, 4096)))

    def test_case_streams_replay(self):
        for case in ("basic", "clip", "swap"):
            beats = model.read_stream(os.path.join(ROOT, "tests", "cases", case, "stream.hex"))
            meta = self.case_file(case, "meta.hex")
            self.assertEqual(meta[0], len(beats))
            tiles = model.expand_stream(beats)
            self.assertEqual(meta[1], len(tiles))
            ftheta = self.case_file(case, "ftheta.hex")
            offsets = self.case_file(case, "offsets.hex")
            for number, tile in enumerate(tiles):
                pieces = model.tile_pieces(tile)
                bitmap = model.render_pieces(pieces)
                self.assertEqual(model.bitmap_words(bitmap), self.case_file(case, "tile_%d.hex" % number))
                expected = self.case_file(case, "print_%d_f1.hex" % number)
                self.assertEqual(model.print_sweep(bitmap, ftheta, 1, offsets), expected)


def ready(*per_tile):
    return [list(per_tile) for _ in range(4)]


class SweepRules(unittest.TestCase):
    period = 4200

    def starts(self, first, count):
        return [first + self.period * n for n in range(count)]

    def printed(self, result):
        return [(entry["cycle"], entry["tile"]) for entry in result["sweeps"] if entry.get("printing")]

    def test_second_swap_keeps_unprinted_tile(self):
        sos = self.starts(1000, 3)
        result = model.sweep_schedule(sos, [500], ready(600, 10, 10))
        self.assertEqual(result["swaps"], [(600, 0), (sos[0] + model.SWEEP_END, 1), (sos[1] + model.SWEEP_END, 2)])
        self.assertEqual(self.printed(result), [(1000, 0), (5200, 1), (9400, 2)])
        self.assertEqual(result["sweeps"][0]["first_pixel"], 1006)
        self.assertEqual([tile for _, tile in result["swaps"]], [0, 1, 2])
        self.assertFalse(result["flags"]["underrun"])

    def test_nothing_prints_before_index(self):
        sos = self.starts(1000, 6)
        result = model.sweep_schedule(sos, [sos[3] - 100], ready(600))
        self.assertEqual(result["swaps"], [(sos[3] + model.SWEEP_END, 0)])
        self.assertEqual(self.printed(result), [(sos[4], 0)])
        self.assertEqual([entry["facet"] for entry in result["sweeps"]], [None, None, None, 0, 1, 2])
        self.assertTrue(result["flags"]["underrun"])

    def test_start_right_after_idle_swap(self):
        sos = self.starts(1000, 3)
        result = model.sweep_schedule(sos, [100], ready(990))
        self.assertEqual(result["swaps"], [(990, 0)])
        self.assertEqual(self.printed(result), [(sos[1], 0)])
        self.assertTrue(result["sweeps"][0]["underrun"])

    def test_tile_after_negative_decision_waits(self):
        sos = self.starts(1000, 5)
        end_of_first = sos[0] + model.SWEEP_END
        result = model.sweep_schedule(sos, [100], ready(end_of_first + 5))
        self.assertEqual(result["swaps"], [(sos[1] + model.SWEEP_END, 0)])
        self.assertEqual(self.printed(result), [(sos[2], 0)])
        self.assertEqual([entry["underrun"] for entry in result["sweeps"]], [True, True, False, True, True])

    def test_early_start_and_facets(self):
        sos = [1000, 1000 + 4159, 1000 + 4160, 9320, 13480]
        index = [900, 9000, 13000]
        result = model.sweep_schedule(sos, index, ready(10 ** 9), print_enable=0)
        self.assertTrue(result["flags"]["sos_early"])
        self.assertEqual([entry["accepted"] for entry in result["sweeps"]], [True, False, True, True, True])
        self.assertEqual([entry.get("facet") for entry in result["sweeps"]], [0, None, 1, 0, 0])
        self.assertTrue(result["flags"]["index_error"])
        self.assertFalse(result["flags"]["underrun"])


if __name__ == "__main__":
    unittest.main()
