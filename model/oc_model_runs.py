from oc_model import (
    CONTROL, CORE_PS, DRAIN_CYCLES, DRAIN_WORDS, FORMATS, GLOBAL_COUNTERS, Header,
    ID, IRQ_ENABLE, IRQ_STATUS, LINE_OFFSET, LOSS_TIMEOUT, MASK32, NEXT_SEQ,
    PATH_BASE, PATH_COUNTERS, PAYLOAD_TYPE, PIX_PS, RX_PS, Packet, SKEW, SPI_BIT,
    SLOT_WORDS, SLOTS, SPI_LEAD, SSRC_A,
    SSRC_B, STATUS, Scenario, beat_edges, packetize)

US = 1_000_000
MS = 1_000_000_000
RESTART_PS = 206_000 * CORE_PS

# restart sweep of the stale run
RESTART_TIMEOUT = 600
RESTART_TRIALS = 12

# packet spacing of a linear 1080p29.97 sender
STEP_SPACING = 7_724_000

# packet spacing of a 1080i sender of 1,200-byte payloads
SPACING_1080I = 7_400_000

# core cycles from the end of a packet of a path alone to the merge's commit to it
COMMIT_LAG = 12

# Loss timeout of the path reset part of merge_rules, in core cycles. It lets
# n + 9 age about 15 cycles before n + 8 is tagged. From 410 to 430 the part
# fails on a merge that hides the freed slot until the last read, and passes
# on the merge as it is.
MERGE_RESET_TIMEOUT = 422

VIDEO_RESET = 1 << 2
RXA_RESET = 1 << 0
RXB_RESET = 1 << 1


def fmt_bits(code):
    return code << 4


def counter(path, name):
    return PATH_BASE[path] + PATH_COUNTERS.index(name)


def reg(name):
    for addr, text in GLOBAL_COUNTERS.items():
        if text == name:
            return addr
    raise KeyError(name)


def small_packet(seq, row, offset=0, pgroups=48, field=0, gen=1, **kw):
    return Packet(seq, [Header(field, row, offset, 5 * pgroups)], gen=gen, **kw)


def tiny_packet(seq, row, gen=31, **kw):
    pkt = Packet(seq, [Header(0, row, 0, 5)], gen=gen, **kw)
    pkt.total = 26
    return pkt


def big_packet(seq, row, gen, width=1280):
    # 256 words: 405 pixel groups that end the row, then three bytes after them
    pkt = Packet(seq, [Header(0, row, width - 810, 2025)], gen=gen)
    pkt.total = 2048
    return pkt


