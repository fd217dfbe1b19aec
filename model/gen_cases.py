#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ledge_model import (  # noqa: E402
    BANDS, BAND_LINES, FACETS, LINES, PIXELS, SEGMENTS,
    band_imbalance, band_statistics, bitmap_words, end_record,
    expand_stream, hex_lines, load_record, nop_record, print_sweep, record_beats,
    ref_record, render_pieces, render_traps, span_mask, stream_lines, tile_pieces,
    trap_record, trap_spans)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

ONE = 1 << 16
SPAN_WIDTH = 128
RATED_SPANS = 750


def px8(value):
    scaled = value * 256
    assert scaled == int(scaled), value
    return int(scaled)


def px16(value):
    scaled = value * 65536
    assert scaled == int(scaled), value
    return int(scaled)


def offset_word(pixels):
    scaled = pixels * 1024
    assert scaled == int(scaled), pixels
    return int(scaled) & 0xFFFFFF


# stream assembly

class Item:
    def __init__(self, record, tlast=0, first_tlast=0):
        self.record = record
        self.tlast = tlast
        self.first_tlast = first_tlast


def tile_beats(items):
    """Beats of one tile; the last item carries tlast."""
    beats = []
    for position, item in enumerate(items):
        if not isinstance(item, Item):
            item = Item(item)
        tlast = 1 if position == len(items) - 1 else item.tlast
        beats += record_beats(item.record, tlast, item.first_tlast)
    return beats


def load_items(address, records, count=None):
    return [load_record(address, len(records) if count is None else count)] + list(records)


# artwork helpers

