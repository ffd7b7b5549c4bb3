#!/usr/bin/env python3
# ============================================================================
# vsc_cycles.py : cycle model of the benchmark render
# ============================================================================

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vsc_model as model

# ----------------------------------------------------------------------------
# Sizes and latencies of the RTL
# ----------------------------------------------------------------------------
PIPES           = 4
AXI_LATENCY     = 40
BURST_BEATS     = 32

# R channel to the bank write, through u_fetch's two registers and the pipe's input
FILL_DELAY      = 3

COMMAND_DEPTH   = 2
CMD_QUEUE       = 2
TILES_QUEUED    = 2
LINK_ROOM       = 4
WORK_INPUT      = 6
RASTER_QUEUE    = 4
POLY_DEPTH      = 12
WINDOW_QUEUE    = 2
TEXADDR_INPUT   = 2
FETCH_DEPTH     = 8
ANNOUNCED       = 4
SLOTS           = 16
OUTSTANDING     = 4
FETCH_QUEUE     = 4
SETTLE          = 2
AGE_LIMIT       = 15
FILTER_OUTPUT   = 8
BLEND_LOOP      = 3

# from the last bank read of an item to the filter's output and to blend
TAKEN_DELAY     = 6
BLEND_DELAY     = 11

DRAIN_OUTPUT    = 4
DRAIN_QUEUE     = 6
TILE_BEATS      = 128
BANK_CYCLES     = {1: 1, 2: 1, 4: 2, 8: 4}
PREPARE_CORNER  = 5
PREPARE_PRODUCT = 11

# idle and range clocks of a preparation, 19 clocks a job in all
PREPARE_OTHER   = 3

MASK_STEPS      = 7

# u_fetch takes a clock for each of pick, row, index, address and issue
FETCH_STAGES    = 5

# setup's first passing slice to the pipe's cache, registered on both sides
FOUND_DELAY     = 2

# crossing tolerance of the setup's slice range, raw Q16.16
RANGE_BELOW     = 4097
RANGE_ABOVE     = 4096


# ----------------------------------------------------------------------------
# Registers and queues
# ----------------------------------------------------------------------------
# Every register and queue takes its new value at the end of the clock, so
# the units can be stepped in any order that respects the few combinational
# paths between them.
class Clocked:
    def __init__(self):
        self.registers = []
        self.queues = []

    def reg(self, value):
        register = Reg(value)
        self.registers.append(register)
        return register

    def fifo(self, depth):
        queue = Fifo(depth)
        self.queues.append(queue)
        return queue

    def commit(self):
        for register in self.registers:
            register.q = register.d
        for queue in self.queues:
            queue.commit()


class Reg:
    __slots__ = ("q", "d")

    def __init__(self, value):
        self.q = value
        self.d = value

    def set(self, value):
        self.d = value


class Fifo:
    def __init__(self, depth):
        self.depth = depth
        self.items = deque()
        self.pushed = []
        self.popped = False

    def __len__(self):
        return len(self.items)

    def full(self):
        return len(self.items) >= self.depth

    def empty(self):
        return not self.items

    def head(self):
        return self.items[0]

    def push(self, item):
        self.pushed.append(item)

    def pop(self):
        self.popped = True

    def commit(self):
        if self.popped:
            self.items.popleft()
            self.popped = False
        if self.pushed:
            self.items.extend(self.pushed)
            self.pushed = []


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------
class Sample:
    __slots__ = ("pixel", "cycles", "offsets", "bricks")

    def __init__(self, pixel, cycles, offsets, bricks):
        self.pixel = pixel
        self.cycles = cycles
        self.offsets = offsets
        self.bricks = bricks


class Polygon:
    def __init__(self, k, windows, samples):
        self.k = k
        self.windows = windows
        self.samples = samples


class Job:
    def __init__(self, tile, index, brick, mask, reach, passes, polygons):
        self.tile = tile
        self.index = index
        self.brick = brick
        self.mask = mask
        self.reach = reach
        self.passes = passes
        self.polygons = polygons


class Tile:
    def __init__(self, tx, ty, pipe):
        self.tx = tx
        self.ty = ty
        self.pipe = pipe
        self.visited = []
        self.jobs = []
        self.bricks = frozenset()
        self.samples = 0


def scan_windows(view, polygon, brick):
    """Inside pixels of each four-pixel window that u_raster scans, in order."""
    x0, y0, x1, y1 = polygon.box
    step = view.U
    windows = []
    row = list(polygon.t0)
    for _ in range(y0, y1 + 1):
        t = list(row)
        x = x0
        seen = False
        while True:
            inside = []
            valid = []
            for lane in range(4):
                lane_t = [model.wrap32(t[i] + lane * step[i]) for i in range(3)]
                valid.append(x + lane <= x1)
                inside.append(valid[-1] and all((lane_t[i] >> 19) == brick[i] for i in range(3)))
            receding = False
            for i in range(3):
                high = t[i] >> 19
                if (high < brick[i] and step[i] <= 0) or (high > brick[i] and step[i] >= 0):
                    receding = True
            seen_lane = []
            running = seen
            for lane in range(4):
                running = running or inside[lane]
                seen_lane.append(running)
            after = seen and valid[0] and not inside[0]
            for lane in range(1, 4):
                if seen_lane[lane - 1] and valid[lane] and not inside[lane]:
                    after = True
            done = receding or after or x + 4 > x1
            windows.append(sum(inside))
            seen = seen_lane[3] and not done
            if done:
                break
            x += 4
            t = [model.wrap32(t[i] + 4 * step[i]) for i in range(3)]
        row = [model.wrap32(row[i] + view.V[i]) for i in range(3)]
    return windows


def engine_slices(view, brick):
    """Slices that the setup engine steps through for a brick, as in u_setup."""
    k_values = [c[2] for c in model.brick_corners(view, brick)]
    low = (min(k_values) - RANGE_BELOW) >> 16
    high = (max(k_values) + RANGE_ABOVE) >> 16
    first = low + 1
    final = min(view.K - 1, high)
    empty = high < 0 or low >= high or low >= view.K - 1
    return first, final, empty


