#!/usr/bin/env python3
# ============================================================================
# vsc_model.py : bit-exact reference model of the compositor
# ============================================================================

import math
import random
import sys
from fractions import Fraction

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
ONE          = 1 << 16
TILE_SIZE    = 16
SLOT_COUNT   = 16
LOOKAHEAD    = 3
BOX_MARGIN   = 2
DEGENERATE_C = ONE // 16

# corner k values carry the rounding of C, so an edge that ends exactly on a
# slice plane can read as just short of it; count crossings within 1/16 slice
CROSSING_TOLERANCE = ONE // 16

OPCODE_VIEW      = 1
OPCODE_VOLUME    = 2
OPCODE_TABLE     = 3
OPCODE_TILE      = 4
OPCODE_FRAME_END = 5
OPCODE_DIRECTIVE = 0xE
END_WORD         = (1 << 64) - 1

DIRECTIVE_WAIT_TILES = 1
DIRECTIVE_MEMORY     = 2
DIRECTIVE_WAIT       = 3
DIRECTIVE_APB_WRITE  = 4

REG_CONTROL = 0x018

VIEW_WORDS = 28


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Fixed point
# ----------------------------------------------------------------------------
def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def to_fixed(value):
    exact = Fraction(value) * ONE
    return math.floor(exact + Fraction(1, 2))


def check_fixed(value, name):
    if not -(1 << 31) <= value < (1 << 31):
        raise ModelError(f"{name} = {value} does not fit in 32 bits")
    return value


def floor_fixed(raw):
    return raw >> 16


# ----------------------------------------------------------------------------
# View words
# ----------------------------------------------------------------------------
class View:
    def __init__(self, origin, u, v, w, k_count):
        self.O = [check_fixed(x, "O") for x in origin]
        self.U = [check_fixed(x, "U") for x in u]
        self.V = [check_fixed(x, "V") for x in v]
        self.W = [check_fixed(x, "W") for x in w]
        self.K = k_count
        if not 1 <= k_count <= 256:
            raise ModelError(f"slice count {k_count} out of range")

        # exact inverse of the rounded [U V W] columns, then rounded rows
        matrix = [[Fraction(self.U[i], ONE), Fraction(self.V[i], ONE), Fraction(self.W[i], ONE)]
                  for i in range(3)]
        inverse = invert3(matrix)
        self.exact_rows = inverse
        self.A = [check_fixed(to_fixed(inverse[0][i]), "A") for i in range(3)]
        self.B = [check_fixed(to_fixed(inverse[1][i]), "B") for i in range(3)]
        self.C = [check_fixed(to_fixed(inverse[2][i]), "C") for i in range(3)]

        self.degenerate = any(abs(c) < DEGENERATE_C for c in self.C)
        self.RA = [0, 0, 0]
        self.RB = [0, 0, 0]
        for i in range(3):
            if abs(self.C[i]) >= DEGENERATE_C:
                self.RA[i] = check_fixed(to_fixed(Fraction(self.A[i], self.C[i])), "RA")
                self.RB[i] = check_fixed(to_fixed(Fraction(self.B[i], self.C[i])), "RB")

    def words(self):
        values = self.O + self.U + self.V + self.W + self.A + self.B + self.C + self.RA + self.RB
        return [x & 0xFFFFFFFF for x in values] + [self.K & 0x1FF]

    def sample_t(self, px, py, k):
        return [wrap32(self.O[i] + px * self.U[i] + py * self.V[i] + k * self.W[i]) for i in range(3)]


def invert3(m):
    a, b, c = m[0]
    d, e, f = m[1]
    g, h, i = m[2]
    det = a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g)
    if det == 0:
        raise ModelError("singular view matrix")
    return [
        [(e * i - f * h) / det, (c * h - b * i) / det, (b * f - c * e) / det],
        [(f * g - d * i) / det, (a * i - c * g) / det, (c * d - a * f) / det],
        [(d * h - e * g) / det, (b * g - a * h) / det, (a * e - b * d) / det],
    ]


def rotation_x(degrees):
    a = math.radians(degrees)
    return [[1.0, 0.0, 0.0], [0.0, math.cos(a), -math.sin(a)], [0.0, math.sin(a), math.cos(a)]]


def rotation_y(degrees):
    a = math.radians(degrees)
    return [[math.cos(a), 0.0, math.sin(a)], [0.0, 1.0, 0.0], [-math.sin(a), 0.0, math.cos(a)]]