def split_rows(fmt, first_row, lefts, seq, gen, size=480):
    # row first_row + i ends in a packet of two rows whose first header holds its last lefts[i] pixels
    packets = []
    start = 0
    for i, left in enumerate(lefts + [None]):
        row = first_row + i
        end = fmt.width if left is None else fmt.width - left
        while start < end:
            take = min(size, end - start)
            packets.append(Packet(seq, [Header(0, row, start, take * 5 // 2)], gen=gen))
            seq += 1
            start += take
        if left is not None:
            headers = [Header(0, row, end, left * 5 // 2), Header(0, row + 1, 0, (size - left) * 5 // 2)]
            packets.append(Packet(seq, headers, gen=gen))
            seq += 1
            start = size - left
    # an odd count of pixel groups leaves an odd byte count, which the sender pads by one
    for pkt in packets:
        pkt.total = pkt.natural_bytes() + pkt.natural_bytes() % 2
    return packets


def send_paced(sc, fmt, packets, start, skew):
    # each packet leaves when the line rate reaches its first pixel
    line_ps = fmt.samples * PIX_PS
    position = 0
    for pkt in packets:
        for path, offset in skew.items():
            sc.send_at(path, start + position * line_ps // fmt.width + offset, clone(pkt))
        position += sum(h.pixels() for h in pkt.headers)


def anchor_for(sc, pulse_edge):
    return pulse_edge + 6


def start_raster(sc, t):
    edge = sc.pix.index_after(t) + 1
    sc.pulse(edge)
    return anchor_for(sc, edge)


def clone(pkt):
    copy = Packet(pkt.seq, pkt.headers, gen=pkt.gen, ts=pkt.ts, ssrc=pkt.ssrc, pt=pkt.pt,
                  marker=pkt.marker, b0=pkt.b0, total=pkt.total, gap_every=pkt.gap_every,
                  strays=pkt.strays, no_end=pkt.no_end, note=pkt.note)
    return copy


def packet_end_time(sc, pkt):
    return sc.rx[pkt.path].edge(beat_edges(pkt)[-1] + 1)


def last_packet_end(sc):
    ends = [packet_end_time(sc, p) for path in 'ab' for p in sc.packets[path]]
    return max(ends) if ends else 0


class Stream:
    def __init__(self, sc, fmt, anchor, first_row, rows, pgroups, seq0, lead=3,
                 field=0, gen=1, ssrc=0, frame=0):
        self.sc = sc
        self.fmt = fmt
        self.anchor = anchor + frame * fmt.frame_samples
        self.packets = packetize(fmt, field, first_row, rows, pgroups, seq0, gen=gen, ssrc=ssrc)
        line_ps = fmt.samples * PIX_PS
        self.spacing = line_ps * pgroups * 2 // fmt.width
        self.start = sc.line_time(self.anchor, fmt, fmt.line_of(field, first_row) - lead)

    def send(self, paths, skew=None, lose=None, only=None, mutate=None):
        skew = skew or {}
        lose = lose or {}
        sent = []
        for i, pkt in enumerate(self.packets):
            if only is not None and i not in only:
                continue
            for path in paths:
                if i in lose.get(path, ()):
                    continue
                offset = skew.get(path, 0)
                if callable(offset):
                    offset = offset(i)
                copy = clone(pkt)
                if mutate:
                    mutate(path, i, copy)
                self.sc.send_at(path, self.start + i * self.spacing + offset, copy)
                sent.append(copy)
        return sent

    def time_of(self, i):
        return self.start + i * self.spacing


def line_start(sc, fmt, anchor, line):
    return sc.line_time(anchor, fmt, line)


# register access
def run_spi():
    sc = Scenario('spi')
    sc.at(1 * US)
    sc.label('reset values')
    for addr in [ID, CONTROL, PAYLOAD_TYPE, SSRC_A, SSRC_B, LOSS_TIMEOUT, LINE_OFFSET,
                 IRQ_ENABLE, IRQ_STATUS, STATUS, NEXT_SEQ, SKEW, DRAIN_WORDS, DRAIN_CYCLES]:
        sc.read(addr)
    sc.read_all_counters()
    for addr in [0x0E, 0x0F, 0x19, 0x1F, 0x29, 0x37, 0x40, 0x7F]:
        sc.read(addr)

    sc.label('read and write registers')
    for addr, value in [(PAYLOAD_TYPE, MASK32), (SSRC_A, 0xA5A55A5A), (SSRC_B, 0x12345678),
                        (LOSS_TIMEOUT, MASK32), (LINE_OFFSET, MASK32), (IRQ_ENABLE, MASK32),
                        (CONTROL, MASK32)]:
        sc.write(addr, value)
        sc.read(addr)
    sc.write(CONTROL, 0)
    sc.read(CONTROL)
    for addr in [ID, STATUS, NEXT_SEQ, SKEW, 0x0E, 0x37, 0x7F]:
        sc.write(addr, MASK32)
        sc.read(addr)
    sc.write(PAYLOAD_TYPE, 96)
    sc.write(LINE_OFFSET, 128)
    sc.write(IRQ_ENABLE, 0)

    sc.label('spi_cs_n 15 ns after the last edge')
    sc.write(SSRC_A, 0x0BADF00D, tail=15_000)
    sc.read(SSRC_A)
    sc.label('short and long write transfers')
    sc.write(SSRC_B, 0xDEADBEEF, nbits=39)
    sc.read(SSRC_B)
    sc.write(SSRC_B, 0x600DCAFE, nbits=48, extra=0xFF)
    sc.read(SSRC_B)
    sc.write(SSRC_A, 0x11111111, nbits=47, extra=0x7F)
    sc.read(SSRC_A)
    # bits 65 to 104 form a second write to SSRC_A, which a bit count that wrapped would take
    sc.write(SSRC_B, 0x0A0B0C0D, nbits=104, extra=(0x5A5A5A << 40) | (SSRC_A << 32) | 0xBAD0BAD0)
    sc.read(SSRC_B)
    sc.read(SSRC_A)

    sc.label('counters, drain pair and the interrupt')
    sc.write(LOSS_TIMEOUT, 300)
    sc.write(IRQ_ENABLE, 0x01)
    sc.write(PAYLOAD_TYPE, 100)
    sc.write(SSRC_B, 0x0000BEEF)
    sc.write(CONTROL, 1 << 9)
    t = sc.t
    seqs = [0x100, 0x101, 0x103, 0x104]
    for i, seq in enumerate(seqs):
        sc.send_at('a', t + i * 3 * US, small_packet(seq, row=i, gen=3, pt=100))
    sc.send_at('a', t + 13 * US, small_packet(0x105, row=4, gen=3, pt=96))
    sc.send_at('b', t + 1 * US, small_packet(0x101, row=1, gen=3, pt=100, ssrc=0xBEEE))
    sc.send_at('b', t + 4 * US, small_packet(0x102, row=2, gen=3, pt=96, ssrc=0xBEEF))
    sc.at(last_packet_end(sc) + 10 * US)
    sc.irq('loss')
    for addr in [counter('a', 'PACKETS'), counter('a', 'PACKETS'), counter('a', 'PLAYED'),
                 counter('a', 'PT_ERRORS'), counter('b', 'PACKETS'), counter('b', 'SSRC_ERRORS'),
                 counter('b', 'PT_ERRORS'), reg('LOST'), NEXT_SEQ, STATUS, IRQ_STATUS,
                 DRAIN_WORDS, DRAIN_CYCLES]:
        sc.read(addr)
    sc.write(IRQ_STATUS, 0)
    sc.read(IRQ_STATUS)
    sc.irq('after writing zero')
    sc.write(IRQ_STATUS, 0x01)
    sc.read(IRQ_STATUS)
    sc.irq('after clearing')
    sc.write(counter('a', 'PACKETS'), 0x12345)
    sc.read(counter('a', 'PACKETS'))
    sc.read(counter('a', 'PLAYED'))
    sc.write(DRAIN_CYCLES, 0)
    sc.read(DRAIN_WORDS)
    sc.read(DRAIN_CYCLES)
    sc.write(reg('LOST'), 0)
    sc.read(reg('LOST'))
    sc.end(sc.t + 1 * US)
    return sc


# sustained 1080i stream on both paths, path a trailing, independent losses
def run_workload():
    sc = Scenario('workload')
    fmt = FORMATS[0]
    sc.at(1 * US)
    sc.write(IRQ_ENABLE, 0x01)
    anchor = start_raster(sc, sc.t)
    stream = Stream(sc, fmt, anchor, 0, 12, 240, 0x0001FFF8, lead=3, gen=7)
    lose = {'a': {9, 27, 36}, 'b': {17, 21, 35, 41}}
    stream.send('ab', skew={'a': 20 * US}, lose=lose)

    sc.at(line_start(sc, fmt, anchor, 20))
    sc.label('drain counters cleared')
    sc.write(DRAIN_WORDS, 0)
    sc.at(line_start(sc, fmt, anchor, 30) + 14 * US)
    sc.label('stream played')
    sc.read(DRAIN_WORDS, store=0)
    sc.read(DRAIN_CYCLES, store=1)
    sc.figure(0, 1)
    sc.read(NEXT_SEQ)
    sc.read(SKEW)
    sc.read(STATUS)
    sc.read(reg('LOST'))
    sc.irq('no loss')
    sc.read_all_counters(globals_=False)
    sc.read(reg('LINES_DISCARDED'))
    sc.end(line_start(sc, fmt, anchor, 35))
    return sc


# sequence wraps, jumps and restarts, then the loss, copy and skew rules of the
# merge, with the video side discarding

def run_sequence():
    sc = Scenario('sequence')
    sc.at(1 * US)
    sc.write(CONTROL, VIDEO_RESET)
    sc.write(IRQ_ENABLE, 0x62)
    spacing = 3 * US

    def burst(path, seqs, t=None, skew=0):
        t = sc.t if t is None else t
        for i, seq in enumerate(seqs):
            sc.send_at(path, t + i * spacing + skew, small_packet(seq, row=i % 500, gen=2))
        return t + len(seqs) * spacing

    def settle():
        sc.at(last_packet_end(sc) + 5 * US)

    sc.label('two first packets far apart')
    first = 0x0001FFF7
    sc.send_at('a', sc.t + 2 * US, small_packet(first, row=400, gen=2))
    sc.send_at('b', sc.t + 2 * US + 500_000, small_packet(first + (1 << 31), row=401, gen=2))
    settle()
    sc.read(NEXT_SEQ)
    sc.read(counter('b', 'LATE'))

    sc.label('16-bit wrap on a')
    t = sc.t
    burst('a', [0x0001FFF8 + i for i in range(17)])
    sc.send_at('b', t + 15 * spacing - 2 * US, small_packet(first + 16, row=15, gen=2))
    settle()
    sc.read(NEXT_SEQ)
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'PLAYED'))
    sc.read(reg('LOST'))
    sc.read(STATUS)
    sc.write(CONTROL, VIDEO_RESET | RXB_RESET)
    sc.write(CONTROL, VIDEO_RESET)

    sc.label('a jumps forward')
    burst('a', [0x00030000 + i for i in range(6)])
    settle()
    sc.read(NEXT_SEQ)
    sc.read(counter('a', 'LATE'))
    sc.read(reg('DISCONTINUITY'))
    sc.irq('discontinuity')

    sc.label('a jumps backward')
    burst('a', [0x00010000 + i for i in range(6)])
    settle()
    sc.read(NEXT_SEQ)
    sc.read(counter('a', 'LATE'))
    sc.read(reg('DISCONTINUITY'))

    sc.label('a repeats three numbers')
    burst('a', [0x00010003 + i for i in range(7)])
    settle()
    sc.read(NEXT_SEQ)
    sc.read(counter('a', 'DUPLICATE'))
    sc.read(counter('a', 'PLAYED'))

    sc.label('a reset, b alone wraps 32 bits')
    sc.write(CONTROL, VIDEO_RESET | RXA_RESET)
    sc.write(CONTROL, VIDEO_RESET)
    sc.read(STATUS, mask=0x7)
    burst('b', [(0xFFFFFFF4 + i) & MASK32 for i in range(20)])
    settle()
    sc.read(NEXT_SEQ)
    sc.read(counter('b', 'LATE'))
    sc.read(reg('DISCONTINUITY'))

    # the read of a packet of 4k + 2 words ends on macro 2, and b's next packet is
    # written while b is not read
    sc.label('b plays a packet of six words, then more')
    n = 0x00000008
    six = small_packet(n, row=20, pgroups=5, gen=2)
    six.total = 46
    sc.send_at('b', sc.t + 1 * US, six)
    burst('b', [n + 1 + i for i in range(4)], t=sc.t + 4 * US)
    settle()
    sc.read(NEXT_SEQ)
    sc.read(counter('b', 'PLAYED'))

    sc.label('b jumps forward and backward')
    burst('b', [0x00100000 + i for i in range(6)])
    settle()
    sc.read(NEXT_SEQ)

    # path a, reset and silent, is inside a packet in range when b's run restarts
    # the merge, so the flush drops it
    t = sc.t
    burst('b', [0x00080000 + i for i in range(6)], t=t)
    sc.send_at('a', t + 3 * spacing - 4 * US, small_packet(0x00100006, row=30, pgroups=400, gen=2))
    settle()
    sc.read(NEXT_SEQ)
    sc.read(counter('b', 'LATE'))
    sc.read(reg('DISCONTINUITY'))
    sc.read(counter('a', 'LATE'))
    sc.read(counter('a', 'PLAYED'))
    sc.write(IRQ_STATUS, 0x7F)

    sc.label('both paths jump forward while both deliver')
    base = 0x00080006
    end = burst('a', [base + i for i in range(7)])
    burst('b', [base + i for i in range(8)], skew=10 * US)
    jump = 0x01000000
    t = end + 20 * US
    burst('a', [jump + i for i in range(6)], t=t)
    burst('b', [jump + i for i in range(6)], t=t, skew=10 * US)
    settle()
    sc.read(NEXT_SEQ)
    sc.read(reg('DISCONTINUITY'))
    sc.read(STATUS, mask=0x7)

    sc.label('tag write beside the loss of its number')
    sc.write(LOSS_TIMEOUT, 20)
    n = 0x0008000D
    for late, early, steps in (('a', 'b', range(-6, 34)), ('b', 'a', range(-6, 34, 3))):
        for step in steps:
            t = sc.t + 2 * US
            sc.send_at(early, t, small_packet(n + 1, row=2, gen=2))
            sc.send_at(late, t + step * RX_PS, small_packet(n, row=1, gen=2))
            settle()
            sc.read(NEXT_SEQ)
            sc.read(reg('LOST'))
            sc.write(reg('LOST'), 0)
            n += 2
    sc.read_all_counters()
    merge_rules(sc)
    sc.end(sc.t + 1 * US)
    return sc


# merge and receive-filter rules, each part after rst_n and with video_reset set
def merge_rules(sc):
    fmt = FORMATS[0]

    def chip_reset():
        reset = sc.rst(sc.t + 1 * US, 200_000)
        sc.at(reset.t + 200_000 + 1 * US)
        sc.write(CONTROL, VIDEO_RESET)

    def settle():
        sc.at(last_packet_end(sc) + 20 * US)

    chip_reset()

    # the loss of a number comes when the path that lacks it has written a tag
    # SLOTS ahead, 59 us later here
    sc.label('path b 53 us behind, path a without 7 single numbers')
    packets = packetize(fmt, 0, 0, 23, 240, 0x00C00000, gen=60)[:90]
    gone = set(range(6, 80, 11))
    t = sc.t + 2 * US
    for i, pkt in enumerate(packets):
        if i not in gone:
            sc.send_at('a', t + i * SPACING_1080I, clone(pkt))
        sc.send_at('b', t + i * SPACING_1080I + 53 * US, clone(pkt))
    settle()
    sc.read(reg('LOST'))
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'PLAYED'))
    sc.read(counter('b', 'DUPLICATE'))
    sc.read(counter('b', 'LATE'))
    sc.read(NEXT_SEQ)

    # Path b is silent, so the fourth of a run out of range restarts the merge.
    # Its slot holds a packet that waits for a number that never comes.
    sc.label('restart onto the slot of a waiting packet')
    chip_reset()
    sc.write(LOSS_TIMEOUT, 0xFFFFFF)
    n = 0x00D00000
    for make in (small_packet, tiny_packet):
        m = n + 799
        t = sc.t + 2 * US
        for i, seq in enumerate([n, n + 2, m, m + 1, m + 2, m + 3]):
            sc.send_at('a', t + i * 3 * US, make(seq, 10 + i, gen=61))
        settle()
        sc.read(reg('DISCONTINUITY'))
        sc.read(counter('a', 'OVERWRITE'))
        sc.read(counter('a', 'LATE'))
        sc.read(counter('a', 'PLAYED'))
        sc.read(STATUS, mask=0x1)
        sc.read(NEXT_SEQ)
        n = m + 4

    # the slot of the packet in play still refuses the restarting packet
    m = n + 797
    t = sc.t + 2 * US
    sc.send_at('a', t, Packet(n, [Header(0, 16, 0, 4070)], gen=61, total=8 * SLOT_WORDS))
    for seq in (m, m + 1, m + 2):
        sc.send_at('a', t, tiny_packet(seq, 17, gen=61))
    sc.send_at('a', t, small_packet(m + 3, 18, gen=61))
    sc.send_at('a', t + 40 * US, tiny_packet(m + 4, 19, gen=61))
    settle()
    sc.read(reg('DISCONTINUITY'))
    sc.read(counter('a', 'OVERWRITE'))
    sc.read(counter('a', 'PLAYED'))
    sc.read(NEXT_SEQ)

    # Path a is reset while the merge reads n from it, and n + 8 then takes the
    # freed slot before the last read. The loss of n + 1 to n + 7 runs while n
    # is read, when n + 9 on path b has aged, and must stop at n + 8.
    sc.label('rxa_reset in a play, then a packet in the freed slot')
    chip_reset()
    sc.write(LOSS_TIMEOUT, MERGE_RESET_TIMEOUT)
    n = 0x00E00000
    t = sc.t + 2 * US
    sc.send_at('a', t, small_packet(n - 1, 20, gen=62))
    big = Packet(n, [Header(0, 21, 0, 4070)], gen=62, total=8 * SLOT_WORDS)
    sc.send_at('a', t + 5 * US, big)
    commit = packet_end_time(sc, big) + COMMIT_LAG * CORE_PS
    landing = commit + 25 * CORE_PS
    sc.write(CONTROL, VIDEO_RESET | RXA_RESET, at=landing - SPI_LEAD - 39 * SPI_BIT,
             tail=15_000, gap=165_000)
    clear = sc.write(CONTROL, VIDEO_RESET, tail=15_000)
    sc.send_at('b', commit + 400_000, tiny_packet(n + 9, 22, gen=62))
    sc.send_at('a', clear.edge40 + 15 * CORE_PS, tiny_packet(n + 8, 23, gen=62))
    settle()
    sc.read(reg('LOST'))
    sc.read(counter('a', 'PACKETS'))
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'PLAYED'))
    sc.read(counter('a', 'LATE'))
    sc.read(counter('a', 'OVERWRITE'))
    sc.read(NEXT_SEQ)

    # a copy accepted in range is passed by its twin before its own tag write
    # up to a trail of about its length
    sc.label('copies trailing their twins by 8 to 320 core cycles')
    chip_reset()
    n = 0x00F00000
    t = sc.t + 2 * US
    for k in range(40):
        pkt = small_packet(n + k, k, pgroups=60, gen=63)
        sc.send_at('a', t + k * 6 * US, pkt)
        sc.send_at('b', t + k * 6 * US + 8 * (k + 1) * CORE_PS, clone(pkt))
    settle()
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'DUPLICATE'))
    sc.read(counter('b', 'LATE'))
    sc.read(reg('LOST'))
    sc.read(NEXT_SEQ)

    # the first copy of each number is played before the second arrives
    sc.label('skew, path b 10 us behind, then path a 5 us behind')
    chip_reset()
    n = 0x00F10000
    for first, second in (('a', 'b'), ('b', 'a')):
        trail = 10 * US if second == 'b' else 5 * US
        t = sc.t + 2 * US
        for i in range(40):
            pkt = small_packet(n + i, i, pgroups=30, gen=64)
            sc.send_at(first, t + i * SPACING_1080I, pkt)
            sc.send_at(second, t + i * SPACING_1080I + trail, clone(pkt))
        settle()
        sc.read(SKEW)
        sc.read(counter(second, 'DUPLICATE'))
        sc.read(reg('LOST'))
        n += 40
    sc.read(NEXT_SEQ)

    # a second copy tagged between the lookup of its number and the commit is
    # counted in DUPLICATE by the merge itself. Before each number a marker
    # with path b 600 core cycles behind sets SKEW to 600, so that a skew that
    # is not recorded shows
    sc.label('skew of copies trailing by 0 to 24 core cycles, each after a marker')
    chip_reset()
    sc.write(LOSS_TIMEOUT, 0xFFFFFF)
    n = 0x00F20000
    sc.send_at('a', sc.t + 2 * US, tiny_packet(n, 30, gen=65))
    for d in range(25):
        for k, trail in ((1, 600), (2, d)):
            seq = n + 2 * d + k
            pkt = small_packet(seq, 31 + (2 * d + k) % 400, pgroups=4, gen=65)
            t = max(sc.t, last_packet_end(sc)) + 2 * US
            sc.send_at('a', t, pkt)
            sc.send_at('b', t + trail * CORE_PS, clone(pkt))
            sc.at(last_packet_end(sc) + 2 * US)
            sc.read(SKEW)
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'DUPLICATE'))
    sc.read(reg('LOST'))
    sc.read(NEXT_SEQ)


