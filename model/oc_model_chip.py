import heapq
import itertools
import os

from oc_model import (
    CONTROL, CORE_PS, DRAIN_CYCLES, DRAIN_WORDS, GLOBAL_COUNTERS, IRQ_BLANK,
    IRQ_DISCONTINUITY, IRQ_ENABLE, IRQ_INACTIVE, IRQ_LOSS, IRQ_OVERWRITE,
    IRQ_PULSE, IRQ_STATUS, LINE_OFFSET, LOSS_TIMEOUT, MASK32, NEXT_SEQ,
    PATH_BASE, PATH_COUNTERS, RESET_VALUES, RESTART_CYCLES, ROW_SLOTS, SKEW,
    SLOTS, STATUS, WRITE_MASKS, ahead, beat_edges, fifo_risk, format_of,
    packet_error, precedes)


class Corner:
    # Each corner bounds a latency that the specification leaves open. An
    # expectation is the union over all corners.
    def __init__(self, name, rx_late, merge_late, cross_late, take_uncertain, slow_path=None):
        core = CORE_PS
        self.name = name
        self.path_extra = {'a': 0, 'b': 0}
        if slow_path:
            self.path_extra[slow_path] = 2 * core
        self.rx_cycles = 3 if rx_late else 1
        self.rx_core = 6 * core if rx_late else 2 * core
        self.judge = 10 * core if rx_late else 1 * core
        self.tag = 12 * core if rx_late else 2 * core
        self.commit = 4 * core if merge_late else 1 * core
        self.gap = 8 * core if merge_late else 1 * core
        self.write_lag = 7 * core if merge_late else 6 * core
        self.seen = 180_000 if cross_late else 20_000
        self.release = 150_000 if cross_late else 30_000
        self.event = 150_000 if cross_late else 30_000
        self.reg = 130_000 if cross_late else 20_000
        self.pix_lag = 5 if cross_late else 1
        self.packets_at_end = rx_late
        self.loss_lag = 20 * core if merge_late else 0
        self.rx_release = 3 if cross_late else 1
        self.take_uncertain = take_uncertain


CORNERS = [
    Corner('early', False, False, False, True),
    Corner('late', True, True, True, False),
    Corner('mixed', True, False, True, True, 'a'),
    Corner('mixed2', False, True, False, False, 'b'),
]


class Entry:
    def __init__(self, pkt, t):
        self.pkt = pkt
        self.seq = pkt.seq
        self.state = 'writing'
        self.accepted_at = t
        self.stamp = None
        self.visible = None
        self.read_done = None
        self.freed = False

    def free_at(self, t):
        if self.freed:
            return True
        return self.read_done is not None and self.read_done <= t


class Row:
    def __init__(self, index, field, row, t):
        self.index = index
        self.field = field
        self.row = row
        self.t_open = t
        self.t_complete = None
        self.t_release = None
        self.core_free = None
        self.ranges = []


class PathState:
    def __init__(self):
        self.slots = [None] * SLOTS
        self.in_reset = False
        self.released_at = None
        self.release_window = 0
        self.last_active = None
        self.run_len = 0
        self.run_prev = None
        self.generation = 0
        self.frame = None
        # the last tag written to each slot, as the window keeps it after the slot is freed
        self.tags = [None] * SLOTS