def matrix_product(p, q):
    return [[sum(p[r][j] * q[j][c] for j in range(3)) for c in range(3)] for r in range(3)]


def make_view(rotation, scale, centre_pixel, volume_centre, depth_range, k_count):
    """Rows of rotation are the screen x, screen y and depth axes in volume coordinates."""
    depth_low, depth_high = depth_range
    spacing = (depth_high - depth_low) / k_count
    centre_x, centre_y = centre_pixel

    u = [rotation[0][i] / scale for i in range(3)]
    v = [rotation[1][i] / scale for i in range(3)]
    w = [rotation[2][i] * spacing for i in range(3)]
    first_depth = depth_low + 0.5 * spacing
    origin = [volume_centre[i] - centre_x * u[i] - centre_y * v[i] + first_depth * rotation[2][i]
              for i in range(3)]

    return View([to_fixed(x) for x in origin], [to_fixed(x) for x in u],
                [to_fixed(x) for x in v], [to_fixed(x) for x in w], k_count)


def projected_extent(rotation, size):
    return [sum(abs(rotation[r][i]) * size[i] for i in range(3)) for r in range(3)]


def benchmark_view():
    # 30 degrees about x, then 40 degrees about y, bounding box over pixels 0..63
    rotation = matrix_product(rotation_y(40.0), rotation_x(30.0))
    size = [32.0, 32.0, 32.0]
    extent = projected_extent(rotation, size)
    scale = 64.0 / max(extent[0], extent[1])
    half_depth = extent[2] / 2
    return make_view(rotation, scale, (31.5, 31.5), (16.0, 16.0, 16.0), (-half_depth, half_depth), 16)


# ----------------------------------------------------------------------------
# Volume and memory image
# ----------------------------------------------------------------------------
class Volume:
    def __init__(self, bricks, data, base=0):
        self.bricks = tuple(bricks)
        self.size = tuple(8 * n for n in bricks)
        self.base = base
        if base % 512:
            raise ModelError("volume base must be 512-byte aligned")
        if any(not 1 <= n <= 16 for n in bricks):
            raise ModelError(f"brick counts {bricks} out of range")
        if len(data) != self.size[0] * self.size[1] * self.size[2]:
            raise ModelError("volume data size mismatch")
        self.data = bytes(data)

    def voxel(self, x, y, z):
        return self.data[x + self.size[0] * (y + self.size[1] * z)]

    def brick_address(self, bx, by, bz):
        nbx, nby, _ = self.bricks
        return self.base + 512 * (bx + nbx * (by + nby * bz))

    def brick_bytes(self, bx, by, bz):
        image = bytearray(512)
        for vz in range(8):
            for vy in range(8):
                for vx in range(8):
                    block = (vx >> 1) + 4 * (vy >> 1) + 16 * (vz >> 1)
                    offset = 8 * block + (vx & 1) + 2 * (vy & 1) + 4 * (vz & 1)
                    image[offset] = self.voxel(8 * bx + vx, 8 * by + vy, 8 * bz + vz)
        return bytes(image)

    def memory_image(self):
        nbx, nby, nbz = self.bricks
        image = bytearray(self.base + 512 * nbx * nby * nbz)
        for bz in range(nbz):
            for by in range(nby):
                for bx in range(nbx):
                    address = self.brick_address(bx, by, bz)
                    image[address:address + 512] = self.brick_bytes(bx, by, bz)
        return bytes(image)

    def command(self):
        nbx, nby, nbz = self.bricks
        return (OPCODE_VOLUME << 60) | ((nbz - 1) << 40) | ((nby - 1) << 36) | ((nbx - 1) << 32) | self.base


def memory_lines(image):
    if len(image) % 16:
        image = image + bytes(16 - len(image) % 16)
    return [int.from_bytes(image[i:i + 16], "little") for i in range(0, len(image), 16)]


# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------
def box_range(view, row, low, high):
    """Floor-shifted screen or slice range of the box [low, high] (Q16.16)."""
    base = sum((row[i] * (low[i] - view.O[i])) >> 16 for i in range(3))
    spans = [(row[i] * (high[i] - low[i])) >> 16 for i in range(3)]
    return base + sum(min(0, s) for s in spans), base + sum(max(0, s) for s in spans)