# one slot and 52 bytes
def oversized(seq, gen, length=8 * SLOT_WORDS + 52, **kw):
    pkt = Packet(seq, [Header(0, 0, 0, 5 * 48)], gen=gen, **kw)
    pkt.total = length
    return pkt


def header_cases(seq, gen):
    cases = []
    def one(headers, **kw):
        cases.append(Packet(seq, headers, gen=gen, **kw))
    one([Header(0, 3, 0, 0)])
    one([Header(0, 3, 0, 7)])
    one([Header(0, 3, 3, 240)])
    one([Header(0, 1080, 0, 240)])
    one([Header(1, 3, 0, 240)])
    one([Header(0, 3, 1900, 240)])
    one([Header(0, 3, 0, 240), Header(0, 4, 0, 240)])
    one([Header(0, 3, 1824, 240), Header(0, 5, 0, 240)])
    one([Header(0, 3, 1824, 240), Header(0, 4, 8, 240)])
    one([Header(0, 3, 1824, 240), Header(0, 4, 0, 240, cont=1)])
    short = Packet(seq, [Header(0, 3, 0, 240)], gen=gen)
    short.total = 16
    cases.append(short)
    cut = Packet(seq, [Header(0, 3, 0, 240)], gen=gen)
    cut.total = 120
    cases.append(cut)
    return cases