def build_tile(view, volume, tx, ty, pipe):
    tile = Tile(tx, ty, pipe)
    visits = dict(model.walk(view, volume.bricks, tx, ty))
    tile.visited = [brick in visits for brick in model.brick_order(view, volume.bricks)]
    for brick in model.brick_order(view, volume.bricks):
        if brick not in visits:
            continue
        mask = visits[brick]
        reach = {}
        for d in range(8):
            member = (brick[0] + (d & 1), brick[1] + ((d >> 1) & 1), brick[2] + ((d >> 2) & 1))
            if mask & (1 << d) and all(member[i] < volume.bricks[i] for i in range(3)):
                reach[d] = member
        polygons = []
        for polygon in model.setup(view, brick, tx, ty):
            if polygon.empty:
                continue
            samples = []
            for px, py, t in model.raster(view, polygon):
                footprint = model.Footprint(t, volume.size)
                bricks = footprint.bricks()
                offsets = frozenset((b[0] - brick[0]) + 2 * (b[1] - brick[1]) + 4 * (b[2] - brick[2])
                                    for b in bricks)
                pixel = model.TILE_SIZE * (py - model.TILE_SIZE * ty) + (px - model.TILE_SIZE * tx)
                samples.append(Sample(pixel, BANK_CYCLES[footprint.block_class], offsets, frozenset(bricks)))
            windows = scan_windows(view, polygon, brick)
            if sum(windows) != len(samples):
                raise model.ModelError(f"scan of brick {brick} slice {polygon.k} finds {sum(windows)} "
                                       f"pixels, the raster {len(samples)}")
            polygons.append(Polygon(polygon.k, windows, samples))
            tile.samples += len(samples)
        first, final, empty = engine_slices(view, brick)
        kept = {p.k for p in polygons}
        passes = [] if empty else [k in kept for k in range(first, final + 1)]
        if sum(passes) != len(polygons):
            raise model.ModelError(f"brick {brick} has {len(polygons)} polygons outside the engine's range")
        tile.jobs.append(Job(tile, len(tile.jobs), brick, mask, reach, passes, polygons))
    tile.bricks = frozenset(b for job in tile.jobs for b in job.reach.values())
    return tile


# ----------------------------------------------------------------------------
# Command source and u_cmd
# ----------------------------------------------------------------------------
class Command:
    __slots__ = ("kind", "pipe", "tile")

    def __init__(self, kind, pipe=None, tile=None):
        self.kind = kind
        self.pipe = pipe
        self.tile = tile


class Commands:
    def __init__(self, sim, commands):
        self.sim = sim
        self.commands = commands
        self.index = 0
        self.first = None
        self.ready = sim.reg(True)
        self.port_valid = sim.reg(False)
        self.port_item = sim.reg(None)
        self.fifo = sim.fifo(COMMAND_DEPTH)
        self.queues = [sim.fifo(CMD_QUEUE) for _ in range(PIPES)]
        self.tiles_queued = [sim.reg(0) for _ in range(PIPES)]

    def quiet(self):
        return (all(w.state == "idle" for w in self.sim.walker.contexts) and self.sim.setup.idle()
                and all(t.q == 0 for t in self.tiles_queued))

    def step(self, clock):
        if self.ready.q:
            valid = self.index < len(self.commands)
            self.port_valid.set(valid)
            if valid:
                self.port_item.set(self.commands[self.index])
                self.index += 1
                if self.first is None:
                    self.first = clock
        push = self.port_valid.q and self.ready.q
        if push:
            self.fifo.push(self.port_item.q)

        fire = False
        if not self.fifo.empty():
            command = self.fifo.head()
            room = not any(q.full() for q in self.queues)
            forwarded = command.kind != "view" or 3 <= command.tile <= 8
            if command.kind in ("view", "volume"):
                fire = self.quiet() and (room or not forwarded)
            elif command.kind == "table":
                fire = room
            elif command.kind == "tile":
                fire = not self.queues[command.pipe].full() and self.tiles_queued[command.pipe].q != TILES_QUEUED
            else:
                fire = True
            if fire:
                self.fifo.pop()
                if command.kind == "tile":
                    self.queues[command.pipe].push(command)
                    self.tiles_queued[command.pipe].set(self.tiles_queued[command.pipe].q + 1)
                elif command.kind != "frame" and forwarded:
                    for queue in self.queues:
                        queue.push(command)
        self.ready.set(len(self.fifo) + int(push) - int(fire) < COMMAND_DEPTH)


# ----------------------------------------------------------------------------
# Root clock gate of a pipe
# ----------------------------------------------------------------------------
# Work is held for a stopped pipe until its clock has run for two clocks. The
# pipes are stopped when the render starts, so each first item waits.
class ClockGate:
    LINGER = 4

    def __init__(self, sim):
        self.enable = sim.reg(False)
        self.on_count = sim.reg(0)
        self.linger = sim.reg(0)

    def ready(self):
        return self.enable.q and self.on_count.q == 2

    def step(self, wanted, transfer):
        wanted = wanted or transfer or self.linger.q != 0
        self.enable.set(wanted)
        self.linger.set(self.LINGER if transfer else max(0, self.linger.q - 1))
        self.on_count.set(0 if not self.enable.q else min(2, self.on_count.q + 1))


# ----------------------------------------------------------------------------
# Boundary link, top-side sending register
# ----------------------------------------------------------------------------
class Link:
    def __init__(self, sim, gate):
        self.gate = gate
        self.ready_copy = sim.reg(False)
        self.valid = sim.reg(False)
        self.item = sim.reg(None)

    def room(self):
        return self.ready_copy.q and self.gate.ready()

    def begin(self):
        self.valid.set(False)

    def send(self, item):
        self.valid.set(True)
        self.item.set(item)


# ----------------------------------------------------------------------------
# u_walk
# ----------------------------------------------------------------------------
class WalkContext:
    def __init__(self):
        self.state = "idle"
        self.tile = None
        self.candidate = 0
        self.job = 0
        self.visit = None
        self.final = False
        self.pending = []