def box_meets_tile(view, low, high, tx, ty):
    """Screen box widened by one pixel against the tile, and the slice range
    widened by one slice on each side: floor(kmax) >= -1 covers the rounding
    of a corner value below slice 0, as floor(kmin) <= K does above K - 1."""
    x0 = TILE_SIZE * tx
    y0 = TILE_SIZE * ty
    x_min, x_max = box_range(view, view.A, low, high)
    y_min, y_max = box_range(view, view.B, low, high)
    k_min, k_max = box_range(view, view.C, low, high)
    return (floor_fixed(x_max) >= x0 - 1 and floor_fixed(x_min) <= x0 + TILE_SIZE and
            floor_fixed(y_max) >= y0 - 1 and floor_fixed(y_min) <= y0 + TILE_SIZE and
            floor_fixed(k_max) >= -1 and floor_fixed(k_min) <= view.K)


def brick_order(view, bricks):
    axes = []
    for i in range(3):
        indices = list(range(bricks[i]))
        if view.W[i] < 0:
            indices.reverse()
        axes.append(indices)
    for bz in axes[2]:
        for by in axes[1]:
            for bx in axes[0]:
                yield (bx, by, bz)


def reach_mask(view, bricks, brick, tx, ty):
    mask = 1
    for d in range(1, 8):
        offset = (d & 1, (d >> 1) & 1, (d >> 2) & 1)
        if any(brick[i] + offset[i] >= bricks[i] for i in range(3)):
            continue
        low = [(8 * brick[i] + 7 * offset[i]) << 16 for i in range(3)]
        high = [(8 * brick[i] + 8) << 16 for i in range(3)]
        if box_meets_tile(view, low, high, tx, ty):
            mask |= 1 << d
    return mask


def walk(view, bricks, tx, ty, brick_only=False):
    """Visited bricks of one tile, front to back, with their reach masks."""
    visits = []
    for brick in brick_order(view, bricks):
        low = [(8 * brick[i]) << 16 for i in range(3)]
        high = [(8 * brick[i] + 8) << 16 for i in range(3)]
        if box_meets_tile(view, low, high, tx, ty):
            mask = 1 if brick_only else reach_mask(view, bricks, brick, tx, ty)
            visits.append((brick, mask))
    return visits


# ----------------------------------------------------------------------------
# Slice setup
# ----------------------------------------------------------------------------
class Polygon:
    def __init__(self, brick, k, box, t0, last=False, empty=False):
        self.brick = brick
        self.k = k
        self.box = box
        self.t0 = t0
        self.last = last
        self.empty = empty

    def word(self, tx, ty):
        """poly_data[133:0] as sent to the pipe."""
        if self.empty:
            x0 = y0 = x1 = y1 = 0
        else:
            x0, y0, x1, y1 = [self.box[0] - TILE_SIZE * tx, self.box[1] - TILE_SIZE * ty,
                              self.box[2] - TILE_SIZE * tx, self.box[3] - TILE_SIZE * ty]
        t0 = [x & 0xFFFFFFFF for x in self.t0]
        bx, by, bz = self.brick
        return (self.k | (x0 << 8) | (y0 << 12) | (x1 << 16) | (y1 << 20) |
                (int(self.last) << 24) | (int(self.empty) << 25) |
                (bx << 26) | (by << 30) | (bz << 34) |
                (t0[0] << 38) | (t0[1] << 70) | (t0[2] << 102))


def slice_range(view, corners):
    k_values = [c[2] for c in corners]
    return max(0, floor_fixed(min(k_values))), min(view.K - 1, floor_fixed(max(k_values)) + 1)


EDGES = [(corner, axis) for axis in range(3) for corner in range(8) if not corner & (1 << axis)]


def brick_corners(view, brick):
    corners = []
    for c in range(8):
        point = [(8 * brick[i] + 8 * ((c >> i) & 1)) << 16 for i in range(3)]
        sx = sum((view.A[i] * (point[i] - view.O[i])) >> 16 for i in range(3))
        sy = sum((view.B[i] * (point[i] - view.O[i])) >> 16 for i in range(3))
        sk = sum((view.C[i] * (point[i] - view.O[i])) >> 16 for i in range(3))
        corners.append((sx, sy, sk))
    return corners


