#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import multiprocessing
import sys
import time

import numpy as np

# CLOCKS AND SIZES
CORE_UNITS = 5                          # clk_core period, in units of 1/7 ns
FAB_UNITS = 7                           # clk_fab period
TILE_ROWS = 128
PART_ROWS = 32
STAGING_ROWS = 256
WORST_WGT_ROWS = 5
FIFO_DEPTH = 8
WGT_FIFO_GROUPS = 8
ACT_SLOTS = 2
QUEUE_DEPTH = 8
MULT_STAGES = 2
BANK_LATENCY = 7                        # grant to write
ADDRESS_HAZARD = 3                      # variant A: distances 1 to 3 stall
SPINE_FORWARD = 3                       # two spine stages and the partition input register
SPINE_BACK = 3                          # partition output register and two spine stages
READ_TO_ENTRY = 3                       # staging read and two prefix-sum stages
BITMAP_TO_READ = 2                      # bitmap read to the first dependent value read
READ_AHEAD = 16                         # weight entries a feeder holds beyond those sent
RES_CREDITS = 4
SUMS_PER_RES_BEAT = 8

VARIANTS = {
    "A": {"buses": 2, "hazard": "address"},
    "B": {"buses": 2, "hazard": "guard"},
    "C": {"buses": 4, "hazard": "guard"},
}

# Status codes of a partition cycle
ISSUE, CROSSBAR, FEED, STAGING, TURNOVER, STARTUP, TAIL = range(7)
STATUS_NAMES = ["compute", "crossbar stall", "feeder wait", "staging wait",
                "turnover and drain", "startup", "tail"]

# Product entry fields
SEQ, BANK, ADDR, STEP, REQ, ALIVE, WIN = range(7)


def bank_tables(lanes):
    columns = 32 * lanes
    bank = [[0] * columns for _ in range(PART_ROWS)]
    address = [[0] * columns for _ in range(PART_ROWS)]
    seen = set()
    for i in range(PART_ROWS):
        iq, ir = divmod(i, 4)
        for j in range(columns):
            jq, jr = divmod(j, lanes)
            bank[i][j] = (ir ^ (jq % 4)) * lanes + (jr + iq) % lanes
            address[i][j] = 32 * iq + jq
            seen.add((bank[i][j], address[i][j]))
    if len(seen) != PART_ROWS * columns:
        raise RuntimeError("bank mapping is not a bijection")
    return bank, address


