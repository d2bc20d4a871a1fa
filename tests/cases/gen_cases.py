import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import rsv_model as model

# ADDRESSES

STANDARD_BASES = {
    "mask": 0x10_0000_0000,
    "plane": 0x20_0000_0000,
    "stride": 0x0010_0000,
    "dst": 0x30_0000_0000,
}

# Every surface of this case straddles a 4 GiB boundary, so a carry into the high word is exercised.
STRADDLING_BASES = {
    "mask": 0x10_FFFF_F800,
    "plane": 0x20_FFFF_C000,
    "stride": 0x0000_8000,
    "dst": 0x30_FFFF_F000,
}

PLANE_BYTES = 512

WORKLOAD_EDGE_SHARE = (0.23, 0.27)
WORKLOAD_MIXED_SHARE = (0.30, 0.40)


# COLOURS

def level_code(level):
    return model.to_fp16(level << 21)


def colour(red, green, blue, alpha=1024):
    return model.join_channels([level_code(max(level, 0)) for level in (red, green, blue, alpha)])


def random_code(generator, kind):
    sign = generator.choice((0, 0x8000))
    if kind == "zero":
        return sign
    if kind == "subnormal":
        return sign | generator.randrange(1, 1024)
    if kind == "small":
        return sign | generator.randrange(1, 10) << 10 | generator.randrange(1024)
    if kind == "unit":
        return sign | generator.randrange(10, 17) << 10 | generator.randrange(1024)
    if kind == "large":
        return sign | generator.randrange(24, 31) << 10 | generator.randrange(1024)
    if kind == "infinity":
        return sign | 0x7C00
    if kind == "nan":
        return sign | 0x7C00 | generator.randrange(1, 1024)
    return generator.randrange(0x10000)


CODE_KINDS = ["zero", "subnormal", "small", "unit", "unit", "unit", "large", "infinity", "nan", "any"]


def random_pixel(generator):
    return model.join_channels([random_code(generator, generator.choice(CODE_KINDS)) for _ in range(4)])


# FILTER SETS

def weight_words(table):
    return [sum((weight & 0xFF) << 8 * s for s, weight in enumerate(taps)) for taps in table]


def uniform_taps(per_tap):
    return [[weight] * 4 for weight in per_tap]


SMOOTHING = weight_words(uniform_taps([2, 4, 2, 4, 8, 4, 2, 4, 2]))

DIRECTIONAL = weight_words([
    [0, 0, 0, 0], [3, 1, 2, 3], [0, 0, 0, 0],
    [1, 3, 2, 3], [16, 12, 16, 12], [5, 7, 4, 8],
    [0, 0, 0, 0], [9, 7, 6, 8], [0, 0, 0, 0],
])


def distinct_taps(generator):
    # 36 distinct nonzero weights cannot keep their absolute sum within 128, so their plain sum is 128 instead.
    while True:
        weights = generator.sample([weight for weight in range(-40, 41) if weight], 36)
        if sum(weights) == 128:
            return weight_words([weights[4 * n:4 * n + 4] for n in range(9)])


def bounded_taps(generator, limit):
    weights = [0] * 36
    budget = limit
    for position in generator.sample(range(36), 36):
        if budget == 0:
            break
        magnitude = generator.randrange(0, min(budget, 127) + 1)
        weights[position] = magnitude * generator.choice((1, -1))
        budget -= magnitude
    return weight_words([weights[4 * n:4 * n + 4] for n in range(9)])


def wide_taps(generator):
    weights = [generator.randrange(-128, 128) for _ in range(36)]
    weights[generator.randrange(36)] = -128
    return weight_words([weights[4 * n:4 * n + 4] for n in range(9)])


# SAMPLE COVERAGE

SAMPLE_OFFSETS = ((6, 2), (14, 6), (2, 10), (10, 14))
FRAGMENT_LIMIT = 3


def cross(origin, first, second):
    return (first[0] - origin[0]) * (second[1] - origin[1]) - (first[1] - origin[1]) * (second[0] - origin[0])