class Walker:
    def __init__(self, sim):
        self.sim = sim
        self.contexts = [WalkContext() for _ in range(PIPES)]
        self.grant_valid = False
        self.scan_pipe = 0
        self.scan_pointer = 0
        self.operand_load = False
        self.operand_candidate = 0
        self.test_valid = False
        self.test_pipe = 0
        self.test_load = False
        self.test_candidate = 0
        self.mask_busy = False
        self.mask_apply = False
        self.mask_flip = 0
        self.mask_test = False
        self.mask_test_last = False

    def step(self, clock):
        sim = self.sim
        contexts = self.contexts

        # test stage
        mask_hold = self.mask_apply and self.mask_flip != MASK_STEPS - 1
        test_pass = False
        mask_load = False
        advance = False
        if self.test_valid:
            if self.test_load:
                advance = True
            else:
                context = contexts[self.test_pipe]
                test_pass = context.tile.visited[self.test_candidate]
                mask_load = test_pass and not self.mask_busy
                advance = not test_pass or mask_load

        # pick, one pipe a clock
        requests = [p for p in range(PIPES)
                    if contexts[p].state in ("scan", "load")
                    and not (self.grant_valid and self.scan_pipe == p)
                    and not (self.test_valid and self.test_pipe == p)
                    and not mask_hold]
        grant = None
        for n in range(PIPES):
            p = (self.scan_pointer + n) % PIPES
            if p in requests:
                grant = p
                break
        pick_made = grant is not None and not mask_load
        operand_valid = self.grant_valid and not mask_load

        # per-pipe contexts
        for p, context in enumerate(contexts):
            link = sim.work_links[p]
            tested = self.test_valid and self.test_pipe == p
            if context.state == "idle":
                queue = sim.commands.queues[p]
                if not queue.empty():
                    command = queue.head()
                    if command.kind != "tile":
                        if link.room():
                            link.send(("item", command.kind, None))
                            queue.pop()
                    else:
                        queue.pop()
                        counter = sim.commands.tiles_queued[p]
                        counter.set(counter.d - 1)
                        context.state = "load"
                        context.tile = command.tile
                        sim.pipes[p].next_tile = command.tile.bricks
                        context.candidate = 0
                        context.job = 0
                        context.pending = []
            elif context.state == "load":
                if tested and advance:
                    context.state = "start"
            elif context.state == "start":
                if link.room():
                    link.send(("tile_start", context.tile, None))
                    context.state = "scan"
            elif context.state == "scan":
                if tested and advance:
                    last = context.candidate == len(context.tile.visited) - 1
                    if test_pass:
                        context.visit = context.tile.jobs[context.job]
                        context.job += 1
                        context.final = last
                        context.state = "mask"
                    elif last:
                        context.state = "end"
                    context.candidate += 1
            elif context.state == "mask":
                if self.mask_test and self.test_pipe == p and self.mask_test_last:
                    context.state = "emit"
            elif context.state == "emit":
                release = len(context.pending) == 2
                if (not release or sim.setup.job_ready(p)) and link.room():
                    link.send(("brick", context.visit, None))
                    if release:
                        sim.setup.offer(p, context.pending.pop(0))
                    context.pending.append(context.visit)
                    context.state = "end" if context.final else "scan"
            elif context.state == "end":
                if context.pending:
                    if sim.setup.job_ready(p):
                        sim.setup.offer(p, context.pending.pop(0))
                elif link.room():
                    link.send(("tile_end", context.tile, None))
                    context.state = "idle"

        # pick, operand and test stages
        if operand_valid:
            self.test_pipe = self.scan_pipe
            self.test_load = self.operand_load
            self.test_candidate = self.operand_candidate
        self.test_valid = operand_valid
        if requests:
            self.operand_load = contexts[grant].state == "load"
            self.operand_candidate = contexts[grant].candidate
        self.grant_valid = pick_made
        if pick_made:
            self.scan_pipe = grant
            self.scan_pointer = (grant + 1) % PIPES

        # mask steps hold the test stage for every pipe
        test_last = self.mask_apply and self.mask_flip == MASK_STEPS - 1
        clear_busy = self.mask_test and self.mask_test_last
        self.mask_test = self.mask_apply
        if self.mask_apply:
            self.mask_test_last = test_last
        if mask_load:
            self.mask_busy = True
            self.mask_apply = True
            self.mask_flip = 0
        else:
            if self.mask_apply:
                self.mask_flip += 1
                if test_last:
                    self.mask_apply = False
            if clear_busy:
                self.mask_busy = False


# ----------------------------------------------------------------------------
# u_setup
# ----------------------------------------------------------------------------
class Setup:
    def __init__(self, sim, prepare):
        self.sim = sim
        self.corner_steps = PREPARE_CORNER
        self.product_steps = PREPARE_PRODUCT
        if prepare is not None:
            self.corner_steps = 1
            self.product_steps = max(1, prepare - PREPARE_OTHER - 1)
        self.held = [sim.reg(False) for _ in range(PIPES)]
        self.entry = [None] * PIPES
        self.offers = {}
        self.take = 0
        self.prepare_state = "idle"
        self.prepare_step = 0
        self.prepare_job = None
        self.prepare_pipe = 0
        self.select_pointer = 0
        self.next_valid = False
        self.next_job = None
        self.next_pipe = 0
        self.engine_state = "idle"
        self.phase = 0
        self.work_job = None
        self.work_pipe = 0
        self.slice = 0
        self.polygon = 0
        self.operand = None
        self.stage_b = None
        self.stage_c = None
        self.origin_valid = False
        self.origin_busy = False
        self.origin_polygon = None
        self.hold_clocks = 0
        self.busy_clocks = 0

    def idle(self):
        return (not any(h.q for h in self.held) and self.prepare_state == "idle" and not self.next_valid
                and self.engine_state == "idle")

    def job_ready(self, p):
        return not self.held[p].q

    def holds(self, p):
        return (self.held[p].q or (self.prepare_state != "idle" and self.prepare_pipe == p)
                or (self.next_valid and self.next_pipe == p) or (self.engine_state != "idle" and self.work_pipe == p))

    def offer(self, p, job):
        self.offers[p] = job

    def step(self, clock):
        sim = self.sim
        room = [sim.poly_links[p].room() for p in range(PIPES)]
        taking = [bool(self.take >> p & 1) for p in range(PIPES)]
        open_jobs = [self.held[p].q and not taking[p] and room[p] for p in range(PIPES)]
        queued = [(self.next_valid and self.next_pipe == p) or
                  (self.engine_state != "idle" and self.work_pipe == p) for p in range(PIPES)]
        fresh = [open_jobs[p] and not queued[p] for p in range(PIPES)]
        choice = fresh if any(fresh) else open_jobs
        start = self.prepare_state == "idle" and any(open_jobs)

        # descriptor send and engine hold
        engine_take = self.engine_state == "idle" and self.next_valid
        c_valid = self.stage_c is not None
        c_pass = c_valid and self.stage_c[1]
        ending = (self.engine_state == "end" and self.operand is None and self.stage_b is None
                  and not c_valid and not self.origin_busy)
        waiting = self.origin_valid and not self.origin_busy
        send_polygon = waiting and (c_pass or ending)
        send_empty = ending and not self.origin_valid
        link = sim.poly_links[self.work_pipe]
        fire = (send_polygon or send_empty) and link.room()
        if fire:
            if send_empty:
                link.send((self.work_job, None, True))
            else:
                link.send((self.work_job, self.origin_polygon, ending))
        close = ending and fire
        hold = c_pass and self.origin_valid and (self.origin_busy or not room[self.work_pipe])
        accept = c_valid and not hold
        drained = (self.operand is None and self.stage_b is None and not c_valid and not self.origin_busy
                   and not hold)
        if hold:
            self.hold_clocks += 1
        if not self.idle():
            self.busy_clocks += 1

        # job registers
        for p in range(PIPES):
            offered = p in self.offers and not self.held[p].q
            if offered:
                self.entry[p] = self.offers[p]
            self.held[p].set((self.held[p].q or offered) and not taking[p])
        self.offers = {}

        # slice engine, two clocks a slice
        if engine_take:
            self.work_pipe, self.work_job = self.next_pipe, self.next_job
            sim.event(clock, self.work_pipe, "ETAKE")
        if not hold:
            stage_c = None
            if self.stage_b is not None and self.stage_b[1] == 1:
                stage_c = (self.stage_b[0], self.work_job.passes[self.stage_b[0]])
            self.stage_b = self.operand
            self.operand = (self.slice, self.phase) if self.engine_state == "run" else None
            self.stage_c = stage_c
            if self.engine_state == "idle":
                self.phase = 0
                if engine_take:
                    self.slice = 0
                    self.polygon = 0
                    self.engine_state = "run" if self.work_job.passes else "end"
            elif self.engine_state == "run":
                if self.phase == 1:
                    if self.slice == len(self.work_job.passes) - 1:
                        self.engine_state = "end"
                    self.slice += 1
                self.phase ^= 1
            elif drained and close:
                self.engine_state = "idle"

        # origin stage holds the polygon until its successor or the brick end
        if close:
            self.origin_valid = False
        self.origin_busy = accept and c_pass
        if accept and c_pass:
            self.origin_valid = True
            self.origin_polygon = self.polygon
            self.polygon += 1
            if self.polygon == 1 and sim.variant.first_use == "found":
                sim.pipes[self.work_pipe].found.append((clock + FOUND_DELAY, self.work_job))

        # brick preparation, one job at a time
        take = 0
        next_valid = self.next_valid and not engine_take
        if self.prepare_state == "idle":
            if start:
                select = self.select_pointer
                for n in range(PIPES):
                    p = (self.select_pointer + n) % PIPES
                    if choice[p]:
                        select = p
                        break
                self.prepare_pipe = select
                self.prepare_job = self.entry[select]
                self.select_pointer = (select + 1) % PIPES
                take = 1 << select
                sim.event(clock + 1, select, "JTAKE")
                self.prepare_step = 0
                self.prepare_state = "corner"
        elif self.prepare_state == "corner":
            self.prepare_step += 1
            if self.prepare_step == self.corner_steps:
                self.prepare_step = 0
                self.prepare_state = "range"
        elif self.prepare_state == "range":
            if self.prepare_step == 0:
                self.prepare_step = 1
            elif not self.next_valid or engine_take:
                self.prepare_step = 0
                self.prepare_state = "product"
        elif self.prepare_state == "product":
            if self.prepare_step == 0:
                self.next_pipe, self.next_job = self.prepare_pipe, self.prepare_job
            self.prepare_step += 1
            if self.prepare_step == self.product_steps:
                next_valid = True
                self.prepare_state = "idle"
        self.take = take
        self.next_valid = next_valid


