#!/usr/bin/env python3
import bisect
import os
import re
import sys


# slots per path, read from the RTL package so that the cases follow it
def package_slots():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl', 'oc_pkg.sv')
    with open(path) as handle:
        match = re.search(r'localparam int SLOTS = (\d+);', handle.read())
    if match is None:
        raise SystemExit(f'{path}: no SLOTS parameter')
    return int(match.group(1))


SLOTS = package_slots()
SLOT_WORDS = 4096 // SLOTS
RESTART_CYCLES = 206_000
ROW_SLOTS = 3

CORE_PS = 9708
RX_PS = 10000
PIX_PS = 13468

SPI_LEAD = 60_000
SPI_BIT = 100_000
SPI_TAIL = 60_000
SPI_GAP = 240_000
MOSI_DELAY = 20_000

MASK32 = 0xFFFFFFFF

# register map
ID = 0x00
CONTROL = 0x01
PAYLOAD_TYPE = 0x02
SSRC_A = 0x03
SSRC_B = 0x04
LOSS_TIMEOUT = 0x05
LINE_OFFSET = 0x06
IRQ_ENABLE = 0x07
IRQ_STATUS = 0x08
STATUS = 0x09
NEXT_SEQ = 0x0A
SKEW = 0x0B
DRAIN_WORDS = 0x0C
DRAIN_CYCLES = 0x0D
PATH_BASE = {'a': 0x10, 'b': 0x20}
PATH_COUNTERS = ['PACKETS', 'PT_ERRORS', 'SSRC_ERRORS', 'HEADER_ERRORS',
                 'OVERSIZE', 'OVERWRITE', 'DUPLICATE', 'LATE', 'PLAYED', 'OVERFLOW',
                 'STALE']
GLOBAL_COUNTERS = {0x30: 'LOST', 0x31: 'DISCONTINUITY', 0x32: 'PULSE_EARLY',
                   0x33: 'PULSE_LATE', 0x34: 'PULSE_MISSING',
                   0x35: 'LINES_BLANK', 0x36: 'LINES_DISCARDED'}

RESET_VALUES = {ID: 0x4F430001, CONTROL: 0, PAYLOAD_TYPE: 96, SSRC_A: 0,
                SSRC_B: 0, LOSS_TIMEOUT: SLOTS * 768, LINE_OFFSET: 128,
                IRQ_ENABLE: 0, IRQ_STATUS: 0}
WRITE_MASKS = {CONTROL: 0x337, PAYLOAD_TYPE: 0x7F, SSRC_A: MASK32,
               SSRC_B: MASK32, LOSS_TIMEOUT: 0xFFFFFF, LINE_OFFSET: 0x1FF,
               IRQ_ENABLE: 0x7F}

IRQ_LOSS = 1 << 0
IRQ_DISCONTINUITY = 1 << 1
IRQ_OVERWRITE = 1 << 2
IRQ_PULSE = 1 << 3
IRQ_BLANK = 1 << 4
IRQ_INACTIVE = {'a': 1 << 5, 'b': 1 << 6}

REG_NAMES = {ID: 'ID', CONTROL: 'CONTROL', PAYLOAD_TYPE: 'PAYLOAD_TYPE',
             SSRC_A: 'SSRC_A', SSRC_B: 'SSRC_B', LOSS_TIMEOUT: 'LOSS_TIMEOUT',
             LINE_OFFSET: 'LINE_OFFSET', IRQ_ENABLE: 'IRQ_ENABLE',
             IRQ_STATUS: 'IRQ_STATUS', STATUS: 'STATUS', NEXT_SEQ: 'NEXT_SEQ',
             SKEW: 'SKEW', DRAIN_WORDS: 'DRAIN_WORDS',
             DRAIN_CYCLES: 'DRAIN_CYCLES'}
for _path, _base in PATH_BASE.items():
    for _i, _name in enumerate(PATH_COUNTERS[:8]):
        REG_NAMES[_base + _i] = f'{_name}_{_path.upper()}'
    REG_NAMES[_base + 8] = f'PLAYED_{_path.upper()}'
    REG_NAMES[_base + 9] = f'OVERFLOW_{_path.upper()}'
    REG_NAMES[_base + 10] = f'STALE_{_path.upper()}'
REG_NAMES.update(GLOBAL_COUNTERS)


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def ahead(seq, base):
    return signed32(seq - base)


# an RTP timestamp precedes the frame when it lies 1 to 2^31 behind it
def precedes(ts, frame):
    return signed32(ts - frame) < 0