class Scene:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.background = background
        self.shapes = []
        self.cover = [-1] * (width * height * 4)

    def triangle(self, vertices, shade, clip=None):
        a, b, c = vertices
        if cross(a, b, c) < 0:
            b, c = c, b
        if cross(a, b, c) == 0:
            return
        shape = len(self.shapes)
        self.shapes.append(shade)

        left, top, right, bottom = clip if clip else (0, 0, self.width, self.height)
        first_x = max(min(v[0] for v in vertices) // 16, left)
        last_x = min(max(v[0] for v in vertices) // 16 + 1, right)
        first_y = max(min(v[1] for v in vertices) // 16, top)
        last_y = min(max(v[1] for v in vertices) // 16 + 1, bottom)
        for y in range(first_y, last_y):
            for x in range(first_x, last_x):
                for s, (dx, dy) in enumerate(SAMPLE_OFFSETS):
                    point = (16 * x + dx, 16 * y + dy)
                    if cross(a, b, point) >= 0 and cross(b, c, point) >= 0 and cross(c, a, point) >= 0:
                        self.cover[(y * self.width + x) * 4 + s] = shape

    def shade(self, shape, x, y):
        return self.background(x, y) if shape < 0 else self.shapes[shape](x, y)

    def surface(self):
        surface = model.Surface(self.width, self.height)
        for y in range(self.height):
            for x in range(self.width):
                shapes = []
                mask = 0
                for s in range(4):
                    shape = self.cover[(y * self.width + x) * 4 + s]
                    if shape not in shapes and len(shapes) < FRAGMENT_LIMIT:
                        shapes.append(shape)
                    fragment = shapes.index(shape) if shape in shapes else model.sample_fragment(mask, s - 1)
                    mask |= fragment << 2 * s
                surface.set_pixel(x, y, mask, [self.shade(shape, x, y) for shape in shapes])
        return surface


# SCENES

def sky_and_ground(x, y):
    if y < 52:
        return colour(420 + y, 560 + y // 2, 860 - y, 1024)
    return colour(330 + (x + y) % 24, 300 + x // 4, 190 + y // 8, 1024)


def flat_shade(red, green, blue):
    return lambda x, y: colour(red + (x * 5 + y * 3) % 7, green + (x + 2 * y) % 5, blue, 1024)


def bush(scene, generator, clip, blades, palette, spread):
    left, top, right, bottom = clip
    for _ in range(blades):
        root = (generator.randrange(16 * left, 16 * right), generator.randrange(16 * top + 32, 16 * bottom + 96))
        half = generator.randrange(6, 16)
        height = 16 * generator.randrange(3, 9)
        lean = generator.randrange(-48, 49)
        tip = (root[0] + lean, root[1] - height)
        red, green, blue = generator.choice(palette)
        offset = generator.randrange(-spread, spread + 1)
        scene.triangle([(root[0] - half, root[1]), (root[0] + half, root[1]), tip],
                       flat_shade(red + offset, green + offset, blue + offset // 2), clip)


PALETTES = [
    [(180, 420, 120), (260, 520, 160), (120, 300, 90)],
    [(640, 300, 220), (760, 420, 260), (520, 200, 180)],
    [(820, 760, 300), (600, 560, 200), (900, 880, 420)],
    [(300, 300, 620), (420, 380, 760), (200, 220, 480)],
]


def foliage_scene(size, seed, patches, density, spread, objects, smallest=2):
    generator = random.Random(seed)
    foliage = random.Random(seed + 1000)
    scene = Scene(size, size, sky_and_ground)
    cells = size // 32

    # Objects behind the foliage
    for _ in range(objects):
        x, y = generator.randrange(8, size - 8), generator.randrange(8, size - 8)
        extent = generator.randrange(6, 12)
        red, green, blue = generator.choice(PALETTES[3])
        scene.triangle([(16 * x, 16 * (y - extent)), (16 * (x - extent), 16 * (y + extent)),
                        (16 * (x + extent) + 5, 16 * y + 3)],
                       flat_shade(red, green, blue))

    # Foliage patches in cells of 4 x 4 tiles, cut square where they meet other geometry
    for cell in sorted(generator.sample(range(cells * cells), patches)):
        width, height = generator.randrange(smallest, 5), generator.randrange(smallest, 5)
        left = 32 * (cell % cells) + 8 * generator.randrange(0, 5 - width)
        top = 32 * (cell // cells) + 8 * generator.randrange(0, 5 - height)
        clip = (left, top, left + 8 * width, top + 8 * height)
        bush(scene, foliage, clip, density * width * height, generator.choice(PALETTES[:3]), spread)
    return scene


def band_scene(seed, density, spread, rows):
    generator = random.Random(seed)
    scene = Scene(128, 128, sky_and_ground)
    for left in range(0, 128, 32):
        clip = (left, rows[0], left + 32, rows[1])
        bush(scene, generator, clip, density * 4 * (rows[1] - rows[0]) // 8, generator.choice(PALETTES[:3]), spread)
    return scene


# CASE BUILDERS

def build_workload(seed=2, patches=9, density=50, spread=8, objects=2):
    return foliage_scene(128, seed, patches, density, spread, objects).surface(), [(SMOOTHING, 96)], STANDARD_BASES


def build_band(seed=2, density=18, spread=8):
    return band_scene(seed, density, spread, (40, 88)).surface(), [(SMOOTHING, 96)], STANDARD_BASES


def build_random():
    generator = random.Random(3)
    surface = model.Surface(64, 64)
    special = [0xAA, 0x88, 0x55, 0xFF, 0x22, 0x80, 0x0C, 0xA0, 0xE4, 0x1B, 0x4E, 0x93, 0x39, 0xD8]
    single_tiles = set(generator.sample(range(surface.tile_count), 5))
    for y in range(64):
        for x in range(64):
            idx, _ = surface.locate(x, y)
            if idx in single_tiles:
                surface.set_pixel(x, y, 0, [random_pixel(generator)])
                continue
            choice = generator.random()
            if choice < 0.2:
                mask = 0
            elif choice < 0.5:
                mask = generator.choice(special)
            else:
                mask = generator.randrange(256)
            fragments = [random_pixel(generator) if k in model.referenced_fragments(mask) else 0 for k in range(4)]
            surface.set_pixel(x, y, mask, fragments)
    sets = [
        (bounded_taps(generator, 128), generator.randrange(0, 512)),
        (wide_taps(generator), generator.randrange(1 << 12, 1 << 32)),
    ]
    return surface, sets, STRADDLING_BASES


def build_alledge():
    generator = random.Random(4)
    surface = model.Surface(64, 64)
    orders = [[a, b, c, d] for a in range(4) for b in range(4) for c in range(4) for d in range(4)
              if len({a, b, c, d}) == 4]
    for y in range(64):
        for x in range(64):
            order = generator.choice(orders)
            mask = sum(fragment << 2 * s for s, fragment in enumerate(order))
            levels = [generator.randrange(20, 60), generator.randrange(900, 1000),
                      generator.randrange(20, 1000), generator.randrange(20, 1000)]
            generator.shuffle(levels)
            fragments = [colour(level + generator.randrange(-20, 21), level, level + generator.randrange(-20, 21),
                                generator.randrange(512, 1025)) for level in levels]
            surface.set_pixel(x, y, mask, fragments)
    return surface, [(SMOOTHING, 1000)], STANDARD_BASES


def patterned_surface(generator, width, height, masks):
    surface = model.Surface(width, height)
    for y in range(height):
        for x in range(width):
            mask = generator.choice(masks)
            fragments = []
            for k in range(4):
                if k in model.referenced_fragments(mask):
                    level = 64 * k + 3 * x + 5 * y + generator.randrange(0, 40)
                    fragments.append(colour(level * 3 % 1024, (level * 7 + 100) % 1024, (900 - level) % 1024,
                                            generator.randrange(256, 1025)))
                else:
                    fragments.append(0)
            surface.set_pixel(x, y, mask, fragments)
    return surface


EDGE_MASKS = [0x00, 0x04, 0x50, 0x14, 0x24, 0x90, 0x60, 0x55, 0xAA, 0x1B, 0xE4, 0x49, 0x86, 0x11]
PAIR_TILES = (5, 6)     # interior tiles of a 4 x 4 surface, so that no segment of theirs is skipped


def build_edges():
    generator = random.Random(5)
    surface = patterned_surface(generator, 40, 24, EDGE_MASKS)
    return surface, [(distinct_taps(generator), 8)], STANDARD_BASES


def build_single():
    generator = random.Random(6)
    surface = model.Surface(64, 64)
    for y in range(64):
        for x in range(64):
            surface.set_pixel(x, y, 0, [random_pixel(generator)])
    return surface, [(SMOOTHING, 96)], STANDARD_BASES


def build_config():
    surface = foliage_scene(64, 7, 4, 40, 40, 1, smallest=3).surface()
    return surface, [(SMOOTHING, 64), (DIRECTIONAL, 200)], STANDARD_BASES


def build_tiny():
    generator = random.Random(8)
    surface = patterned_surface(generator, 8, 8, EDGE_MASKS)
    return surface, [(distinct_taps(generator), 8), (SMOOTHING, 900)], STANDARD_BASES


def build_pair():
    generator = random.Random(9)
    surface = patterned_surface(generator, 32, 32, [mask for mask in EDGE_MASKS if mask])
    for y in range(32):
        for x in range(32):
            idx, _ = surface.locate(x, y)
            if idx not in PAIR_TILES:
                surface.set_pixel(x, y, 0, [random_pixel(generator)])
    return surface, [(distinct_taps(generator), 8)], STANDARD_BASES


# RATE CASES

RATE_THRESHOLD = 100
CELL_TILES = 4


def cluster_sizes(generator, count):
    sizes = []
    left = count
    while left:
        size = min(generator.randrange(2, 7), left)
        if left - size == 1:
            size = left if left <= 6 else size - 1
        sizes.append(size)
        left -= size
    return sizes


def grow_cluster(generator, left, top, size, taken=frozenset()):
    # None when the start or every way out of the cluster is taken, so that the caller draws again.
    start = (left + generator.randrange(CELL_TILES), top + generator.randrange(CELL_TILES))
    if start in taken:
        return None
    cluster = [start]
    while len(cluster) < size:
        frontier = {(x + dx, y + dy) for x, y in cluster for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1))}
        frontier = sorted(place for place in frontier - set(cluster) - taken
                          if left <= place[0] < left + CELL_TILES and top <= place[1] < top + CELL_TILES)
        if not frontier:
            return None
        cluster.append(generator.choice(frontier))
    return cluster


def cluster_tiles(generator, tiles_x, tiles_y, count):
    # Each cluster grows inside its own cell of 4 x 4 tiles, from a random tile through its neighbours.
    cells_x = tiles_x // CELL_TILES
    cell_count = cells_x * (tiles_y // CELL_TILES)
    sizes = cluster_sizes(generator, count)
    while len(sizes) > cell_count:
        sizes = cluster_sizes(generator, count)
    cells = sorted(generator.sample(range(cell_count), len(sizes)))
    tiles = set()
    for cell, size in zip(cells, sizes):
        tiles.update(grow_cluster(generator, CELL_TILES * (cell % cells_x), CELL_TILES * (cell // cells_x), size))
    return tiles


def sample_mask(generator, fragments):
    # Fragments are numbered in order of first use, as a scene's coverage numbers them.
    while True:
        samples = [generator.randrange(fragments) for _ in range(model.SAMPLES)]
        if len(set(samples)) == fragments:
            break
    order = list(dict.fromkeys(samples))
    return sum(order.index(fragment) << 2 * s for s, fragment in enumerate(samples))


def shifted(generator, base, spread):
    return colour(*[level + generator.randrange(-spread, spread + 1) for level in base])


def luma_spread(values):
    lumas = [model.luma(value) for value in values]
    return max(lumas) - min(lumas)


def fill_edge_tile(surface, generator, tile, edge_pixels, box_pixels):
    tx, ty = tile
    palette = generator.choice(PALETTES[:3])
    places = generator.sample(range(model.TILE_PIXELS), model.TILE_PIXELS)
    for n, p in enumerate(places):
        x, y = 8 * tx + p % 8, 8 * ty + p // 8
        base = generator.choice(palette)
        if n >= edge_pixels + box_pixels:
            surface.set_pixel(x, y, 0, [shifted(generator, base, 20)])
            continue
        fragments = generator.choice((2, 3))
        while True:
            values = [shifted(generator, base, 300 if n < edge_pixels else 8) for _ in range(fragments)]
            if (luma_spread(values) > RATE_THRESHOLD) == (n < edge_pixels):
                break
        surface.set_pixel(x, y, sample_mask(generator, fragments), values)


def rate_surface(seed, size, mixed, edge_pixels=45, box_pixels=10):
    generator = random.Random(seed)
    tiles = size // model.TILE
    surface = model.Surface(size, size)
    for y in range(size):
        for x in range(size):
            surface.set_pixel(x, y, 0, [sky_and_ground(x, y)])
    for tile in sorted(cluster_tiles(generator, tiles, tiles, round(mixed * tiles * tiles))):
        fill_edge_tile(surface, generator, tile, edge_pixels, box_pixels)
    return surface, [(SMOOTHING, RATE_THRESHOLD)], STANDARD_BASES


# COPY CASE

# -0, both infinities, quiet and signalling NaNs of either sign with payloads
SPECIAL_CODES = [0x8000, 0x7C00, 0xFC00, 0x7E5A, 0xFE5A, 0x7D01, 0xFD3C, 0x7FFF]
COPY_MASKS = [0x00, 0x55, 0xAA, 0xFF, None]     # None is a pixel of two to four fragments
SHARED_MASKS = [mask for mask in EDGE_MASKS if len(model.referenced_fragments(mask)) > 1]


# Copied tiles 2 and 3, one digit a pixel naming its plane k (mask 0x55 * k)
COPIED_LAYOUTS = [
    ["01233210", "12300321", "02130213", "33221100", "12312312", "02320302", "01301033", "20112002"],
    ["03030303", "30303030", "00000000", "33333333", "00330033", "30000003", "03333330", "33000333"],
]
COPIED_DRAWS = [(1, 3), (0, 2, 3)]     # planes of copied tiles 4 and 5, drawn for each pixel


def special_pixel(count):
    return model.join_channels([SPECIAL_CODES[(count + 3 * c) % len(SPECIAL_CODES)] for c in range(4)])


def fill_copied_tile(surface, generator, top, layout, counter):
    # Every plane is random, so a pixel written from a plane other than its own shows.
    for y in range(model.TILE):
        for x in range(model.TILE):
            plane = int(layout[y][x])
            fragments = random_planes(generator)
            if generator.randrange(3) == 0:
                fragments[plane] = special_pixel(counter)
                counter += 1
            surface.set_pixel(x, top + y, 0x55 * plane, fragments)
    return counter


def build_copy():
    generator = random.Random(10)
    surface = model.Surface(8, 48)
    counts = [0] * len(COPY_MASKS)

    # Every group of four pixels holds four of the five kinds, turning with the group and the lane.
    for y in range(16):
        for x in range(8):
            group = 2 * y + x // 4
            kind = (group + 2 * (x % 4)) % len(COPY_MASKS)
            mask = COPY_MASKS[kind]
            if mask is None:
                mask = generator.choice(SHARED_MASKS)
                fragments = [colour(generator.randrange(100, 1000), generator.randrange(100, 1000),
                                    generator.randrange(100, 1000), generator.randrange(256, 1025))
                             if k in model.referenced_fragments(mask) else 0 for k in range(model.PLANES)]
            else:
                fragments = [0] * model.PLANES
                fragments[mask & 3] = special_pixel(counts[kind])
                counts[kind] += 1
            surface.set_pixel(x, y, mask, fragments)

    # Pixels (0..3, 0) of tile 1
    surface.set_pixel(0, 8, 0x00, [special_pixel(5)])
    surface.set_pixel(1, 8, 0x55, [0, 0x3C00_3800_8000_3555])
    surface.set_pixel(2, 8, 0xAA, [0, 0, 0x3060_7C00_7D01_FE5A])
    surface.set_pixel(3, 8, 0x1B, [colour(900, 300, 120), colour(200, 700, 600), colour(50, 60, 900),
                                   colour(400, 400, 400)])

    layouts = COPIED_LAYOUTS + [["".join(str(generator.choice(planes)) for _ in range(model.TILE))
                                 for _ in range(model.TILE)] for planes in COPIED_DRAWS]
    counter = 0
    for n, layout in enumerate(layouts):
        counter = fill_copied_tile(surface, generator, 8 * (2 + n), layout, counter)
    return surface, [(SMOOTHING, RATE_THRESHOLD)], STANDARD_BASES


# ONE-FRAGMENT CASES

ONE_FRAGMENT_MASKS = [0x55, 0xAA, 0xFF]
WORK_MIXED_SHARE = 0.35
WORK_ONE_FRAGMENT_SHARE = 0.10


def random_planes(generator):
    return [random_pixel(generator) for _ in range(model.PLANES)]


def fill_tile(surface, generator, tile, masks):
    tx, ty = tile
    for p in range(model.TILE_PIXELS):
        surface.set_pixel(8 * tx + p % 8, 8 * ty + p // 8, generator.choice(masks), random_planes(generator))


def half_tiles(generator, tiles_x, tiles_y):
    # Every cell of 4 x 4 tiles takes eight, as clusters of two to six that may touch.
    tiles = set()
    for top in range(0, tiles_y, CELL_TILES):
        for left in range(0, tiles_x, CELL_TILES):
            cell = None
            while cell is None:
                cell = set()
                for size in cluster_sizes(generator, CELL_TILES * CELL_TILES // 2):
                    cluster = grow_cluster(generator, left, top, size, cell)
                    if cluster is None:
                        cell = None
                        break
                    cell.update(cluster)
            tiles |= cell
    return tiles


def one_fragment_surface(seed, masks, half=False):
    generator = random.Random(seed)
    surface = model.Surface(128, 128)
    tiles = surface.tiles_x
    chosen = half_tiles(generator, tiles, tiles) if half else None
    for ty in range(tiles):
        for tx in range(tiles):
            fill_tile(surface, generator, (tx, ty), masks if chosen is None or (tx, ty) in chosen else [0])
    return surface, [(SMOOTHING, RATE_THRESHOLD)], STANDARD_BASES


def work_surface(seed):
    surface, sets, bases = rate_surface(seed, 128, WORK_MIXED_SHARE)
    generator = random.Random(seed + 1000)
    cells_x = surface.tiles_x // CELL_TILES
    taken = {(idx % surface.tiles_x, idx // surface.tiles_x)
             for idx in range(surface.tile_count) if any(surface.masks[idx])}
    for size in cluster_sizes(generator, round(WORK_ONE_FRAGMENT_SHARE * surface.tile_count)):
        cluster = None
        while cluster is None:
            cell = generator.randrange(cells_x * cells_x)
            cluster = grow_cluster(generator, CELL_TILES * (cell % cells_x), CELL_TILES * (cell // cells_x), size,
                                   taken)
        for tile in cluster:
            fill_tile(surface, generator, tile, ONE_FRAGMENT_MASKS)
        taken.update(cluster)
    return surface, sets, bases


CASES = {
    "workload": build_workload,
    "band": build_band,
    "random": build_random,
    "alledge": build_alledge,
    "edges": build_edges,
    "single": build_single,
    "config": build_config,
    "tiny": build_tiny,
    "pair": build_pair,
    "rate0": lambda: rate_surface(11, 128, 0.0),
    "rate5": lambda: rate_surface(12, 128, 0.05),
    "rate10": lambda: rate_surface(13, 128, 0.10),
    "rate20": lambda: rate_surface(14, 128, 0.20),
    "quarter": lambda: rate_surface(15, 128, 0.25, edge_pixels=64, box_pixels=0),
    "wide20": lambda: rate_surface(16, 256, 0.20),
    "copy": build_copy,
    "frag55": lambda: one_fragment_surface(17, [0x55]),
    "fragmix": lambda: one_fragment_surface(18, ONE_FRAGMENT_MASKS),
    "fraghalf": lambda: one_fragment_surface(20, ONE_FRAGMENT_MASKS, half=True),
    "fragwork": lambda: work_surface(19),
}


# FIGURES

def wrapped_pixels(surface, result, weights):
    count = 0
    for idx in range(surface.tile_count):
        if surface.is_single(idx):
            continue
        masks, fragments, flags = surface.region(idx)
        for p in range(model.TILE_PIXELS):
            if not result.edges[idx][p]:
                continue
            terms = model.filter_terms(masks, fragments, flags, weights, p % 8, p // 8)
            for c in range(4):
                total = sum(model.product(model.channels(pixel)[c], weight) for pixel, weight in terms)
                if total != model.wrap_accumulator(total):
                    count += 1
                    break
    return count


def figures_text(surface, sets, results):
    first = model.surface_figures(surface, results[0])
    beats = model.read_return_beats(surface)
    lines = [
        f"surface          {surface.width} x {surface.height} pixels, {surface.tiles_x} x {surface.tiles_y} tiles",
        f"tiles            {first['tiles']}: {first['single']} single, {first['mixed']} mixed "
        f"({100 * first['mixed'] / first['tiles']:.1f}%)",
        f"pixels           {first['pixels']}, {first['queued']} queued",
        f"read returns     {beats} beats, {100 * beats / first['tiles']:.0f} per 100 tiles",
    ]
    for n, ((weights, threshold), result) in enumerate(zip(sets, results)):
        figures = model.surface_figures(surface, result)
        mixed = max(figures["mixed"], 1)
        lines += [
            f"set {n}            threshold {threshold & model.THRESHOLD_FIELD}, "
            f"absolute weights {sum(abs(model.weight_byte(w, s)) for w in weights for s in range(4))}",
            f"  edge pixels    {figures['edge']} ({100 * figures['edge'] / figures['pixels']:.1f}% of all pixels, "
            f"{figures['edge'] / mixed:.1f} per mixed tile)",
            f"  box pixels     {figures['box']} ({figures['box'] / mixed:.1f} per mixed tile)",
            f"  wrapped pixels {wrapped_pixels(surface, result, weights)}",
        ]
    return "".join(line + "\n" for line in lines)


# OUTPUT

def write_lines(path, values, digits):
    path.write_text("".join(model.hex_line(value, digits) + "\n" for value in values))


def write_case(name, surface, sets, bases):
    folder = HERE / name
    folder.mkdir(exist_ok=True)
    tiles = surface.tile_count
    if PLANE_BYTES * tiles > bases["stride"]:
        raise ValueError(f"{name}: a plane of {PLANE_BYTES * tiles} bytes does not fit the stride")

    descriptor = [
        surface.width, surface.height,
        bases["mask"] & 0xFFFF_FFFF, bases["mask"] >> 32,
        bases["plane"] & 0xFFFF_FFFF, bases["plane"] >> 32,
        bases["stride"],
        bases["dst"] & 0xFFFF_FFFF, bases["dst"] >> 32,
        tiles, surface.tiles_x, surface.tiles_y, len(sets), 0, 0, 0,
    ]
    write_lines(folder / "descriptor.hex", descriptor, 8)

    padded = sets if len(sets) == 2 else sets * 2
    write_lines(folder / "weights.hex", [word for weights, threshold in padded for word in weights + [threshold]], 8)
    write_lines(folder / "masks.hex", [model.pack(block, 8) for block in surface.masks], 128)
    write_lines(folder / "planes.hex", [model.row_value(surface.planes[k][idx], y)
                                        for k in range(model.PLANES) for idx in range(tiles) for y in range(8)], 128)

    results = [model.resolve_surface(surface, weights, threshold) for weights, threshold in sets]
    for n in range(2):
        pixels = results[min(n, len(results) - 1)].pixels
        rows = [model.row_value(pixels[idx], y) for idx in range(tiles) for y in range(8)]
        write_lines(folder / f"expected{n}.hex", rows, 128)

    text = figures_text(surface, sets, results)
    (folder / "stats.txt").write_text(text)
    return model.surface_figures(surface, results[0]), text


def main(names):
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"unknown cases {', '.join(unknown)}; known are {', '.join(CASES)}", file=sys.stderr)
        return 2

    status = 0
    for name in names or CASES:
        surface, sets, bases = CASES[name]()
        figures, text = write_case(name, surface, sets, bases)
        print(f"{name}\n{text}")
        if name == "workload":
            edge_share = figures["edge"] / figures["pixels"]
            mixed_share = figures["mixed"] / figures["tiles"]
            print(f"workload: edge pixels {100 * edge_share:.1f}%, mixed tiles {100 * mixed_share:.1f}%")
            if not (WORKLOAD_EDGE_SHARE[0] <= edge_share <= WORKLOAD_EDGE_SHARE[1]
                    and WORKLOAD_MIXED_SHARE[0] <= mixed_share <= WORKLOAD_MIXED_SHARE[1]):
                print("workload: outside the reference workload's bands", file=sys.stderr)
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
