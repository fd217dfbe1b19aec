from collections import namedtuple

LINES = 64
BAND_LINES = 16
BANDS = 4
PIXELS = 4096
WORDS = 64
CELL_RECORDS = 512
MAX_LEVEL = 4
SWEEP_CYCLES = 4096
SEGMENT_CYCLES = 128
SEGMENTS = 32
FACETS = 16
MAX_STEP = 2048
MIN_SOS_PERIOD = 4160
SWEEP_END = 4097
PREFETCH_CYCLES = 32
FIRST_PIXEL_DELAY = 6

NOP = 0
TRAP = 1
REF = 2
END = 3
LOAD = 4

Placed = namedtuple("Placed", "height top left right left_step right_step")
Piece = namedtuple("Piece", "band first_line line_count left right left_step right_step")


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    if value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def place_signed(value, width):
    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (value, width)
    return value & ((1 << width) - 1)


def place_unsigned(value, width):
    assert 0 <= value < (1 << width), (value, width)
    return value


# record encoding

def trap_record(height, y0, xl0, xr0, dxl, dxr):
    """xl0 and xr0 in 1/256 pixel, dxl and dxr in 1/65536 pixel."""
    return ((TRAP << 124)
            | (place_unsigned(height, 12) << 112)
            | (place_signed(y0, 16) << 96)
            | (place_signed(xl0, 24) << 72)
            | (place_signed(xr0, 24) << 48)
            | (place_signed(dxl, 24) << 24)
            | place_signed(dxr, 24))


def ref_record(address, dx, dy):
    return ((REF << 124)
            | (place_unsigned(address, 9) << 112)
            | (place_signed(dy, 16) << 96)
            | (place_signed(dx, 16) << 80))


def load_record(address, count):
    return ((LOAD << 124)
            | (place_unsigned(address, 9) << 112)
            | (place_unsigned(count, 10) << 96))


def end_record():
    return END << 124


def nop_record():
    return NOP << 124


def record_beats(record, tlast=0, first_tlast=0):
    return [(first_tlast, record >> 64), (tlast, record & ((1 << 64) - 1))]


def decode_trap(record):
    return dict(
        height=field(record, 112, 12),
        y0=signed(field(record, 96, 16), 16),
        xl0=signed(field(record, 72, 24), 24),
        xr0=signed(field(record, 48, 24), 24),
        dxl=signed(field(record, 24, 24), 24),
        dxr=signed(field(record, 0, 24), 24))


def place_trap(record, dx, dy):
    trap = decode_trap(record)
    return Placed(
        height=trap["height"],
        top=trap["y0"] + dy,
        left=(trap["xl0"] << 8) + (dx << 16),
        right=(trap["xr0"] << 8) + (dx << 16),
        left_step=trap["dxl"],
        right_step=trap["dxr"])


# expander

class Tile:
    def __init__(self, first_beat):
        self.first_beat = first_beat
        self.traps = []
        self.dropped_refs = 0
        self.deepest_level = 0
        self.records = 0
        self.load_writes = 0
        self.last_record_beat = first_beat


class Expander:
    """Cell memory and walk state carried from record to record of one stream."""

    def __init__(self):
        self.memory = [None] * CELL_RECORDS
        self.load_address = 0
        self.load_remaining = 0
        self.tiles = []
        self.tile = None

    def walk(self, address, dx, dy, level):
        self.tile.deepest_level = max(self.tile.deepest_level, level)
        visited = 0
        while True:
            record = self.memory[address]
            assert record is not None, "walk reads cell address %d that was never loaded" % address
            opcode = record >> 124
            if opcode == TRAP:
                self.tile.traps.append(place_trap(record, dx, dy))
            elif opcode == REF:
                if level < MAX_LEVEL:
                    self.walk(field(record, 112, 9),
                              dx + signed(field(record, 80, 16), 16),
                              dy + signed(field(record, 96, 16), 16),
                              level + 1)
                else:
                    self.tile.dropped_refs += 1
            elif opcode == END:
                return
            address = (address + 1) % CELL_RECORDS
            visited += 1
            assert visited <= CELL_RECORDS, "cell without END"

    def record(self, record, tlast, beat):
        if self.tile is None:
            self.tile = Tile(beat)
            self.tiles.append(self.tile)
        self.tile.records += 1
        self.tile.last_record_beat = beat

        if self.load_remaining:
            self.memory[self.load_address] = record
            self.load_address = (self.load_address + 1) % CELL_RECORDS
            self.load_remaining -= 1
            self.tile.load_writes += 1
            return

        opcode = record >> 124
        if opcode == TRAP:
            self.tile.traps.append(place_trap(record, 0, 0))
        elif opcode == REF:
            self.walk(field(record, 112, 9),
                      signed(field(record, 80, 16), 16),
                      signed(field(record, 96, 16), 16),
                      1)
        elif opcode == LOAD:
            self.load_address = field(record, 112, 9)
            self.load_remaining = min(field(record, 96, 10), CELL_RECORDS)

        if tlast:
            self.tile = None


