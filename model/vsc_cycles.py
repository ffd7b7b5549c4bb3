#!/usr/bin/env python3
# ============================================================================
# vsc_cycles.py : cycle estimate of the benchmark render
# ============================================================================

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vsc_model as model

# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------
# Boundary, setup and back-end latencies are estimates for RTL not yet written.
PIPES            = 4
TILE_QUEUE       = 2
AXI_LATENCY      = 40
BURST_BEATS      = 32
BOUNDARY_DELAY   = 2
SETUP_BRICK      = 2
SETUP_POLYGON    = 4
SETUP_REJECT     = 1
BACK_END_DELAY   = 6
BLEND_LOOP       = 4
BANK_CLOCKS      = {1: 1, 2: 1, 4: 2, 8: 4}
PREAMBLE         = 1 + model.VIEW_WORDS + 256

CAUSES = ["sample", "fill_write", "interlock", "buffer_swap", "fill_wait", "demand_wait",
          "setup", "raster", "no_work", "done"]


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------
class Descriptor:
    def __init__(self, rejected, empty, samples):
        self.rejected = rejected
        self.empty = empty
        self.samples = samples


class BrickJob:
    def __init__(self, brick, members, descriptors):
        self.brick = brick
        self.members = members
        self.descriptors = descriptors


class TileJob:
    def __init__(self, tx, ty, pipe, candidates, bricks, written):
        self.tx = tx
        self.ty = ty
        self.pipe = pipe
        self.candidates = candidates
        self.bricks = bricks
        self.written = written


def build_tile(view, volume, tx, ty, pipe, masks="walk"):
    result = model.render_tile(view, volume, [0] * 256, tx, ty, keep_samples=True)
    samples = deque(result.samples)
    polygons = deque(result.polygons)
    written = set()
    bricks = []
    for brick, mask in result.visits:
        members = model.brick_set(brick, mask, volume.bricks)
        k_first, k_last = model.slice_range(view, model.brick_corners(view, brick))
        descriptors = []
        next_slice = k_first
        while polygons and polygons[0][0].brick == brick:
            polygon, count = polygons.popleft()
            if polygon.empty:
                rejected = max(0, k_last - k_first + 1)
            else:
                rejected = polygon.k - next_slice
            next_slice = polygon.k + 1
            items = []
            for _ in range(count):
                _, _, _, px, py, _, footprint = samples.popleft()
                pixel = model.TILE_SIZE * (py - model.TILE_SIZE * ty) + (px - model.TILE_SIZE * tx)
                written.add(pixel)
                bank = footprint.blocks()[0][1]
                items.append((pixel, footprint.block_class, tuple(footprint.bricks()), bank))
            descriptors.append(Descriptor(rejected, polygon.empty, items))
            if polygon.last:
                break
        if masks == "used":
            used = set().union(*[set(item[2]) for d in descriptors for item in d.samples])
            members = [m for m in members if m in used]
        bricks.append(BrickJob(brick, members, descriptors))
    count = volume.bricks[0] * volume.bricks[1] * volume.bricks[2]
    return TileJob(tx, ty, pipe, count, bricks, written)