# receive errors, oversized packets and a 1080p stream
def run_errors():
    sc = Scenario('errors')
    fmt = FORMATS[1]
    source = 0x5AFE0001
    sc.at(1 * US)
    sc.write(SSRC_A, source)
    sc.write(CONTROL, VIDEO_RESET | fmt_bits(1) | (1 << 8))
    sc.write(CONTROL, fmt_bits(1) | (1 << 8))
    anchor = start_raster(sc, sc.t)

    sc.label('packets that the filters drop')
    t = sc.t + 10 * US
    bad = [Packet(0x500, [Header(0, 3, 0, 240)], gen=4, ssrc=source, pt=97),
           Packet(0x501, [Header(0, 3, 0, 240)], gen=4, ssrc=source, b0=0x40),
           Packet(0x502, [Header(0, 3, 0, 240)], gen=4, ssrc=source, b0=0xA0),
           Packet(0x503, [Header(0, 3, 0, 240)], gen=4, ssrc=source, b0=0x90),
           Packet(0x504, [Header(0, 3, 0, 240)], gen=4, ssrc=source, b0=0x81),
           Packet(0x505, [Header(0, 3, 0, 240)], gen=4, ssrc=source + 1)]
    bad += [setattr(p, 'ssrc', source) or p for p in header_cases(0x506, 4)]
    bad.append(oversized(0x520, 4, ssrc=source))
    bad.append(Packet(0x521, [Header(0, 3, 0, 240)], gen=4, ssrc=source + 2, total=12))
    for i, pkt in enumerate(bad):
        sc.send_at('a', t + i * 8 * US, pkt)
    t += len(bad) * 8 * US
    for i, pkt in enumerate(header_cases(0x540, 4)[:4]):
        pkt.ssrc = 0x12345
        sc.send_at('b', t + i * 8 * US, pkt)

    # packets of one word, and one without an end that a start cuts inside a word
    t += 4 * 8 * US
    for i, (pt, total) in enumerate([(97, 2), (96, 2), (96, 8)]):
        sc.send_at('b', t + i * 2 * US, Packet(0x548 + i, [Header(0, 3, 0, 240)], gen=4, pt=pt, total=total))
    cut = Packet(0x54B, [Header(0, 3, 0, 240)], gen=4, total=206, no_end=True)
    sc.send_at('b', t + 8 * US, cut)
    sc.send('b', beat_edges(cut)[-1] + 1, Packet(0x54C, [Header(0, 3, 0, 240)], gen=4, total=8))

    sc.at(last_packet_end(sc) + 10 * US)
    sc.label('counters after the dropped packets')
    for path in 'ab':
        for name in ['PACKETS', 'PT_ERRORS', 'SSRC_ERRORS', 'HEADER_ERRORS', 'OVERSIZE', 'PLAYED']:
            sc.read(counter(path, name))
    sc.read(STATUS)
    sc.read(NEXT_SEQ)

    stream = Stream(sc, fmt, anchor, 0, 6, 240, 0x20E, lead=3, gen=9, ssrc=source)
    big = []
    for pkt in stream.packets:
        if pkt.headers[0].row == 4:
            big.append(pkt)
    row4 = Stream(sc, fmt, anchor, 4, 1, 405, big[0].seq, lead=3, gen=9, ssrc=source).packets
    for pkt in row4:
        if pkt.headers[0].length == 405 * 5:
            pkt.total = 8 * SLOT_WORDS
    stream.packets = [p for p in stream.packets if p.headers[0].row != 4]
    tail = [p for p in stream.packets if p.headers[0].row > 4]
    stream.packets = [p for p in stream.packets if p.headers[0].row < 4] + row4
    for i, pkt in enumerate(tail):
        pkt.seq = (row4[-1].seq + 1 + i) & MASK32
    stream.packets += tail

    def mutate(path, i, pkt):
        if path == 'a' and i == 12:
            pkt.strays = 3
        if path == 'a' and i == 14:
            pkt.total = pkt.natural_bytes() + 6
        if path == 'b':
            pkt.gap_every = 7
        if path == 'b' and i == 10:
            pkt.ssrc = 0x77777777

    order = list(range(len(stream.packets)))
    order[1], order[2] = order[2], order[1]
    for position, i in enumerate(order):
        pkt = clone(stream.packets[i])
        mutate('a', i, pkt)
        if i == 1:
            pkt = oversized(pkt.seq, 9, ssrc=source)
        sc.send_at('a', stream.time_of(position), pkt)
        if i == 18:
            sc.send_at('a', stream.time_of(position) + 1000, clone(pkt))
    for i, pkt in enumerate(stream.packets):
        copy = clone(pkt)
        mutate('b', i, copy)
        if i == 20:
            cut = clone(pkt)
            cut.no_end = True
            cut.total = 200
            cut.seq = 0x5FF
            when = stream.time_of(i) + 25 * US
            sc.send_at('b', when, cut)
            edge = beat_edges(cut)[-1] + 1
            copy.edge = edge
            copy.path = 'b'
            sc.send('b', edge, copy)
            continue
        sc.send_at('b', stream.time_of(i) + 25 * US, copy)

    sc.at(line_start(sc, fmt, anchor, 46) + 10 * US)
    sc.label('counters after the stream')
    sc.read(NEXT_SEQ)
    for path in 'ab':
        for name in ['PACKETS', 'HEADER_ERRORS', 'OVERSIZE', 'DUPLICATE', 'LATE', 'PLAYED']:
            sc.read(counter(path, name))
    sc.read(reg('LOST'))
    sc.end(line_start(sc, fmt, anchor, 50))
    return sc


# video_reset in the middle of a packet, the frame pulse withheld, rows at their own lines
def run_video_reset():
    sc = Scenario('video_reset')
    fmt = FORMATS[0]
    sc.at(1 * US)
    anchor = start_raster(sc, sc.t)
    start = sc.pix.edge(anchor + 3 * fmt.samples)
    # as many rows as the line buffer and the window hold together
    stream = Stream(sc, fmt, anchor, 0, 3 + SLOTS // 4, 240, 0x9000, lead=3, gen=13)
    stream.start = start
    stream.send('ab', skew={'b': 9 * US})
    pkt = sc.packets['a'][2]
    end = packet_end_time(sc, pkt)
    target = end + 800_000
    sc.at(target - 39 * SPI_BIT - 60_000 - 75_000)
    sc.label('video_reset in a packet')
    sc.write(CONTROL, VIDEO_RESET)
    sc.at(sc.t + 20 * US)
    sc.read(NEXT_SEQ)
    sc.write(CONTROL, 0)
    sc.label('pulse withheld')
    sc.at(sc.t + 30 * US)
    sc.read(STATUS, mask=0x8)
    anchor2 = start_raster(sc, sc.t)
    sc.at(sc.pix.edge(anchor2 + 2 * fmt.samples))
    sc.read(STATUS)
    sc.read(NEXT_SEQ)
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'PLAYED'))
    sc.read(counter('a', 'OVERWRITE'))
    sc.read(counter('b', 'OVERWRITE'))
    sc.read(DRAIN_WORDS)
    sc.at(line_start(sc, fmt, anchor2, 28) + 4 * US)
    sc.read(reg('LINES_BLANK'))
    sc.read(reg('LINES_DISCARDED'))
    sc.read(NEXT_SEQ)
    sc.end(line_start(sc, fmt, anchor2, 29))
    return sc


def sweep_pixel_clock(sc, fmt, anchor, lines):
    # Stretch the last intervals of each line, so that its end meets core_clk at a chosen phase.
    offsets = [0, 1, -1, 2, 4854, 9707, 3, 4853, 4855, 1000, 7000, 0, -2, 5000]
    for line in lines:
        end_edge = anchor + line * fmt.samples
        base = PIX_PS + (23 if line % 3 else -31)
        sc.pix.change(end_edge - fmt.samples + 1, base)
        count = 100
        t_end = sc.pix.edge(end_edge)
        core_edge = sc.core.edge(sc.core.index_after(t_end - CORE_PS))
        want = core_edge + offsets[line % len(offsets)] % CORE_PS
        while want < t_end:
            want += CORE_PS
        step, rest = divmod(want - t_end, count)
        if rest:
            sc.pix.change(end_edge - count, base + step + 1)
            sc.pix.change(end_edge - count + rest, base + step)
        else:
            sc.pix.change(end_edge - count, base + step)
        sc.pix.change(end_edge, PIX_PS)


def restart_burst(sc, t, seq, rows):
    # four packets out of range on path a restart the merge once path b is inactive
    for i, row in enumerate(rows):
        sc.send_at('a', t + i * 3 * US, small_packet(seq + i, row=row, gen=30))
    return seq + len(rows)


def packets_of_row(stream, row):
    return {i for i, p in enumerate(stream.packets) if p.headers[0].row == row}


# rows split between two packets at every position in a word, then packets that
# wait in the window across a change of format
def run_row_split():
    sc = Scenario('row_split')
    fmt = FORMATS[0]
    sc.at(1 * US)
    anchor = start_raster(sc, sc.t)
    sc.label('rows split at 2 to 18 pixels before their end')
    packets = split_rows(fmt, 0, [2, 4, 6, 8, 10, 12, 14, 16, 18], 0x7000, gen=17)
    send_paced(sc, fmt, packets, line_start(sc, fmt, anchor, fmt.line_of(0, 0) - 3), {'a': 0, 'b': 9 * US})
    sc.at(line_start(sc, fmt, anchor, fmt.line_of(0, 10)) + 2 * US)
    sc.read(NEXT_SEQ)
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'DUPLICATE'))
    sc.read(reg('LINES_BLANK'))
    sc.read(reg('LINES_DISCARDED'))

    sc.label('1080 packets played after the change to 720p')
    seq = packets[-1].seq + 2
    waiting = [Packet(seq, [Header(0, 40, 1918, 5), Header(0, 41, 0, 1200)], gen=17, total=1232),
               Packet(seq + 1, [Header(0, 41, 1278, 1605), Header(0, 42, 0, 5)], gen=17),
               Packet(seq + 2, [Header(0, 42, 1600, 800)], gen=17)]
    for pkt in waiting:
        sc.send_at('a', sc.t, pkt)
    sc.at(last_packet_end(sc) + 1 * US)
    sc.write(CONTROL, VIDEO_RESET | fmt_bits(2))
    sc.at(sc.rx['a'].edge(waiting[0].edge) + 130 * US)
    sc.read(reg('LOST'))
    sc.read(counter('a', 'PLAYED'))
    sc.read(NEXT_SEQ)
    sc.write(CONTROL, fmt_bits(2))
    sc.read(STATUS)
    sc.end(sc.t + 2 * US)
    return sc