def sync_time(now, period):
    return (now // period + 2) * period


class AsyncFifo:
    def __init__(self, depth, write_period, read_period):
        self.depth = depth
        self.write_period = write_period
        self.read_period = read_period
        self.entries = collections.deque()
        self.freed = collections.deque()
        self.writer_count = 0

    def can_write(self, now):
        while self.freed and self.freed[0] <= now:
            self.freed.popleft()
            self.writer_count -= 1
        return self.writer_count < self.depth

    def write(self, now, payload):
        self.entries.append((sync_time(now, self.read_period), payload))
        self.writer_count += 1

    def head(self, now):
        if self.entries and self.entries[0][0] <= now:
            return self.entries[0][1]
        return None

    def pop(self, now):
        self.freed.append(sync_time(now, self.write_period))
        return self.entries.popleft()[1]


# WORKLOAD
class Workload:
    def __init__(self, lanes, density, steps_per_tile, tiles, seed):
        rng = np.random.default_rng(seed)
        self.lanes = lanes
        self.tiles = tiles
        self.steps_per_tile = steps_per_tile
        columns = 32 * lanes
        total = steps_per_tile * tiles
        act = rng.random((total, TILE_ROWS)) < density
        wgt = rng.random((total, columns)) < density
        self.act_count = []
        self.wgt_cols = []
        self.part_rows = []
        self.part_start = []
        self.products = 0
        for s in range(total):
            rows = np.flatnonzero(act[s])
            cols = np.flatnonzero(wgt[s]).tolist()
            self.act_count.append(len(rows))
            self.wgt_cols.append(cols)
            per_part = []
            starts = []
            for p in range(4):
                sel = rows[(rows >= PART_ROWS * p) & (rows < PART_ROWS * (p + 1))]
                per_part.append((sel - PART_ROWS * p).tolist())
                starts.append(int(np.count_nonzero(rows < PART_ROWS * p)))
                self.products += len(sel) * len(cols)
            self.part_rows.append(per_part)
            self.part_start.append(starts)

    def beats(self):
        out = []
        for tile in range(self.tiles):
            out.append(("CFG", tile))
            for k in range(self.steps_per_tile):
                s = tile * self.steps_per_tile + k
                out.append(("AH", s))
                for v in range(math.ceil(self.act_count[s] / 32)):
                    out.append(("AV", s, v))
                out.append(("WH", s))
                nwv = math.ceil(len(self.wgt_cols[s]) / 32)
                for v in range(nwv):
                    out.append(("WV", s, v))
            out.append(("END", tile))
        return out


# PARTITION
class StepRecord:
    __slots__ = ("rows", "cols", "ngroups", "nweights", "act_times", "wgt_times",
                 "g", "h", "number")

    def __init__(self, rows, cols, lanes):
        self.rows = rows
        self.cols = cols
        self.ngroups = math.ceil(len(rows) / 4)
        self.nweights = math.ceil(len(cols) / lanes)
        self.act_times = []
        self.wgt_times = []
        self.g = 0
        self.h = 0
        self.number = None


class TileEnd:
    __slots__ = ("time", "final")

    def __init__(self, time_, final):
        self.time = time_
        self.final = final


class Partition:
    def __init__(self, index, lanes, variant, guard, window=4, buses=None, depth=QUEUE_DEPTH,
                 overlap=False):
        self.index = index
        self.lanes = lanes
        self.size = 4 * lanes
        self.bank, self.address = bank_tables(lanes)
        config = VARIANTS[variant]
        self.buses = buses if buses else config["buses"]
        self.address_hazard = config["hazard"] == "address"
        self.guard = guard
        self.window = window
        self.depth = depth
        self.overlap = overlap
        self.look = window + min(window, self.buses)
        self.queues = [[] for _ in range(self.size)]
        self.inflight = [0] * self.size
        self.pipe = collections.deque()
        self.count = [[0, 0] for _ in range(self.size)]
        self.outstanding = {}
        self.rr = [0] * self.size
        self.last_grant_time = [-100] * self.size
        self.last_grant_step = [-1] * self.size
        self.last_addr_time = [[-100] * 256 for _ in range(self.size)]
        self.snap_banks = []
        self.snap = [[] for _ in range(self.size)]
        self.seq = 0
        self.next_step = 0
        self.inbox = collections.deque()
        self.act_return = None
        self.wgt_return = None
        self.feeder = None
        self.top = None
        self.mode = "compute"
        self.drain_left = 0
        self.res_credits = RES_CREDITS
        self.res_return = collections.deque()
        self.last_write = -1
        self.products = 0
        self.issued_in_tile = False
        self.tile = 0
        self.first_issue = None
        self.done = False
        self.status = bytearray()
        self.grants = 0
        self.accepts = 0

    def snapshot(self):
        # Registered request matrix: built from this cycle's state, used next cycle
        snap = [[] for _ in range(self.size)]
        banks = []
        outstanding = self.outstanding
        old = min(outstanding) if outstanding else -1
        old_parity = old & 1
        count = self.count
        look = self.look
        for queue in self.queues:
            for e in queue[:look]:
                b = e[BANK]
                if e[STEP] != old and count[b][old_parity]:
                    continue
                if not snap[b]:
                    banks.append(b)
                snap[b].append(e)
        return banks, snap

    def crossbar(self, t):
        size = self.size
        window = self.window
        for queue in self.queues:
            for e in queue[:window]:
                e[WIN] = t

        # Grant
        granted = {}
        snap = self.snap
        rr = self.rr
        buses = self.buses
        for b in self.snap_banks:
            pointer = rr[b]
            best = None
            best_key = size
            if self.address_hazard:
                addr_time = self.last_addr_time[b]
                for e in snap[b]:
                    if not e[ALIVE] or e[WIN] != t:
                        continue
                    if t - addr_time[e[ADDR]] <= ADDRESS_HAZARD:
                        continue
                    key = (e[REQ] - pointer) % size
                    if key < best_key or (key == best_key and e[SEQ] < best[SEQ]):
                        best = e
                        best_key = key
            else:
                last_step = self.last_grant_step[b]
                blocked = t - self.last_grant_time[b] < self.guard
                for e in snap[b]:
                    if not e[ALIVE] or e[WIN] != t:
                        continue
                    if blocked and e[STEP] != last_step:
                        continue
                    key = (e[REQ] - pointer) % size
                    if key < best_key or (key == best_key and e[SEQ] < best[SEQ]):
                        best = e
                        best_key = key
            if best is not None:
                self.grants += 1
                slot = best[REQ] * 4 + (b % buses)
                other = granted.get(slot)
                if other is None or best[SEQ] < other[SEQ]:
                    granted[slot] = best

        # Accept
        self.accepts += len(granted)
        for e in granted.values():
            b = e[BANK]
            step = e[STEP]
            e[ALIVE] = False
            self.queues[e[REQ]].remove(e)
            self.count[b][step & 1] -= 1
            left = self.outstanding[step] - 1
            if left:
                self.outstanding[step] = left
            else:
                del self.outstanding[step]
            rr[b] = (e[REQ] + 1) % size
            self.last_grant_time[b] = t
            self.last_grant_step[b] = step
            self.last_addr_time[b][e[ADDR]] = t
        if granted:
            self.last_write = t + BANK_LATENCY

    def issue(self, t, record):
        # One array cycle: activation group g against weight group h
        if record.number is None:
            record.number = self.next_step
            self.next_step += 1
        step = record.number
        rows = record.rows[4 * record.g:4 * record.g + 4]
        cols = record.cols[self.lanes * record.h:self.lanes * record.h + self.lanes]
        group = []
        lanes = self.lanes
        for a, i in enumerate(rows):
            bank_row = self.bank[i]
            addr_row = self.address[i]
            for w, j in enumerate(cols):
                r = a * lanes + w
                b = bank_row[j]
                self.seq += 1
                group.append([self.seq, b, addr_row[j], step, r, True, -1])
                self.inflight[r] += 1
                self.count[b][step & 1] += 1
        self.outstanding[step] = self.outstanding.get(step, 0) + len(group)
        self.products += len(group)
        self.pipe.append((t + MULT_STAGES + 1, group))

        record.g += 1
        if record.g == record.ngroups:
            record.g = 0
            record.h += 1
            self.wgt_return.append(t + SPINE_BACK)
            if record.h == record.nweights:
                self.act_return.append(t + SPINE_BACK)
                self.inbox.popleft()

    def cycle(self, t):
        if self.done:
            return

        # Multiplier output into the skid queues
        while self.pipe and self.pipe[0][0] <= t:
            for e in self.pipe.popleft()[1]:
                self.queues[e[REQ]].append(e)
                self.inflight[e[REQ]] -= 1

        busy = self.outstanding or self.pipe
        if busy:
            next_banks, next_snap = self.snapshot()
            self.crossbar(t)
            self.snap_banks, self.snap = next_banks, next_snap
        elif self.snap_banks:
            self.snap_banks = []

        while self.res_return and self.res_return[0] <= t:
            self.res_return.popleft()
            self.res_credits += 1

        self.status.append(self.array(t))

    def drain(self, t):
        if self.res_credits:
            self.top.res_in[self.index].append(t + SPINE_FORWARD)
            self.res_credits -= 1
            self.drain_left -= 1
        if not self.drain_left and self.mode == "drain":
            self.mode = "compute"
            self.tile += 1
            self.issued_in_tile = False

    def array(self, t):
        if self.drain_left:
            self.drain(t)
        if self.mode == "drain":
            return TURNOVER

        idle = STARTUP if self.tile == 0 else TURNOVER
        if not self.inbox:
            if not self.issued_in_tile:
                return idle
            return STAGING if self.feeder.starved() else FEED
        head = self.inbox[0]
        if isinstance(head, TileEnd):
            if head.time > t or self.outstanding or self.pipe or self.last_write > t:
                return TAIL if head.final else TURNOVER
            self.inbox.popleft()
            if head.final and self.drain_left:
                self.inbox.appendleft(head)
                return TAIL
            if head.final:
                self.done = True
                return TAIL
            if self.drain_left:
                self.inbox.appendleft(head)
                return TURNOVER
            self.drain_left = PART_ROWS * 32 * self.lanes // SUMS_PER_RES_BEAT
            self.top.drain_started(t)
            if self.overlap:
                self.tile += 1
                self.issued_in_tile = False
            else:
                self.mode = "drain"
            return TURNOVER

        record = head
        ready = (len(record.act_times) > record.g and record.act_times[record.g] <= t
                 and len(record.wgt_times) > record.h and record.wgt_times[record.h] <= t)
        if not ready:
            if not self.issued_in_tile:
                return idle
            return STAGING if self.feeder is not None and self.feeder.starved() else FEED

        # Queue space, counting the multiplier stages as in flight
        queues = self.queues
        inflight = self.inflight
        for r in range(self.size):
            if len(queues[r]) + inflight[r] >= self.depth:
                return CROSSBAR
        # At most two steps in the crossbar
        number = record.number if record.number is not None else self.next_step
        if self.outstanding and number > min(self.outstanding) + 1:
            return CROSSBAR

        self.issue(t, record)
        if self.first_issue is None:
            self.first_issue = t
        self.issued_in_tile = True
        return ISSUE


# TOP: FEEDERS, STAGING, DRAIN
class Half:
    def __init__(self):
        self.state = "free"
        self.steps = []
        self.rows = 0
        self.released = 0


class Feeder:
    def __init__(self, index, engine):
        self.index = index
        self.engine = engine
        self.work = engine.work
        self.lanes = engine.lanes
        self.partition = engine.partitions[index]
        self.queue = collections.deque()
        self.half = None
        self.position = 0
        self.phase = "next"
        self.ready = 0
        self.reads = []
        self.read_index = 0
        self.act_credits = ACT_SLOTS
        self.wgt_credits = WGT_FIFO_GROUPS
        self.act_return = collections.deque()
        self.wgt_return = collections.deque()
        self.partition.act_return = self.act_return
        self.partition.wgt_return = self.wgt_return
        self.partition.feeder = self
        self.record = None
        self.sent = 0
        self.word_times = []
        self.step = None

    def starved(self):
        return self.half is None and not self.queue and self.record is None

    def waiting(self):
        return self.half is None and not self.queue

    def credits(self, t):
        while self.act_return and self.act_return[0] <= t:
            self.act_return.popleft()
            self.act_credits += 1
        while self.wgt_return and self.wgt_return[0] <= t:
            self.wgt_return.popleft()
            self.wgt_credits += 1

    def finish_reads(self):
        self.position += 1
        self.phase = "next"
        halves = self.engine.halves
        if self.position == len(halves[self.half].steps):
            half = halves[self.half]
            half.released += 1
            if half.released == 4:
                half.state = "free"
                half.steps = []
                half.rows = 0
                half.released = 0
            self.half = None

    def request(self, t):
        self.credits(t)
        if self.phase == "next":
            if self.record is not None:
                return None
            if self.half is None:
                if not self.queue:
                    return None
                item = self.queue.popleft()
                if item[0] == "END":
                    self.partition.inbox.append(TileEnd(t + SPINE_FORWARD, item[2]))
                    return None
                self.half = item[1]
                self.position = 0
            if not self.act_credits:
                return None
            self.act_credits -= 1
            self.step = self.engine.halves[self.half].steps[self.position]
            self.phase = "abm"
            self.ready = t
        if t < self.ready:
            return None
        if self.phase in ("abm", "wbm"):
            return (self.half, 0)
        if self.phase == "act":
            return (self.half, self.reads[self.read_index][1])
        if self.phase == "wgt":
            k = self.read_index
            if 8 * k >= self.lanes * self.sent + READ_AHEAD:
                return None
            return (self.half, k % 4)
        return None

    def granted(self, t):
        s = self.step
        p = self.index
        work = self.work
        if self.phase == "abm":
            rows = work.part_rows[s][p]
            self.ready = t + BITMAP_TO_READ
            if not rows:
                self.act_credits += 1
                self.finish_reads()
                return
            first = work.part_start[s][p]
            words = collections.OrderedDict()
            for v in range(first, first + len(rows)):
                words[v // 8] = words.get(v // 8, 0) + 1
            self.reads = [(count, word % 4, []) for word, count in words.items()]
            self.read_index = 0
            self.phase = "act"
        elif self.phase == "act":
            self.reads[self.read_index][2].append(t)
            self.read_index += 1
            if self.read_index == len(self.reads):
                self.phase = "wbm"
        elif self.phase == "wbm":
            self.ready = t + BITMAP_TO_READ
            cols = work.wgt_cols[s]
            if not cols:
                self.act_credits += 1
                self.finish_reads()
                return
            record = StepRecord(work.part_rows[s][p], cols, self.lanes)
            decided = t + BITMAP_TO_READ
            avail = []
            for count, _, times in self.reads:
                avail.extend([times[0] + READ_TO_ENTRY] * count)
            send = decided
            for b in range(record.ngroups):
                send = max(send, max(avail[4 * b:4 * b + 4]))
                record.act_times.append(send + SPINE_FORWARD)
                send += 1
            self.partition.inbox.append(record)
            self.record = record
            self.sent = 0
            self.word_times = []
            self.nwords = math.ceil(len(cols) / 8)
            self.read_index = 0
            self.phase = "wgt"
        elif self.phase == "wgt":
            self.word_times.append(t)
            self.read_index += 1
            if self.read_index == self.nwords:
                self.finish_reads()

    def send(self, t):
        record = self.record
        if record is None or not self.wgt_credits:
            return
        h = self.sent
        last = min(self.lanes * (h + 1), len(record.cols)) - 1
        word = last // 8
        if word < len(self.word_times) and self.word_times[word] + READ_TO_ENTRY <= t:
            record.wgt_times.append(t + SPINE_FORWARD)
            self.wgt_credits -= 1
            self.sent += 1
            if self.sent == record.nweights:
                self.record = None


class Drain:
    def __init__(self, engine):
        self.engine = engine
        self.res_in = [collections.deque() for _ in range(4)]
        self.header_pending = False
        self.turn = 0
        self.beats_left = 0

    def drain_started(self, t):
        if not self.beats_left and not self.header_pending:
            self.header_pending = True
            self.beats_left = 4 * PART_ROWS * 32 * self.engine.lanes // (2 * SUMS_PER_RES_BEAT)

    def cycle(self, t):
        fifo = self.engine.out_fifo
        now = t * CORE_UNITS
        if self.header_pending:
            if fifo.can_write(now):
                fifo.write(now, "header")
                self.header_pending = False
            return
        if not self.beats_left:
            return
        source = self.res_in[self.turn]
        if len(source) >= 2 and source[1] <= t and fifo.can_write(now):
            source.popleft()
            source.popleft()
            ret = self.engine.partitions[self.turn].res_return
            ret.append(t + SPINE_BACK)
            ret.append(t + SPINE_BACK)
            fifo.write(now, "sums")
            self.turn = (self.turn + 1) % 4
            self.beats_left -= 1


class Engine:
    def __init__(self, lanes, variant, work, options):
        self.lanes = lanes
        self.work = work
        self.partitions = [Partition(p, lanes, variant, **options) for p in range(4)]
        self.halves = [Half(), Half()]
        self.feeders = [Feeder(p, self) for p in range(4)]
        self.drain = Drain(self)
        for part in self.partitions:
            part.top = self.drain
        self.in_fifo = AsyncFifo(FIFO_DEPTH, FAB_UNITS, CORE_UNITS)
        self.out_fifo = AsyncFifo(FIFO_DEPTH, CORE_UNITS, FAB_UNITS)
        self.beats = work.beats()
        self.beat_index = 0
        self.window_start = None
        self.loading = None
        self.next_half = 0
        self.partial = False
        self.port_rr = {}

    def fabric(self, now):
        if self.beat_index < len(self.beats) and self.in_fifo.can_write(now):
            beat = self.beats[self.beat_index]
            if self.window_start is None and beat[0] == "AH":
                self.window_start = now
            self.in_fifo.write(now, beat)
            self.beat_index += 1
        if self.out_fifo.head(now) is not None:
            self.out_fifo.pop(now)

    def seal(self):
        half = self.halves[self.loading]
        half.state = "sealed"
        for feeder in self.feeders:
            feeder.queue.append(("HALF", self.loading))
        self.next_half = 1 - self.loading
        self.loading = None

    def loader(self, t):
        now = t * CORE_UNITS
        beat = self.in_fifo.head(now)
        if beat is not None:
            kind = beat[0]
            work = self.work
            if kind == "AH":
                s = beat[1]
                rows = 1 + math.ceil(work.act_count[s] / 32) + WORST_WGT_ROWS
                if self.loading is not None and self.halves[self.loading].rows + rows > STAGING_ROWS:
                    self.seal()
                if self.loading is None:
                    if self.halves[self.next_half].state != "free":
                        return
                    self.loading = self.next_half
                    self.halves[self.loading].state = "loading"
                self.partial = True
                self.halves[self.loading].rows += 1
            elif kind in ("AV", "WH", "WV"):
                half = self.halves[self.loading]
                half.rows += 1
                s = beat[1]
                nwv = math.ceil(len(work.wgt_cols[s]) / 32)
                if (kind == "WH" and nwv == 0) or (kind == "WV" and beat[2] == nwv - 1):
                    half.steps.append(s)
                    self.partial = False
            elif kind == "END":
                if self.loading is not None and self.halves[self.loading].steps:
                    self.seal()
                final = beat[1] == work.tiles - 1
                for feeder in self.feeders:
                    feeder.queue.append(("END", beat[1], final))
            self.in_fifo.pop(now)

        # Early seal when a feeder has run dry
        if (self.loading is not None and not self.partial
                and self.halves[self.loading].steps
                and any(f.waiting() for f in self.feeders)):
            self.seal()

    def distribute(self, t):
        wants = [f.request(t) for f in self.feeders]
        for port in set(w for w in wants if w is not None):
            users = [p for p in range(4) if wants[p] == port]
            start = self.port_rr.get(port, 0)
            winner = min(users, key=lambda p: (p - start) % 4)
            self.port_rr[port] = (winner + 1) % 4
            self.feeders[winner].granted(t)
        for f in self.feeders:
            f.send(t)

    def run(self, limit=400000):
        fab_edge = 0
        t = 0
        while True:
            now = t * CORE_UNITS
            while fab_edge * FAB_UNITS <= now:
                self.fabric(fab_edge * FAB_UNITS)
                fab_edge += 1
            for part in self.partitions:
                part.cycle(t)
            self.drain.cycle(t)
            self.distribute(t)
            self.loader(t)
            if all(part.done for part in self.partitions):
                break
            t += 1
            if t > limit:
                raise RuntimeError("simulation did not finish within %d cycles" % limit)
        start = self.window_start / CORE_UNITS
        end = max(part.last_write for part in self.partitions)
        window = end - start
        peak = 16 * self.lanes
        total = sum(part.products for part in self.partitions)
        if total != self.work.products:
            raise RuntimeError("product count %d differs from workload %d" % (total, self.work.products))
        first = math.ceil(start)
        shares = [0.0] * len(STATUS_NAMES)
        for part in self.partitions:
            for code in part.status[first:end]:
                shares[code] += 1
        scale = 4 * (end - first)
        return {
            "window": window,
            "products": total,
            "percent": 100.0 * total / (window * peak),
            "breakdown": [100.0 * x / scale for x in shares],
            "fill": 100.0 * total / (4 * self.lanes * max(1, sum(
                part.status[first:end].count(ISSUE) for part in self.partitions))),
        }


# ISOLATED PARTITION
def run_partition(lanes, variant, density, steps, seed, options):
    work = Workload(lanes, density, steps, 1, seed)
    part = Partition(0, lanes, variant, **options)
    part.act_return = collections.deque()
    part.wgt_return = collections.deque()
    products = 0
    for s in range(steps):
        rows = work.part_rows[s][0]
        cols = work.wgt_cols[s]
        if not rows or not cols:
            continue
        record = StepRecord(rows, cols, lanes)
        record.act_times = [0] * record.ngroups
        record.wgt_times = [0] * record.nweights
        part.inbox.append(record)
        products += len(rows) * len(cols)
    part.inbox.append(TileEnd(0, True))
    t = 0
    while not part.done:
        part.cycle(t)
        t += 1
    cycles = part.last_write - part.first_issue
    lost = 100.0 * (part.grants - part.accepts) / max(1, part.grants)
    return 100.0 * products / (cycles * 4 * lanes), lost


# DRIVER
def sustained(args):
    lanes, variant, density, steps, seed, options = args
    work = Workload(lanes, density, steps, 2, seed)
    return Engine(lanes, variant, work, options).run()


def parse():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", default="all", help="A, B, C, a comma list or all")
    parser.add_argument("--lanes", default="all", help="2, 3, 4, a comma list or all")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=64, help="steps a tile in the sustained run")
    parser.add_argument("--density", type=float, default=0.5)
    parser.add_argument("--guard", type=int, default=4, help="step-switch guard of B and C, cycles")
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH)
    parser.add_argument("--request-window", type=int, default=4)
    parser.add_argument("--overlap-drain", action="store_true",
                        help="a partition computes its next tile while it drains (two tiles a bank)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--csv", help="write every run to this file")
    return parser.parse_args()