def setup(view, brick, tx, ty):
    """Polygon descriptors of one (tile, brick) pair in slice order."""
    corners = brick_corners(view, brick)
    k_first, k_last = slice_range(view, corners)
    tile_x0 = TILE_SIZE * tx
    tile_y0 = TILE_SIZE * ty

    polygons = []
    for ks in range(k_first, k_last + 1):
        plane = ks << 16
        xs = []
        ys = []
        for corner, axis in EDGES:
            sx_p, sy_p, k_p = corners[corner]
            k_q = corners[corner | (1 << axis)][2]
            if min(k_p, k_q) - CROSSING_TOLERANCE <= plane <= max(k_p, k_q) + CROSSING_TOLERANCE:
                xs.append(sx_p + (((plane - k_p) * view.RA[axis]) >> 16))
                ys.append(sy_p + (((plane - k_p) * view.RB[axis]) >> 16))
        if not xs:
            continue
        if view.degenerate:
            xs = [c[0] for c in corners]
            ys = [c[1] for c in corners]

        x0 = max(tile_x0, floor_fixed(min(xs)) - BOX_MARGIN)
        x1 = min(tile_x0 + TILE_SIZE - 1, floor_fixed(max(xs)) + BOX_MARGIN)
        y0 = max(tile_y0, floor_fixed(min(ys)) - BOX_MARGIN)
        y1 = min(tile_y0 + TILE_SIZE - 1, floor_fixed(max(ys)) + BOX_MARGIN)
        if x0 > x1 or y0 > y1:
            continue

        polygons.append(Polygon(brick, ks, (x0, y0, x1, y1), view.sample_t(x0, y0, ks)))

    if polygons:
        polygons[-1].last = True
    else:
        polygons.append(Polygon(brick, 0, None, [0, 0, 0], last=True, empty=True))
    return polygons


# ----------------------------------------------------------------------------
# Raster and containment
# ----------------------------------------------------------------------------
def contains(brick, t):
    return all((t[i] >> 19) == brick[i] for i in range(3))


def raster(view, polygon):
    """Inside samples of a polygon, row by row, as (px, py, t)."""
    if polygon.empty:
        return []
    x0, y0, x1, y1 = polygon.box
    samples = []
    row_t = list(polygon.t0)
    for py in range(y0, y1 + 1):
        t = list(row_t)
        for px in range(x0, x1 + 1):
            if contains(polygon.brick, t):
                samples.append((px, py, tuple(t)))
            t = [wrap32(t[i] + view.U[i]) for i in range(3)]
        row_t = [wrap32(row_t[i] + view.V[i]) for i in range(3)]
    return samples


# ----------------------------------------------------------------------------
# Footprint and cache addressing
# ----------------------------------------------------------------------------
class Footprint:
    def __init__(self, t, size):
        self.base = [t[i] >> 16 for i in range(3)]
        self.fraction = [(t[i] >> 8) & 0xFF for i in range(3)]
        self.upper = [min(self.base[i] + 1, size[i] - 1) for i in range(3)]
        self.blocks_per_axis = [1 if (self.base[i] % 2 == 0 or self.base[i] == size[i] - 1) else 2
                                for i in range(3)]
        self.block_class = self.blocks_per_axis[0] * self.blocks_per_axis[1] * self.blocks_per_axis[2]

    def voxel_index(self, offset):
        return [self.upper[i] if offset[i] else self.base[i] for i in range(3)]

    def bricks(self):
        found = set()
        for c in range(8):
            v = self.voxel_index(((c & 1), (c >> 1) & 1, (c >> 2) & 1))
            found.add(tuple(x >> 3 for x in v))
        return found

    def blocks(self, slot_of=None):
        """Distinct blocks as (brick, bank, word); word is 9 bits when slot_of is given."""
        found = {}
        for c in range(8):
            v = self.voxel_index(((c & 1), (c >> 1) & 1, (c >> 2) & 1))
            brick = tuple(x >> 3 for x in v)
            block = [(x & 7) >> 1 for x in v]
            bank = (block[0] + block[1] + block[2]) & 1
            word = (block[2] << 3) | (block[1] << 1) | (block[0] >> 1)
            if slot_of is not None:
                word |= slot_of(brick) << 5
            found[(brick, tuple(block))] = (brick, bank, word)
        return list(found.values())


def word_address(slot, block):
    x, y, z = block
    return (slot << 5) | (z << 3) | (y << 1) | (x >> 1)


# ----------------------------------------------------------------------------
# Filter, classification and blend
# ----------------------------------------------------------------------------
def lerp(a, b, f):
    return a + (((b - a) * f + 128) >> 8)


def filter_sample(volume, footprint, trace=None):
    x0, y0, z0 = footprint.base
    x1, y1, z1 = footprint.upper
    fx, fy, fz = footprint.fraction
    v = volume.voxel
    c00 = lerp(v(x0, y0, z0), v(x1, y0, z0), fx)
    c10 = lerp(v(x0, y1, z0), v(x1, y1, z0), fx)
    c01 = lerp(v(x0, y0, z1), v(x1, y0, z1), fx)
    c11 = lerp(v(x0, y1, z1), v(x1, y1, z1), fx)
    c0 = lerp(c00, c10, fy)
    c1 = lerp(c01, c11, fy)
    value = lerp(c0, c1, fz)
    if trace is not None:
        trace.extend([c00, c10, c01, c11, c0, c1, value])
    return value