def expand_stream(beats):
    """beats: list of (tlast, tdata). Returns the tiles in stream order."""
    assert len(beats) % 2 == 0, "stream ends inside a record"
    expander = Expander()
    for index in range(0, len(beats), 2):
        record = (beats[index][1] << 64) | beats[index + 1][1]
        expander.record(record, beats[index + 1][0], index)
    assert expander.tile is None, "stream ends inside a tile"
    return expander.tiles


# geometry

def trap_spans(placed):
    """(line, start, end) of every non-empty span inside the tile."""
    for line in range(max(placed.top, 0), min(placed.top + placed.height, LINES)):
        k = line - placed.top
        start = max((placed.left + placed.left_step * k) >> 16, 0)
        end = min((placed.right + placed.right_step * k) >> 16, PIXELS)
        if start < end:
            yield line, start, end


def band_pieces(placed):
    pieces = []
    for band in range(BANDS):
        first = max(placed.top, BAND_LINES * band)
        last = min(placed.top + placed.height, BAND_LINES * band + BAND_LINES)
        if first < last:
            k = first - placed.top
            pieces.append(Piece(
                band=band,
                first_line=first - BAND_LINES * band,
                line_count=last - first,
                left=placed.left + placed.left_step * k,
                right=placed.right + placed.right_step * k,
                left_step=placed.left_step,
                right_step=placed.right_step))
    return pieces


def piece_data(piece):
    """prim_data word of a piece; asserts that every field fits its width."""
    return ((place_unsigned(piece.first_line, 4) << 129)
            | (place_unsigned(piece.line_count, 5) << 124)
            | (place_signed(piece.left, 38) << 86)
            | (place_signed(piece.right, 38) << 48)
            | (place_signed(piece.left_step, 24) << 24)
            | place_signed(piece.right_step, 24))


END_OF_TILE_DATA = 1 << 133


def piece_from_data(band, data):
    return Piece(
        band=band,
        first_line=field(data, 129, 4),
        line_count=field(data, 124, 5),
        left=signed(field(data, 86, 38), 38),
        right=signed(field(data, 48, 38), 38),
        left_step=signed(field(data, 24, 24), 24),
        right_step=signed(field(data, 0, 24), 24))


def piece_spans(piece):
    """(tile line, start, end) of every non-empty span of a band piece."""
    for k in range(piece.line_count):
        start = max((piece.left + piece.left_step * k) >> 16, 0)
        end = min((piece.right + piece.right_step * k) >> 16, PIXELS)
        if start < end:
            yield BAND_LINES * piece.band + piece.first_line + k, start, end


def span_mask(start, end):
    return ((1 << (end - start)) - 1) << start


def span_words(start, end):
    return (end - 1) // WORDS - start // WORDS + 1


def empty_bitmap():
    return [0] * LINES


def render_traps(traps):
    bitmap = empty_bitmap()
    for placed in traps:
        for line, start, end in trap_spans(placed):
            bitmap[line] |= span_mask(start, end)
    return bitmap


def render_pieces(pieces):
    bitmap = empty_bitmap()
    for piece in pieces:
        for line, start, end in piece_spans(piece):
            bitmap[line] |= span_mask(start, end)
    return bitmap


def tile_pieces(tile):
    """Pieces in the order the clipping stage sends them, each checked against prim_data widths."""
    pieces = []
    for placed in tile.traps:
        for piece in band_pieces(placed):
            assert piece_from_data(piece.band, piece_data(piece)) == piece
            pieces.append(piece)
    return pieces


def band_words(tile):
    """prim_data words that each band receives for a tile, closed by the end-of-tile piece."""
    words = [[] for _ in range(BANDS)]
    for piece in tile_pieces(tile):
        words[piece.band].append(piece_data(piece))
    for band in range(BANDS):
        words[band].append(END_OF_TILE_DATA)
    return words


def band_statistics(pieces):
    """Per band: pieces, non-empty spans and word writes."""
    statistics = [dict(pieces=0, spans=0, words=0) for _ in range(BANDS)]
    for piece in pieces:
        entry = statistics[piece.band]
        entry["pieces"] += 1
        for _, start, end in piece_spans(piece):
            entry["spans"] += 1
            entry["words"] += span_words(start, end)
    return statistics


def band_imbalance(pieces):
    """Largest difference, at any point of the stream, between the pieces sent to two bands."""
    counts = [0] * BANDS
    worst = 0
    for piece in pieces:
        counts[piece.band] += 1
        worst = max(worst, max(counts) - min(counts))
    return worst


def bitmap_words(bitmap):
    """Tile file order: word w of line y at (y * 64) + w."""
    mask = (1 << 64) - 1
    return [(bitmap[line] >> (64 * word)) & mask for line in range(LINES) for word in range(WORDS)]


# printing