# ----------------------------------------------------------------------------
# u_fetch and the bench's AXI4 slave
# ----------------------------------------------------------------------------
class Request:
    __slots__ = ("brick", "targets", "burst_start")

    def __init__(self, brick, targets):
        self.brick = brick
        self.targets = targets
        self.burst_start = None


class Fetch:
    def __init__(self, sim, merge):
        self.sim = sim
        self.merge = merge
        self.request_valid = [sim.reg(None) for _ in range(PIPES)]
        self.queues = [sim.fifo(FETCH_QUEUE) for _ in range(PIPES)]
        self.stage = 0
        self.current = None
        self.last_pipe = PIPES - 1
        self.channel_free = 0
        self.issued = []
        self.read_busy = 0
        self.bursts = 0
        self.merged = 0

    def joinable(self, request, pipe):
        return all(target[0] != pipe for target in request.targets)

    def find(self, brick, pipe):
        """A request for the same brick that may still take another pipe."""
        # queue: still queued or being addressed; beat: also issued, first beat not yet back
        candidates = [r for q in self.queues for r in list(q.items) + q.pushed]
        if self.current is not None:
            candidates.append(self.current)
        if self.merge == "beat":
            candidates.extend(self.issued)
        for request in candidates:
            if request.brick == brick and self.joinable(request, pipe):
                return request
        return None

    def step(self, clock):
        sim = self.sim

        # request registers and queues, merged by brick
        for p in range(PIPES):
            request = self.request_valid[p].q
            if request is not None:
                shared = self.find(request.brick, p) if self.merge else None
                if shared is not None:
                    shared.targets.extend(request.targets)
                    self.merged += 1
                else:
                    self.queues[p].push(request)
            self.request_valid[p].set(sim.pipes[p].fetch_out.q)

        # pick, row, index, address, issue
        if self.stage == 0:
            for n in range(1, PIPES + 1):
                p = (self.last_pipe + n) % PIPES
                if not self.queues[p].empty():
                    self.current = self.queues[p].head()
                    self.queues[p].pop()
                    self.last_pipe = p
                    self.stage = 1
                    break
        elif self.stage < FETCH_STAGES - 1:
            self.stage += 1
        else:
            request = self.current
            request.burst_start = max(clock + AXI_LATENCY, self.channel_free)
            sim.event(clock, request.targets[0][0], "AR")
            self.channel_free = request.burst_start + BURST_BEATS
            self.read_busy += BURST_BEATS
            self.bursts += 1
            sim.pipes[request.targets[0][0]].bursts += 1
            self.issued.append(request)
            self.current = None
            self.stage = 0

        # The first beat fixes the set of pipes. Each beat is written into
        # every pipe of the set three clocks after it crosses the R channel.
        remaining = []
        for request in self.issued:
            if request.burst_start == clock:
                for pipe, slot in request.targets:
                    beats = sim.pipes[pipe].fill_beats
                    for beat in range(BURST_BEATS):
                        beats[clock + FILL_DELAY + beat] = (slot, beat == BURST_BEATS - 1)
            else:
                remaining.append(request)
        self.issued = remaining


# ----------------------------------------------------------------------------
# Pipe
# ----------------------------------------------------------------------------
class Entry:
    __slots__ = ("volume", "job", "brick", "reach")

    def __init__(self, volume, job):
        self.volume = volume
        self.job = job
        self.brick = job.brick if job is not None else None
        self.reach = job.reach if job is not None else {}


class Slot:
    __slots__ = ("allocated", "filled", "brick", "age", "references")

    def __init__(self):
        self.allocated = False
        self.filled = False
        self.brick = None
        self.age = 0
        self.references = 0


CAUSES = ("sample", "token", "fill_write", "interlock", "fill_wait", "neighbour", "texaddr",
          "polygon_wait", "raster", "no_work", "done")