def channels(pixel):
    return [(pixel >> (8 * n)) & 0xFF for n in range(4)]


def pack(values):
    return sum(values[n] << (8 * n) for n in range(4))


def blend(destination, source):
    d = channels(destination)
    s = channels(source)
    out = []
    for n in range(4):
        x = (255 - d[3]) * s[n] + 128
        out.append(min(255, d[n] + ((x + (x >> 8)) >> 8)))
    return pack(out)


def tile_beats(pixels):
    beats = []
    for i in range(128):
        x = 2 * (i % 8)
        y = i // 8
        beats.append(pixels[16 * y + x] | (pixels[16 * y + x + 1] << 32))
    return beats


# ----------------------------------------------------------------------------
# Tile rendering
# ----------------------------------------------------------------------------
class TileResult:
    def __init__(self, tx, ty):
        self.tx = tx
        self.ty = ty
        self.pixels = [0] * 256
        self.visits = []
        self.polygons = []
        self.samples = []

    def beats(self):
        return tile_beats(self.pixels)


def render_tile(view, volume, table, tx, ty, brick_only=False, keep_samples=False):
    result = TileResult(tx, ty)
    result.visits = walk(view, volume.bricks, tx, ty, brick_only)
    for brick, mask in result.visits:
        polygons = setup(view, brick, tx, ty)
        for polygon in polygons:
            samples = raster(view, polygon)
            result.polygons.append((polygon, len(samples)))
            for px, py, t in samples:
                footprint = Footprint(t, volume.size)
                value = filter_sample(volume, footprint)
                index = TILE_SIZE * (py - TILE_SIZE * ty) + (px - TILE_SIZE * tx)
                result.pixels[index] = blend(result.pixels[index], table[value])
                if keep_samples:
                    result.samples.append((brick, mask, polygon.k, px, py, t, footprint))
                else:
                    result.samples.append((brick, footprint.block_class))
    return result


# ----------------------------------------------------------------------------
# Untimed cache reference
# ----------------------------------------------------------------------------
def brick_set(brick, mask, bricks):
    members = []
    for d in range(8):
        if mask & (1 << d):
            member = (brick[0] + (d & 1), brick[1] + ((d >> 1) & 1), brick[2] + ((d >> 2) & 1))
            if all(member[i] < bricks[i] for i in range(3)):
                members.append(member)
    return members


class CacheReference:
    """Prefetch of each announced brick's set, 16 slots, LRU among unreferenced slots."""

    def __init__(self):
        self.fills = 0
        self.demand = 0
        self.invalidate()

    def invalidate(self):
        self.resident = {}
        self.clock = 0

    def touch(self, brick):
        self.clock += 1
        self.resident[brick] = self.clock

    def fetch(self, brick, protected, demand=False):
        if brick in self.resident:
            return True
        if len(self.resident) >= SLOT_COUNT:
            candidates = [b for b in self.resident if b not in protected]
            if not candidates:
                return False
            victim = min(candidates, key=lambda b: self.resident[b])
            del self.resident[victim]
        self.touch(brick)
        if demand:
            self.demand += 1
        else:
            self.fills += 1
        return True

    def run(self, sequence, bricks):
        """sequence: (brick, mask, needed) per visited brick, needed the footprint bricks."""
        sets = [brick_set(b, m, bricks) for b, m, _ in sequence]
        for n, (brick, mask, needed) in enumerate(sequence):
            window = sets[n:n + 1 + LOOKAHEAD]
            current = set(sets[n])
            protected = set().union(*window)
            for members in window:
                for member in members:
                    self.fetch(member, protected)
            for member in sets[n]:
                self.touch(member)
            for member in needed:
                if member not in self.resident:
                    self.fetch(member, current | {member}, demand=True)
                    current.add(member)


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def view_commands(view):
    return [(OPCODE_VIEW << 60) | (i << 32) | word for i, word in enumerate(view.words())]


def table_commands(table):
    return [(OPCODE_TABLE << 60) | (i << 32) | (entry & 0xFFFFFFFF) for i, entry in enumerate(table)]