def sweep_steps(ftheta, facet):
    steps = []
    for k in range(SWEEP_CYCLES):
        entry = ftheta[SEGMENTS * facet + k // SEGMENT_CYCLES]
        steps.append(min(entry & 0xFFF, MAX_STEP))
    return steps


def beam_pixels(offset, steps):
    position = offset & 0xFFFFFF
    pixels = []
    for step in steps:
        pixel = position >> 10
        if pixel >= 1 << 13:
            pixel -= 1 << 14
        pixels.append(pixel)
        position = (position + step) & 0xFFFFFF
    return pixels


def print_sweep(bitmap, ftheta, facet, offsets):
    """mod_out[63:0] for pixels k = 0 to 4095 of a printing sweep."""
    steps = sweep_steps(ftheta, facet)
    beams = []
    for beam in range(LINES):
        line_bits = format(bitmap[beam], "0%db" % PIXELS)[::-1]
        pixels = beam_pixels(offsets[beam], steps)
        beams.append("".join(line_bits[p] if 0 <= p < PIXELS else "0" for p in pixels))
    return [int("".join(column), 2) for column in zip(*reversed(beams))]


# sweep rules

def sweep_schedule(start_of_scan, index, tile_ready, print_enable=1, bist_cycle=None, last_cycle=None):
    """Sweep decisions from a core reset in cycle 0.

    start_of_scan and index are the cycles of synchronized pulses. tile_ready[b][n] is the
    cycle from which band b reports tile n complete, counted no earlier than the cycle after
    the swap that freed its render tile. print_enable is a level or a list of (cycle, level).
    """
    if isinstance(print_enable, int):
        print_enable = [(0, print_enable)]
    sos_cycles = set(start_of_scan)
    index_cycles = set(index)
    if last_cycle is None:
        last_cycle = max(list(start_of_scan) + list(index) + [0]) + SWEEP_END + 1

    def enable_at(cycle):
        level = 0
        for change, value in print_enable:
            if change <= cycle:
                level = value
        return level

    state = dict(facet=None, facet_known=False, index_since_accept=False,
                 last_accept=None, sweep_start=None, sweep_tile=None,
                 unprinted=False, swap_cycle=None, blank_pending=False)
    next_tile = 0
    render_start = 0
    swaps = []
    sweeps = []
    flags = dict(underrun=False, sos_early=False, index_error=False)

    def tile_complete(cycle):
        for band in range(BANDS):
            if next_tile >= len(tile_ready[band]):
                return False
            if max(tile_ready[band][next_tile], render_start + 1) > cycle:
                return False
        return True

    def try_swap(cycle):
        nonlocal next_tile, render_start
        if state["unprinted"] or not state["facet_known"]:
            return False
        if bist_cycle is not None and cycle >= bist_cycle:
            return False
        if not tile_complete(cycle):
            return False
        swaps.append((cycle, next_tile))
        state["unprinted"] = True
        state["swap_cycle"] = cycle
        state["print_tile"] = next_tile
        render_start = cycle
        next_tile += 1
        return True

    for cycle in range(last_cycle + 1):
        decision = False
        if state["sweep_start"] is not None and cycle == state["sweep_start"] + SWEEP_END:
            decision = True
            if state["sweep_tile"] is not None:
                state["unprinted"] = False
            state["sweep_start"] = None
            state["sweep_tile"] = None
            state["blank_pending"] = False
            if not try_swap(cycle) and not state["unprinted"]:
                state["blank_pending"] = True
        elif state["sweep_start"] is None and not state["blank_pending"]:
            try_swap(cycle)

        if cycle in sos_cycles:
            last = state["last_accept"]
            bist_ran = bist_cycle is not None and cycle >= bist_cycle
            if bist_ran:
                sweeps.append(dict(cycle=cycle, accepted=False, sos_early=False))
            elif last is not None and cycle - last < MIN_SOS_PERIOD:
                flags["sos_early"] = True
                sweeps.append(dict(cycle=cycle, accepted=False, sos_early=True))
            else:
                if state["index_since_accept"]:
                    state["facet"] = 0
                elif state["facet"] is not None:
                    state["facet"] = (state["facet"] + 1) % FACETS
                state["index_since_accept"] = False
                state["last_accept"] = cycle
                state["sweep_start"] = cycle
                enabled = enable_at(cycle)
                printing = (state["unprinted"] and enabled == 1
                            and state["swap_cycle"] <= cycle - PREFETCH_CYCLES)
                entry = dict(cycle=cycle, accepted=True, sos_early=False, facet=state["facet"],
                             printing=printing, tile=None, underrun=False)
                if printing:
                    state["sweep_tile"] = state["print_tile"]
                    entry["tile"] = state["print_tile"]
                    entry["first_pixel"] = cycle + FIRST_PIXEL_DELAY
                elif enabled == 1:
                    flags["underrun"] = True
                    entry["underrun"] = True
                sweeps.append(entry)

        if cycle in index_cycles:
            if state["facet"] is not None and state["facet"] != FACETS - 1:
                flags["index_error"] = True
            state["index_since_accept"] = True
            state["facet_known"] = True

    return dict(sweeps=sweeps, swaps=swaps, flags=flags,
                unprinted=state["unprinted"], blank_pending=state["blank_pending"])


# file formats

def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def stream_lines(beats):
    return "".join("%017x\n" % ((tlast << 64) | data) for tlast, data in beats)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_stream(path):
    return [(value >> 64, value & ((1 << 64) - 1)) for value in read_hex(path)]