# ----------------------------------------------------------------------------
# Pipe state
# ----------------------------------------------------------------------------
class Pipe:
    def __init__(self, number, fetch_depth, poly_depth, outstanding_limit, announce_depth, fill_buffer):
        self.number = number
        self.fill_buffer = fill_buffer
        self.fetch_depth = fetch_depth
        self.poly_depth = poly_depth
        self.outstanding_limit = outstanding_limit
        self.announce_depth = announce_depth

        self.tile_queue = deque()
        self.walk_tile = None
        self.walk_position = 0
        self.walk_next = 0
        self.work = deque()
        self.announced = deque()
        self.setup_jobs = deque()
        self.setup_cursor = 0
        self.polygons = deque()

        self.raster_state = "idle"
        self.raster_descriptors = deque()
        self.raster_samples = deque()
        self.raster_busy_until = 0
        self.current = None
        self.texaddr = None
        self.fetchq = deque()

        self.scheduler_item = None
        self.scheduler_remaining = 0
        self.scheduler_blocked_until = 0
        self.last_entry = -10
        self.pixel_entry = {}
        self.port_a = set()
        self.port_b = set()

        self.slots = {}
        self.filling = set()
        self.lru = {}
        self.lru_clock = 0
        self.outstanding = 0
        self.requests = deque()
        self.fill_clocks = set()
        self.fill_arrivals = deque()
        self.fill_order = deque()
        self.fill_arrived = 0
        self.fill_written = [0, 0]
        self.fill_retired = 0
        self.banks_used = 0

        self.tiles_started = 0
        self.tile_last_write = 0
        self.tile_active = None
        self.tile_done_drain = {}
        self.finished = deque()
        self.tiles_total = 0
        self.tiles_finished = 0

        self.samples = 0
        self.classes = {1: 0, 2: 0, 4: 0, 8: 0}
        self.fills = 0
        self.demand = 0
        self.causes = {cause: 0 for cause in CAUSES}

    # cache
    def touch(self, brick):
        self.lru_clock += 1
        self.lru[brick] = self.lru_clock

    def protected(self):
        keep = set()
        if self.current is not None:
            keep.update(self.current.members)
        for job in self.announced:
            keep.update(job.members)
        items = list(self.fetchq)
        if self.texaddr is not None:
            items.append(self.texaddr)
        for item in items:
            if item[0] == "sample":
                keep.update(item[3])
        return keep

    def allocate(self, brick, demand):
        if len(self.slots) + len(self.filling) >= model.SLOT_COUNT:
            keep = self.protected()
            candidates = [b for b in self.slots if b not in keep]
            if not candidates and demand:
                # demand fetch takes the slot of the announced brick furthest ahead
                order = [m for job in reversed(self.announced) for m in job.members]
                current = set(self.current.members) if self.current else set()
                candidates = [b for b in order if b in self.slots and b not in current][:1]
            if not candidates:
                return False
            victim = min(candidates, key=lambda b: self.lru.get(b, 0))
            del self.slots[victim]
        self.filling.add(brick)
        self.outstanding += 1
        return True

    def prefetch(self, clock):
        if self.outstanding >= self.outstanding_limit:
            return
        order = []
        if self.current is not None:
            order.extend(self.current.members)
        for job in self.announced:
            order.extend(job.members)
        for brick in order:
            if brick in self.slots or brick in self.filling:
                continue
            if self.allocate(brick, False):
                self.fills += 1
                self.requests.append((clock + BOUNDARY_DELAY, self.number, brick))
            return

    def fill_complete(self, brick):
        self.filling.discard(brick)
        self.slots[brick] = True
        self.touch(brick)
        self.outstanding -= 1


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Simulation:
    def __init__(self, tiles, fetch_depth=16, poly_depth=4, outstanding=4, announce_depth=3,
                 axi_latency=AXI_LATENCY, fill_buffer=0):
        self.pipes = [Pipe(p, fetch_depth, poly_depth, outstanding, announce_depth, fill_buffer)
                      for p in range(PIPES)]
        self.commands = deque(tiles)
        for tile in tiles:
            self.pipes[tile.pipe].tiles_total += 1
        self.axi_latency = axi_latency
        self.read_free = 0
        self.beats = []
        self.ar_pointer = 0
        self.setup_pointer = 0
        self.setup_busy_until = 0
        self.setup_busy = 0
        self.stream_pointer = 0
        self.stream_grant = None
        self.stream_busy = 0
        self.read_busy = 0
        self.last_beat = 0

    # shared units
    def address_channel(self, clock):
        for n in range(PIPES):
            pipe = self.pipes[(self.ar_pointer + n) % PIPES]
            if pipe.requests and pipe.requests[0][0] <= clock:
                _, number, brick = pipe.requests.popleft()
                start = max(clock + self.axi_latency, self.read_free)
                self.read_free = start + BURST_BEATS
                self.read_busy += BURST_BEATS
                arrive = start + BOUNDARY_DELAY
                if pipe.fill_buffer:
                    pipe.fill_arrivals.extend(range(arrive, arrive + BURST_BEATS))
                    pipe.fill_order.append(brick)
                else:
                    for beat in range(BURST_BEATS):
                        pipe.fill_clocks.add(arrive + beat)
                    self.beats.append((arrive + BURST_BEATS - 1, pipe, brick))
                self.ar_pointer = (pipe.number + 1) % PIPES
                return

    def complete_fills(self, clock):
        remaining = []
        for done, pipe, brick in self.beats:
            if done < clock:
                pipe.fill_complete(brick)
            else:
                remaining.append((done, pipe, brick))
        self.beats = remaining

    def command_stream(self, clock):
        if clock < PREAMBLE or not self.commands:
            return
        tile = self.commands[0]
        pipe = self.pipes[tile.pipe]
        if len(pipe.tile_queue) < TILE_QUEUE:
            pipe.tile_queue.append(self.commands.popleft())

    def setup_engine(self, clock):
        if self.setup_busy_until > clock:
            self.setup_busy += 1
            return
        for n in range(PIPES):
            pipe = self.pipes[(self.setup_pointer + n) % PIPES]
            if not pipe.setup_jobs:
                continue
            tile, index, job = pipe.setup_jobs[0]
            if not self.startable(pipe, tile, index):
                continue
            if len(pipe.polygons) >= pipe.poly_depth:
                continue
            descriptor = job.descriptors[pipe.setup_cursor]
            cost = descriptor.rejected * SETUP_REJECT
            cost += SETUP_REJECT if descriptor.empty else SETUP_POLYGON
            if pipe.setup_cursor == 0:
                cost += SETUP_BRICK
            pipe.polygons.append((clock + cost + BOUNDARY_DELAY, descriptor))
            pipe.setup_cursor += 1
            if pipe.setup_cursor == len(job.descriptors):
                pipe.setup_jobs.popleft()
                pipe.setup_cursor = 0
            self.setup_busy_until = clock + cost
            self.setup_busy += 1
            self.setup_pointer = (pipe.number + 1) % PIPES
            return

    @staticmethod
    def startable(pipe, tile, index):
        later = index + 2
        if pipe.walk_tile is tile:
            return pipe.walk_next > min(later, len(tile.bricks) - 1)
        return True

    # pipe units
    def walker(self, pipe, clock):
        if pipe.walk_tile is None:
            if not pipe.tile_queue:
                return
            pipe.walk_tile = pipe.tile_queue.popleft()
            pipe.walk_position = 0
            pipe.walk_next = 0
            pipe.work.append(("tile_start", pipe.walk_tile))
            return
        tile = pipe.walk_tile
        if pipe.walk_next < len(tile.bricks):
            # visited bricks are spread evenly over the candidate loop
            due = (pipe.walk_next + 1) * tile.candidates // max(1, len(tile.bricks))
            if pipe.walk_position < due:
                pipe.walk_position += 1
                return
            if len(pipe.announced) >= pipe.announce_depth:
                return
            job = tile.bricks[pipe.walk_next]
            pipe.announced.append(job)
            pipe.work.append(("brick", job))
            pipe.setup_jobs.append((tile, pipe.walk_next, job))
            pipe.walk_next += 1
            return
        pipe.work.append(("tile_end", tile))
        pipe.walk_tile = None

    def raster(self, pipe, clock):
        if pipe.raster_busy_until > clock:
            return "raster"

        if pipe.raster_state == "samples":
            if pipe.raster_samples:
                if pipe.texaddr is not None:
                    return None
                pixel, block_class, needed, bank = pipe.raster_samples.popleft()
                pipe.texaddr = ("sample", pixel, block_class, needed, bank)
                return None
            pipe.raster_state = "brick"

        if pipe.raster_state == "brick":
            if pipe.raster_descriptors:
                if not pipe.polygons or pipe.polygons[0][0] > clock:
                    return "setup"
                _, descriptor = pipe.polygons.popleft()
                pipe.raster_descriptors.popleft()
                pipe.raster_samples = deque(descriptor.samples)
                pipe.raster_state = "samples"
                pipe.raster_busy_until = clock + 1
                return "raster"
            pipe.raster_state = "brick_end"

        if pipe.raster_state == "brick_end":
            if pipe.texaddr is not None:
                return None
            pipe.texaddr = ("brick_end",)
            pipe.raster_state = "idle"
            return "raster"

        if not pipe.work:
            return "no_work"
        item = pipe.work[0]
        if item[0] == "brick":
            pipe.work.popleft()
            job = item[1]
            pipe.announced.remove(job)
            pipe.current = job
            for member in job.members:
                pipe.touch(member)
            pipe.raster_descriptors = deque(job.descriptors)
            pipe.raster_state = "brick"
            return "raster"
        if pipe.texaddr is not None:
            return None
        pipe.work.popleft()
        pipe.texaddr = item
        return "raster"

    def texaddr(self, pipe, clock):
        item = pipe.texaddr
        if item is None:
            return None
        if item[0] == "sample":
            missing = [b for b in item[3] if b not in pipe.slots]
            if missing:
                brick = missing[0]
                if brick in pipe.filling:
                    return "fill_wait"
                if pipe.outstanding < pipe.outstanding_limit and pipe.allocate(brick, True):
                    pipe.demand += 1
                    pipe.requests.appendleft((clock + BOUNDARY_DELAY, pipe.number, brick))
                return "demand_wait"
            for brick in item[3]:
                pipe.touch(brick)
        if len(pipe.fetchq) >= pipe.fetch_depth:
            return None
        pipe.fetchq.append(item)
        pipe.texaddr = None
        return None

    def scheduler(self, pipe, clock):
        if not pipe.fill_buffer:
            if clock in pipe.fill_clocks:
                pipe.fill_clocks.discard(clock)
                return "fill_write"
            return self.issue(pipe, clock)

        # Buffered fill beats are written one bank at a time in cycles that
        # leave that bank idle, and take both banks only when the buffer is full.
        while pipe.fill_arrivals and pipe.fill_arrivals[0] <= clock:
            pipe.fill_arrivals.popleft()
            pipe.fill_arrived += 1
        pending = [pipe.fill_arrived - pipe.fill_written[bank] for bank in (0, 1)]
        pipe.banks_used = 0
        if max(pending) >= pipe.fill_buffer:
            cause = "fill_write"
        else:
            cause = self.issue(pipe, clock)
        for bank in (0, 1):
            if pending[bank] and not pipe.banks_used & (1 << bank):
                pipe.fill_written[bank] += 1
        while pipe.fill_order and min(pipe.fill_written) >= BURST_BEATS * (pipe.fill_retired + 1):
            pipe.fill_complete(pipe.fill_order.popleft())
            pipe.fill_retired += 1
        return cause

    def issue(self, pipe, clock):
        if pipe.scheduler_blocked_until > clock:
            return "interlock"
        if pipe.scheduler_item is None:
            if not pipe.fetchq:
                return None
            item = pipe.fetchq[0]
            if item[0] == "tile_start":
                previous = pipe.tiles_started - 2
                if previous >= 0 and pipe.tile_done_drain.get(previous) is None:
                    return "buffer_swap"
                pipe.fetchq.popleft()
                pipe.tiles_started += 1
                pipe.tile_last_write = clock
                pipe.tile_active = item[1]
                return "sample"
            if item[0] == "tile_end":
                pipe.fetchq.popleft()
                ready = max(clock + BACK_END_DELAY, pipe.tile_last_write + 1)
                pipe.finished.append((ready, pipe.tiles_started - 1, pipe.tile_active))
                return "sample"
            if item[0] == "brick_end":
                pipe.fetchq.popleft()
                return "sample"
            pipe.scheduler_item = pipe.fetchq.popleft()
            pipe.scheduler_remaining = BANK_CLOCKS[item[2]]
            pipe.classes[item[2]] += 1
        item = pipe.scheduler_item
        pipe.banks_used = 1 << item[4] if item[2] == 1 else 3
        pipe.scheduler_remaining -= 1
        if pipe.scheduler_remaining:
            return "sample"
        pixel = (pipe.tiles_started, pipe.scheduler_item[1])
        pipe.scheduler_item = None
        arrival = clock + BACK_END_DELAY
        entry = max(arrival, pipe.last_entry + 1, pipe.pixel_entry.get(pixel, -10) + BLEND_LOOP)
        pipe.last_entry = entry
        pipe.pixel_entry[pixel] = entry
        pipe.port_a.add(entry)
        pipe.port_b.add(entry + 3)
        pipe.tile_last_write = max(pipe.tile_last_write, entry + 3)
        pipe.samples += 1
        if entry > arrival:
            pipe.scheduler_blocked_until = clock + 1 + (entry - arrival)
        return "sample"

    def stream(self, clock):
        if self.stream_grant is None:
            for n in range(PIPES):
                pipe = self.pipes[(self.stream_pointer + n) % PIPES]
                if pipe.finished and pipe.finished[0][0] <= clock:
                    _, index, tile = pipe.finished.popleft()
                    order = [p for i in range(128) for p in (16 * (i // 8) + 2 * (i % 8),
                                                             16 * (i // 8) + 2 * (i % 8) + 1)]
                    self.stream_grant = [pipe, index, tile, order, 0, 0]
                    self.stream_pointer = (pipe.number + 1) % PIPES
                    break
            if self.stream_grant is None:
                return
        pipe, index, tile, order, read, beat = self.stream_grant
        ports = 2 - (clock in pipe.port_a) - (clock in pipe.port_b)
        while read < min(len(order), 2 * beat + 4) and (ports > 0 or order[read] not in tile.written):
            if order[read] in tile.written:
                ports -= 1
            read += 1
        if read >= 2 * (beat + 1):
            beat += 1
            self.stream_busy += 1
            self.last_beat = clock
        self.stream_grant[4] = read
        self.stream_grant[5] = beat
        if beat == 128:
            pipe.tile_done_drain[index] = clock
            pipe.tiles_finished += 1
            self.stream_grant = None

    def run(self, limit=200000):
        clock = 0
        while clock < limit:
            self.complete_fills(clock)
            self.address_channel(clock)
            self.command_stream(clock)
            self.setup_engine(clock)
            for pipe in self.pipes:
                self.walker(pipe, clock)
                pipe.prefetch(clock)
                wait = self.texaddr(pipe, clock)
                front = self.raster(pipe, clock)
                cause = self.scheduler(pipe, clock)
                if cause is None:
                    if pipe.tiles_finished == pipe.tiles_total and not self.commands:
                        cause = "done"
                    elif wait is not None:
                        cause = wait
                    elif front in ("setup", "raster", "no_work"):
                        cause = front
                    else:
                        cause = "raster"
                pipe.causes[cause] += 1
            self.stream(clock)
            if not self.commands and all(p.tiles_finished == p.tiles_total for p in self.pipes):
                return self.last_beat + 1
            clock += 1
        raise model.ModelError("cycle estimate did not finish")


# ----------------------------------------------------------------------------
# Benchmark
# ----------------------------------------------------------------------------
def benchmark_jobs(mapping="interleaved", masks="walk"):
    view = model.benchmark_view()
    volume = model.benchmark_volume()
    tiles = model.benchmark_tiles()
    if mapping == "quadrant":
        tiles = [(tx, ty, 2 * (ty // 2) + (tx // 2)) for tx, ty, _ in tiles]
        by_pipe = [[t for t in tiles if t[2] == p] for p in range(PIPES)]
        tiles = [by_pipe[p][n] for n in range(4) for p in range(PIPES)]
    return view, [build_tile(view, volume, tx, ty, pipe, masks) for tx, ty, pipe in tiles]


def report(view, simulation, clocks, out):
    total = sum(p.samples for p in simulation.pipes)
    out.write("benchmark view words (VIEW index, hex)\n")
    for i, word in enumerate(view.words()):
        out.write(f"  {i:2d}  {word:08X}\n")
    out.write("\n")
    header = f"{'figure':22s}" + "".join(f"{'pipe ' + str(p.number):>10s}" for p in simulation.pipes)
    out.write(header + "\n")
    rows = [("samples", lambda p: p.samples)]
    rows += [(f"samples of class {n}", lambda p, n=n: p.classes[n]) for n in (1, 2, 4, 8)]
    rows += [("brick fills", lambda p: p.fills),
            ("demand fetches", lambda p: p.demand)]
    rows += [(f"clocks {cause}", lambda p, c=cause: p.causes[c]) for cause in CAUSES]
    for name, value in rows:
        out.write(f"{name:22s}" + "".join(f"{value(p):10d}" for p in simulation.pipes) + "\n")
    out.write("\n")
    out.write(f"{'total samples':30s}{total:10d}\n")
    out.write(f"{'clocks, first command to last beat':30s}{clocks:10d}\n")
    out.write(f"{'samples per clock':30s}{total / clocks:10.3f}\n")
    out.write(f"{'setup engine occupancy':30s}{simulation.setup_busy / clocks:10.3f}\n")
    out.write(f"{'AXI read channel occupancy':30s}{simulation.read_busy / clocks:10.3f}\n")
    out.write(f"{'tile stream occupancy':30s}{simulation.stream_busy / clocks:10.3f}\n")


def main(arguments):
    parser = argparse.ArgumentParser(description="cycle estimate of the benchmark render")
    parser.add_argument("--fetch-depth", type=int, default=16)
    parser.add_argument("--poly-depth", type=int, default=4)
    parser.add_argument("--outstanding", type=int, default=4)
    parser.add_argument("--announce", type=int, default=3)
    parser.add_argument("--latency", type=int, default=AXI_LATENCY)
    parser.add_argument("--fill-buffer", type=int, default=0,
                        help="beats of fill buffer written one bank a cycle; 0 writes both banks on arrival")
    parser.add_argument("--mapping", choices=["interleaved", "quadrant"], default="interleaved")
    parser.add_argument("--masks", choices=["walk", "used"], default="walk",
                        help="used: prefetch only the bricks that the footprints use, a bound for any walk test")
    options = parser.parse_args(arguments)

    view, tiles = benchmark_jobs(options.mapping, options.masks)
    simulation = Simulation(tiles, options.fetch_depth, options.poly_depth, options.outstanding,
                            options.announce, options.latency, options.fill_buffer)
    clocks = simulation.run()
    report(view, simulation, clocks, sys.stdout)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except model.ModelError as error:
        print(f"vsc_cycles: {error}", file=sys.stderr)
        sys.exit(1)