def tile_command(tx, ty, pipe):
    return (OPCODE_TILE << 60) | (pipe << 48) | (ty << 40) | (tx << 32)


def frame_end_command():
    return OPCODE_FRAME_END << 60


def directive_wait_tiles():
    return (OPCODE_DIRECTIVE << 60) | DIRECTIVE_WAIT_TILES


def directive_memory(image):
    return (OPCODE_DIRECTIVE << 60) | (image << 8) | DIRECTIVE_MEMORY


def directive_wait(clocks):
    return (OPCODE_DIRECTIVE << 60) | (clocks << 8) | DIRECTIVE_WAIT


def directive_apb_write(address, data):
    return (OPCODE_DIRECTIVE << 60) | (data << 20) | (address << 8) | DIRECTIVE_APB_WRITE


def benchmark_pipe(tx, ty):
    return 2 * (ty % 2) + (tx % 2)


def benchmark_tiles():
    """(tx, ty, pipe) in command order: pipes interleaved, each pipe's centre tile first."""
    by_pipe = [[], [], [], []]
    for ty in range(4):
        for tx in range(4):
            by_pipe[benchmark_pipe(tx, ty)].append((tx, ty))
    for tiles in by_pipe:
        tiles.sort(key=lambda tile: ((tile[0] - 1.5) ** 2 + (tile[1] - 1.5) ** 2, tile[1], tile[0]))
    return [(tx, ty, pipe) for n in range(4) for pipe in range(4) for tx, ty in [by_pipe[pipe][n]]]


# ----------------------------------------------------------------------------
# Synthetic content
# ----------------------------------------------------------------------------
def synthetic_field(size, blobs, shell, background=0.0):
    """8-bit field: Gaussian blobs (centre, radius, peak) plus a spherical shell."""
    nx, ny, nz = size
    data = bytearray(nx * ny * nz)
    shell_centre, shell_radius, shell_width, shell_peak = shell
    for z in range(nz):
        for y in range(ny):
            for x in range(nx):
                value = background
                for centre, radius, peak in blobs:
                    d2 = (x - centre[0]) ** 2 + (y - centre[1]) ** 2 + (z - centre[2]) ** 2
                    value += peak * math.exp(-d2 / (2.0 * radius * radius))
                r = math.sqrt((x - shell_centre[0]) ** 2 + (y - shell_centre[1]) ** 2 +
                              (z - shell_centre[2]) ** 2)
                value += shell_peak * math.exp(-((r - shell_radius) / shell_width) ** 2)
                data[x + nx * (y + ny * z)] = max(0, min(255, int(value + 0.5)))
    return bytes(data)


def ramp_table(threshold=24, slope=0.5):
    """Premultiplied ramp from dark red to pale yellow, transparent below the threshold."""
    table = []
    for value in range(256):
        alpha = max(0, min(255, int((value - threshold) * slope + 0.5)))
        level = value / 255.0
        colour = (1.0, 0.35 + 0.6 * level, 0.15 + 0.7 * level * level)
        r, g, b = [min(alpha, int(alpha * c + 0.5)) for c in colour]
        table.append(pack([r, g, b, alpha]))
    return table


def benchmark_volume():
    blobs = [((11.0, 12.0, 10.0), 4.0, 150.0),
             ((21.0, 19.0, 20.0), 5.0, 170.0),
             ((17.0, 25.0, 9.0), 3.0, 120.0)]
    shell = ((15.5, 15.5, 15.5), 13.0, 1.6, 110.0)
    return Volume((4, 4, 4), synthetic_field((32, 32, 32), blobs, shell, background=30.0))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_frame(view, volume, tiles, brick_only=False):
    """Exactly-once coverage, reach masks and arithmetic ranges; returns the sample count."""
    composited = {}
    tile_set = set(tiles)
    for tx, ty in tiles:
        result = render_tile(view, volume, [0] * 256, tx, ty, brick_only, keep_samples=True)
        masks = dict(result.visits)
        for brick, mask, k, px, py, t, footprint in result.samples:
            key = (px, py, k)
            if key in composited:
                raise ModelError(f"sample {key} composited twice (bricks {composited[key]} and {brick})")
            composited[key] = brick
            if not brick_only:
                for member in footprint.bricks():
                    d = sum((member[i] - brick[i]) << i for i in range(3))
                    if not masks[brick] & (1 << d):
                        raise ModelError(f"sample {key} needs brick {member} outside the mask of {brick}")
            if any(not 0 <= f <= 255 for f in footprint.fraction):
                raise ModelError(f"weight out of range at {key}")
            trace = []
            filter_sample(volume, footprint, trace)
            if any(not 0 <= x <= 255 for x in trace):
                raise ModelError(f"lerp out of range at {key}: {trace}")

    # brute force over every pixel and slice of the tiles
    expected = 0
    for tx, ty in tile_set:
        for py in range(TILE_SIZE * ty, TILE_SIZE * ty + TILE_SIZE):
            for px in range(TILE_SIZE * tx, TILE_SIZE * tx + TILE_SIZE):
                for k in range(view.K):
                    t = view.sample_t(px, py, k)
                    if all(0 <= (t[i] >> 16) < volume.size[i] for i in range(3)):
                        expected += 1
                        if (px, py, k) not in composited:
                            raise ModelError(f"sample {(px, py, k)} at t={t} never composited")
    if expected != len(composited):
        raise ModelError(f"{len(composited)} samples composited, {expected} inside the volume")
    check_walk_range(view, volume.bricks, tiles)
    return expected


