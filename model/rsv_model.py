import argparse
import sys
from collections import namedtuple
from pathlib import Path

# SIZES

TILE = 8
TILE_PIXELS = 64
PLANES = 4
SAMPLES = 4
REGION = 10
TAP_POSITIONS = 9
SEGMENTS = 13
ACCUMULATOR_BITS = 48
BOX_WEIGHT = 32
LARGEST_CODE = 0x7BFF
THRESHOLD_FIELD = 0xFFF

NORTH = 1
SOUTH = 2
WEST = 4
EAST = 8

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"

TileResult = namedtuple("TileResult", "pixels queued edges")
SurfaceResult = namedtuple("SurfaceResult", "pixels queued edges")
Case = namedtuple("Case", "name descriptor surface sets expected")


# FP16 CHANNELS

def decode_channel(value):
    sign = value >> 15 & 1
    exponent = value >> 10 & 0x1F
    fraction = value & 0x3FF
    if exponent == 0:
        return fraction, 1, sign
    if exponent == 31:
        return 2047, 30, sign
    return 1024 + fraction, exponent, sign


def channels(pixel):
    return [pixel >> 16 * c & 0xFFFF for c in range(4)]


def join_channels(values):
    return sum((value & 0xFFFF) << 16 * c for c, value in enumerate(values))


# MASKS

def sample_fragment(mask, sample):
    return mask >> 2 * sample & 3


def highest_fragment(mask):
    return max(sample_fragment(mask, s) for s in range(SAMPLES))


def referenced_fragments(mask):
    return sorted({sample_fragment(mask, s) for s in range(SAMPLES)})


# LUMA EDGE TEST

def luma_code(value):
    mantissa, exponent, sign = decode_channel(value)
    if sign:
        return 0
    if exponent >= 15:
        return 1023
    return mantissa >> (15 - exponent)


def luma(pixel):
    red, green, blue, _ = channels(pixel)
    return luma_code(red) + 2 * luma_code(green) + luma_code(blue)


def is_edge(mask, fragments, threshold):
    lumas = [luma(fragments[k]) for k in referenced_fragments(mask)]
    return max(lumas) - min(lumas) > (threshold & THRESHOLD_FIELD)


# ACCUMULATION AND CONVERSION

def weight_byte(word, sample):
    byte = word >> 8 * sample & 0xFF
    return byte - 256 if byte & 0x80 else byte


def product(value, weight):
    mantissa, exponent, sign = decode_channel(value)
    term = mantissa * weight << (exponent - 1)
    return -term if sign else term


def wrap_accumulator(total):
    total &= (1 << ACCUMULATOR_BITS) - 1
    if total >> (ACCUMULATOR_BITS - 1):
        total -= 1 << ACCUMULATOR_BITS
    return total


def accumulate(terms):
    return wrap_accumulator(sum(product(value, weight) for value, weight in terms))


def to_fp16(accumulator):
    sign = 0x8000 if accumulator < 0 else 0
    magnitude = -accumulator if accumulator < 0 else accumulator

    # Below 2^17 the step is the subnormal step 2^-24, which is 2^7 in accumulator units.
    shift = max(magnitude.bit_length() - 11, 7)
    quotient = magnitude >> shift
    remainder = magnitude - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1

    # A quotient of 2048 carries into the exponent field by itself.
    code = ((shift - 7) << 10) + quotient
    return sign | min(code, LARGEST_CODE)


def weighted_pixel(terms):
    codes = []
    for c in range(4):
        accumulator = accumulate([(channels(pixel)[c], weight) for pixel, weight in terms])
        codes.append(to_fp16(accumulator))
    return join_channels(codes)


# REGION

def region_word(x, y):
    return REGION * (y + 1) + x + 1


def is_inside(x, y, flags):
    if y < 0 and flags & NORTH or y >= TILE and flags & SOUTH:
        return False
    if x < 0 and flags & WEST or x >= TILE and flags & EAST:
        return False
    return True


def clamp(x, y, flags):
    if x < 0 and flags & WEST:
        x = 0
    if x >= TILE and flags & EAST:
        x = TILE - 1
    if y < 0 and flags & NORTH:
        y = 0
    if y >= TILE and flags & SOUTH:
        y = TILE - 1
    return x, y