def summary(items):
    percent = [r["percent"] for r in items]
    return np.mean(percent), min(percent), np.mean([r["breakdown"] for r in items], axis=0), \
        np.mean([r["fill"] for r in items])


def main():
    args = parse()
    variants = sorted(VARIANTS) if args.variant == "all" else args.variant.split(",")
    lanes_list = [2, 3, 4] if args.lanes == "all" else [int(x) for x in args.lanes.split(",")]
    seeds = list(range(args.first_seed, args.first_seed + args.seeds))
    steps = args.steps
    part_steps = 60
    if args.quick:
        seeds = seeds[:1]
        steps = 16
        part_steps = 20
    options = {"guard": args.guard, "depth": args.queue_depth, "window": args.request_window,
               "overlap": args.overlap_drain}
    began = time.time()
    rows = []

    def record(case, variant, lanes, seed, density, steps_, result):
        row = {"case": case, "variant": variant, "lanes": lanes, "seed": seed,
               "density": density, "steps": steps_, "guard": args.guard,
               "queue_depth": args.queue_depth, "request_window": args.request_window,
               "overlap_drain": int(args.overlap_drain)}
        if isinstance(result, dict):
            row["percent"] = "%.2f" % result["percent"]
            row["window"] = "%.1f" % result["window"]
            row["fill"] = "%.2f" % result["fill"]
            for name, share in zip(STATUS_NAMES, result["breakdown"]):
                row[name] = "%.2f" % share
        else:
            row["percent"] = "%.2f" % result
        rows.append(row)

    # Sustained runs
    jobs = [(lanes, v, args.density, steps, seed, options)
            for v in variants for lanes in lanes_list for seed in seeds]
    if not args.quick:
        jobs += [(lanes, v, 1.0, steps, seeds[0], options) for v in variants for lanes in lanes_list]
    if args.jobs > 1:
        with multiprocessing.Pool(min(args.jobs, 4)) as pool:
            results = pool.map(sustained, jobs)
    else:
        results = [sustained(job) for job in jobs]
    groups = collections.defaultdict(list)
    for job, result in zip(jobs, results):
        lanes, v, density, _, seed, _ = job
        case = "sustained" if density == args.density else "sustained full load"
        groups[(case, v, lanes)].append(result)
        record(case, v, lanes, seed, density, steps, result)

    print("sustained: 2 tiles of %d steps, density %.2f, seeds %s, guard %d, queue %d, window %d%s"
          % (steps, args.density, seeds, args.guard, args.queue_depth, args.request_window,
             ", overlapped drain" if args.overlap_drain else ""))
    print("%-8s %-5s %7s %7s %7s  %s" % ("variant", "lanes", "mean", "min", "fill",
                                           " / ".join(STATUS_NAMES)))
    for case in ("sustained", "sustained full load"):
        if case != "sustained" and not args.quick:
            print("full load (density 1.0, seed %d)" % seeds[0])
        for (c, v, lanes), items in sorted(groups.items()):
            if c != case:
                continue
            mean, low, breakdown, fill = summary(items)
            print("%-8s %-5d %7.1f %7.1f %7.1f  %s" % (v, lanes, mean, low, fill,
                                                     " / ".join("%.1f" % x for x in breakdown)))

    # Isolated partition
    print("isolated partition: %d steps, density %.2f and 1.0" % (part_steps, args.density))
    cases = [(v, v, {}) for v in variants]
    if not args.quick:
        cases += [("one bus", "A", {"buses": 1}), ("FIFO heads", "A", {"buses": 1, "window": 1})]
    for label, v, extra in cases:
        for lanes in lanes_list:
            values = [run_partition(lanes, v, args.density, part_steps, seed, {**options, **extra})[0]
                      for seed in seeds]
            full, lost = run_partition(lanes, v, 1.0, part_steps, seeds[0], {**options, **extra})
            print("%-11s L=%d  mean %5.1f  min %5.1f  full load %5.1f  grants lost at full load %4.1f%%"
                  % (label, lanes, np.mean(values), min(values), full, lost))
            for seed, value in zip(seeds, values):
                record("partition", label, lanes, seed, args.density, part_steps, value)
            record("partition full load", label, lanes, seeds[0], 1.0, part_steps, full)

    if args.csv:
        fields = ["case", "variant", "lanes", "seed", "density", "steps", "guard", "queue_depth",
                  "request_window", "overlap_drain", "percent", "window", "fill"] + STATUS_NAMES
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=fields)
            writer.writeheader()
            writer.writerows(rows)
    print("elapsed %.1f s" % (time.time() - began))


if __name__ == "__main__":
    sys.exit(main())