class Clock:
    def __init__(self, period, phase):
        self.period = period
        self.phase = phase

    def edge(self, k):
        return self.phase + (k - 1) * self.period

    def index_after(self, t):
        if t < self.phase:
            return 1
        return (t - self.phase) // self.period + 2

    def index_at_or_after(self, t):
        if t <= self.phase:
            return 1
        return -(-(t - self.phase) // self.period) + 1


class PixClock:
    def __init__(self, period, phase):
        self.segments = [(1, phase, period)]

    def change(self, k, period):
        t = self.edge(k)
        assert k > self.segments[-1][0]
        self.segments.append((k, t, period))

    def _segment_by_edge(self, k):
        keys = [s[0] for s in self.segments]
        return self.segments[bisect.bisect_right(keys, k) - 1]

    def edge(self, k):
        k0, t0, period = self._segment_by_edge(k)
        return t0 + (k - k0) * period

    def period_at(self, k):
        return self._segment_by_edge(k)[2]

    def falling(self, k):
        return self.edge(k) + self.period_at(k) // 2

    def index_after(self, t):
        times = [s[1] for s in self.segments]
        k0, t0, period = self.segments[max(0, bisect.bisect_right(times, t) - 1)]
        if t < t0:
            return 1
        return (t - t0) // period + k0 + 1

    def index_at_or_after(self, t):
        k = self.index_after(t)
        if k > 1 and self.edge(k - 1) == t:
            return k - 1
        return k


# formats
class Format:
    def __init__(self, code, name, samples, lines, active_h, width, rows_per_field,
                 fields, v_ranges, f_range, active_ranges):
        self.code = code
        self.name = name
        self.samples = samples
        self.lines = lines
        self.active_h = active_h
        self.width = width
        self.rows_per_field = rows_per_field
        self.fields = fields
        self.v_ranges = v_ranges
        self.f_range = f_range
        self.active_ranges = active_ranges
        self.frame_samples = samples * lines
        self.rows_per_frame = rows_per_field * fields

    def f_bit(self, line):
        return int(self.f_range is not None and self.f_range[0] <= line <= self.f_range[1])

    def v_bit(self, line):
        return int(any(lo <= line <= hi for lo, hi in self.v_ranges))

    def active_row(self, line):
        for field, (lo, hi) in enumerate(self.active_ranges):
            if lo <= line <= hi:
                return field, line - lo
        return None

    def line_of(self, field, row):
        return self.active_ranges[field][0] + row

    def index(self, field, row):
        return field * self.rows_per_field + row

    def active_lines(self):
        for lo, hi in self.active_ranges:
            yield from range(lo, hi + 1)

    def segments(self):
        result = []
        for line in range(1, self.lines + 1):
            key = (self.f_bit(line), self.v_bit(line), self.active_row(line) is not None)
            if result and result[-1][2] == key:
                result[-1][1] = line
            else:
                result.append([line, line, key])
        return [(lo, hi, key[0], key[1], key[2]) for lo, hi, key in result]


FORMATS = {
    0: Format(0, '1080i59.94', 2200, 1125, 280, 1920, 540, 2,
              [(1, 20), (561, 583), (1124, 1125)], (563, 1125),
              [(21, 560), (584, 1123)]),
    1: Format(1, '1080p29.97', 2200, 1125, 280, 1920, 1080, 1,
              [(1, 41), (1122, 1125)], None, [(42, 1121)]),
    2: Format(2, '720p59.94', 1650, 750, 370, 1280, 720, 1,
              [(1, 25), (746, 750)], None, [(26, 745)]),
}


def format_of(control):
    code = (control >> 4) & 3
    return FORMATS[0 if code == 3 else code]


def xy_word(f, v, h):
    bits = [1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 0, 0]
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


# pixel content shared with the testbench
def pixel(gen, field, row, x):
    y = 0x040 + (gen * 97 + field * 389 + row * 41 + x * 7) % 896
    c = 0x040 + (gen * 53 + field * 211 + row * 23 + x * 13 + (x & 1) * 421) % 896
    return y, c


def pgroup_bytes(gen, field, row, k):
    cb = pixel(gen, field, row, 2 * k)[1]
    y0 = pixel(gen, field, row, 2 * k)[0]
    cr = pixel(gen, field, row, 2 * k + 1)[1]
    y1 = pixel(gen, field, row, 2 * k + 1)[0]
    value = (cb << 30) | (y0 << 20) | (cr << 10) | y1
    return value.to_bytes(5, 'big')


def junk_byte(i):
    return (i * 7 + 0x35) & 0xFF


class Header:
    def __init__(self, field, row, offset, length, cont=None):
        self.field = field
        self.row = row
        self.offset = offset
        self.length = length
        self.cont = cont

    def pixels(self):
        return self.length * 2 // 5

    def frow(self):
        return ((self.field & 1) << 15) | (self.row & 0x7FFF)

    def coff(self, cont):
        return ((cont & 1) << 15) | (self.offset & 0x7FFF)


class Packet:
    def __init__(self, seq, headers, gen=0, ts=0, ssrc=0, pt=96, marker=0,
                 b0=0x80, total=None, gap_every=0, strays=0, no_end=False,
                 note=''):
        self.seq = seq & MASK32
        self.headers = headers
        self.gen = gen
        self.ts = ts & MASK32
        self.ssrc = ssrc & MASK32
        self.pt = pt
        self.marker = marker
        self.b0 = b0
        self.total = total
        self.gap_every = gap_every
        self.strays = strays
        self.no_end = no_end
        self.note = note
        self.path = None
        self.edge = None

    def two_headers(self):
        first = self.headers[0]
        if first.cont is not None:
            return bool(first.cont)
        return len(self.headers) > 1

    def natural_bytes(self):
        header_bytes = 26 if self.two_headers() else 20
        return header_bytes + sum(h.length for h in self.headers[:2 if self.two_headers() else 1])

    def nbytes(self):
        return self.natural_bytes() if self.total is None else self.total

    def beats(self):
        return self.nbytes() // 2

    def words(self):
        return -(-self.nbytes() // 8)

    def data(self):
        out = bytearray()
        out.append(self.b0)
        out.append(((self.marker & 1) << 7) | (self.pt & 0x7F))
        out += (self.seq & 0xFFFF).to_bytes(2, 'big')
        out += self.ts.to_bytes(4, 'big')
        out += self.ssrc.to_bytes(4, 'big')
        out += (self.seq >> 16).to_bytes(2, 'big')
        used = self.headers[:2 if self.two_headers() else 1]
        for i, h in enumerate(used):
            cont = h.cont if h.cont is not None else int(i + 1 < len(used))
            out += h.length.to_bytes(2, 'big')
            out += h.frow().to_bytes(2, 'big')
            out += h.coff(cont).to_bytes(2, 'big')
        for h in used:
            for j in range(h.length):
                k, b = divmod(j, 5)
                out.append(pgroup_bytes(self.gen, h.field, h.row, h.offset // 2 + k)[b])
        total = self.nbytes()
        while len(out) < total:
            out.append(junk_byte(len(out)))
        return bytes(out[:total])

    def label(self):
        return f'{self.path}:{self.seq:#x}'


def header_error(pkt, fmt):
    if pkt.nbytes() < 20:
        return True
    used = pkt.headers[:2 if pkt.two_headers() else 1]
    if pkt.nbytes() < pkt.natural_bytes():
        return True
    for i, h in enumerate(used):
        if h.length == 0 or h.length % 5 or h.offset % 2:
            return True
        if fmt.fields == 1 and h.field:
            return True
        if h.row >= fmt.rows_per_field:
            return True
        if h.offset + h.pixels() > fmt.width:
            return True
        cont = h.cont if h.cont is not None else int(i + 1 < len(used))
        if i == 1 and cont:
            return True
    if len(used) == 2:
        first, second = used
        if first.offset + first.pixels() != fmt.width:
            return True
        if second.field != first.field or second.row != first.row + 1 or second.offset:
            return True
    return False


def packet_error(pkt, regs, path):
    if pkt.nbytes() >= 2:
        b0 = pkt.b0
        if (b0 >> 6) != 2 or (b0 >> 5) & 1 or (b0 >> 4) & 1 or b0 & 0xF:
            return 'PT_ERRORS'
        if pkt.pt != regs[PAYLOAD_TYPE]:
            return 'PT_ERRORS'
    check = (regs[CONTROL] >> (8 if path == 'a' else 9)) & 1
    ssrc = regs[SSRC_A if path == 'a' else SSRC_B]
    if check and pkt.nbytes() >= 12 and pkt.ssrc != ssrc:
        return 'SSRC_ERRORS'
    if header_error(pkt, format_of(regs[CONTROL])):
        return 'HEADER_ERRORS'
    if pkt.words() > SLOT_WORDS:
        return 'OVERSIZE'
    return None


def packetize(fmt, field, first_row, rows, pgroups, first_seq, gen=0, ts=0, ssrc=0):
    width_pg = fmt.width // 2
    packets = []
    row, pg = first_row, 0
    last_row = first_row + rows
    seq = first_seq
    while row < last_row:
        left = width_pg - pg
        if left >= pgroups or row + 1 >= last_row:
            take = min(left, pgroups)
            headers = [Header(field, row, 2 * pg, 5 * take)]
            pg += take
            if pg == width_pg:
                row, pg = row + 1, 0
        else:
            headers = [Header(field, row, 2 * pg, 5 * left),
                       Header(field, row + 1, 0, 5 * (pgroups - left))]
            row, pg = row + 1, pgroups - left
        marker = int(row >= fmt.rows_per_field and pg == 0)
        packets.append(Packet(seq, headers, gen=gen, ts=ts, ssrc=ssrc, marker=marker))
        seq = (seq + 1) & MASK32
    return packets


# scenario, as the testbench drives it
class Op:
    def __init__(self, kind, t, **fields):
        self.kind = kind
        self.t = t
        self.__dict__.update(fields)
        self.expect = None


class Scenario:
    def __init__(self, name, plusargs=''):
        self.name = name
        self.plusargs = plusargs
        self.core = Clock(CORE_PS, CORE_PS // 2)
        self.rx = {'a': Clock(RX_PS, 2300), 'b': Clock(RX_PS + 7, 7100)}
        self.drive_delay = {'a': 2000, 'b': 3500}
        self.pix = PixClock(PIX_PS, 1000)
        self.packets = {'a': [], 'b': []}
        self.ops = []
        self.t = 0
        self.rst_at_start = 100_000
        self.rst_low_start = 200_000
        self.start_low = True
        self.rx_gaps = []
        self.notes = []

    # control stream
    def at(self, t):
        self.t = max(self.t, int(t))
        return self.t

    def label(self, text):
        self.ops.append(Op('label', self.t, text=text))

    # gap is the time from the transfer's end to the next transfer
    def write(self, addr, value, nbits=40, tail=SPI_TAIL, extra=0, at=None, gap=SPI_GAP):
        if at is not None:
            self.at(at)
        op = Op('write', self.t, addr=addr, value=value & MASK32, nbits=nbits,
                tail=tail, extra=extra)
        op.edge40 = self.t + SPI_LEAD + 39 * SPI_BIT
        op.end = self.t + SPI_LEAD + (nbits - 1) * SPI_BIT + tail
        self.ops.append(op)
        self.t = max(op.end, self.t + SPI_LEAD + (nbits - 1) * SPI_BIT + SPI_BIT // 2) + gap
        return op

    def read(self, addr, mask=MASK32, store=None, note='', at=None, check=True, limit=None):
        if at is not None:
            self.at(at)
        op = Op('read', self.t, addr=addr, mask=mask, store=store, note=note,
                nbits=48, tail=SPI_TAIL, check=check, limit=limit)
        op.edge8 = self.t + SPI_LEAD + 7 * SPI_BIT
        op.end = self.t + SPI_LEAD + 47 * SPI_BIT + SPI_TAIL
        self.ops.append(op)
        self.t = op.end + SPI_GAP
        return op

    def read_all_counters(self, paths='ab', globals_=True):
        for path in paths:
            for i in range(9):
                self.read(PATH_BASE[path] + i)
        if globals_:
            for addr in GLOBAL_COUNTERS:
                self.read(addr)

    def pulse(self, edge, hold=4):
        t = self.pix.falling(edge - 1)
        op = Op('pulse', t, edge=edge, hold=hold,
                end=self.pix.falling(edge + hold - 1))
        self.ops.append(op)
        self.t = max(self.t, t)
        return op

    def rst(self, t, low):
        op = Op('rst', int(t), low=int(low))
        self.ops.append(op)
        self.t = max(self.t, int(t))
        return op

    def irq(self, note=''):
        op = Op('irq', self.t, note=note)
        self.ops.append(op)
        self.t += 1000
        return op

    # the stored reads must add up to the model's figure without fifo drops
    def total(self, reads):
        self.ops.append(Op('total', self.t, reads=reads))
        self.t += 1000

    def figure(self, words, cycles):
        self.ops.append(Op('figure', self.t, words=words, cycles=cycles))
        self.t += 1000

    def end(self, t=None):
        if t is not None:
            self.at(t)
        self.ops.append(Op('end', self.t))

    # receive streams
    def send(self, path, edge, pkt):
        pkt.path = path
        pkt.edge = int(edge)
        self.packets[path].append(pkt)
        return pkt

    def next_free_edge(self, path):
        if not self.packets[path]:
            return 1
        last = self.packets[path][-1]
        return beat_edges(last)[-1] + 1

    def send_at(self, path, t, pkt, after=True):
        edge = self.rx[path].index_after(t)
        if after:
            edge = max(edge, self.next_free_edge(path))
        return self.send(path, edge, pkt)

    # raster timing
    def line_time(self, anchor, fmt, line, h=0):
        return self.pix.edge(anchor + (line - 1) * fmt.samples + h)


def beat_edges(pkt):
    edges = []
    k = pkt.edge + pkt.strays
    count = 0
    for _ in range(pkt.beats()):
        edges.append(k)
        k += 1
        count += 1
        if pkt.gap_every and count % pkt.gap_every == 0:
            k += 1
    if not edges:
        edges.append(k)
    return edges


# The capture lets a packet in while its view of the fifo shows at most
# FIFO_DEPTH - 2 words. The view lags the filter by the pointer crossings, so
# the fill is estimated with the shortest and the longest lags, and a packet
# that comes within FIFO_MARGIN words of the limit in either may be dropped.
FIFO_DEPTH = 8
FIFO_MARGIN = 1
FIFO_LAGS = [(2, 2), (5, 4)]


def fifo_fill(sc, path, seen_cycles, back_cycles, risky):
    clock = sc.rx[path]
    rx = clock.period
    writes = []
    pops = []
    done = 0
    for pkt in sc.packets[path]:
        edges = beat_edges(pkt)
        start = clock.edge(edges[0] + 1)
        held = sum(1 for w in writes if w <= start) - sum(1 for p in pops if p + back_cycles * rx <= start)
        if held >= FIFO_DEPTH - 1 - FIFO_MARGIN:
            risky.add(id(pkt))
        if held >= FIFO_DEPTH - 1:
            continue
        words = pkt.words()
        times = [clock.edge(edges[4 * (j + 1)] + 1) + rx for j in range(words - 1)]
        times.append(clock.edge(edges[-1] + 1) + 2 * rx)
        writes += times
        # one word a cycle, four cycles of header decision after word 1, and
        # close, finish and tag after the last
        t = done
        for j, written in enumerate(times):
            if j == 2:
                t += 4 * CORE_PS
            t = max(t, written + seen_cycles * CORE_PS)
            pops.append(t)
            t += CORE_PS
        done = t + (2 if words < 3 else 3) * CORE_PS


def fifo_risk(sc, path):
    risky = set()
    for seen_cycles, back_cycles in FIFO_LAGS:
        fifo_fill(sc, path, seen_cycles, back_cycles, risky)
    return risky


# expectations over all corners
def union_range(values):
    base = values[0][0]
    offsets = []
    for lo, hi in values:
        offsets.append(signed32(lo - base))
        offsets.append(signed32(hi - base))
    return (base + min(offsets)) & MASK32, (base + max(offsets)) & MASK32


def known_pixels(row, width):
    covered = []
    gens = set()
    for x0, x1, gen in row.ranges:
        covered.append((x0, x1))
        gens.add(gen)
    covered.sort()
    merged = []
    for x0, x1 in covered:
        if merged and x0 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    return merged, gens


def line_expectation(entries, fmt):
    kinds = {kind for kind, _ in entries}
    if kinds == {'blank'}:
        return ('blank',)
    if kinds != {'shown'}:
        return None
    rows = [row for _, row in entries]
    if len({(r.field, r.row, r.index) for r in rows}) != 1:
        return None
    known = None
    gens = set()
    for row in rows:
        merged, row_gens = known_pixels(row, fmt.width)
        gens |= row_gens
        cover = set()
        for x0, x1 in merged:
            cover.update(range(x0, x1))
        known = cover if known is None else known & cover
    if len(gens) != 1:
        return None
    unknown = [x for x in range(fmt.width) if x not in known]
    xlo, xhi = (unknown[0], unknown[-1] + 1) if unknown else (0, 0)
    return ('shown', rows[0].field, rows[0].row, gens.pop(), xlo, xhi)


class Expectations:
    def __init__(self, sc):
        from oc_model_chip import CORNERS, Chip
        self.sc = sc
        self.chips = [Chip(sc, corner).run() for corner in CORNERS]
        self.warnings = []
        for chip in self.chips:
            for text in chip.warnings:
                self.warnings.append(f'{chip.c.name}: {text}')
        self.reads = {}
        for op in sc.ops:
            if op.kind == 'read':
                values = [chip.reads.get(id(op)) for chip in self.chips]
                if any(v is None for v in values):
                    self.reads[id(op)] = None
                else:
                    self.reads[id(op)] = union_range(values)
                # a read with a stated limit holds the model to it as well
                if op.limit is not None:
                    lo, hi = self.reads[id(op)] or (None, None)
                    if lo is None or lo & op.mask < op.limit[0] or hi & op.mask > op.limit[1]:
                        raise SystemExit(f'{sc.name}: the model reads {REG_NAMES.get(op.addr, hex(op.addr))} '
                                         f'as {lo}..{hi} at {op.t} ps, outside {op.limit}')
            elif op.kind == 'irq':
                levels = {chip.irqs.get(id(op)) for chip in self.chips}
                self.reads[id(op)] = (min(levels), max(levels))
            elif op.kind == 'total':
                self.reads[id(op)] = self.total(op)
        self.transitions = self.combine_transitions()
        self.lines = self.combine_lines()

    # exact only when every packet that the fifo may drop leaves one of the
    # summed counters for OVERFLOW
    def total(self, op):
        sums = set()
        for chip in self.chips:
            entries = [chip.nominal[id(read)] for read in op.reads]
            if sum(e[1] for e in entries) != sum(e[2] for e in entries):
                raise SystemExit(f'{self.sc.name}: the {chip.c.name} corner cannot add up '
                                 + ' + '.join(REG_NAMES[r.addr] for r in op.reads))
            sums.add(sum(e[0] for e in entries) & MASK32)
        if len(sums) != 1:
            raise SystemExit(f'{self.sc.name}: corners disagree on a total: {sorted(sums)}')
        return sums.pop()

    def combine_transitions(self):
        lists = [chip.transitions for chip in self.chips]
        lengths = {len(t) for t in lists}
        if len(lengths) != 1:
            raise SystemExit(f'{self.sc.name}: corners disagree on the video modes: '
                             + '; '.join(str(t) for t in lists))
        combined = []
        for items in zip(*lists):
            modes = {(mode, fmt, anchor) for _, mode, fmt, anchor in items}
            if len(modes) != 1:
                raise SystemExit(f'{self.sc.name}: corners disagree on a video mode: {items}')
            mode, fmt, anchor = modes.pop()
            lo = min(edge for edge, *_ in items)
            hi = max(edge for edge, *_ in items)
            if hi > lo:
                combined.append((lo, 'dc', 0, 0))
            combined.append((hi, mode, fmt, anchor))
        return combined

    def combine_lines(self):
        keys = set()
        for chip in self.chips:
            keys |= set(chip.lines)
        result = {}
        for key in sorted(keys):
            entries = [chip.lines.get(key) for chip in self.chips]
            if any(e is None for e in entries):
                self.warnings.append(f'line {key} decided in some corners only')
                continue
            fmt = self.chips[0].raster_fmt or FORMATS[0]
            for chip in self.chips:
                if chip.raster_fmt is not None:
                    fmt = chip.raster_fmt
            expectation = line_expectation(entries, fmt)
            if expectation is None:
                self.warnings.append(f'line {key} differs between corners: '
                                     + ', '.join(e[0] + (f' row {e[1].index}' if e[1] else '')
                                                 for e in entries))
                continue
            result[key] = expectation
        return result


# program for the testbench
OP_END, OP_LABEL, OP_WRITE, OP_READ, OP_PULSE, OP_RST, OP_IRQ, OP_FIGURE, OP_TOTAL = range(9)
VM_DC, VM_BLANK, VM_ZERO, VM_RASTER = range(4)
MODE_CODES = {'dc': VM_DC, 'blank': VM_BLANK, 'zero': VM_ZERO, 'raster': VM_RASTER}


def record(op, arg, words):
    return [((op & 0xFF) << 24) | ((len(words) + 1) << 16) | (arg & 0xFFFF)] + [w & MASK32 for w in words]


def time_words(t):
    return [(t >> 32) & MASK32, t & MASK32]


def text_words(text):
    data = text.encode()[:60]
    data += b'\0' * (4 - len(data) % 4)
    return [int.from_bytes(data[i:i + 4], 'big') for i in range(0, len(data), 4)]


def control_words(sc, ex):
    out = []
    busy = 0
    timed = 0
    for op in sorted(sc.ops, key=lambda o: o.t):
        if op.t < busy and op.kind not in ('pulse', 'rst'):
            raise SystemExit(f'{sc.name}: {op.kind} at {op.t} ps falls inside an spi transfer ending at {busy} ps')
        if op.kind in ('pulse', 'rst'):
            if op.t < timed:
                raise SystemExit(f'{sc.name}: {op.kind} at {op.t} ps overlaps the pulse or reset before it')
            timed = op.end if op.kind == 'pulse' else op.t + op.low
        if op.kind in ('write', 'read'):
            busy = max(op.end, op.t + SPI_LEAD + (op.nbits - 1) * SPI_BIT + SPI_BIT // 2) + 100_000
        tw = time_words(op.t)
        if op.kind == 'label':
            out.append(record(OP_LABEL, 0, tw + text_words(op.text)))
        elif op.kind == 'write':
            out.append(record(OP_WRITE, op.addr, tw + [op.value, (op.nbits << 16) | (op.tail // 1000),
                                                       op.extra & MASK32, op.extra >> 32]))
        elif op.kind == 'read':
            expect = ex.reads.get(id(op))
            check = op.check and expect is not None
            lo, hi = expect if expect is not None else (0, 0)
            mask = op.mask
            flags = int(check) | ((op.store + 1 if op.store is not None else 0) << 8)
            out.append(record(OP_READ, op.addr, tw + [lo & mask, hi & mask, mask, flags, op.nbits]))
        elif op.kind == 'pulse':
            out.append(record(OP_PULSE, 0, tw + [op.edge, op.hold]))
        elif op.kind == 'rst':
            out.append(record(OP_RST, 0, tw + [op.low]))
        elif op.kind == 'irq':
            lo, hi = ex.reads[id(op)]
            out.append(record(OP_IRQ, 0, tw + [lo, hi]))
        elif op.kind == 'figure':
            out.append(record(OP_FIGURE, 0, tw + [op.words, op.cycles]))
        elif op.kind == 'total':
            pairs = [word for read in op.reads for word in (read.store, read.addr)]
            out.append(record(OP_TOTAL, len(op.reads), tw + [ex.reads[id(op)]] + pairs))
        elif op.kind == 'end':
            out.append(record(OP_END, 0, tw))
    return out


def path_words(sc, path):
    out = []
    previous_end = 0
    for pkt in sc.packets[path]:
        edges = beat_edges(pkt)
        if pkt.edge <= previous_end:
            raise SystemExit(f'{sc.name}: packet {pkt.label()} starts at edge {pkt.edge} '
                             f'before the previous one ends at {previous_end}')
        previous_end = edges[-1]
        h1 = pkt.headers[0]
        h2 = pkt.headers[1] if len(pkt.headers) > 1 else None
        cont1 = h1.cont if h1.cont is not None else int(h2 is not None)
        cont2 = h2.cont if h2 is not None and h2.cont is not None else 0
        len2 = h2.length if h2 else 0
        frow2 = h2.frow() if h2 else 0
        coff2 = h2.coff(cont2) if h2 else 0
        words = [pkt.edge, pkt.seq, pkt.ts, pkt.ssrc,
                 (pkt.b0 << 24) | ((((pkt.marker & 1) << 7) | (pkt.pt & 0x7F)) << 16) | (pkt.gen & 0xFFFF),
                 (h1.length << 16) | h1.frow(),
                 (h1.coff(cont1) << 16) | len2,
                 (frow2 << 16) | coff2,
                 (pkt.nbytes() << 16) | ((pkt.gap_every & 0xFF) << 8) | (pkt.strays & 0xFF)]
        out.append(record(1, int(pkt.no_end), words))
    out.append(record(0, 0, []))
    return out


def video_words(sc, ex):
    out = []
    for edge, mode, fmt, anchor in ex.transitions:
        out.append(record(1, MODE_CODES[mode], [edge, fmt, anchor]))
        out.append(None)
    # line records follow the mode records of their epoch
    lines = sorted(ex.lines.items())
    merged = []
    for (epoch, frame, line), value in lines:
        if value[0] == 'blank' and merged and merged[-1][0] == 'blank' and \
                merged[-1][1] == (epoch, frame) and merged[-1][3] == line - 1:
            merged[-1][3] = line
            continue
        if value[0] == 'blank':
            merged.append(['blank', (epoch, frame), line, line])
        else:
            merged.append(['shown', (epoch, frame), line, value])
    by_epoch = {}
    for item in merged:
        by_epoch.setdefault(item[1][0], []).append(item)
    result = []
    epoch = 0
    for rec in out:
        if rec is None:
            continue
        result.append(rec)
        if (rec[0] & 0xFFFF) == VM_RASTER:
            epoch += 1
            for item in by_epoch.get(epoch, []):
                kind, (ep, frame), line, value = item
                if kind == 'blank':
                    result.append(record(3, 0, [ep, frame, line, value]))
                else:
                    _, field, row, gen, xlo, xhi = value
                    result.append(record(2, 1, [ep, frame, line, (field << 16) | row, gen,
                                                (xlo << 16) | xhi]))
    result.append(record(0, 0, []))
    return result


def format_words():
    out = []
    for code in range(3):
        fmt = FORMATS[code]
        segments = fmt.segments()
        out.append([(fmt.samples << 16) | fmt.lines, (fmt.width << 16) | fmt.active_h, len(segments)])
        for lo, hi, f, v, active in segments:
            out.append([(lo << 16) | hi, (int(active) << 31) | (xy_word(f, v, 1) << 16) | xy_word(f, v, 0)])
    return out


def pix_words(sc):
    out = [[k, period] for k, _, period in sc.pix.segments[1:]]
    out.append([0, 0])
    return out


def quiet_receive_clocks(sc, end):
    # Stop both forwarded clocks where no packet is near. They keep running
    # around every reset, and while a path reset bit is set, because each
    # reset's minimum length counts receive clock cycles.
    busy = []
    for path in 'ab':
        for pkt in sc.packets[path]:
            busy.append((sc.rx[path].edge(pkt.edge) - 5_000_000,
                         sc.rx[path].edge(beat_edges(pkt)[-1] + 1) + 5_000_000))
    busy.append((0, 20_000_000))
    control = 0
    set_at = None
    for op in sorted(sc.ops, key=lambda o: o.t):
        if op.kind == 'rst':
            busy.append((op.t - 5_000_000, op.t + op.low + 10_000_000))
            control = 0
        elif op.kind == 'write' and op.addr == CONTROL:
            busy.append((op.t, op.end + 10_000_000))
            if op.value & 3 and set_at is None:
                set_at = op.t
            if not op.value & 3 and set_at is not None:
                busy.append((set_at, op.end + 10_000_000))
                set_at = None
            control = op.value
    if set_at is not None:
        busy.append((set_at, end))
    busy.sort()
    gaps = []
    covered = 0
    for start, stop in busy:
        if start - covered > 30_000_000:
            gaps.append((covered + 1_000_000, start - 1_000_000))
        covered = max(covered, stop)
    if end - covered > 30_000_000 and not sc.rx_gaps:
        gaps.append((covered + 1_000_000, 1 << 60))
    return [g for g in gaps if not any(a <= g[0] < b for a, b in sc.rx_gaps)]


def program(sc):
    end = max(op.t for op in sc.ops)
    for path in 'ab':
        keep = [p for p in sc.packets[path]
                if sc.rx[path].edge(beat_edges(p)[-1] + 2) < end - 1_000_000]
        if len(keep) != len(sc.packets[path]):
            sc.notes.append(f'{len(sc.packets[path]) - len(keep)} packets of path {path} '
                            'would end after the run and are left out')
            sc.packets[path] = keep
    sc.rx_gaps = sorted(sc.rx_gaps + quiet_receive_clocks(sc, end))
    for start, stop in sc.rx_gaps:
        for path in 'ab':
            for pkt in sc.packets[path]:
                first = sc.rx[path].edge(pkt.edge) - 2 * sc.rx[path].period
                last = sc.rx[path].edge(beat_edges(pkt)[-1] + 4)
                if first < stop and last > start:
                    raise SystemExit(f'{sc.name}: packet {pkt.label()} falls in a receive clock gap')
    ex = Expectations(sc)
    gaps = [[start // 1000, min(stop // 1000, MASK32)] for start, stop in sc.rx_gaps] + [[0, 0]]
    sections = [control_words(sc, ex), path_words(sc, 'a'), path_words(sc, 'b'),
                video_words(sc, ex), pix_words(sc), format_words(), gaps]
    header_len = 24
    pointers = []
    position = header_len
    for section in sections:
        pointers.append(position)
        position += sum(len(r) for r in section)
    end_ns = max(op.t for op in sc.ops) // 1000 + 2000
    header = [0x4F435442, 1] + pointers[:6] + [
        sc.core.period, sc.core.phase, sc.rx['a'].period, sc.rx['a'].phase,
        sc.rx['b'].period, sc.rx['b'].phase, sc.drive_delay['a'], sc.drive_delay['b'],
        sc.pix.segments[0][2], sc.pix.segments[0][1], end_ns, int(sc.start_low),
        sc.rst_low_start, 0, pointers[6]]
    header += [0] * (header_len - len(header))
    lines = ['// generated by model/oc_model.py (the run "%s"), do not edit' % sc.name,
             ' '.join(f'{w:08x}' for w in header)]
    for section in sections:
        for rec in section:
            lines.append(' '.join(f'{w:08x}' for w in rec))
    return '\n'.join(lines) + '\n', ex


def report(sc, ex):
    for op in sorted(sc.ops, key=lambda o: o.t):
        if op.kind == 'label':
            print(f'  {op.t / 1e6:9.3f} us  -- {op.text}')
        elif op.kind == 'read':
            expect = ex.reads.get(id(op))
            text = 'unchecked' if expect is None else (
                f'{expect[0]:#x}' if expect[0] == expect[1] else f'{expect[0]:#x}..{expect[1]:#x}')
            print(f'  {op.t / 1e6:9.3f} us  read {REG_NAMES.get(op.addr, hex(op.addr))} = {text}')
        elif op.kind == 'irq':
            print(f'  {op.t / 1e6:9.3f} us  irq {ex.reads[id(op)]}')
        elif op.kind == 'total':
            names = ' + '.join(REG_NAMES[read.addr] for read in op.reads)
            print(f'  {op.t / 1e6:9.3f} us  total {names} = {ex.reads[id(op)]}')
    for key, value in sorted(ex.lines.items()):
        print(f'  line {key}: {value}')
    for edge, mode, fmt, anchor in ex.transitions:
        print(f'  video from edge {edge}: {mode} {fmt} {anchor}')


def main(argv):
    import oc_model_runs
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..')
    out_dir = os.path.join(root, 'tests', 'cases')
    args = argv[1:]
    if args[:1] == ['--out']:
        out_dir = args[1]
        args = args[2:]
    runs = dict(oc_model_runs.RUNS, **oc_model_runs.ECO_RUNS)
    names = args or list(oc_model_runs.RUNS)
    failed = False
    for name in names:
        sc = runs[name]()
        text, ex = program(sc)
        path = os.path.join(out_dir, f'{name}.hex')
        with open(path, 'w') as handle:
            handle.write(text)
        print(f'{name}: {len(text) // 1024} kB, {len(sc.packets["a"])}+{len(sc.packets["b"])} packets, '
              f'{sum(1 for op in sc.ops if op.kind == "read")} reads, '
              f'{len(ex.lines)} video lines, ends at {max(op.t for op in sc.ops) / 1e6:.3f} us')
        for text in ex.warnings:
            print(f'  warning: {text}')
        for text in sc.notes:
            print(f'  note: {text}')
        if os.environ.get('OC_MODEL_VERBOSE'):
            report(sc, ex)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    sys.exit(main(sys.argv))