class Pipe:
    def __init__(self, sim, number, variant):
        self.sim = sim
        self.number = number
        self.variant = variant
        self.work_valid = sim.reg(None)
        self.poly_valid = sim.reg(None)
        self.work_ready = sim.reg(False)
        self.poly_ready = sim.reg(False)
        self.poly_depth = variant.poly_depth or POLY_DEPTH
        self.work_input = sim.fifo(WORK_INPUT)
        self.raster_queue = sim.fifo(RASTER_QUEUE)
        self.poly_queue = sim.fifo(self.poly_depth)

        # raster
        self.raster_state = "item"
        self.polygon = None
        self.window = 0
        self.sample_base = 0
        self.polygon_last = False
        self.windows = sim.fifo(WINDOW_QUEUE)
        self.emit = None
        self.emit_left = 0

        # texaddr and fetch queue
        self.texaddr_input = sim.fifo(TEXADDR_INPUT)
        self.demand_valid = sim.reg(None)
        self.fetchq = sim.fifo(FETCH_DEPTH)

        # bank scheduler and back end
        self.current = None
        self.cycle = 0
        self.in_flight = 0
        self.taken = deque()
        self.back_end = deque()
        self.fill_beats = {}

        # blend and tile buffers
        self.issued = deque([-10] * BLEND_LOOP)
        self.issued_pixels = deque([None] * BLEND_LOOP)
        self.write_cycles = set()
        self.written = set()
        self.drain_request = False
        self.drain_written = set()
        self.drain_tile = None
        self.drain_start = False
        self.tile = None

        # tile drain
        self.running = False
        self.finishing = False
        self.beat = 0
        self.even_done = False
        self.odd_done = False
        self.read_stage = None
        self.capture_stage = None
        self.drain_output = sim.fifo(DRAIN_OUTPUT)
        self.drain_ready = sim.reg(False)
        self.drain_valid = sim.reg(None)

        # cache directory
        self.entries = []
        self.slots = [Slot() for _ in range(SLOTS)]
        self.present = [frozenset()] * ANNOUNCED
        self.protect = frozenset()
        self.head_protect = frozenset()
        self.first_reference = [0] * SLOTS
        self.resident = {}
        self.neighbour_valid = False
        self.free_victim = None
        self.lru_victim = None
        self.far_victim = None
        self.settle = 0
        self.outstanding = deque()
        self.fetch_out = sim.reg(None)
        self.idle_output = sim.reg(True)
        self.idle_registered = sim.reg(True)
        self.used_jobs = set()
        self.found = deque()
        self.next_tile = frozenset()

        # figures
        self.tiles_total = 0
        self.tiles_done = 0
        self.samples = 0
        self.fills = 0
        self.requests = 0
        self.bursts = 0
        self.demand = 0
        self.bank_fill_clocks = 0
        self.first_sample = None
        self.bank_busy = 0
        self.causes = {cause: 0 for cause in CAUSES}

    # ------------------------------------------------------------------------
    # u_cache helpers
    # ------------------------------------------------------------------------
    def active(self):
        flags = []
        ahead = True
        for entry in self.entries:
            ahead = ahead and not entry.volume
            flags.append(ahead)
        return flags

    def matches(self, active):
        """Offset of each allocated slot from each active entry's brick."""
        table = []
        for e, entry in enumerate(self.entries):
            row = {}
            if active[e]:
                for s, slot in enumerate(self.slots):
                    if slot.allocated:
                        d = [slot.brick[i] - entry.brick[i] for i in range(3)]
                        if all(x in (0, 1) for x in d):
                            row[s] = d[0] + 2 * d[1] + 4 * d[2]
            table.append(row)
        return table

    def prefetch_wanted(self, entry):
        # with first use, a brick's set waits until the setup has found a polygon of it
        return not self.variant.first_use or entry.job in self.used_jobs

    # ------------------------------------------------------------------------
    # One clock
    # ------------------------------------------------------------------------
    def step(self, clock):
        sim = self.sim
        fill = self.fill_beats.pop(clock, None)
        if fill is not None:
            self.bank_fill_clocks += 1
        cause = self.cause(fill)

        # boundary input registers
        work = self.work_valid.q
        if work is not None:
            self.work_input.push(work)
        link = sim.work_links[self.number]
        self.work_valid.set(link.item.q if link.valid.q else None)
        poly = self.poly_valid.q
        if poly is not None:
            self.poly_queue.push(poly)
            if poly[1] is not None and self.variant.first_use == "descriptor":
                self.used_jobs.add(poly[0])
        while self.found and self.found[0][0] <= clock:
            self.used_jobs.add(self.found.popleft()[1])
        link = sim.poly_links[self.number]
        self.poly_valid.set(link.item.q if link.valid.q else None)

        # u_work, announce as items leave the input queue
        announce = None
        transfer = False
        if not self.work_input.empty() and not self.raster_queue.full():
            item = self.work_input.head()
            announces = item[0] == "brick" or item[1] == "volume"
            if not announces or len(self.entries) < ANNOUNCED:
                transfer = True
                self.work_input.pop()
                self.raster_queue.push(item)
                if announces:
                    announce = item
        self.work_ready.set(WORK_INPUT - (len(self.work_input) + int(work is not None) - int(transfer)) >= LINK_ROOM)

        # u_raster scanner
        polygon_pop = False
        window_full = self.windows.full()
        if self.raster_state == "item":
            if not self.raster_queue.empty():
                item = self.raster_queue.head()
                if item[0] == "brick":
                    self.raster_queue.pop()
                    self.raster_state = "polygon"
                elif item[1] == "view":
                    if self.windows.empty() and self.emit is None:
                        self.raster_queue.pop()
                elif not window_full:
                    self.raster_queue.pop()
                    self.windows.push(("token", item))
        elif self.raster_state == "polygon":
            if not self.poly_queue.empty():
                job, index, last = self.poly_queue.head()
                self.poly_queue.pop()
                polygon_pop = True
                sim.event(clock, self.number, "POLY")
                if index is not None:
                    self.polygon = job.polygons[index]
                    self.polygon_last = last
                    self.window = 0
                    self.sample_base = 0
                    self.raster_state = "traverse"
                elif last:
                    self.raster_state = "brick_end"
        elif self.raster_state == "traverse":
            if not window_full:
                count = self.polygon.windows[self.window]
                if count:
                    samples = self.polygon.samples[self.sample_base:self.sample_base + count]
                    self.windows.push(("window", samples))
                    self.sample_base += count
                self.window += 1
                if self.window == len(self.polygon.windows):
                    self.raster_state = "brick_end" if self.polygon_last else "polygon"
        elif self.raster_state == "brick_end":
            if not window_full:
                self.windows.push(("token", ("brick_end", None, None)))
                self.raster_state = "item"
        poly_next = len(self.poly_queue) + int(poly is not None) - int(polygon_pop)
        self.poly_ready.set(self.poly_depth - poly_next >= LINK_ROOM)

        # u_raster emitter, one inside pixel a clock
        taken = self.emit is not None and not self.texaddr_input.full()
        last = False
        if taken:
            if self.emit[0] == "window":
                samples = self.emit[1]
                self.texaddr_input.push(("sample", samples[len(samples) - self.emit_left]))
                self.emit_left -= 1
                last = self.emit_left == 0
            else:
                self.texaddr_input.push(self.emit[1])
                last = True
        if self.emit is None or last:
            if not self.windows.empty():
                self.emit = self.windows.head()
                self.windows.pop()
                self.emit_left = len(self.emit[1]) if self.emit[0] == "window" else 1
            else:
                self.emit = None

        # u_texaddr
        head_pop = False
        volume_accept = False
        sample_go = None
        demand = None
        if not self.texaddr_input.empty():
            item = self.texaddr_input.head()
            if item[0] == "sample":
                sample = item[1]
                missing = sorted(d for d in sample.offsets if d not in self.resident)
                if self.neighbour_valid and not missing and not self.fetchq.full():
                    sample_go = frozenset(self.resident[d] for d in sample.offsets)
                    self.fetchq.push(("sample", sample, sample_go))
                    self.texaddr_input.pop()
                elif self.neighbour_valid and missing:
                    demand = missing[0]
            elif item[0] == "brick_end":
                if self.entries and not self.entries[0].volume:
                    self.texaddr_input.pop()
                    head_pop = True
            elif item[1] == "volume":
                if (self.entries and self.entries[0].volume and not self.outstanding
                        and all(slot.references == 0 for slot in self.slots)):
                    self.texaddr_input.pop()
                    head_pop = True
                    volume_accept = True
            elif not self.fetchq.full():
                self.fetchq.push(item)
                self.texaddr_input.pop()
        self.demand_valid.set(demand)

        # u_banksched, fill beats take both banks
        item = self.current
        issue = (item is not None and (fill is None or self.variant.free_fill_writes)
                 and self.in_flight != FILTER_OUTPUT)
        finish = False
        release = None
        if issue:
            if item[0] == "sample":
                self.cycle += 1
                finish = self.cycle == item[1].cycles
            else:
                finish = True
        while self.taken and self.taken[0] <= clock:
            self.taken.popleft()
            self.in_flight -= 1
        if finish:
            self.in_flight += 1
            self.taken.append(clock + TAKEN_DELAY)
            if item[0] == "sample":
                release = item[2]
                self.samples += 1
            if item[0] in ("sample", "tile_start", "tile_end"):
                self.back_end.append((clock + BLEND_DELAY, item))
        if item is None or finish:
            if not self.fetchq.empty():
                self.current = self.fetchq.head()
                self.fetchq.pop()
                self.cycle = 0
            else:
                self.current = None
        if cause is None:
            cause = "sample" if item[0] == "sample" else "token"
            if item[0] == "sample" and self.first_sample is None:
                self.first_sample = clock - sim.commands.first
        self.causes[cause] += 1
        if self.first_sample is not None and cause in ("sample", "token", "fill_write"):
            self.bank_busy += 1

        # u_blend
        port_a = False
        port_b = clock in self.write_cycles
        self.write_cycles.discard(clock)
        if self.back_end and self.back_end[0][0] <= clock:
            item = self.back_end[0][1]
            loop_empty = all(t < clock - BLEND_LOOP for t in self.issued)
            go = False
            if item[0] == "sample":
                pixel = item[1].pixel
                if not any(t >= clock - BLEND_LOOP and p == pixel for t, p in zip(self.issued, self.issued_pixels)):
                    go = True
                    port_a = True
                    self.issued.popleft()
                    self.issued_pixels.popleft()
                    self.issued.append(clock)
                    self.issued_pixels.append(pixel)
                    self.write_cycles.add(clock + BLEND_LOOP)
                    self.written.add(pixel)
            elif item[0] == "tile_start":
                if loop_empty:
                    go = True
                    self.sim.event(clock, self.number, "TSTART")
                    self.written = set()
                    self.tile = item[1]
            elif loop_empty and not self.drain_request:
                go = True
                self.sim.event(clock, self.number, "TEND")
                self.drain_start = True
            if go:
                self.back_end.popleft()
        self.drain_step(clock, port_a, port_b)

        self.cache_step(clock, announce, head_pop, volume_accept, sample_go, release, fill)
        self.idle_registered.set(self.idle_output.q)
        self.idle_output.set(self.idle())

    def idle(self):
        return (self.work_input.empty() and self.raster_queue.empty() and self.poly_queue.empty()
                and self.raster_state == "item" and self.windows.empty() and self.emit is None
                and self.texaddr_input.empty() and self.fetchq.empty() and self.current is None
                and not self.back_end and not self.drain_request and not self.running and not self.finishing
                and self.drain_output.empty() and not self.entries and not self.outstanding
                and self.work_valid.q is None and self.poly_valid.q is None and self.fetch_out.q is None
                and self.drain_valid.q is None)

    def cause(self, fill):
        """What the banks do this clock, or why they wait, from the state at its start."""
        if fill is not None and not self.variant.free_fill_writes:
            return "fill_write"
        if self.current is not None:
            if self.in_flight != FILTER_OUTPUT:
                return None
            return "interlock"
        if not self.texaddr_input.empty():
            item = self.texaddr_input.head()
            if item[0] == "sample":
                if not self.neighbour_valid:
                    return "neighbour"
                if any(d not in self.resident for d in item[1].offsets):
                    return "fill_wait"
            return "texaddr"
        if self.raster_state == "polygon" and self.poly_queue.empty():
            return "polygon_wait"
        if (self.raster_state == "item" and self.raster_queue.empty() and self.windows.empty()
                and self.emit is None):
            return "done" if self.tiles_done == self.tiles_total else "no_work"
        return "raster"

    # ------------------------------------------------------------------------
    # u_tiledrain and the drain link
    # ------------------------------------------------------------------------
    def drain_step(self, clock, port_a_busy, port_b_busy):
        stages = [s for s in (self.read_stage, self.capture_stage) if s is not None and s[0]]
        credit = len(self.drain_output) + len(stages) < DRAIN_OUTPUT
        push = self.capture_stage if self.capture_stage is not None and self.capture_stage[0] else None
        done = push is not None and push[1]

        complete = False
        took = [False, False]
        if self.running and credit:
            row, column = divmod(self.beat, 8)
            even = 16 * row + 2 * column
            needs = [not self.even_done and even in self.drain_written,
                     not self.odd_done and even + 1 in self.drain_written]
            free = [not port_a_busy, not port_b_busy]
            for n in (0, 1):
                if needs[n]:
                    for port in (0, 1):
                        if free[port]:
                            free[port] = False
                            took[n] = True
                            break
            complete = all(took[n] or not needs[n] for n in (0, 1))
        self.capture_stage = self.read_stage
        self.read_stage = (complete, self.beat == TILE_BEATS - 1) if self.running and credit else None

        if not self.running and not self.finishing and self.drain_request:
            self.running = True
            self.beat = 0
        elif complete:
            self.even_done = False
            self.odd_done = False
            if self.beat == TILE_BEATS - 1:
                self.running = False
                self.finishing = True
            self.beat += 1
        else:
            self.even_done = self.even_done or took[0]
            self.odd_done = self.odd_done or took[1]
        if push is not None:
            self.drain_output.push((self.drain_tile, push[1]))
        if done:
            self.finishing = False

        # the blend's tile end sets the request, and the last beat clears it
        if self.drain_start:
            self.drain_request = True
            self.drain_written = self.written
            self.drain_tile = self.tile
            self.drain_start = False
        elif done:
            self.drain_request = False

        # beats leave while the registered ready promises room
        if not self.drain_output.empty() and self.drain_ready.q:
            self.drain_valid.set(self.drain_output.head())
            self.drain_output.pop()
        else:
            self.drain_valid.set(None)

    # ------------------------------------------------------------------------
    # u_cache
    # ------------------------------------------------------------------------
    def cache_step(self, clock, announce, head_pop, volume_accept, sample_go, release, fill):
        slots = self.slots
        active = self.active()

        # requests, against the outstanding count at the start of the clock
        can_fetch = self.settle == 0 and len(self.outstanding) < OUTSTANDING and not volume_accept
        fill_done = fill is not None and fill[1]
        fill_slot = fill[0] if fill_done else None
        if fill_done:
            self.outstanding.remove(fill_slot)
            self.fills += 1
            self.sim.event(clock, self.number, "FILLED")
        demand_offset = self.demand_valid.q
        demand_needed = (demand_offset is not None and self.entries and active[0]
                         and demand_offset not in self.present[0])
        target = None
        victim = None
        if demand_needed:
            target = tuple(self.entries[0].brick[i] + ((demand_offset >> i) & 1) for i in range(3))
            victim = next((v for v in (self.free_victim, self.lru_victim, self.far_victim) if v is not None), None)
        else:
            for e, entry in enumerate(self.entries):
                if not active[e] or not self.prefetch_wanted(entry):
                    continue
                missing = [d for d in sorted(entry.reach) if d not in self.present[e]]
                if missing:
                    target = entry.reach[missing[0]]
                    victim = self.free_victim if self.free_victim is not None else self.lru_victim
                    break
        allocate = can_fetch and target is not None and victim is not None
        if allocate:
            self.sim.event(clock, self.number, "ALLOC %d %x%x%x" % (victim, target[2], target[1], target[0]))
            self.requests += 1
            if demand_needed:
                self.demand += 1
        self.fetch_out.set(Request(target, [(self.number, victim)]) if allocate else None)

        # registered directory views, from the state at the start of the clock
        table = self.matches(active)
        present = []
        for e in range(ANNOUNCED):
            present.append(frozenset(table[e].values()) if e < len(table) else frozenset())
        protect = set(s for s, slot in enumerate(slots) if slot.references)
        head_protect = set(protect)
        first_reference = [0] * SLOTS
        if table:
            protect.update(table[0])
            head_protect.update(table[0])
        for e in range(len(table) - 1, 0, -1):
            for s, d in table[e].items():
                if d in self.entries[e].reach:
                    protect.add(s)
                    first_reference[s] = e
        resident = {}
        if table:
            for s, d in table[0].items():
                if slots[s].filled:
                    resident[d] = s
        free_victim = next((s for s in range(SLOTS) if not slots[s].allocated), None)
        lru_victim = None
        candidates = [s for s in range(SLOTS) if slots[s].filled and s not in self.protect]
        if candidates:
            # bricks of the next tile go last, a priority and never a protection
            if self.variant.reuse:
                later = [s for s in candidates if slots[s].brick not in self.next_tile]
                if later:
                    candidates = later
            oldest = max(slots[s].age for s in candidates)
            lru_victim = next(s for s in candidates if slots[s].age == oldest)
        far_victim = None
        rank = 0
        for s in range(SLOTS):
            if slots[s].filled and s not in self.head_protect and self.first_reference[s] > rank:
                far_victim = s
                rank = self.first_reference[s]

        # ages, from the registered protection
        for s, slot in enumerate(slots):
            if s in self.protect or (allocate and victim == s):
                slot.age = 0
            elif head_pop and slot.age != AGE_LIMIT:
                slot.age += 1

        # directory state
        invalidate = volume_accept
        for s, slot in enumerate(slots):
            if invalidate:
                slot.allocated = False
                slot.filled = False
            elif allocate and victim == s:
                slot.allocated = True
                slot.filled = False
                slot.brick = target
            elif fill_done and fill_slot == s:
                slot.filled = True
        if allocate:
            self.outstanding.append(victim)
        if sample_go is not None:
            for s in sample_go:
                slots[s].references += 1
        if release is not None:
            for s in release:
                slots[s].references -= 1

        # announce queue
        if head_pop:
            self.entries.pop(0)
        if announce is not None:
            if announce[0] == "brick":
                self.entries.append(Entry(False, announce[1]))
            else:
                self.entries.append(Entry(True, None))

        self.neighbour_valid = bool(active) and active[0] and not head_pop and not invalidate
        self.resident = resident
        self.present = present
        self.protect = frozenset(protect)
        self.head_protect = frozenset(head_protect)
        self.first_reference = first_reference
        self.free_victim = free_victim
        self.lru_victim = lru_victim
        self.far_victim = far_victim
        change = allocate or fill_done or head_pop or announce is not None or invalidate
        self.settle = SETTLE if change else max(0, self.settle - 1)