# 720p: linear sender with the pulse withheld, an outage and restart, the pixel
# clock swept, losses, skew, early, late and missing pulses, and a loss at the
# end of a frame
def run_frame_pulse():
    sc = Scenario('frame_pulse')
    fmt = FORMATS[2]
    sc.at(1 * US)
    sc.write(CONTROL, VIDEO_RESET | fmt_bits(2))
    sc.write(LINE_OFFSET, 40)
    sc.write(CONTROL, fmt_bits(2))
    sc.write(IRQ_ENABLE, 0x0C)
    sc.label('linear sender, pulse withheld')
    packets = packetize(fmt, 0, 0, 16, 240, 0x3000, gen=21)
    spacing = fmt.frame_samples * PIX_PS // (fmt.rows_per_frame * fmt.width // 480)
    t0 = sc.t + 5 * US
    for i, pkt in enumerate(packets):
        for path, skew in (('a', 0), ('b', 12 * US)):
            sc.send_at(path, t0 + i * spacing + skew, clone(pkt))
    sc.at(t0 + 30 * spacing)
    sc.read(counter('a', 'OVERWRITE'))
    sc.read(counter('b', 'OVERWRITE'))
    sc.read(NEXT_SEQ)
    sc.irq('overwrite')
    sc.write(IRQ_STATUS, 0x04)

    first = sc.pix.index_after(sc.t) + 2
    sc.label('first pulse')
    sc.pulse(first, hold=2)
    anchor = first + 6
    sc.at(sc.pix.edge(anchor + 2 * fmt.samples))
    sc.read(STATUS, mask=0x8)
    sc.at(sc.pix.edge(anchor + 40 * fmt.samples))
    sc.read_all_counters()
    sc.read(NEXT_SEQ)

    # Without a pulse NEXT_SEQ waits SLOTS numbers ahead of the first, so the
    # last packet in range is the (3 x SLOTS)th. STATUS is read 2 us (about 200
    # core cycles) either side of each path's 2 ms limit.
    sc.label('both paths quiet for 2 ms')
    quiet_end = {path: packet_end_time(sc, sc.packets[path][3 * SLOTS - 1]) + RESTART_PS
                 for path in 'ab'}
    sample = SPI_LEAD + 7 * SPI_BIT
    sc.at(quiet_end['a'] - 2 * US - sample)
    sc.read(STATUS, mask=0x6, limit=(0x6, 0x6))
    sc.at(quiet_end['a'] + 2 * US - sample)
    sc.read(STATUS, mask=0x6, limit=(0x4, 0x4))
    sc.read(IRQ_STATUS, mask=0x60, limit=(0x20, 0x20))
    sc.at(quiet_end['b'] + 2 * US - sample)
    sc.read(STATUS, mask=0x6, limit=(0, 0))
    sc.at(sc.pix.edge(anchor + 100 * fmt.samples))
    sc.read(STATUS, mask=0x7)
    sc.read(IRQ_STATUS)
    sc.irq('paths inactive')
    sweep_pixel_clock(sc, fmt, anchor, range(138, 170))

    sc.label('new sequence base, swept pixel clock')
    seq = restart_burst(sc, line_start(sc, fmt, anchor, 135), 0x00500000, [100, 101, 102, 103])
    stream = Stream(sc, fmt, anchor, 120, 56, 240, seq, lead=3, gen=22)
    row_index = {row: min(packets_of_row(stream, row)) for row in (146, 150, 160, 166)}
    lose_both = packets_of_row(stream, 136) | {min(packets_of_row(stream, 140)) + 1}
    lose = {'a': lose_both | {row_index[150], row_index[166]}, 'b': set(lose_both)}

    # path b trails by SLOTS - 4 packets while a row's packets wait in the
    # window for one line, then by 300 us, beyond the window
    def skew_b(i):
        if i < row_index[146]:
            return 9 * US
        return (SLOTS - 4) * stream.spacing if i < row_index[160] else 300 * US

    stream.send('ab', skew={'b': skew_b}, lose=lose)
    sc.at(line_start(sc, fmt, anchor, 140))
    sc.read(reg('DISCONTINUITY'))
    sc.read(counter('a', 'LATE'))
    sc.read(NEXT_SEQ)
    sc.at(line_start(sc, fmt, anchor, 170))
    sc.label('path b SLOTS - 4 packets behind')
    sc.read(reg('LOST'))
    sc.read(counter('b', 'PLAYED'))
    sc.at(line_start(sc, fmt, anchor, 216))
    sc.label('path b beyond the tolerance')
    sc.read_all_counters()
    sc.read(NEXT_SEQ)
    sc.read(SKEW)
    sc.read(STATUS)

    early = anchor + 399 * fmt.samples + 900 - 6
    sc.at(sc.pix.edge(early) - 1 * US)
    sc.label('early pulse in line 400')
    sc.pulse(early)
    anchor = early + 6
    sc.at(sc.pix.edge(anchor + 2 * fmt.samples))
    sc.read(reg('PULSE_EARLY'))
    sc.read(reg('PULSE_LATE'))
    sc.irq('pulse')
    sc.write(IRQ_STATUS, 0x08)

    late = anchor + 4 * fmt.samples + 400 - 6
    sc.at(sc.pix.edge(late) - 1 * US)
    sc.label('late pulse in line 5')
    sc.pulse(late)
    anchor = late + 6
    sc.at(sc.pix.edge(anchor + 2 * fmt.samples))
    sc.read(reg('PULSE_LATE'))
    sc.read(reg('PULSE_EARLY'))
    sc.read(reg('PULSE_MISSING'))
    sc.write(IRQ_STATUS, 0x7F)
    sc.irq('cleared')

    sc.label('restart while a packet is played')
    n = 0x0050009A
    t = line_start(sc, fmt, anchor, 150)
    sc.send_at('a', t, big_packet(n, 130, gen=24))
    m = n + 0x100000
    for i in range(3):
        sc.send_at('a', t, tiny_packet(m + i, 50 + i))
    sc.send_at('a', t, tiny_packet(m + 3, 131))
    sc.send_at('a', t, tiny_packet(m + 16, 52))
    # path b is inside a packet out of range when the restart flushes the windows
    sc.send_at('b', t + 8 * US, small_packet(n + 0x200000, row=132, pgroups=200, gen=24))
    sc.at(line_start(sc, fmt, anchor, 160))
    sc.read(reg('DISCONTINUITY'))
    sc.read(counter('a', 'OVERWRITE'))
    sc.read(counter('b', 'LATE'))
    sc.read(NEXT_SEQ)

    sc.label('restart packet for the slot in play')
    n = m + 4
    t = line_start(sc, fmt, anchor, 200)
    sc.send_at('a', t, big_packet(n, 180, gen=25))
    m = n + 0x100000 - 3
    for i in range(4):
        sc.send_at('a', t, tiny_packet(m + i, 60 + i))
    sc.send_at('a', t, tiny_packet(m + 4, 181))
    sc.at(line_start(sc, fmt, anchor, 210))
    sc.read(reg('DISCONTINUITY'))
    sc.read(counter('a', 'OVERWRITE'))
    sc.read(counter('a', 'LATE'))
    sc.read(NEXT_SEQ)

    sc.label('restart back onto the number in play')
    n = m + 5
    t = line_start(sc, fmt, anchor, 250)
    sc.send_at('a', t, big_packet(n, 100, gen=26))
    m = n + 0x100000
    for i in range(3):
        sc.send_at('a', t, tiny_packet(m + i, 70 + i))
    long_one = sc.send_at('a', t, Packet(m + 3, [Header(0, 73, 0, 1000)], gen=31))
    sc.send_at('b', sc.rx['a'].edge(long_one.edge) + 1 * US, tiny_packet(n, 101))
    sc.at(line_start(sc, fmt, anchor, 260))
    sc.read(reg('DISCONTINUITY'))
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'PLAYED'))
    sc.read(counter('a', 'LATE'))
    sc.read(NEXT_SEQ)

    sc.label('five-word packets read back to back')
    seq = n + 1
    for row in range(280, 292):
        base = line_start(sc, fmt, anchor, 26 + row - 3)
        parts = [(0, 4), (8, 4), (16, 316), (648, 316)]
        for j, (offset, groups) in enumerate(parts):
            pkt = Packet(seq, [Header(0, row, offset, 5 * groups)], gen=27)
            sc.send_at('a', base + (0, 300_000, 600_000, 8_700_000)[j], pkt)
            seq += 1
    sc.at(line_start(sc, fmt, anchor, 320))
    sc.read(NEXT_SEQ)
    sc.read(counter('a', 'PLAYED'))
    sc.read(reg('LOST'))

    sc.label('rows split between packets, both row parities')
    packets = split_rows(fmt, 400, [2, 20, 22, 24, 26, 28, 30, 32, 34], seq, gen=28)
    send_paced(sc, fmt, packets, line_start(sc, fmt, anchor, fmt.line_of(0, 400) - 3), {'a': 0})
    sc.at(line_start(sc, fmt, anchor, fmt.line_of(0, 410)) + 2 * US)
    sc.read(NEXT_SEQ)
    sc.read(counter('a', 'PLAYED'))

    sc.label('loss at the end of the frame')
    seq = restart_burst(sc, line_start(sc, fmt, anchor, 722), 0x00900000, [600, 601, 602, 603])
    tail = Stream(sc, fmt, anchor, 712, 8, 240, seq, lead=3, gen=23)
    gone = min(packets_of_row(tail, 716))
    tail.send('ab', skew={'b': 9 * US}, lose={'a': {gone}, 'b': {gone}})

    sc.label('no pulse at the frame end')
    sc.at(sc.pix.edge(anchor + fmt.frame_samples + 2 * fmt.samples))
    sc.read(reg('PULSE_MISSING'))
    sc.read(reg('PULSE_EARLY'))
    sc.read(reg('PULSE_LATE'))
    sc.read(reg('LINES_BLANK'))
    sc.read(reg('LINES_DISCARDED'))
    sc.read(reg('LOST'))
    sc.read(reg('DISCONTINUITY'))
    sc.read(NEXT_SEQ)
    sc.read(IRQ_STATUS)
    sc.irq('missing')
    sc.end(sc.t + 2 * US)
    return sc