def tap_offset(n):
    return n % 3 - 1, n // 3 - 1


# RESOLVE

def box_terms(masks, fragments, x, y):
    word = region_word(x, y)
    return [(fragments[sample_fragment(masks[word], s)][word], BOX_WEIGHT) for s in range(SAMPLES)]


def filter_terms(masks, fragments, flags, weights, x, y):
    terms = []
    for n in range(TAP_POSITIONS):
        dx, dy = tap_offset(n)
        word = region_word(*clamp(x + dx, y + dy, flags))
        for s in range(SAMPLES):
            terms.append((fragments[sample_fragment(masks[word], s)][word], weight_byte(weights[n], s)))
    return terms


def resolve_pixel(masks, fragments, flags, weights, threshold, x, y):
    word = region_word(x, y)
    mask = masks[word]
    if mask == 0:
        return fragments[0][word], False, False
    edge = is_edge(mask, [plane[word] for plane in fragments], threshold)
    if len(referenced_fragments(mask)) == 1:
        return fragments[sample_fragment(mask, 0)][word], True, edge
    if edge:
        terms = filter_terms(masks, fragments, flags, weights, x, y)
    else:
        terms = box_terms(masks, fragments, x, y)
    return weighted_pixel(terms), True, edge


def resolve_tile(masks, fragments, flags, weights, threshold):
    pixels, queued, edges = [], [], []
    for p in range(TILE_PIXELS):
        value, is_queued, edge = resolve_pixel(masks, fragments, flags, weights, threshold, p % TILE, p // TILE)
        pixels.append(value)
        queued.append(is_queued)
        edges.append(edge)
    return TileResult(pixels, queued, edges)


# SURFACES

class Surface:
    def __init__(self, width, height):
        if width <= 0 or height <= 0 or width % TILE or height % TILE:
            raise ValueError(f"surface {width} x {height} is not a whole number of tiles")
        self.width = width
        self.height = height
        self.tiles_x = width // TILE
        self.tiles_y = height // TILE
        self.tile_count = self.tiles_x * self.tiles_y
        self.masks = [[0] * TILE_PIXELS for _ in range(self.tile_count)]
        self.planes = [[[0] * TILE_PIXELS for _ in range(self.tile_count)] for _ in range(PLANES)]

    def locate(self, x, y):
        return (y // TILE) * self.tiles_x + x // TILE, TILE * (y % TILE) + x % TILE

    def mask_at(self, x, y):
        idx, p = self.locate(x, y)
        return self.masks[idx][p]

    def fragment_at(self, k, x, y):
        idx, p = self.locate(x, y)
        return self.planes[k][idx][p]

    def set_pixel(self, x, y, mask, fragments):
        idx, p = self.locate(x, y)
        self.masks[idx][p] = mask
        for k in range(PLANES):
            self.planes[k][idx][p] = fragments[k] if k < len(fragments) else 0

    def is_single(self, idx):
        return all(len(referenced_fragments(mask)) == 1 for mask in self.masks[idx])

    def copy_planes(self, idx):
        return sorted({sample_fragment(mask, 0) for mask in self.masks[idx]})

    def outside_flags(self, idx):
        tx, ty = idx % self.tiles_x, idx // self.tiles_x
        flags = 0
        if ty == 0:
            flags |= NORTH
        if ty == self.tiles_y - 1:
            flags |= SOUTH
        if tx == 0:
            flags |= WEST
        if tx == self.tiles_x - 1:
            flags |= EAST
        return flags

    def region(self, idx):
        flags = self.outside_flags(idx)
        left = (idx % self.tiles_x) * TILE
        top = (idx // self.tiles_x) * TILE
        masks = [0] * REGION * REGION
        fragments = [[0] * REGION * REGION for _ in range(PLANES)]

        # Pixels outside the surface stay zero, as the fabric returns them.
        for y in range(-1, TILE + 1):
            for x in range(-1, TILE + 1):
                if not is_inside(x, y, flags):
                    continue
                word = region_word(x, y)
                masks[word] = self.mask_at(left + x, top + y)
                for k in range(PLANES):
                    fragments[k][word] = self.fragment_at(k, left + x, top + y)
        return masks, fragments, flags


def resolve_surface(surface, weights, threshold):
    pixels, queued, edges = [], [], []
    for idx in range(surface.tile_count):
        if surface.is_single(idx):
            pixels.append([surface.planes[sample_fragment(mask, 0)][idx][p]
                           for p, mask in enumerate(surface.masks[idx])])
            queued.append([False] * TILE_PIXELS)
            edges.append([False] * TILE_PIXELS)
            continue
        masks, fragments, flags = surface.region(idx)
        result = resolve_tile(masks, fragments, flags, weights, threshold)
        pixels.append(result.pixels)
        queued.append(result.queued)
        edges.append(result.edges)
    return SurfaceResult(pixels, queued, edges)


# SEGMENTS AND TILE FRAME

SEGMENT_PIXELS = (
    [[(x, y) for x in range(TILE)] for y in range(TILE)]
    + [[(x, -1) for x in range(TILE)], [(x, TILE) for x in range(TILE)]]
    + [[(-1, y) for y in range(TILE)], [(TILE, y) for y in range(TILE)]]
    + [[(-1, -1), (TILE, -1), (-1, TILE), (TILE, TILE)]]
)

RING_PIXELS = [pixel for segment in SEGMENT_PIXELS[TILE:] for pixel in segment]


def plane_counts(masks, flags):
    counts = []
    for segment in SEGMENT_PIXELS:
        inside = [masks[region_word(x, y)] for x, y in segment if is_inside(x, y, flags)]
        counts.append(max(highest_fragment(mask) + 1 for mask in inside) if inside else 0)
    return counts


def pack(values, bits):
    return sum(value << bits * i for i, value in enumerate(values))


def tile_frame(masks, fragments, flags, slot, filter_set):
    block = [masks[region_word(p % TILE, p // TILE)] for p in range(TILE_PIXELS)]
    ring = [masks[region_word(x, y)] if is_inside(x, y, flags) else 0 for x, y in RING_PIXELS]
    beats = [
        pack(block[:32], 8),
        pack(block[32:], 8),
        pack(ring[:32], 8),
        pack(ring[32:], 8) | (slot & 1) << 32 | (filter_set & 1) << 33 | (flags & 0xF) << 34,
    ]

    for segment, count in zip(SEGMENT_PIXELS, plane_counts(masks, flags)):
        for k in range(count):
            values = [fragments[k][region_word(x, y)] if is_inside(x, y, flags) else 0 for x, y in segment]
            values += [0] * (TILE - len(values))
            beats += [pack(values[:4], 64), pack(values[4:], 64)]
    return beats


def surface_tile_frame(surface, idx, slot, filter_set):
    masks, fragments, flags = surface.region(idx)
    return tile_frame(masks, fragments, flags, slot, filter_set)


# LOAD FIGURES

def read_return_beats(surface):
    beats = 0
    for idx in range(surface.tile_count):
        if surface.is_single(idx):
            planes = len(surface.copy_planes(idx))
            beats += 1 + TILE * planes + (planes > 1)
        else:
            masks, _, flags = surface.region(idx)
            beats += 4 + sum(plane_counts(masks, flags))
    return beats


def surface_figures(surface, result):
    single = sum(surface.is_single(idx) for idx in range(surface.tile_count))
    queued = sum(map(sum, result.queued))
    edges = sum(map(sum, result.edges))
    return {
        "tiles": surface.tile_count,
        "single": single,
        "mixed": surface.tile_count - single,
        "pixels": surface.width * surface.height,
        "queued": queued,
        "edge": edges,
        "box": queued - edges,
    }


# CASE FOLDERS

def hex_line(value, digits):
    return f"{value:0{digits}x}"


def row_value(pixels, y):
    return pack(pixels[TILE * y:TILE * (y + 1)], 64)


def row_pixels(value):
    return [value >> 64 * x & (1 << 64) - 1 for x in range(TILE)]


def read_hex(path, count, digits):
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if len(lines) != count:
        raise ValueError(f"{path.name}: {len(lines)} lines, expected {count}")
    for number, line in enumerate(lines):
        if len(line) != digits or line != line.lower():
            raise ValueError(f"{path.name} line {number + 1}: not {digits} lower-case hex digits")
    return [int(line, 16) for line in lines]


def read_tile_rows(path, tiles):
    rows = read_hex(path, tiles * TILE, 128)
    return [[pixel for y in range(TILE) for pixel in row_pixels(rows[idx * TILE + y])] for idx in range(tiles)]


def load_case(folder):
    folder = Path(folder)
    descriptor = read_hex(folder / "descriptor.hex", 16, 8)
    surface = Surface(descriptor[0], descriptor[1])
    tiles = surface.tile_count
    if descriptor[9:12] != [tiles, surface.tiles_x, surface.tiles_y]:
        raise ValueError(f"{folder.name}: tile counts {descriptor[9:12]} disagree with the size")
    if descriptor[12] not in (1, 2) or any(descriptor[13:]):
        raise ValueError(f"{folder.name}: bad set count or nonzero spare words")

    words = read_hex(folder / "weights.hex", 20, 8)
    sets = [(words[0:9], words[9]), (words[10:19], words[19])]

    blocks = read_hex(folder / "masks.hex", tiles, 128)
    surface.masks = [[block >> 8 * p & 0xFF for p in range(TILE_PIXELS)] for block in blocks]
    rows = read_hex(folder / "planes.hex", PLANES * tiles * TILE, 128)
    for k in range(PLANES):
        for idx in range(tiles):
            base = (k * tiles + idx) * TILE
            surface.planes[k][idx] = [pixel for y in range(TILE) for pixel in row_pixels(rows[base + y])]

    expected = [read_tile_rows(folder / f"expected{n}.hex", tiles) for n in range(2)]
    return Case(folder.name, descriptor, surface, sets, expected)


def check_case(folder):
    case = load_case(folder)
    failures = []
    for n, (weights, threshold) in enumerate(case.sets):
        result = resolve_surface(case.surface, weights, threshold)
        for idx in range(case.surface.tile_count):
            for p in range(TILE_PIXELS):
                got, want = result.pixels[idx][p], case.expected[n][idx][p]
                if got != want:
                    failures.append(f"set {n} tile {idx} pixel {p}: model {got:016x}, expected{n}.hex {want:016x}")
    if case.descriptor[12] == 1 and case.expected[0] != case.expected[1]:
        failures.append("one set used but expected1.hex differs from expected0.hex")
    return failures


# TILE FRAME FILE

def write_frames(folder, path, filter_set):
    case = load_case(folder)
    lines = []
    mixed = 0
    for idx in range(case.surface.tile_count):
        if case.surface.is_single(idx):
            continue
        beats = surface_tile_frame(case.surface, idx, mixed % 2, filter_set)
        for number, beat in enumerate(beats):
            marks = (number == 0) << 1 | (number == len(beats) - 1)
            lines.append(hex_line(marks << 256 | beat, 65))
        mixed += 1
    Path(path).write_text("".join(line + "\n" for line in lines))
    return mixed, len(lines)


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Resolve case folders and compare them with their expected files.")
    parser.add_argument("cases", nargs="*", type=Path, help="case folders (default: every folder of tests/cases)")
    parser.add_argument("--frames", type=Path, metavar="FILE",
                        help="write the tile frames of the mixed tiles of one case instead, one beat a line: "
                             "bit 257 sop, bit 256 eop, bits 255:0 the beat; slots alternate from 0")
    parser.add_argument("--set", type=int, choices=(0, 1), default=0, help="filter set named in the frames")
    arguments = parser.parse_args(argv)

    if arguments.frames:
        if len(arguments.cases) != 1:
            parser.error("--frames takes exactly one case folder")
        mixed, beats = write_frames(arguments.cases[0], arguments.frames, arguments.set)
        print(f"{arguments.frames}: {mixed} tile frames, {beats} beats")
        return 0

    folders = arguments.cases
    if not folders and CASES.is_dir():
        folders = sorted(path for path in CASES.iterdir() if (path / "descriptor.hex").is_file())
    if not folders:
        print("no case folders found", file=sys.stderr)
        return 1

    failed = 0
    for folder in folders:
        try:
            failures = check_case(folder)
        except (OSError, ValueError) as error:
            failed += 1
            print(f"FAIL {folder.name}: cannot check: {error}")
            continue
        if failures:
            failed += 1
            print(f"FAIL {folder.name}: {len(failures)} mismatches")
            for line in failures[:10]:
                print(f"  {line}")
        else:
            print(f"pass {folder.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