# ----------------------------------------------------------------------------
# u_drain and the tile sink
# ----------------------------------------------------------------------------
class Stream:
    def __init__(self, sim):
        self.sim = sim
        self.beat_valid = [sim.reg(None) for _ in range(PIPES)]
        self.ready = [sim.reg(False) for _ in range(PIPES)]
        self.queues = [sim.fifo(DRAIN_QUEUE) for _ in range(PIPES)]
        self.granted = False
        self.grant_pipe = 0
        self.last_pipe = PIPES - 1
        self.beats = 0
        self.last_beat = None

    def step(self, clock):
        sim = self.sim
        for p in range(PIPES):
            beat = self.beat_valid[p].q
            if beat is not None:
                self.queues[p].push(beat)
            occupied = len(self.queues[p]) + int(beat is not None)
            self.ready[p].set(occupied + LINK_ROOM <= DRAIN_QUEUE)
            self.beat_valid[p].set(sim.pipes[p].drain_valid.q)
            sim.pipes[p].drain_ready.set(self.ready[p].q)

        # whole tiles, round-robin; the sink is always ready
        if not self.granted:
            for n in range(1, PIPES + 1):
                p = (self.last_pipe + n) % PIPES
                if not self.queues[p].empty():
                    self.granted = True
                    self.grant_pipe = p
                    self.last_pipe = p
                    break
        elif not self.queues[self.grant_pipe].empty():
            tile, last = self.queues[self.grant_pipe].head()
            self.queues[self.grant_pipe].pop()
            self.beats += 1
            if last:
                self.granted = False
                sim.pipes[self.grant_pipe].tiles_done += 1
                self.last_beat = clock + 1


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Variant:
    def __init__(self, first_use=None, merge=None, reuse=False, prepare=None, free_fill_writes=False,
                 poly_depth=None):
        self.first_use = first_use
        self.merge = merge
        self.reuse = reuse
        self.prepare = prepare
        self.free_fill_writes = free_fill_writes
        self.poly_depth = poly_depth

    def name(self):
        parts = []
        if self.first_use:
            parts.append("first use" + (" at the descriptor" if self.first_use == "descriptor" else ""))
        if self.merge:
            parts.append("merged fills" + (" to first beat" if self.merge == "beat" else ""))
        if self.reuse:
            parts.append("reuse")
        if self.prepare is not None:
            parts.append(f"bound: setup preparation {self.prepare} clocks")
        if self.free_fill_writes:
            parts.append("bound: fill writes take no bank clock")
        if self.poly_depth is not None:
            parts.append(f"bound: polygon queue {self.poly_depth}")
        return ", ".join(parts) if parts else "as built"