# each reset alone in mid-traffic, with an access in the first cycle after it
def run_resets():
    sc = Scenario('resets')
    fmt = FORMATS[0]
    sc.at(1 * US)
    anchor = start_raster(sc, sc.t)
    stream = Stream(sc, fmt, anchor, 0, 9, 240, 0x1234, lead=3, gen=3)
    skew = {'a': 0, 'b': 9 * US}
    duration = 610 * RX_PS
    plan = []
    for path, bit, index in (('b', RXB_RESET, 5), ('a', RXA_RESET, 8)):
        # the reset arrives while the merge plays this path's copy of packet index
        arrival = stream.time_of(index) + skew[path] + duration + 700_000
        sc.at(arrival - 39 * SPI_BIT - SPI_LEAD - 75_000)
        sc.label(f'rx{path}_reset while its packet is played')
        sc.write(CONTROL, bit)
        clear = sc.write(CONTROL, 0)
        first = clear.edge40 + 150_000
        hit = [i for i in range(len(stream.packets))
               if stream.time_of(i) + skew[path] < first + duration + 1 * US
               and stream.time_of(i) + skew[path] + duration + 1 * US > first]
        plan.append((path, first, hit))
    lose = {'a': {5}, 'b': set()}
    for path, first, hit in plan:
        lose[path] |= set(hit)
    stream.send('ab', skew=skew, lose=lose)
    for path, first, hit in plan:
        sc.send_at(path, first, clone(stream.packets[hit[0]]), after=False)
        sc.packets[path].sort(key=lambda p: p.edge)
    sc.read(counter('a', 'PACKETS'))
    sc.read(counter('a', 'HEADER_ERRORS'))
    sc.read(counter('b', 'HEADER_ERRORS'))

    sc.at(line_start(sc, fmt, anchor, 30) + 5 * US)
    sc.label('video_reset')
    sc.read_all_counters(globals_=False)
    sc.write(CONTROL, VIDEO_RESET)
    sc.read(STATUS, mask=0x8)
    sc.write(CONTROL, 0)
    sc.read(STATUS, mask=0x8)
    tail = packetize(fmt, 0, 100, 1, 240, stream.packets[-1].seq + 1, gen=3)
    sc.send_at('a', sc.t - 4 * US, tail[0])

    sc.label('rst_n, then the first transfer')
    sc.at(sc.t + 20 * US)
    low = 200_000
    reset = sc.rst(sc.t, low)
    sc.at(reset.t + low + 1000)
    sc.write(SSRC_A, 0xC0FFEE01)
    sc.read(SSRC_A)
    sc.read(ID)
    rx_edge = sc.rx['b'].index_after(reset.t + low)
    for i, pkt in enumerate(tail[1:3]):
        sc.send('b', rx_edge + i * 700, pkt)
    sc.at(sc.t + 10 * US)
    sc.read(STATUS, mask=0xF)
    sc.read(counter('b', 'PACKETS'))
    sc.read(counter('b', 'HEADER_ERRORS'))
    sc.read(NEXT_SEQ)
    sc.read(CONTROL)
    sc.end(sc.t + 2 * US)
    return sc


# short packets back to back. The filter spends three core cycles on a packet of
# one word, which three receive beats cover and one beat does not.
def run_burst():
    sc = Scenario('burst')
    sc.at(1 * US)
    sc.label('twenty packets of three beats on b')
    t = sc.t + 2 * US
    for i in range(20):
        sc.send_at('b', t, Packet(0x100 + i, [Header(0, 3, 0, 240)], gen=4, total=6))
    sc.send_at('b', t, small_packet(0x200, row=3, gen=4))

    sc.label('fourteen packets of one beat and six of five on a')
    t += 10 * US
    for i in range(14):
        sc.send_at('a', t, Packet(0x120 + i, [Header(0, 3, 0, 240)], gen=4, total=2))
    for i in range(6):
        sc.send_at('a', t, Packet(0x140 + i, [Header(0, 3, 0, 240)], gen=4, total=10))
    sc.send_at('a', t, small_packet(0x201, row=4, gen=4))

    # read while path b is busy, so the packet times stay as they were
    sc.label('overflow counters after reset')
    sc.read(counter('a', 'OVERFLOW'))
    sc.read(counter('b', 'OVERFLOW'))

    # which of the packets on a find the fifo full depends on the clock phases,
    # so each count is read and the sums are checked exactly
    sc.at(last_packet_end(sc) + 5 * US)
    reads = {}
    for path in 'ab':
        for name in ['PACKETS', 'HEADER_ERRORS', 'PLAYED', 'OVERFLOW']:
            reads[path, name] = sc.read(counter(path, name), store=len(reads))
    sc.read(NEXT_SEQ)
    for path in 'ab':
        sc.total([reads[path, 'PACKETS'], reads[path, 'OVERFLOW']])
        sc.total([reads[path, 'HEADER_ERRORS'], reads[path, 'OVERFLOW']])

    # the fifo holds a one-word packet at its head when the reset comes, and no
    # part of it may count once the reset ends
    sc.label('rxa_reset in a run of one-beat packets')
    t = sc.t + SPI_LEAD + 39 * SPI_BIT - 2 * US
    for i in range(400):
        sc.send_at('a', t, Packet(0x300 + i, [Header(0, 3, 0, 240)], gen=4, total=2))
    sc.write(CONTROL, RXA_RESET)
    sc.at(t + 5 * US)
    for name in ['PACKETS', 'HEADER_ERRORS', 'OVERFLOW']:
        sc.write(counter('a', name), 0)
    sc.write(CONTROL, 0)
    sc.at(sc.t + 5 * US)
    for name in ['PACKETS', 'HEADER_ERRORS', 'OVERFLOW']:
        sc.read(counter('a', name))
    sc.end(sc.t + 1 * US)
    return sc