class Chip:
    def __init__(self, sc, corner):
        self.sc = sc
        self.c = corner
        self.queue = []
        self.order = itertools.count()
        self.generations = itertools.count(1)
        self.tracing = os.environ.get('OC_MODEL_TRACE') == corner.name
        self.reads = {}
        self.irqs = {}
        self.transitions = []
        self.lines = {}
        self.epoch = 0
        self.warnings = []
        self.reset_state(0)
        self.pix_running = False
        self.raster_token = 0
        self.video_reset = False
        self.chip_in_reset = False
        self.pulse_frames = set()
        self.merge_busy_until = 0
        self.merge_wake = None
        self.skew_value = None
        self.risky = fifo_risk(sc, 'a') | fifo_risk(sc, 'b')
        self.nominal = {}

    # state
    def reset_state(self, t):
        self.regs = dict(RESET_VALUES)
        self.counters = {}
        for path in 'ab':
            for name in PATH_COUNTERS:
                self.counters[f'{name}_{path}'] = 0
        for name in GLOBAL_COUNTERS.values():
            self.counters[name] = 0
        self.counters['DRAIN_WORDS'] = 0
        self.slack = {}
        self.drain_lo = 0
        self.drain_hi = 0
        self.drain_slack = 0
        self.paths = {'a': PathState(), 'b': PathState()}
        for state in self.paths.values():
            state.generation = next(self.generations)
        self.synced = False
        self.next_seq = 0
        self.history = {}
        self.rows = []
        self.freeing = []
        self.skew_value = None
        self.raster_anchor = None
        self.raster_fmt = None
        self.merge_busy_until = t
        self.current_play = None
        self.loss_seen = None
        self.frame_epoch = next(self.generations)

    def trace(self, t, text):
        if self.tracing:
            print(f'    {self.c.name:6} {t / 1e6:10.3f} us  {text}')

    def at(self, t, fn, *args):
        heapq.heappush(self.queue, (t, next(self.order), fn, args))

    def count(self, name, t, amount=1):
        self.at(t, self._count, name, amount)

    # a packet that the fifo may drop counts either where the model puts it or in OVERFLOW
    def count_risky(self, pkt, name):
        if id(pkt) not in self.risky:
            return
        down, up = self.slack.get(name, (0, 0))
        self.slack[name] = (down + 1, up)
        overflow = f'OVERFLOW_{pkt.path}'
        if name.startswith('PACKETS'):
            down, up = self.slack.get(overflow, (0, 0))
            self.slack[overflow] = (down, up + 1)

    def _count(self, t, name, amount):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    def irq_set(self, t, bit):
        self.at(t, self._irq_set, bit)

    def _irq_set(self, t, bit):
        self.regs[IRQ_STATUS] |= bit

    # time helpers
    def core_after(self, t, cycles=0):
        k = self.sc.core.index_after(t)
        return self.sc.core.edge(k + cycles)

    def pix_edge_after(self, t):
        return self.sc.pix.index_after(t)

    # run
    def run(self):
        sc = self.sc
        self.transitions.append((1, 'dc', 0, 0))
        if sc.start_low:
            self.at(0, self.ev_rst_low)
            self.at(sc.rst_low_start, self.ev_rst_high)
        for op in sc.ops:
            if op.kind == 'write':
                self.schedule_write(op)
            elif op.kind == 'read':
                self.at(op.edge8 + self.c.reg, self.ev_read, op)
            elif op.kind == 'pulse':
                self.at(sc.pix.edge(op.edge), self.ev_pulse, op.edge)
            elif op.kind == 'rst':
                self.at(op.t, self.ev_rst_low)
                self.at(op.t + op.low, self.ev_rst_high)
            elif op.kind == 'irq':
                self.at(op.t, self.ev_irq_check, op)
        for path in 'ab':
            for pkt in sc.packets[path]:
                self.schedule_packet(pkt)
        end = max(op.t for op in sc.ops)
        while self.queue:
            t, _, fn, args = heapq.heappop(self.queue)
            if t > end + 1_000_000:
                break
            fn(t, *args)
            self.merge_step(t)
        return self

    # resets
    def ev_rst_low(self, t):
        self.chip_in_reset = True
        self.reset_state(t)
        for path in 'ab':
            self.paths[path].in_reset = True
        self.pix_running = False
        self.raster_token += 1
        self.video_reset = False
        self.transitions.append((self.pix_edge_after(t) - 1, 'dc', 0, 0))

    def ev_rst_high(self, t):
        self.chip_in_reset = False
        for path in 'ab':
            state = self.paths[path]
            state.in_reset = False
            state.released_at = t
            state.release_window = 3 * self.sc.rx[path].period
        edge = self.pix_edge_after(t) + 3 + self.c.pix_lag
        self.transitions.append((edge, 'blank', 0, 0))
        self.pix_ready_edge = edge

    def schedule_write(self, op):
        t = op.edge40 + self.c.reg
        if op.nbits < 40:
            return
        self.at(t, self.ev_write, op)

    def spi_blocked(self, op, t_end):
        # a transfer that overlaps a reset, or whose write is still crossing into the core, is lost
        for other in self.sc.ops:
            if other.kind != 'rst':
                continue
            r0, r1 = other.t, other.t + other.low
            if r0 <= t_end and r1 >= op.t:
                return True
        if self.sc.start_low and op.t <= self.sc.rst_low_start:
            return True
        return False

    def ev_write(self, t, op):
        if self.spi_blocked(op, t):
            return
        addr, value = op.addr, op.value
        if addr in WRITE_MASKS:
            old = self.regs[addr]
            self.regs[addr] = value & WRITE_MASKS[addr]
            if addr == CONTROL:
                self.control_change(t, old, self.regs[addr])
        elif addr == IRQ_STATUS:
            self.regs[IRQ_STATUS] &= ~value & 0x7F
        elif addr in (DRAIN_WORDS, DRAIN_CYCLES):
            self.counters['DRAIN_WORDS'] = 0
            self.drain_lo = 0
            self.drain_hi = 0
            self.drain_slack = 0
        else:
            name = self.counter_name(addr)
            if name:
                self.counters[name] = 0
                self.slack.pop(name, None)

    def control_change(self, t, old, new):
        for bit, path in ((0, 'a'), (1, 'b')):
            was, now = (old >> bit) & 1, (new >> bit) & 1
            if now and not was:
                self.path_reset_on(t, path)
            if was and not now:
                state = self.paths[path]
                state.in_reset = False
                state.released_at = t
                state.release_window = 40 * CORE_PS
        was, now = (old >> 2) & 1, (new >> 2) & 1
        if now and not was:
            play = self.current_play
            if play is not None and play[1] > t and not self.video_reset:
                cut = (play[1] - t) // CORE_PS + 1
                self.counters['DRAIN_WORDS'] -= min(cut, play[2])
                self.drain_lo -= min(cut, play[2])
                self.drain_slack += 2
            self.video_reset = True
            self.clear_frames()
            self.rows = []
            self.freeing = []
            self.pix_running = False
            self.raster_token += 1
            # the reset clears the output registers at once, between pixel clock edges
            self.transitions.append((self.pix_edge_after(t) - 1 + self.c.pix_lag - 1, 'zero', 0, 0))
        if was and not now:
            # words of a discarded packet that are read after the reset ends still count
            play = self.current_play
            if play is not None and play[1] > t:
                tail = min((play[1] - t) // CORE_PS + 1, play[2])
                self.counters['DRAIN_WORDS'] += tail
                self.drain_lo += tail
                self.drain_hi += tail
                self.drain_slack += 2
            self.video_reset = False
            edge = self.pix_edge_after(t) + 1 + self.c.pix_lag
            self.transitions.append((edge, 'blank', 0, 0))
            self.pix_ready_edge = edge

    def path_reset_on(self, t, path):
        state = self.paths[path]
        state.in_reset = True
        state.generation = next(self.generations)
        for i, entry in enumerate(state.slots):
            if entry is not None:
                entry.freed = True
                entry.pkt_state = 'dropped'
            state.slots[i] = None
        state.last_active = None
        state.run_len = 0
        state.frame = None

    def counter_name(self, addr):
        for path, base in PATH_BASE.items():
            if base <= addr < base + len(PATH_COUNTERS):
                return f'{PATH_COUNTERS[addr - base]}_{path}'
        return GLOBAL_COUNTERS.get(addr)

    # register reads
    def active(self, path, t):
        last = self.paths[path].last_active
        return last is not None and t - last < RESTART_CYCLES * CORE_PS

    def ev_read(self, t, op):
        addr = op.addr
        if addr in RESET_VALUES:
            value = self.regs.get(addr, RESET_VALUES[addr])
            self.reads[id(op)] = (value, value)
            return
        if addr == STATUS:
            value = int(self.synced) | (int(self.active('a', t)) << 1) | \
                (int(self.active('b', t)) << 2) | (int(self.pix_running) << 3)
        elif addr == NEXT_SEQ:
            value = self.next_seq
        elif addr == SKEW:
            if self.skew_value is None:
                value = 0
            else:
                self.reads[id(op)] = ((self.skew_value - 3) & MASK32,
                                      (self.skew_value + 3) & MASK32)
                return
        elif addr == DRAIN_WORDS:
            value = self.counters['DRAIN_WORDS']
            self.reads[id(op)] = ((value - self.drain_slack) & MASK32, (value + self.drain_slack) & MASK32)
            return
        elif addr == DRAIN_CYCLES:
            self.reads[id(op)] = (self.drain_lo & MASK32, self.drain_hi & MASK32)
            return
        else:
            name = self.counter_name(addr)
            value = self.counters[name] if name else 0
            down, up = self.slack.get(name, (0, 0))
            self.nominal[id(op)] = (value, down, up)
            self.reads[id(op)] = ((value - down) & MASK32, (value + up) & MASK32)
            return
        self.reads[id(op)] = (value & MASK32, value & MASK32)

    def ev_irq_check(self, t, op):
        self.irqs[id(op)] = int(bool(self.regs[IRQ_STATUS] & self.regs[IRQ_ENABLE]))

    # receive
    def schedule_packet(self, pkt):
        clock = self.sc.rx[pkt.path]
        edges = beat_edges(pkt)
        capture = [clock.edge(e + 1) for e in edges]
        first = capture[0]
        rx = self.c.rx_cycles * clock.period + self.c.rx_core + self.c.path_extra[pkt.path]
        word0 = capture[min(3, len(capture) - 1)] + rx
        word1 = capture[min(7, len(capture) - 1)] + rx
        word3 = capture[min(15, len(capture) - 1)] + rx
        end = capture[-1] + rx
        pkt_run = {'stamp': self.core_after(word0), 'snap': self.core_after(word1 + self.c.judge),
                   'judge': self.core_after(word3 + self.c.judge),
                   'end': self.core_after(end + self.c.tag), 'first': first}
        pkt_run['end'] = max(pkt_run['end'], pkt_run['judge'] + CORE_PS)
        self.at(first, self.ev_first, pkt, pkt_run)

    def ev_first(self, t, pkt, run):
        state = self.paths[pkt.path]
        if state.in_reset:
            return
        if state.released_at is not None and t - state.released_at < state.release_window:
            if not self.c.take_uncertain:
                return
        run['generation'] = state.generation
        self.at(run['stamp'], self.ev_stamp, pkt, run)
        self.at(run['snap'], self.ev_snap, pkt, run)
        self.at(run['judge'], self.ev_judge, pkt, run)
        self.at(run['end'], self.ev_end, pkt, run)

    def alive(self, pkt, run):
        return run['generation'] == self.paths[pkt.path].generation and not self.paths[pkt.path].in_reset

    def ev_stamp(self, t, pkt, run):
        if not self.alive(pkt, run):
            return
        if not self.c.packets_at_end:
            self.counters[f'PACKETS_{pkt.path}'] += 1
            self.count_risky(pkt, f'PACKETS_{pkt.path}')
        run['stamp_t'] = t

    # the stale check takes the frame register once, one cycle after the second word
    def ev_snap(self, t, pkt, run):
        if self.alive(pkt, run):
            run['frame'] = self.paths[pkt.path].frame

    def stale(self, pkt, run):
        frame = run.get('frame')
        return self.synced and frame is not None and precedes(pkt.ts, frame)

    def ev_judge(self, t, pkt, run):
        if not self.alive(pkt, run):
            return
        path = pkt.path
        state = self.paths[path]
        error = packet_error(pkt, self.regs, path)
        run['result'] = error
        if error:
            return
        s = pkt.seq
        if not self.synced:
            entry = state.slots[s % SLOTS]
            state.run_len = 0
            run['active'] = True
            if entry is None or entry.free_at(t):
                self.accept(t, pkt, run)
            else:
                run['result'] = 'OVERWRITE'
                self.irq_set(t, IRQ_OVERWRITE)
            return
        stale = self.stale(pkt, run)
        d = ahead(s, self.next_seq)
        if 0 <= d < 2 * SLOTS:
            state.run_len = 0
            run['active'] = True
            if stale:
                run['result'] = 'STALE'
                return
            entry = state.slots[s % SLOTS]
            if entry is None or entry.free_at(t):
                self.accept(t, pkt, run)
            elif entry.seq == s:
                run['result'] = 'DUPLICATE'
            else:
                run['result'] = 'OVERWRITE'
                self.irq_set(t, IRQ_OVERWRITE)
            return
        if -SLOTS <= d < 0:
            state.run_len = 0
            run['active'] = True
            if stale:
                run['result'] = 'STALE'
            else:
                run['result'] = 'DUPLICATE' if self.history.get(s) == 'played' else 'LATE'
            return
        if state.run_len and state.run_prev == ((s - 1) & MASK32):
            state.run_len += 1
        else:
            state.run_len = 1
        state.run_prev = s
        other = 'b' if path == 'a' else 'a'
        if state.run_len >= 4 and not self.active(other, t):
            self.restart(t)
            state.last_active = t
            self.schedule_inactive(path, t)
            entry = state.slots[s % SLOTS]
            if entry is None or entry.free_at(t):
                self.accept(t, pkt, run)
            else:
                run['result'] = 'OVERWRITE'
                self.irq_set(t, IRQ_OVERWRITE)
            return
        run['result'] = 'STALE' if stale else 'LATE'

    def schedule_inactive(self, path, t):
        self.at(t + RESTART_CYCLES * CORE_PS, self.ev_inactive, path, t)

    def ev_inactive(self, t, path, stamp):
        if self.paths[path].last_active == stamp:
            self.regs[IRQ_STATUS] |= IRQ_INACTIVE[path]

    def restart(self, t):
        for path in 'ab':
            state = self.paths[path]
            for i, entry in enumerate(state.slots):
                if entry is not None and entry.state == 'playing' and not entry.free_at(t):
                    continue
                if entry is not None:
                    entry.freed = True
                state.slots[i] = None
            state.run_len = 0
        self.counters['DISCONTINUITY'] += 1
        self.regs[IRQ_STATUS] |= IRQ_DISCONTINUITY
        self.synced = False
        self.history = {}
        self.clear_frames()

    # a restart, a reset or video_reset empties both frame registers, and a load
    # from a packet committed before a restart or during video_reset is not taken
    def clear_frames(self):
        self.frame_epoch = next(self.generations)
        for state in self.paths.values():
            state.frame = None

    def ev_frame_load(self, t, ts, epoch):
        if epoch != self.frame_epoch or self.video_reset or self.chip_in_reset:
            return
        for state in self.paths.values():
            if not state.in_reset:
                state.frame = ts

    def accept(self, t, pkt, run):
        state = self.paths[pkt.path]
        entry = Entry(pkt, t)
        state.slots[pkt.seq % SLOTS] = entry
        run['entry'] = entry
        run['generation'] = state.generation
        run['result'] = 'ACCEPTED'

    def ev_end(self, t, pkt, run):
        result = run.get('result')
        self.trace(t, f'end {pkt.label()} {result} next {self.next_seq:#x}')
        if self.c.packets_at_end and self.alive(pkt, run):
            self.counters[f'PACKETS_{pkt.path}'] += 1
            self.count_risky(pkt, f'PACKETS_{pkt.path}')
        if not self.alive(pkt, run):
            entry = run.get('entry')
            if entry is not None:
                entry.freed = True
            return
        # activity follows the verdict at the packet's end, as the filter gives it
        if run.get('active'):
            self.paths[pkt.path].last_active = t
            self.schedule_inactive(pkt.path, t)
        if result is None:
            return
        path = pkt.path
        if result != 'ACCEPTED':
            self.counters[f'{result}_{path}'] += 1
            self.count_risky(pkt, f'{result}_{path}')
            if result == 'DUPLICATE':
                self.copy_skew(pkt, run)
            return
        if id(pkt) in self.risky:
            raise SystemExit(f'{self.sc.name}: packet {pkt.label()} is accepted but may be dropped '
                             'by a full receive fifo')
        entry = run['entry']
        if entry.freed:
            return
        if not self.synced:
            self.synced = True
            self.next_seq = pkt.seq
            self.history = {}
        elif not 0 <= ahead(pkt.seq, self.next_seq) < 2 * SLOTS:
            # counted as a packet behind, since its number was passed while it was written
            if -SLOTS <= ahead(pkt.seq, self.next_seq) < 0 and self.history.get(pkt.seq) == 'played':
                self.counters[f'DUPLICATE_{path}'] += 1
                self.copy_skew(pkt, run)
            else:
                self.counters[f'LATE_{path}'] += 1
            entry.freed = True
            self.paths[path].slots[pkt.seq % SLOTS] = None
            return
        entry.state = 'held'
        entry.stamp = run['stamp_t']
        entry.visible = t + CORE_PS
        self.paths[path].tags[pkt.seq % SLOTS] = (pkt.seq, entry.stamp)

    # a copy that its filter counts in DUPLICATE gives the skew when the other
    # window's last tag in its slot is the same number
    def copy_skew(self, pkt, run):
        other = 'b' if pkt.path == 'a' else 'a'
        twin = self.paths[other].tags[pkt.seq % SLOTS]
        if twin is None or twin[0] != pkt.seq:
            return
        stamps = {pkt.path: run['stamp_t'], other: twin[1]}
        self.skew_value = round((stamps['b'] - stamps['a']) / CORE_PS)

    # merge
    def video_reset_core(self):
        return self.video_reset

    def merge_step(self, t):
        if self.chip_in_reset:
            return
        if self.merge_busy_until > t:
            self.wake(self.merge_busy_until)
            return
        if not self.synced:
            return
        n = self.next_seq
        candidates = []
        waiting = False
        for path in 'ab':
            entry = self.paths[path].slots[n % SLOTS]
            if entry is not None and not entry.freed and entry.seq == n and entry.state == 'held':
                if entry.visible <= t:
                    candidates.append((entry.stamp, path, entry))
                else:
                    waiting = True
                    self.wake(entry.visible)
        if candidates:
            candidates.sort(key=lambda item: (item[0], item[1]))
            stamp, path, entry = candidates[0]
            discard = self.video_reset_core()
            if not discard and not self.room(entry.pkt, t):
                return
            self.play(t, path, entry, candidates, discard)
            return
        if waiting:
            return
        if self.loss_due(t, n):
            if self.loss_seen is None or self.loss_seen[0] != n:
                self.loss_seen = (n, t)
            if t < self.loss_seen[1] + self.c.loss_lag:
                self.wake(self.loss_seen[1] + self.c.loss_lag)
                return
            self.trace(t, f'lost {n:#x}')
            self.counters['LOST'] += 1
            self.regs[IRQ_STATUS] |= IRQ_LOSS
            self.history[n] = 'lost'
            self.next_seq = (n + 1) & MASK32
            self.merge_busy_until = t + CORE_PS
            self.wake(t + CORE_PS)
            return
        wake = None
        timeout = (self.regs[LOSS_TIMEOUT] & 0xFFFFFF) * CORE_PS
        for path in 'ab':
            for entry in self.paths[path].slots:
                if entry is not None and not entry.freed and entry.state == 'held':
                    if ahead(entry.seq, n) > 0:
                        due = entry.stamp + timeout
                        wake = due if wake is None else min(wake, due)
        if wake is not None:
            self.wake(max(wake, t + CORE_PS))

    def loss_due(self, t, n):
        timeout = (self.regs[LOSS_TIMEOUT] & 0xFFFFFF) * CORE_PS
        for path in 'ab':
            for entry in self.paths[path].slots:
                if entry is None or entry.freed:
                    continue
                d = ahead(entry.seq, n)
                if d >= SLOTS and entry.state == 'held':
                    return True
                if d > 0 and entry.state == 'held' and t >= entry.stamp + timeout:
                    return True
        return False

    def wake(self, t):
        if self.merge_wake is not None and self.merge_wake[0] <= t and self.merge_wake[1]:
            return
        token = [t, True]
        self.merge_wake = token
        self.at(t, self.ev_wake, token)

    def ev_wake(self, t, token):
        token[1] = False
        if self.merge_wake is token:
            self.merge_wake = None

    def play(self, t, path, entry, candidates, discard):
        c = self.c
        pkt = entry.pkt
        tc = t + c.commit
        words = pkt.words()
        last_read = tc + (words - 1) * CORE_PS
        n = entry.seq
        self.counters[f'PLAYED_{path}'] += 1
        self.trace(t, f'play {path}:{n:#x} rows {[i for i, _ in self.packet_rows(pkt)]} discard {discard}')
        if len(candidates) > 1:
            other = candidates[1][2]
            self.counters[f'DUPLICATE_{candidates[1][1]}'] += 1
            other.freed = True
            self.paths[candidates[1][1]].slots[n % SLOTS] = None
            stamps = {p: e.stamp for _, p, e in candidates}
            self.skew_value = round((stamps['b'] - stamps['a']) / CORE_PS)
        else:
            # a copy tagged after the lookup and before the commit is counted in
            # DUPLICATE by the merge, which records the skew from both tags
            other_path = 'b' if path == 'a' else 'a'
            other = self.paths[other_path].slots[n % SLOTS]
            if other is not None and not other.freed and other.seq == n and other.state == 'held':
                self.trace(t, f'unseen copy {other_path}:{n:#x} counted in DUPLICATE')
                self.counters[f'DUPLICATE_{other_path}'] += 1
                other.freed = True
                self.paths[other_path].slots[n % SLOTS] = None
                stamps = {path: entry.stamp, other_path: other.stamp}
                self.skew_value = round((stamps['b'] - stamps['a']) / CORE_PS)
        entry.read_done = last_read
        entry.state = 'playing'
        self.current_play = (tc, last_read, words)
        self.history[n] = 'played'
        if not discard:
            # the filters hold the new frame from the seventh cycle after the commit
            self.at(tc + 7 * CORE_PS, self.ev_frame_load, pkt.ts, self.frame_epoch)
            self.counters['DRAIN_WORDS'] += words
            self.drain_lo += words
            self.drain_hi += words + (c.commit + c.gap) // CORE_PS + 12
            self.write_rows(pkt, tc)
        self.next_seq = (n + 1) & MASK32
        self.merge_busy_until = last_read + c.gap
        self.wake(self.merge_busy_until)

    # line buffer, core side
    def packet_rows(self, pkt):
        fmt = format_of(self.regs[CONTROL])
        used = pkt.headers[:2 if pkt.two_headers() else 1]
        return [(fmt.index(h.field, h.row), h) for h in used]

    def room(self, pkt, t):
        occupied = len(self.rows) + sum(1 for row in self.freeing if row.core_free > t)
        newest = self.rows[-1] if self.rows else None
        open_index = newest.index if newest is not None and newest.t_complete is None else None
        needed = 0
        for index, _ in self.packet_rows(pkt):
            if index == open_index:
                continue
            needed += 1
            open_index = index
        return needed <= ROW_SLOTS - occupied

    def write_rows(self, pkt, tc):
        fmt = format_of(self.regs[CONTROL])
        lag = self.c.write_lag
        position = 26 if pkt.two_headers() else 20
        for index, h in self.packet_rows(pkt):
            newest = self.rows[-1] if self.rows else None
            if newest is None or newest.t_complete is not None or newest.index != index:
                if newest is not None and newest.t_complete is None:
                    newest.t_complete = tc + lag
                newest = Row(index, h.field, h.row, tc)
                self.rows.append(newest)
            position += h.length
            t_write = tc + (position // 8) * CORE_PS + lag
            newest.ranges.append((h.offset, h.offset + h.pixels(), pkt.gen))
            if h.offset + h.pixels() >= fmt.width and newest.t_complete is None:
                newest.t_complete = t_write

    # raster
    def ev_pulse(self, t, edge):
        if self.chip_in_reset or self.video_reset:
            return
        ready = getattr(self, 'pix_ready_edge', 0)
        if edge < ready:
            self.warnings.append(f'pulse at edge {edge} within the reset release window')
            return
        fmt = format_of(self.regs[CONTROL])
        new_anchor = edge + 6
        if not self.pix_running:
            self.start_raster(t, new_anchor, fmt)
            return
        frame = self.raster_fmt.frame_samples
        k = round((new_anchor - self.raster_anchor) / frame)
        own = self.raster_anchor + k * frame
        if abs(new_anchor - own) <= 2:
            self.pulse_frames.add((self.raster_token, own))
            if new_anchor != own:
                self.transitions.append((edge, 'dc', 0, 0))
                self.start_raster(t, new_anchor, self.raster_fmt)
            return
        position = (new_anchor - self.raster_anchor) % frame
        name = 'PULSE_EARLY' if position >= frame // 2 else 'PULSE_LATE'
        self.count(name, t + self.c.event)
        self.irq_set(t + self.c.event, IRQ_PULSE)
        self.transitions.append((edge, 'dc', 0, 0))
        self.start_raster(t, new_anchor, self.raster_fmt)

    def start_raster(self, t, anchor, fmt):
        self.raster_token += 1
        self.raster_anchor = anchor
        self.raster_fmt = fmt
        self.pix_running = True
        self.epoch += 1
        self.transitions.append((anchor, 'raster', fmt.code, anchor))
        self.schedule_frame(self.raster_token, 0)

    def schedule_frame(self, token, frame):
        fmt = self.raster_fmt
        base = self.raster_anchor + frame * fmt.frame_samples
        offset = self.regs[LINE_OFFSET] & 0x1FF
        for line in fmt.active_lines():
            edge = base + (line - 1) * fmt.samples + fmt.active_h - offset
            self.at(self.sc.pix.edge(edge), self.ev_decide, token, frame, line)
        start = base + fmt.frame_samples
        self.at(self.sc.pix.edge(start + 2), self.ev_frame_end, token, frame + 1, start)

    def ev_frame_end(self, t, token, frame, start):
        if token != self.raster_token:
            return
        if (token, start) not in self.pulse_frames:
            self.count('PULSE_MISSING', t + self.c.event)
            self.irq_set(t + self.c.event, IRQ_PULSE)
        self.schedule_frame(token, frame)

    def ev_decide(self, t, token, frame, line):
        if token != self.raster_token:
            return
        fmt = self.raster_fmt
        field, row = fmt.active_row(line)
        index = fmt.index(field, row)
        rows_per_frame = fmt.rows_per_frame
        key = (self.epoch, frame, line)
        while self.rows:
            oldest = self.rows[0]
            if oldest.t_complete is None or oldest.t_complete + self.c.seen > t:
                break
            if oldest.t_release is not None:
                break
            behind = (index - oldest.index) % rows_per_frame
            if 1 <= behind <= rows_per_frame // 2:
                self.release_row(oldest, t, now=True)
                self.count('LINES_DISCARDED', t + self.c.event)
                continue
            if behind == 0:
                line_end = self.raster_anchor + frame * fmt.frame_samples + line * fmt.samples
                self.release_row(oldest, self.sc.pix.edge(line_end))
                self.lines[key] = ('shown', oldest)
                self.trace(t, f'line {line} shows row {oldest.index}')
                return
            break
        self.lines[key] = ('blank', None)
        self.trace(t, f'line {line} blank, rows {[(r.index, r.t_complete) for r in self.rows]}')
        self.count('LINES_BLANK', t + self.c.event)
        self.irq_set(t + self.c.event, IRQ_BLANK)

    def release_row(self, row, t, now=False):
        row.t_release = t
        row.core_free = t + self.c.release
        if now:
            self.ev_release(t, row)
        else:
            self.at(t, self.ev_release, row)
        self.at(row.core_free, self.ev_row_free, row)

    def ev_release(self, t, row):
        if row in self.rows:
            self.rows.remove(row)
            self.freeing.append(row)

    def ev_row_free(self, t, row):
        if row in self.freeing:
            self.freeing.remove(row)