class Simulation(Clocked):
    def __init__(self, tiles, variant, trace=None):
        super().__init__()
        self.trace = trace
        self.variant = variant
        self.tiles = tiles
        commands = [Command("volume")]
        commands += [Command("view", tile=i) for i in range(model.VIEW_WORDS)]
        commands += [Command("table") for _ in range(256)]
        commands += [Command("tile", tile.pipe, tile) for tile in tiles]
        commands.append(Command("frame"))
        self.commands = Commands(self, commands)
        self.gates = [ClockGate(self) for _ in range(PIPES)]
        self.work_links = [Link(self, self.gates[p]) for p in range(PIPES)]
        self.poly_links = [Link(self, self.gates[p]) for p in range(PIPES)]
        self.walker = Walker(self)
        self.setup = Setup(self, variant.prepare)
        self.fetch = Fetch(self, variant.merge)
        self.pipes = [Pipe(self, p, variant) for p in range(PIPES)]
        self.stream = Stream(self)
        for tile in tiles:
            self.pipes[tile.pipe].tiles_total += 1

    def event(self, clock, pipe, text):
        if self.trace is not None:
            self.trace.write(f"{clock - (self.commands.first or 0)} {pipe} {text}\n")

    def run(self, limit=100000):
        clock = 0
        while clock < limit:
            for link in self.work_links + self.poly_links:
                link.begin()
            self.commands.step(clock)
            self.walker.step(clock)
            self.setup.step(clock)
            self.fetch.step(clock)
            for pipe in self.pipes:
                pipe.step(clock)
            self.stream.step(clock)
            for p, pipe in enumerate(self.pipes):
                self.work_links[p].ready_copy.set(pipe.work_ready.q)
                self.poly_links[p].ready_copy.set(pipe.poly_ready.q)
                held = (not self.commands.queues[p].empty() or self.walker.contexts[p].state != "idle"
                        or self.setup.holds(p))
                transfer = self.work_links[p].valid.q or self.poly_links[p].valid.q
                self.gates[p].step(held or not pipe.idle_registered.q, transfer)
            self.commit()
            if all(p.tiles_done == p.tiles_total for p in self.pipes):
                return self.stream.last_beat - self.commands.first
            clock += 1
        raise model.ModelError("cycle model did not finish")