# resets at their minimum length from a random start, and swept over crossings
def run_reset_sweep():
    sc = Scenario('reset_sweep', '+verilator+rand+reset+2 +verilator+seed+2')
    sc.rst_low_start = 54_000
    sc.at(54_000 + 1000)
    sc.label('first transfer after rst_n, a write')
    sc.write(SSRC_B, 0x0000B00B)
    sc.read(SSRC_B)
    for addr in [ID, CONTROL, PAYLOAD_TYPE, LOSS_TIMEOUT, LINE_OFFSET, IRQ_STATUS, STATUS,
                 NEXT_SEQ, counter('a', 'PACKETS'), reg('LOST')]:
        sc.read(addr)
    sc.irq('after reset')
    reset = sc.rst(sc.t + 1 * US, 54_000)
    sc.at(reset.t + 54_000 + 1000)
    sc.label('first transfer after rst_n, a read')
    sc.read(SSRC_B)

    sc.label('transfer begun in reset')
    reset = sc.rst(sc.t + 1 * US, 1 * US)
    sc.at(reset.t + 200_000)
    sc.write(SSRC_A, 0x0000AAAA)
    sc.read(SSRC_A)
    reset = sc.rst(sc.t + 1 * US, 54_000)
    sc.at(reset.t + 20_000)
    sc.write(SSRC_A, 0x0000BBBB)
    sc.read(SSRC_A)

    seq = [0x4000]

    def probe(path, note):
        pkt = small_packet(seq[0], row=seq[0] % 500, gen=8)
        seq[0] += 1
        sc.send_at(path, sc.t + 1 * US, pkt)
        sc.at(packet_end_time(sc, pkt) + 3 * US)
        return pkt

    sc.label('register resets at their minimum length')
    for bits in (RXA_RESET, RXB_RESET, VIDEO_RESET, RXA_RESET | RXB_RESET | VIDEO_RESET):
        sc.write(CONTROL, bits)
        sc.write(CONTROL, 0)
        probe('a', 'a')
        probe('b', 'b')
        sc.read(NEXT_SEQ)
    sc.write(CONTROL, RXA_RESET | RXB_RESET | VIDEO_RESET)
    sc.rst(sc.t + 1 * US, 54_000)
    sc.at(sc.t + 2 * US)
    sc.read(CONTROL)
    probe('a', 'a')
    sc.read(counter('a', 'PACKETS'))
    sc.read(NEXT_SEQ)

    sc.label('rst_n swept over a receive crossing')
    for step in range(12):
        pkt = small_packet(seq[0], row=seq[0] % 500, gen=8)
        seq[0] += 1
        sc.send_at('a', sc.t + 1 * US, pkt)
        k = beat_edges(pkt)[3]
        when = sc.rx['a'].edge(k) + step * 5000
        sc.rst(when, 54_000)
        sc.at(when + 54_000 + 2 * US)
        probe('a', 'after')
        sc.read(counter('a', 'PACKETS'))
        sc.read(counter('a', 'HEADER_ERRORS'))
        sc.read(NEXT_SEQ)

    sc.label('rxa_reset swept over a receive crossing')
    for step in range(6):
        pkt = small_packet(seq[0], row=seq[0] % 500, gen=8)
        seq[0] += 1
        start = sc.t + 6 * US
        sc.send_at('a', start, pkt)
        k = beat_edges(pkt)[3]
        arrival = sc.rx['a'].edge(k) + step * 3500
        sc.at(arrival - 39 * SPI_BIT - SPI_LEAD - 75_000)
        sc.write(CONTROL, RXA_RESET)
        sc.write(CONTROL, 0)
        probe('a', 'after')
        sc.read(counter('a', 'HEADER_ERRORS'))
        sc.read(NEXT_SEQ)

    sc.label('rst_n swept over an spi write')
    for step in range(6):
        op = sc.write(PAYLOAD_TYPE, 0x55)
        sc.rst(op.edge40 + step * 8000, 54_000)
        sc.at(op.edge40 + step * 8000 + 54_000 + 2 * US)
        sc.read(PAYLOAD_TYPE)
        sc.read(SSRC_A)
        sc.read(CONTROL)

    # The receive clocks drift apart by 7 ps a cycle, so the nearest edges of the
    # two paths meet the core clock at a new phase in every step.
    sc.label('first packets of both paths within a few cycles after rst_n')
    for step in range(12):
        reset = sc.rst(sc.t + 1 * US, 54_000)
        sc.at(reset.t + 54_000 + 1 * US)
        first = 0x6000 + 2 * step
        pkt_a = sc.send_at('a', sc.t, tiny_packet(first, 10 + step))
        end_a = sc.rx['a'].edge(beat_edges(pkt_a)[-1])
        target = end_a + (step % 6 - 3) * 3000
        last_b = round((target - sc.rx['b'].phase) / sc.rx['b'].period) + 1
        pkt_b = tiny_packet(first + 1, 11 + step)
        sc.send('b', last_b - pkt_b.beats() + 1, pkt_b)
        sc.at(max(end_a, sc.rx['b'].edge(last_b)) + 3 * US)
        sc.read(NEXT_SEQ)
        sc.read(counter('a', 'PLAYED'))
        sc.read(counter('a', 'LATE'))
        sc.read(counter('b', 'PLAYED'))

    # path b's first number lies 0x20f ahead, far out of range but with the low
    # bits of a near one, and path a then skips a number, which must wait for
    # the loss timeout
    sc.label('first packets of both paths far apart, then a gap')
    for step in range(6):
        reset = sc.rst(sc.t + 1 * US, 54_000)
        sc.at(reset.t + 54_000 + 1 * US)
        first = 0x6100 + 4 * step
        pkt_a = sc.send_at('a', sc.t, tiny_packet(first, 30 + step))
        end_a = sc.rx['a'].edge(beat_edges(pkt_a)[-1])
        target = end_a + (step - 3) * 3000
        last_b = round((target - sc.rx['b'].phase) / sc.rx['b'].period) + 1
        pkt_b = tiny_packet(first + 0x20F, 31 + step)
        sc.send('b', last_b - pkt_b.beats() + 1, pkt_b)
        sc.at(max(end_a, sc.rx['b'].edge(last_b)) + 1 * US)
        sc.send_at('a', sc.t, tiny_packet(first + 2, 32 + step))
        sc.at(sc.t + 2 * US)
        sc.read(NEXT_SEQ)
        sc.read(reg('LOST'))
        sc.read(counter('b', 'LATE'))
    sc.end(sc.t + 1 * US)
    return sc