def check_walk_range(view, bricks, tiles):
    """Every value that the walker holds fits its 32-bit signed registers."""
    limit = 1 << 31
    rows = [view.A, view.B, view.C]
    checked = 0

    def fits(value, what):
        nonlocal checked
        checked += 1
        if not -limit <= value < limit:
            raise ModelError(f"walker {what} = {value} does not fit in 32 bits")

    for r in range(3):
        a = rows[r]
        height = view.K + 1 if r == 2 else TILE_SIZE + 2
        first = [bricks[j] - 1 if view.W[j] < 0 else 0 for j in range(3)]
        base = sum((-a[j] * view.O[j]) >> 16 for j in range(3))
        fits(base, f"base of row {r}")

        # per-view sums, step by step as the walker forms them
        total = base
        for j in range(3):
            for _ in range(first[j]):
                total += 8 * a[j]
                fits(total, f"first-brick sum of row {r}")
        for j in range(3):
            total += min(0, 8 * a[j])
            fits(total, f"first-brick sum of row {r}")
        for outer in (1, 2):
            total = 0
            for j in range(outer):
                for _ in range(bricks[j] - 1):
                    total += 8 * a[j] if view.W[j] < 0 else -8 * a[j]
                    fits(total, f"wrap sum of row {r}")
            total += -8 * a[outer] if view.W[outer] < 0 else 8 * a[outer]
            fits(total, f"wrap sum of row {r}")
        span = height << 16
        for j in range(3):
            span += abs(8 * a[j])
            fits(span, f"span sum of row {r}")

        # folded box and sub-box values of every brick on every tile
        raise_minimum = [7 * max(0, a[j]) for j in range(3)]
        lower_maximum = [7 * min(0, a[j]) for j in range(3)]
        for tx, ty in tiles:
            high = view.K if r == 2 else TILE_SIZE * (tx if r == 0 else ty) + TILE_SIZE
            for bz in range(bricks[2]):
                for by in range(bricks[1]):
                    for bx in range(bricks[0]):
                        brick = (bx, by, bz)
                        low = [(8 * brick[i]) << 16 for i in range(3)]
                        top = [(8 * brick[i] + 8) << 16 for i in range(3)]
                        minimum, maximum = box_range(view, a, low, top)
                        folded = minimum - ((high + 1) << 16)
                        if maximum - minimum + (height << 16) != span:
                            raise ModelError(f"walker span of row {r} disagrees with the box range")
                        for d in range(8):
                            offset = [(d >> i) & 1 for i in range(3)]
                            fits(folded + sum(offset[i] * raise_minimum[i] for i in range(3)),
                                 f"folded minimum of row {r}")
                            fits(folded + span + sum(offset[i] * lower_maximum[i] for i in range(3)),
                                 f"folded maximum of row {r}")
    return checked


def hexagon_meets_tile(view, low, high, tx, ty):
    """Exact test of the projected box against the unwidened tile, with the exact inverse view."""
    rows = view.exact_rows
    corners = [[Fraction((high[i] if (n >> i) & 1 else low[i]) - view.O[i], ONE) for i in range(3)]
               for n in range(8)]
    points = [[sum(rows[r][i] * c[i] for i in range(3)) for r in range(2)] for c in corners]
    x0 = TILE_SIZE * tx
    y0 = TILE_SIZE * ty
    rectangle = [(x, y) for x in (x0, x0 + TILE_SIZE - 1) for y in (y0, y0 + TILE_SIZE - 1)]
    axes = [(1, 0), (0, 1)] + [(-rows[1][i], rows[0][i]) for i in range(3)]
    for a in axes:
        box = [a[0] * p[0] + a[1] * p[1] for p in points]
        tile = [a[0] * p[0] + a[1] * p[1] for p in rectangle]
        if max(box) < min(tile) or max(tile) < min(box):
            return False
    return True