# ----------------------------------------------------------------------------
# Benchmark
# ----------------------------------------------------------------------------
def benchmark_tiles():
    view = model.benchmark_view()
    volume = model.benchmark_volume()
    return [build_tile(view, volume, tx, ty, pipe) for tx, ty, pipe in model.benchmark_tiles()]


def report(simulation, clocks, out):
    pipes = simulation.pipes
    total = sum(p.samples for p in pipes)
    out.write(f"variant: {simulation.variant.name()}\n\n")
    out.write(f"{'figure':24s}" + "".join(f"{'pipe ' + str(p.number):>9s}" for p in pipes) + "\n")
    rows = [("samples", lambda p: p.samples),
            ("fills", lambda p: p.fills),
            ("fetch requests", lambda p: p.requests),
            ("bursts issued", lambda p: p.bursts),
            ("demand fetches", lambda p: p.demand),
            ("fill bank clocks", lambda p: p.bank_fill_clocks),
            ("fill wait clocks", lambda p: p.causes["fill_wait"])]
    rows += [(f"clocks {cause}", lambda p, c=cause: p.causes[c]) for cause in CAUSES]
    for name, value in rows:
        out.write(f"{name:24s}" + "".join(f"{value(p):9d}" for p in pipes) + "\n")
    out.write(f"{'read channel use':24s}" + "".join(f"{p.bursts * BURST_BEATS / clocks:9.3f}" for p in pipes) + "\n")
    out.write(f"{'first sample clock':24s}" + "".join(f"{p.first_sample:9d}" for p in pipes) + "\n")
    out.write(f"{'bank busy after it':24s}" + "".join(f"{p.bank_busy:9d}" for p in pipes) + "\n")
    bounds = [p.first_sample + p.bank_busy + TILE_BEATS for p in pipes]
    out.write(f"{'bank bound clocks':24s}" + "".join(f"{b:9d}" for b in bounds) + "\n")
    out.write("\n")
    out.write(f"{'total samples':36s}{total:9d}\n")
    out.write(f"{'clocks, first command to last beat':36s}{clocks:9d}\n")
    out.write(f"{'samples per clock':36s}{total / clocks:9.3f}\n")
    out.write(f"{'bank bound, samples per clock':36s}{total / max(bounds):9.3f}\n")
    out.write(f"{'read channel busy clocks':36s}{simulation.fetch.read_busy:9d}\n")
    out.write(f"{'read channel use, all pipes':36s}{simulation.fetch.read_busy / clocks:9.3f}\n")
    out.write(f"{'bursts':36s}{simulation.fetch.bursts:9d}\n")
    out.write(f"{'requests merged into a burst':36s}{simulation.fetch.merged:9d}\n")
    out.write(f"{'setup engine held clocks':36s}{simulation.setup.hold_clocks:9d}\n")
    out.write(f"{'setup busy clocks':36s}{simulation.setup.busy_clocks:9d}\n")
    out.write(f"{'tile stream use':36s}{simulation.stream.beats / clocks:9.3f}\n")


def main(arguments):
    parser = argparse.ArgumentParser(description="cycle model of the benchmark render")
    parser.add_argument("--first-use", choices=["found", "descriptor"],
                        help="fetch a brick's set once the setup finds its first polygon, or once that descriptor arrives")
    parser.add_argument("--merge", choices=["queue", "beat"], help="merge requests for one brick in u_fetch")
    parser.add_argument("--reuse", action="store_true", help="replace bricks of the next tile last")
    parser.add_argument("--prepare", type=int, help="bound: setup preparation clocks a job, 19 in the RTL")
    parser.add_argument("--free-fill-writes", action="store_true", help="bound: fill beats take no bank clock")
    parser.add_argument("--poly-depth", type=int, help="bound: pipe polygon queue entries, 12 in the RTL")
    parser.add_argument("--trace", help="write events to this file")
    options = parser.parse_args(arguments)

    variant = Variant(options.first_use, options.merge, options.reuse, options.prepare, options.free_fill_writes,
                      options.poly_depth)
    trace = open(options.trace, "w") if options.trace else None
    simulation = Simulation(benchmark_tiles(), variant, trace)
    clocks = simulation.run()
    if trace is not None:
        trace.close()
    report(simulation, clocks, sys.stdout)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except model.ModelError as error:
        print(f"vsc_cycles: {error}", file=sys.stderr)
        sys.exit(1)