def split_heights(rng, total, count):
    heights = [total // count] * count
    for position in range(total - sum(heights)):
        heights[position] += 1
    for _ in range(count * 6):
        first = rng.randrange(count)
        second = rng.randrange(count)
        amount = rng.randint(1, 6)
        if heights[first] + amount <= BAND_LINES and heights[second] - amount >= 1:
            heights[first] += amount
            heights[second] -= amount
    return heights


def relative_starts(fraction, slope, height):
    return [((fraction << 8) + slope * k) >> 16 for k in range(height)]


def random_slope(rng):
    if rng.random() < 0.5:
        return 0
    return rng.randint(-2 * ONE, 2 * ONE)


def pick_start(rng, starts, low, high):
    first = low - min(starts)
    last = high - SPAN_WIDTH - max(starts)
    if first > last:
        return None
    return rng.randint(first, last)


def rated_shapes(rng, band, low, high, templates, template_share):
    """RATED_SPANS spans of 128 pixels in one band, as one-piece TRAP or REF records."""
    shapes = []
    for height in split_heights(rng, RATED_SPANS, RATED_SPANS // 10):
        line = rng.randint(0, BAND_LINES - height)
        template = templates.get(height) if templates else None
        if template and rng.random() < template_share:
            address, fraction, slope = template
            start = pick_start(rng, relative_starts(fraction, slope, height), low, high)
            if start is not None:
                record = ref_record(address, start, BAND_LINES * band + line)
                shapes.append((start + min(relative_starts(fraction, slope, height)), record))
                continue
        while True:
            fraction = rng.randrange(256)
            slope = random_slope(rng)
            starts = relative_starts(fraction, slope, height)
            start = pick_start(rng, starts, low, high)
            if start is not None:
                break
        left = (start << 8) + fraction
        record = trap_record(height, BAND_LINES * band + line, left, left + (SPAN_WIDTH << 8), slope, slope)
        shapes.append((start + min(starts), record))
    return shapes


def rated_templates(rng, address):
    """One single-trap cell for each height 1 to 16, referenced with the band line and x as offset."""
    templates = {}
    records = []
    for height in range(1, BAND_LINES + 1):
        fraction = rng.randrange(256)
        slope = random_slope(rng) // 2
        templates[height] = (address + len(records), fraction, slope)
        records.append(trap_record(height, 0, fraction, fraction + (SPAN_WIDTH << 8), slope, slope))
        records.append(end_record())
    return templates, records


def round_robin(shapes_by_band):
    order = []
    for position in range(max(len(shapes) for shapes in shapes_by_band)):
        for shapes in shapes_by_band:
            if position < len(shapes):
                order.append(shapes[position][1])
    return order


def band_ordered(shapes_by_band):
    return [record for shapes in shapes_by_band for _, record in shapes]


def x_ordered(shapes_by_band):
    merged = [(leading, band, position, record)
              for band, shapes in enumerate(shapes_by_band)
              for position, (leading, record) in enumerate(shapes)]
    return [entry[3] for entry in sorted(merged)]


def trap_bands(height, top):
    return [band for band in range(BANDS)
            if max(top, BAND_LINES * band) < min(top + height, BAND_LINES * band + BAND_LINES)]


def balanced_order(entries, limit=2):
    """Reorder (band list, record) entries so that piece counts per band stay within limit."""
    counts = [0] * BANDS
    remaining = list(entries)
    order = []
    while remaining:
        chosen = None
        chosen_spread = None
        for position, (bands, _) in enumerate(remaining):
            trial = list(counts)
            for band in bands:
                trial[band] += 1
            spread = max(trial) - min(trial)
            if spread <= limit:
                chosen = position
                break
            if chosen_spread is None or spread < chosen_spread:
                chosen = position
                chosen_spread = spread
        bands, record = remaining.pop(chosen)
        for band in bands:
            counts[band] += 1
        order.append(record)
    return order


# case writer

class Case:
    def __init__(self, name):
        self.name = name
        self.tiles_items = []
        self.ftheta = [1024] * (FACETS * SEGMENTS)
        self.offsets = [0] * LINES
        self.offsets_alt = None
        self.prints = []
        self.meta = [0] * 8

    def build(self):
        self.beats = []
        for items in self.tiles_items:
            self.beats += tile_beats(items)
        self.tiles = expand_stream(self.beats)
        assert len(self.tiles) == len(self.tiles_items)
        self.pieces = []
        self.bitmaps = []
        self.statistics = []
        for tile in self.tiles:
            pieces = tile_pieces(tile)
            bitmap = render_traps(tile.traps)
            assert render_pieces(pieces) == bitmap, "pieces and geometry disagree in %s" % self.name
            self.pieces.append(pieces)
            self.bitmaps.append(bitmap)
            self.statistics.append(band_statistics(pieces))

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for entry in os.listdir(folder):
            if entry.endswith(".hex"):
                os.remove(os.path.join(folder, entry))

        def emit(file_name, text):
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)

        emit("stream.hex", stream_lines(self.beats))
        emit("ftheta.hex", hex_lines(self.ftheta, 8))
        emit("offsets.hex", hex_lines(self.offsets, 6))
        if self.offsets_alt is not None:
            emit("offsets_alt.hex", hex_lines(self.offsets_alt, 6))

        first_beats = [tile.first_beat for tile in self.tiles[1:6]]
        nest_error = 1 if any(tile.dropped_refs for tile in self.tiles) else 0
        meta = [len(self.beats), len(self.tiles), nest_error] + first_beats + [0] * (5 - len(first_beats))
        meta += self.meta
        assert len(meta) == 16 and all(0 <= value < 1 << 32 for value in meta)
        emit("meta.hex", hex_lines(meta, 8))

        for number, bitmap in enumerate(self.bitmaps):
            emit("tile_%d.hex" % number, hex_lines(bitmap_words(bitmap), 16))
        for tile, facet, alternate in self.prints:
            words = self.print_words(tile, facet, alternate)
            suffix = "_alt" if alternate else ""
            emit("print_%d_f%d%s.hex" % (tile, facet, suffix), hex_lines(words, 16))

    def print_words(self, tile, facet, alternate=False):
        offsets = self.offsets_alt if alternate else self.offsets
        return print_sweep(self.bitmaps[tile], self.ftheta, facet, offsets)

    def spans(self, tile):
        return [entry["spans"] for entry in self.statistics[tile]]

    def words(self, tile):
        return [entry["words"] for entry in self.statistics[tile]]

    def report(self):
        lines = ["%s: %d beats, %d tiles, nest_error %d" % (
            self.name, len(self.beats), len(self.tiles), int(any(t.dropped_refs for t in self.tiles)))]
        for number, statistics in enumerate(self.statistics):
            lines.append("  tile %d: first beat %d, traps %d, pieces %s, spans %s, word writes %s, imbalance %d" % (
                number, self.tiles[number].first_beat, len(self.tiles[number].traps),
                [entry["pieces"] for entry in statistics], self.spans(number), self.words(number),
                band_imbalance(self.pieces[number])))
        lines.append("  meta[8..15] %s" % self.meta)
        return "\n".join(lines)


# workload

def checkerboard_items(parity, cell_address, ref_columns):
    entries = []
    for diagonal in range(-63, PIXELS):
        if (diagonal - parity) % 2:
            continue
        if 64 * ref_columns[0] <= diagonal < 64 * ref_columns[1]:
            continue
        top = max(0, -diagonal)
        bottom = min(LINES, PIXELS - diagonal)
        height = bottom - top
        left = diagonal + top
        record = trap_record(height, top, left << 8, (left + 1) << 8, ONE, ONE)
        entries.append((trap_bands(height, top), record))
    for column in range(*ref_columns):
        entries.append((list(range(BANDS)) * 32, ref_record(cell_address, 64 * column + parity, 0)))
    return balanced_order(entries)


def checkerboard_cells():
    """Cell 0: 16 diagonals 2 pixels apart; cell 17: cell 0 twice, 32 pixels apart."""
    diagonals = [trap_record(LINES, 0, offset << 8, (offset + 1) << 8, ONE, ONE) for offset in range(0, 32, 2)]
    pair = [ref_record(0, 0, 0), ref_record(0, 32, 0), end_record()]
    return diagonals + [end_record()] + pair


def workload_case():
    case = Case("workload")
    rng = random.Random(0x10AD)
    cells = checkerboard_cells()
    pair_address = 17
    columns = (16, 48)
    case.tiles_items.append(load_items(0, cells) + checkerboard_items(0, pair_address, columns))
    case.tiles_items.append(checkerboard_items(1, pair_address, columns))

    templates, template_records = rated_templates(rng, 64)
    for number in range(4):
        shapes = [rated_shapes(rng, band, 0, PIXELS, templates, 0.25) for band in range(BANDS)]
        items = round_robin(shapes)
        if number == 0:
            items = load_items(64, template_records) + items
        case.tiles_items.append(items)
    case.build()

    for tile, parity in ((0, 0), (1, 1)):
        expected = [sum(span_mask(x, x + 1) for x in range(PIXELS) if (x + line) % 2 == parity)
                    for line in range(LINES)]
        assert case.bitmaps[tile] == expected, "tile %d is not the checkerboard" % tile
    for tile in range(6):
        assert band_imbalance(case.pieces[tile]) <= 8
    for tile in range(2, 6):
        assert case.spans(tile) == [RATED_SPANS] * BANDS

    case.prints = [(tile, facet, False) for tile in range(6) for facet in range(4)]
    words = case.print_words(0, 0)
    for k in range(1, len(words)):
        assert words[k] ^ words[k - 1] == (1 << 64) - 1, "beam stops toggling at pixel %d" % k

    case.meta = [case.spans(0)[0], RATED_SPANS] + [max(case.words(tile)) for tile in range(2, 6)]
    case.meta += [case.words(0)[0], max(band_imbalance(pieces) for pieces in case.pieces)]
    assert case.spans(0) == case.spans(1) == [32768] * BANDS
    return case


# basic

def basic_ftheta(rng):
    table = []
    for facet in range(FACETS):
        for segment in range(SEGMENTS):
            if facet == 0:
                step = 1024
            elif facet == 1:
                step = 2048
            elif facet == 2:
                step = (2049, 3000, 4095, 2048)[segment % 4]
            elif facet == 3:
                step = (1, 7, 100, 513)[segment % 4]
            elif facet == 4:
                step = (0, 2048, 4095, 1024)[segment % 4]
            else:
                step = rng.randint(900, 1150)
                if rng.random() < 0.1:
                    step = rng.choice((0, 1, 2048, 2049, 4095))
            upper = rng.getrandbits(20) if facet >= 8 else 0
            table.append((upper << 12) | step)
    return table


def basic_offsets(rng):
    offsets = [offset_word(rng.randint(-50 * 1024, 50 * 1024) / 1024) for _ in range(LINES)]
    fixed = {0: -40, 15: 40, 16: -40, 31: 40, 47: -40, 63: 40,
             1: 0.5, 2: -0.25, 3: 4095 / 1024, 4: -1 / 1024, 5: 8191 + 1023 / 1024, 6: -8192,
             32: 0, 48: 1 / 1024, 17: 3010.25, 33: 4040.5, 49: 3071.75}
    for beam, pixels in fixed.items():
        offsets[beam] = offset_word(pixels)
    return offsets


def basic_case():
    case = Case("basic")
    rng = random.Random(0xBA51C)

    image = [nop_record()] * 512
    level_one = [trap_record(6, 1, px8(100.5), px8(180), px16(0.75), px16(-1.5)),
                 ref_record(120, 300, 3),
                 nop_record(),
                 (7 << 124) | rng.getrandbits(120),
                 trap_record(3, 12, px8(60), px8(90.25), 0, 0),
                 end_record()]
    level_two = [trap_record(9, 0, px8(10), px8(70), px16(1.5), px16(1.5)), ref_record(140, 200, 5), end_record()]
    level_three = [trap_record(4, 2, px8(-3.5), px8(40), 0, px16(2)), ref_record(160, 150, 4), end_record()]
    level_four = [trap_record(5, 0, px8(0), px8(33.75), px16(-0.5), 0),
                  ref_record(200, 0, 30),
                  trap_record(2, 7, px8(5), px8(9), 0, 0),
                  nop_record(),
                  (15 << 124) | rng.getrandbits(120),
                  end_record()]
    version_one = [trap_record(12, 40, px8(2500), px8(2620.5), px16(0.25), px16(0.25)), end_record()]
    for address, records in ((100, level_one), (120, level_two), (140, level_three), (160, level_four),
                             (200, version_one)):
        image[address:address + len(records)] = records

    payload = [Item(record) for record in image]
    payload[37] = Item(image[37], tlast=1)
    payload[101] = Item(image[101], first_tlast=1)
    payload[511] = Item(image[511], tlast=1)

    version_two = [trap_record(5, 0, px8(3000), px8(3090), px16(-2), px16(3.5)), end_record()]
    wrapped = [trap_record(3, 50, px8(1200), px8(1260), 0, 0),
               trap_record(7, 55, px8(1300), px8(1310.5), px16(1), px16(1)),
               trap_record(2, 60, px8(1400), px8(1500), 0, 0),
               end_record()]

    tile_zero = [load_record(0, 600)] + payload
    tile_zero += [Item(nop_record(), first_tlast=1),
                  end_record(),
                  (9 << 124) | rng.getrandbits(120),
                  Item((15 << 124) | rng.getrandbits(120), first_tlast=1),
                  trap_record(64, 0, px8(200.5), px8(1500.25), px16(3.25), px16(-2.5)),
                  trap_record(40, 10, px8(2000.75), px8(2100), px16(-1.125), px16(7)),
                  trap_record(34, 30, px8(3000), px8(3500), 0, 0),
                  trap_record(64, 0, px8(3800), px8(3801), 0, 0),
                  trap_record(64, 0, px8(4090.5), px8(4100), px16(-0.0625), 0),
                  trap_record(20, -10, px8(-30), px8(25.125), px16(0.375), px16(-0.75)),
                  ref_record(100, 50, 2),
                  ref_record(200, 0, 0)]
    tile_zero += load_items(200, version_two)
    tile_zero += [ref_record(200, 10, 20)]
    tile_zero += load_items(510, wrapped)
    tile_zero += [ref_record(510, 0, 0),
                  trap_record(8, 56, px8(3600), px8(3700.5), px16(-4), px16(4))]
    tile_one = [trap_record(64, 0, px8(1000), px8(1016), px16(8.5), px16(8.5)),
                trap_record(16, 24, px8(100), px8(400), 0, 0),
                ref_record(200, -2900, 40),
                ref_record(510, 100, -48),
                Item(end_record(), first_tlast=1),
                trap_record(3, 61, px8(0), px8(4096), 0, 0),
                nop_record()]

    # every band ends on a long run of pieces that write one odd word a line
    tile_two = []
    for index in range(48):
        word = 2 * ((index * 7) % 32) + 1
        inset = 4 * (index % 6)
        tile_two.append(trap_record(64, 0, px8(64 * word + inset), px8(64 * word + 60 - inset), 0, 0))
    case.tiles_items = [tile_zero, tile_one, tile_two]
    case.ftheta = basic_ftheta(rng)
    case.offsets = basic_offsets(rng)
    case.build()

    assert [tile.dropped_refs for tile in case.tiles] == [1, 0, 0]
    assert case.tiles[0].deepest_level == 4
    assert case.tiles[0].load_writes == 512 + 2 + 4
    case.prints = [(tile, facet, False) for tile in range(2) for facet in range(FACETS)] + [(2, 1, False)]
    case.meta = [len(case.tiles[0].traps), len(case.tiles[1].traps), case.tiles[0].dropped_refs,
                 case.tiles[0].load_writes, case.tiles[0].deepest_level,
                 sum(case.spans(0)), sum(case.spans(1)), 0]
    return case


# clip

def realistic_ftheta(rng):
    facet_trim = [rng.randint(-3, 3) for _ in range(FACETS)]
    table = []
    for facet in range(FACETS):
        for segment in range(SEGMENTS):
            bow = ((2 * segment - 31) ** 2 * 20) // (31 ** 2)
            table.append(1014 + bow + facet_trim[facet])
    return table


def small_offsets(rng, limit):
    return [rng.randint(-limit * 1024, limit * 1024) & 0xFFFFFF for _ in range(LINES)]


def clip_case():
    case = Case("clip")
    rng = random.Random(0xC11B)
    cells = [trap_record(160, 0, px8(1000), px8(1100), px16(0.5), px16(0.5)), end_record(),
             ref_record(0, 0, -60), end_record(),
             trap_record(100, 0, px8(2000), px8(2040), px16(0.5), px16(0.5)), end_record(),
             trap_record(8, 0, px8(0), px8(100), 0, 0), end_record(),
             trap_record(4095, 0, px8(-20000), px8(-19936), px16(-7.5), px16(-7.5)), end_record(),
             ref_record(8, 25000, -2000), end_record()]
    items = load_items(0, cells)
    items += [ref_record(0, 0, -100),
              ref_record(2, 500, -40),
              ref_record(4, 0, -40),
              ref_record(6, 4060, 20),
              trap_record(4, 40, px8(4060), px8(4160), 0, 0),
              trap_record(10, 5, px8(-500), px8(30), px16(1), px16(0.25)),
              trap_record(14, 50, px8(-100.5), px8(-20), 0, px16(3)),
              trap_record(64, 0, px8(-5000), px8(-4000), 0, 0),
              trap_record(30, 10, px8(4096), px8(5000), 0, 0),
              trap_record(100, 64, px8(0), px8(4096), 0, 0),
              trap_record(50, -50, px8(0), px8(4096), 0, 0),
              trap_record(4095, -30000, px8(0), px8(4096), 0, 0),
              trap_record(4095, -4000, px8(-2500), px8(-2400), px16(0.75), px16(0.75)),
              ref_record(10, 25000, -2000),
              trap_record(0, 10, px8(0), px8(4096), 0, 0),
              trap_record(5, 50, px8(3000), px8(2990), 0, 0),
              trap_record(8, 56, px8(200), px8(3900), px16(-100), px16(100)),
              trap_record(40, 13, px8(3300.25), px8(3350.75), px16(-1.25), px16(-0.5)),
              trap_record(16, 48, px8(2700), px8(2800), -1, 0),
              trap_record(16, 48, px8(2900), px8(3000), 0, -1),
              trap_record(54, 10, px8(2450) - 1, px8(2550) - 1, 6, 6),
              trap_record(8, 0, px8(3950), px8(4300), 0, px16(-1.5)),
              trap_record(8, 8, px8(3900), px8(9000), 0, px16(-2)),
              trap_record(8, 28, px8(3850), px8(20000), 0, px16(-0.75)),
              trap_record(4, 36, px8(3800), px8(32000), 0, px16(-3.5)),
              trap_record(8, 44, px8(-20000), px8(60), px16(-1), 0)]
    # a long walk of nothing but REFs and ENDs ends the tile
    items += load_items(100, [ref_record(300, 0, 0)] * 150 + [end_record()])
    items += load_items(300, [end_record()])
    items += [ref_record(100, 0, 0)]
    case.tiles_items = [items]
    case.ftheta = realistic_ftheta(rng)
    case.offsets = small_offsets(rng, 2)
    case.build()

    bitmap = case.bitmaps[0]
    for line in list(range(20, 28)) + list(range(40, 44)):
        assert bitmap[line] & ((1 << 64) - 1) == 0, "word 0 of line %d is not free" % line
        assert bitmap[line] >> 4060 == (1 << 36) - 1
    for line in range(49, 56):
        assert (bitmap[line] >> 2699) & 1 == 1 and (bitmap[line] >> 2999) & 1 == 0, "band 3 edge steps lost"
    statistics = case.statistics[0]
    case.prints = [(0, facet, False) for facet in range(2)]
    case.meta = [entry["pieces"] for entry in statistics] + [entry["spans"] for entry in statistics]
    return case


# order

def order_case():
    case = Case("order")
    rng = random.Random(0x0DE5)
    uniform = [rated_shapes(rng, band, 0, PIXELS, None, 0) for band in range(BANDS)]
    ranges = [(0, 2048), (0, PIXELS), (0, PIXELS), (2048, PIXELS)]
    uneven = [rated_shapes(rng, band, low, high, None, 0) for band, (low, high) in enumerate(ranges)]
    case.tiles_items = [band_ordered(uniform), x_ordered(uneven), round_robin(uneven)]
    case.ftheta = realistic_ftheta(rng)
    case.offsets = small_offsets(rng, 2)
    case.build()

    for tile in range(3):
        assert case.spans(tile) == [RATED_SPANS] * BANDS
    assert case.bitmaps[1] == case.bitmaps[2]
    imbalance = [band_imbalance(pieces) for pieces in case.pieces]
    assert imbalance[0] > 8 and imbalance[1] > 8 and imbalance[2] <= 8
    case.prints = [(tile, facet, False) for tile in range(3) for facet in range(4)]
    case.meta = [RATED_SPANS] * 3 + [max(case.words(tile)) for tile in range(3)] + imbalance[1:]
    return case


# credits

LONG_LEFT = 64
LONG_RIGHT = PIXELS - 64


def credits_case():
    case = Case("credits")
    rng = random.Random(0xC8ED)
    long_traps = 4
    short_per_band = 200
    items = [trap_record(LINES, 0, px8(LONG_LEFT), px8(LONG_RIGHT), 0, 0) for _ in range(long_traps)]

    shorts = []
    for band in range(BANDS):
        slots = [(line, x) for line in range(BAND_LINES)
                 for x in list(range(0, LONG_LEFT, 8)) + list(range(LONG_RIGHT, PIXELS, 8))]
        chosen = rng.sample(slots, short_per_band)
        records = []
        for line, x in chosen:
            start = x + rng.randint(0, 7)
            width = rng.randint(1, x + 8 - start)
            records.append((start, trap_record(1, BAND_LINES * band + line, px8(start), px8(start + width), 0, 0)))
        shorts.append(records)
    items += round_robin(shorts)
    case.tiles_items = [items]
    case.ftheta = realistic_ftheta(rng)
    case.offsets = small_offsets(rng, 2)
    case.build()

    coverage = {}
    for placed in case.tiles[0].traps[long_traps:]:
        for line, start, end in trap_spans(placed):
            for x in range(start, end):
                coverage[(line, x)] = coverage.get((line, x), 0) + 1
    assert all(value == 1 for value in coverage.values())
    for line in range(LINES):
        assert case.bitmaps[0][line] & span_mask(LONG_LEFT, LONG_RIGHT) == span_mask(LONG_LEFT, LONG_RIGHT)
    statistics = case.statistics[0]
    assert [entry["pieces"] for entry in statistics] == [long_traps + short_per_band] * BANDS
    case.prints = [(0, facet, False) for facet in range(2)]
    case.meta = [long_traps, short_per_band] + case.words(0) + [case.spans(0)[0], 0]
    return case


# swap

def swap_case():
    case = Case("swap")
    rng = random.Random(0x5A4B)
    tiles = []
    for number in range(4):
        left = 150 + 400 * number
        slope = px16(1.5 + 0.75 * number)
        items = [trap_record(LINES, 0, px8(left) + rng.randrange(256), px8(left + 100 + 40 * number), slope, slope)]
        for _ in range(6):
            height = rng.randint(1, 8)
            top = rng.randint(0, LINES - height)
            start = rng.randint(1500, 3700)
            items.append(trap_record(height, top, px8(start), px8(start + rng.randint(20, 300)), 0, 0))
        tiles.append(items)
    tiles[0].append(trap_record(1, 53, px8(8), px8(40), 0, 0))
    case.tiles_items = tiles
    case.ftheta = realistic_ftheta(rng)
    case.offsets = small_offsets(rng, 3)
    case.offsets_alt = []
    for offset in case.offsets:
        shift = rng.choice((-1, 1)) * rng.randint(5 * 1024, 30 * 1024)
        case.offsets_alt.append((offset + shift) & 0xFFFFFF)
    case.build()

    without_last = render_traps(case.tiles[0].traps[:-1])
    assert without_last[53] & span_mask(8, 40) == 0
    assert case.bitmaps[0][53] & span_mask(8, 40) == span_mask(8, 40)
    prints = [[case.print_words(tile, 0, alternate) for alternate in (False, True)] for tile in range(4)]
    for beam in range(LINES):
        def column(words):
            return [(word >> beam) & 1 for word in words]
        for tile in range(4):
            assert column(prints[tile][0]) != column(prints[tile][1]), (tile, beam)
            for other in range(tile):
                assert column(prints[tile][0]) != column(prints[other][0]), (tile, other, beam)
    for alternate in (False, True):
        offsets = case.offsets_alt if alternate else case.offsets
        without = print_sweep(without_last, case.ftheta, 0, offsets)
        assert [(word >> 53) & 1 for word in without] != [(word >> 53) & 1 for word in prints[0][alternate]]
    case.prints = [(tile, facet, alternate) for alternate in (False, True)
                   for tile in range(4) for facet in range(4)]
    case.meta = [case.tiles[0].last_record_beat] + [sum(case.spans(tile)) for tile in range(4)] + [0, 0, 0]
    return case


BUILDERS = dict(workload=workload_case, basic=basic_case, clip=clip_case, order=order_case,
                credits=credits_case, swap=swap_case)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()
    for name in arguments.cases:
        case = BUILDERS[name]()
        case.write()
        print(case.report())


if __name__ == "__main__":
    main()