def check_walk_margin(view_count=4, seed=2):
    """Every box whose exact projection meets a tile must pass the fixed-point walk test."""
    rng = random.Random(seed)
    checked = 0
    for _ in range(view_count):
        rotation = matrix_product(rotation_x(rng.uniform(0, 360)),
                                  matrix_product(rotation_y(rng.uniform(0, 360)), rotation_x(rng.uniform(0, 360))))
        view = make_view(rotation, rng.uniform(0.5, 2.5), (31.5 + rng.uniform(-8, 8), 31.5 + rng.uniform(-8, 8)),
                         (16.0, 16.0, 16.0), (-28.0, 28.0), 16)
        for ty in (1, 2):
            for tx in (1, 2):
                for brick in brick_order(view, (4, 4, 4)):
                    for d in range(8):
                        offset = (d & 1, (d >> 1) & 1, (d >> 2) & 1)
                        low = [(8 * brick[i] + 7 * offset[i]) << 16 for i in range(3)]
                        high = [(8 * brick[i] + 8) << 16 for i in range(3)]
                        k_min, k_max = box_range(view, view.C, low, high)
                        if floor_fixed(k_max) < 0 or floor_fixed(k_min) > view.K:
                            continue
                        if hexagon_meets_tile(view, low, high, tx, ty):
                            checked += 1
                            if not box_meets_tile(view, low, high, tx, ty):
                                raise ModelError(f"walk test misses box {low}..{high} on tile {(tx, ty)}")
    return checked


def check_walk_range_views(view_count=8, seed=3):
    """The walker's 32-bit range over random views of a 16-brick volume."""
    rng = random.Random(seed)
    checked = 0
    for _ in range(view_count):
        rotation = matrix_product(rotation_x(rng.uniform(0, 360)),
                                  matrix_product(rotation_y(rng.uniform(0, 360)), rotation_x(rng.uniform(0, 360))))
        view = make_view(rotation, rng.uniform(0.25, 4.0), (rng.uniform(0, 4095), rng.uniform(0, 4095)),
                         (64.0, 64.0, 64.0), (-112.0, 112.0), 256)
        tiles = [(rng.randint(0, 255), rng.randint(0, 255)) for _ in range(2)]
        checked += check_walk_range(view, (16, 16, 16), tiles)
    return checked


def check_blend_and_lerp():
    for a in range(0, 256, 5):
        for b in range(0, 256, 3):
            for f in (0, 1, 127, 128, 254, 255):
                if not 0 <= lerp(a, b, f) <= 255:
                    raise ModelError(f"lerp({a}, {b}, {f}) out of range")
    for d_alpha in (0, 1, 128, 254, 255):
        for s in (0, 1, 128, 255):
            out = channels(blend(pack([d_alpha] * 4), pack([s] * 4)))
            if any(not 0 <= x <= 255 for x in out):
                raise ModelError("blend out of range")
    if blend(pack([255] * 4), pack([255] * 4)) != pack([255] * 4):
        raise ModelError("blend of opaque over opaque changed the pixel")
    if blend(0, pack([10, 20, 30, 40])) != pack([10, 20, 30, 40]):
        raise ModelError("blend over transparent black is not the source")


def self_test():
    check_blend_and_lerp()
    view = benchmark_view()
    volume = benchmark_volume()
    tiles = [(tx, ty) for ty in range(4) for tx in range(4)]
    samples = check_frame(view, volume, tiles)
    print(f"benchmark: {samples} samples, each composited once, every footprint inside its reach mask")
    boxes = check_walk_margin()
    print(f"walk margin: {boxes} boxes meeting a tile exactly, each passed by the walk test")
    values = check_walk_range_views()
    print(f"walk range: {values} walker values within 32 bits over random views")
    print("self-test passed")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(arguments):
    if arguments == ["--self-test"]:
        try:
            self_test()
        except ModelError as error:
            print(f"SELF-TEST FAILED: {error}", file=sys.stderr)
            return 1
        return 0
    if arguments == ["--view-words"]:
        for i, word in enumerate(benchmark_view().words()):
            print(f"{i:2d} {word:08X}")
        return 0
    print("usage: vsc_model.py --self-test | --view-words", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