# stale-packet filter. No raster runs, so the line buffer keeps what is played,
# and video_reset between the parts empties it and the frame registers. A frame
# here is four packets long, so that many frame boundaries fit in a short run;
# the chip knows frames only by their timestamps.
def run_stale():
    sc = Scenario('stale')
    fmt = FORMATS[0]
    tick = 1501
    seq = [0x00A00000]
    row = [0]

    def take(count=1):
        first = seq[0]
        seq[0] = (seq[0] + count) & MASK32
        return first

    # 16 packets of 240 pixels fill two rows, 24 fill the three row slots
    def stream(packets, gen, fmt=fmt):
        rows = -(-packets * 240 // fmt.width)
        st = Stream(sc, fmt, 0, row[0], rows, 120, seq[0], gen=gen)
        row[0] += rows
        take(len(st.packets))
        st.start = sc.t + 5 * US
        return st

    def framed(stamps):
        return lambda path, i, pkt: setattr(pkt, 'ts', stamps[i // 4])

    def held(path, n, ts, row, offset, t=None):
        pkt = small_packet(n, row=row, offset=offset, gen=49, ts=ts & MASK32)
        return sc.send_at(path, sc.t if t is None else t, pkt)

    def settle():
        sc.at(last_packet_end(sc) + 20 * US)

    def empty():
        sc.write(CONTROL, VIDEO_RESET)
        sc.write(CONTROL, 0)

    def stale_counts():
        sc.read(counter('a', 'STALE'))
        sc.read(counter('b', 'STALE'))

    sc.at(1 * US)
    sc.label('rst_n empties the frame registers')
    old = 0x00200000
    held('a', take(), old, 37, 0)
    held('a', take(), old, 37, 96)
    settle()
    sc.read(counter('a', 'PLAYED'))
    reset = sc.rst(sc.t + 1 * US, 200_000)
    sc.at(reset.t + 200_000 + 2 * US)
    sc.write(LOSS_TIMEOUT, 3000)
    base = old - 0x1000
    for i in range(4):
        held('a', take(), base, 37, 96 * i)

    sc.label('a frame far ahead, until a restart')
    far = held('a', take(), base + 0x40000000, 37, 384)
    t = packet_end_time(sc, far) + 10 * US
    for i in range(2 * SLOTS + 6):
        held('a', take(), base, 38, 96 * (i % 19), t)
    settle()
    sc.read(counter('a', 'STALE'))
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('a', 'LATE'))
    sc.read(reg('DISCONTINUITY'))
    sc.read(reg('LOST'))
    sc.read(NEXT_SEQ)

    # Path a alone, b quiet since reset. Two played packets and a backlog fill
    # the three row slots, the backlog's loss timeout starts a burst of commits,
    # and the restart packet of a run of four is swept across that burst one
    # receive cycle at a time. The new stream's timestamps precede the old
    # frame and wait in the window without room, so a load from before the
    # restart would make them stale.
    sc.label('commits in the cycle of the restart')
    sc.write(LOSS_TIMEOUT, RESTART_TIMEOUT)

    def tiny(n, row, offset, ts):
        pkt = Packet(n, [Header(0, row, offset, 5)], gen=50, ts=ts & MASK32)
        pkt.total = 26
        return pkt

    for trial in range(RESTART_TRIALS):
        empty()
        frame = base + 0x1000 * trial
        newer = frame - 10_000
        rows = [200 + 4 * trial + k for k in range(4)]
        n = take(9)
        t = sc.t + 2 * US
        sc.send_at('a', t, tiny(n, rows[0], 0, frame))
        sc.send_at('a', t, tiny(n + 1, rows[1], 0, frame))
        backlog = [sc.send_at('a', t, tiny(n + 3 + k, rows[2], 2 * k, frame)) for k in range(6)]
        m = (n + 0x100) & MASK32
        seq[0] = m
        take(6)
        for k in range(3):
            sc.send_at('a', t, tiny(m + k, rows[3], 2 * k, newer))
        burst = sc.rx['a'].edge(beat_edges(backlog[0])[0]) + RESTART_TIMEOUT * CORE_PS
        sc.send_at('a', burst + trial * RX_PS, tiny(m + 3, rows[3], 6, newer))
        sc.send_at('a', sc.t, tiny(m + 4, rows[3], 8, newer))
        sc.send_at('a', sc.t, tiny(m + 5, rows[3], 10, newer))
        sc.at(last_packet_end(sc) + 5 * US)
        sc.read(counter('a', 'STALE'))
    empty()
    sc.write(LOSS_TIMEOUT, 3000)
    sc.read(reg('DISCONTINUITY'))
    sc.read(reg('LOST'))
    sc.read(NEXT_SEQ)

    # how much of each backlog is played before its restart is left open, so
    # these counts start afresh
    sc.write(counter('a', 'PLAYED'), 0)
    sc.write(reg('LOST'), 0)

    sc.label('half the timestamp range apart')
    ahead = (base + 0x7FFFFFFF) & MASK32
    n = take(3)
    t = sc.t
    held('a', n, base + 0x80000000, 38, 0, t)
    held('b', n, ahead, 38, 0, t + 3 * US)
    held('a', n + 1, ahead, 38, 96, t)
    held('a', n + 2, ahead + 0x80000001, 38, 192, t + 10 * US)
    settle()
    stale_counts()
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'PLAYED'))
    sc.read(reg('LOST'))
    sc.read(NEXT_SEQ)

    sc.label('timestamps that wrap, a copy from before the wrap')
    empty()
    row[0] = 100
    stamps = [(0xFFFFFA00 + tick * k) & MASK32 for k in range(4)]

    def wrap(path, i, pkt):
        pkt.ts = stamps[i // 4]
        if path == 'b' and i == 10:
            pkt.ts = stamps[1]

    stream(16, gen=40).send('ab', skew={'a': 9 * US}, mutate=wrap)
    settle()
    stale_counts()
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'PLAYED'))
    sc.read(reg('LOST'))
    sc.read(NEXT_SEQ)

    sc.label('stale copy first on b, then the copy of a')
    empty()
    frame = (stamps[-1] + tick) & MASK32

    def first(path, i, pkt):
        pkt.ts = frame
        if i == 5 or (path == 'b' and i == 9):
            pkt.ts = stamps[-1]

    stream(16, gen=41).send('ab', skew={'a': 9 * US}, mutate=first)
    settle()
    stale_counts()
    sc.read(counter('a', 'PLAYED'))
    sc.read(reg('LOST'))
    sc.read(NEXT_SEQ)

    sc.label('path a a frame late')
    empty()
    for name in ('DUPLICATE', 'LATE', 'STALE'):
        sc.write(counter('a', name), 0)
    stamps = [(frame + tick * (k + 1)) & MASK32 for k in range(4)]
    st = stream(16, gen=42)
    st.send('ab', skew={'a': 4 * st.spacing}, mutate=framed(stamps))
    settle()
    late = [sc.read(counter('a', name), store=i) for i, name in enumerate(('DUPLICATE', 'LATE', 'STALE'))]
    sc.total(late)
    sc.read(counter('b', 'STALE'))
    sc.read(counter('a', 'PLAYED'))
    sc.read(reg('LOST'))

    sc.label('frame boundary during a copy on a')
    empty()
    sc.write(counter('a', 'DUPLICATE'), 0)
    sc.write(counter('a', 'STALE'), 0)
    stamps = [(stamps[-1] + tick * (k + 1)) & MASK32 for k in range(6)]
    st = stream(24, gen=43)
    sent = st.send('b', mutate=framed(stamps))
    offsets = [-2500, -500, 0, 400, 2000]
    for k, offset in enumerate(offsets):
        copy = clone(st.packets[4 * k + 3])
        copy.ts = stamps[k]
        sc.send_at('a', packet_end_time(sc, sent[4 * k + 4]) + offset * 1000, copy)
    settle()
    duplicate = sc.read(counter('a', 'DUPLICATE'), store=0)
    stale = sc.read(counter('a', 'STALE'), store=1)
    sc.total([duplicate, stale])
    sc.read(reg('LOST'))

    sc.label('rxa_reset empties the register of a')
    empty()
    frame = (stamps[-1] + tick) & MASK32

    def after_reset(path, i, pkt):
        pkt.ts = frame if i != 4 else stamps[-2]

    st = stream(8, gen=44)
    st.send('ab', skew={'a': 9 * US}, only=range(4), mutate=after_reset)
    settle()
    sc.write(CONTROL, RXA_RESET)
    sc.write(CONTROL, 0)
    st.start = sc.t + 5 * US - 4 * st.spacing
    st.send('ab', skew={'a': 9 * US}, only=range(4, 8), mutate=after_reset)
    settle()
    stale_counts()
    sc.read(counter('a', 'PLAYED'))
    sc.read(reg('LOST'))

    sc.label('video_reset with a change to 720p')
    fmt2 = FORMATS[2]
    sc.write(CONTROL, VIDEO_RESET | fmt_bits(2))
    row[0] = 10
    stream(8, gen=45, fmt=fmt2).send('ab', skew={'a': 9 * US},
                                     mutate=lambda path, i, pkt: setattr(pkt, 'ts', frame - 6000))
    settle()
    stale_counts()
    sc.read(NEXT_SEQ)
    sc.write(CONTROL, fmt_bits(2))
    stamps = [(frame - 3000) & MASK32, (frame - 1500) & MASK32]

    def rearm(path, i, pkt):
        pkt.ts = stamps[i // 8]
        if path == 'b' and i == 12:
            pkt.ts = stamps[0]

    stream(16, gen=46, fmt=fmt2).send('ab', skew={'a': 9 * US}, mutate=rearm)
    settle()
    stale_counts()
    sc.read(reg('LOST'))
    sc.read(NEXT_SEQ)

    # A linear 1080p29.97 sender whose clock steps back by one second after
    # the sixth packet, on both paths with b 5 us behind. The merge plays
    # nothing from the step until the restart, which must come within
    # 2 x SLOTS packets and one more after the 2 ms activity timer.
    sc.label('timestamps step back by 90,000 in mid-stream')
    empty()
    for name in ('DISCONTINUITY', 'LOST'):
        sc.write(reg(name), 0)
    for path in 'ab':
        for name in ('PLAYED', 'STALE'):
            sc.write(counter(path, name), 0)
    frame = (frame + 0x100000) & MASK32
    count = 6 + 2 * SLOTS + RESTART_PS // STEP_SPACING + 8
    first = take(count)
    t = sc.t + 5 * US
    for i in range(count):
        ts = frame if i < 6 else frame - 90_000
        pkt = small_packet(first + i, row=300 + i // 8, offset=240 * (i % 8), pgroups=120,
                           gen=47, ts=ts & MASK32)
        sc.send_at('a', t + i * STEP_SPACING, pkt)
        sc.send_at('b', t + i * STEP_SPACING + 5 * US, clone(pkt))
    sc.at(t + (6 + 2 * SLOTS) * STEP_SPACING + RESTART_PS - 20 * US)
    sc.read(reg('DISCONTINUITY'), limit=(0, 0))
    sc.at(t + (6 + 2 * SLOTS + 1) * STEP_SPACING + RESTART_PS + 10 * US)
    sc.read(reg('DISCONTINUITY'), limit=(1, 1))
    sc.read(STATUS, mask=0x1, limit=(1, 1))
    settle()
    stale_counts()
    sc.read(counter('a', 'PLAYED'))
    sc.read(counter('b', 'PLAYED'))
    sc.read(reg('LOST'))
    sc.read(NEXT_SEQ)
    for path in 'ab':
        for name in ('PACKETS', 'DUPLICATE', 'LATE', 'PLAYED', 'STALE'):
            sc.read(counter(path, name))
    sc.read(reg('DISCONTINUITY'))
    sc.end(sc.t + 2 * US)
    return sc


RUNS = {
    'workload': run_workload,
    'sequence': run_sequence,
    'errors': run_errors,
    'video_reset': run_video_reset,
    'frame_pulse': run_frame_pulse,
    'row_split': run_row_split,
    'spi': run_spi,
    'resets': run_resets,
    'burst': run_burst,
    'reset_sweep': run_reset_sweep,
}


# runs of the stale-packet ECO, written only when named
ECO_RUNS = {
    'stale': run_stale,
}
