import os
import random
import sys

import ocm_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')

# bench operations
WRITE, READ, START, WAIT_DONE, IDLE, DESC_READY, WAIT_BEATS, WAIT_DESC, WAIT_WORDS, LOOSE, ACCOUNT, HOLD, TIMED, PAUSE = (
    0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E)

COUNTER_NAMES = ['ncp_unmatched', 'short_cw', 'loading_error', 'llr_overflow', 'disabled_cw']
RD_UNOWNED, RELEASE_UNOWNED, HEADER_ERROR, FRAME_FAILED, FIFO_DROP, LATE_DROP, LOST = range(0x60, 0x7C, 4)


def table_address(channel, profile, row, word):
    return 0x8000 | ((4 * channel + profile) << 12) | (row << 4) | (word << 2)


class Scenario:
    def __init__(self, name, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.tables = [[[0] * 8192 for _ in range(4)] for _ in range(2)]
        self.used_rows = [[set() for _ in range(4)] for _ in range(2)]
        self.profile_enable = [[False] * 4 for _ in range(2)]
        self.ctrl = 3
        self.wait = 16
        self.flows = {}
        self.beats = [[], []]
        self.descriptors = [[], []]      # (after_beat, Descriptor)
        self.payload = []                # dicts
        self.ops = []
        self.loose = False
        self.codewords = [[], []]
        self.released = []
        self.counters = {}

    # STIMULUS

    def add_symbol(self, channel, symbol_count, size, points, gap=0):
        """Beats of one symbol; points(index) gives (x, y, gain)."""
        first = len(self.beats[channel])
        for index in range(0, size, 2):
            lanes = (points(index), points(index + 1))
            self.beats[channel].append((gap if index == 0 else 0, symbol_count % 16, index, lanes))
        return first

    def add_list(self, channel, after_beat, symbol_count, starts):
        """starts: list of (index, profile); empty gives the none descriptor."""
        if not starts:
            self.descriptors[channel].append(
                (after_beat, model.Descriptor(symbol=symbol_count % 16, last=True, none=True)))
            return
        for number, (start, profile) in enumerate(starts):
            self.descriptors[channel].append(
                (after_beat, model.Descriptor(start, profile, symbol_count % 16, number == len(starts) - 1)))

    def use_rows(self, channel, profile, low, high):
        for row in range(low >> 5, ((high - 1) >> 5) + 1):
            self.used_rows[channel][profile].add(row)

    def add_codeword_payload(self, channel, profile, data, gate=0, gate_channel=0, failed=False, gap=0,
                             word_gap=0):
        """data: bytes of one codeword's payload."""
        words = [data[k:k + 8] for k in range(0, len(data), 8)] or [b'\0' * 8]
        for number, word in enumerate(words):
            self.payload.append(dict(
                gap=gap if number == 0 else word_gap, gate=gate, gate_channel=gate_channel, failed=failed,
                valid_bytes=len(word) % 8, last=number == len(words) - 1, first=number == 0,
                channel=channel, profile=profile, data=int.from_bytes(word.ljust(8, b'\0'), 'big')))

    # OPERATIONS

    def op(self, code, address=0, data=0, mask=0xFFFFFFFF, flag=0):
        self.ops.append((code, flag, address, data, mask))

    def write(self, address, data, error=False):
        self.op(WRITE, address, data, 0, int(error))

    def read(self, address, data, mask=0xFFFFFFFF, error=False):
        self.op(READ, address, data, mask, int(error))

    def config_ops(self):
        for channel in range(2):
            for profile in range(4):
                for row in sorted(self.used_rows[channel][profile]):
                    for word in range(4):
                        value = 0
                        for j in range(8):
                            value |= self.tables[channel][profile][32 * row + 8 * word + j] << (4 * j)
                        self.write(table_address(channel, profile, row, word), value)
        enable = sum(1 << (4 * c + p) for c in range(2) for p in range(4) if self.profile_enable[c][p])
        self.write(0x0008, enable)
        self.write(0x0010, self.wait)
        for flow, service in sorted(self.flows.items()):
            self.write(0x0080 + 4 * flow, 0x80000000 | service)
        self.write(0x0004, self.ctrl)

    def counter_ops(self, extra=None):
        if not hasattr(self, 'channel_counters'):
            self.run_channels()
        self.op(IDLE, data=200)
        for channel in range(2):
            for k, name in enumerate(COUNTER_NAMES):
                self.read(0x20 + 0x20 * channel + 4 * k, self.channel_counters[channel][name])
        values = {RD_UNOWNED: 0, RELEASE_UNOWNED: 0, HEADER_ERROR: self.delineator.counters['header_error'],
                  FRAME_FAILED: self.delineator.counters['frame_failed'], FIFO_DROP: 0,
                  LATE_DROP: self.reseq.counters['late_drop'], LOST: self.reseq.counters['lost']}
        if extra:
            values.update(extra)
        for address, value in values.items():
            if value is not None:
                self.read(address, value)

    # MODEL

    def run_channels(self):
        self.channel_counters = []
        for channel in range(2):
            unit = model.Channel(channel, self.tables[channel], self.profile_enable[channel])
            for _, descriptor in self.descriptors[channel]:
                unit.push_descriptor(descriptor)
            for _, symbol, index, lanes in self.beats[channel]:
                unit.beat(symbol, index, lanes)
            self.codewords[channel] = unit.codewords
            self.channel_counters.append(unit.counters)

    def run_frames(self, latencies=(4, 60), fractions=(0.0, 1.0), times=None):
        """Delineator, then the resequencer at both ends of its timing freedom."""
        results = []
        for latency in latencies:
            for fraction in fractions:
                delineator = model.Delineator()
                reseq = model.Resequencer(self.wait, fraction)
                for flow, service in self.flows.items():
                    reseq.write_flow(flow, True, service)
                now = 0
                for number, word in enumerate(self.payload):
                    now = times[number] if times else now + word['gap'] + 1
                    for event in word.get('events', []):
                        event(reseq, now)
                    for frame in delineator.word(word['data'], word['channel'], word['profile'], word['first'],
                                                 word['last'], word['valid_bytes'], word['failed']):
                        reseq.arrive(frame, now + latency)
                reseq.flush(now + 10 ** 7)
                results.append((delineator, reseq))
        signature = [[(r.data(), r.either_channel) for r in reseq.released] for _, reseq in results]
        if any(s != signature[0] for s in signature):
            sys.exit(f"{self.name}: resequencer result depends on timing")
        self.delineator, self.reseq = results[0]
        self.released = self.reseq.released

    # FILES

    def write_files(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)

        def emit(file_name, width, records):
            digits = width // 4
            with open(os.path.join(folder, file_name), 'w') as handle:
                handle.write('// generated by model/gen_cases.py\n')
                handle.write(f'{len(records):0{digits}x}\n')
                for record in records:
                    handle.write(f'{record:0{digits}x}\n')

        for channel in range(2):
            records = []
            for gap, symbol, index, lanes in self.beats[channel]:
                (i0, q0, g0), (i1, q1, g1) = lanes
                records.append((gap << 81) | (symbol << 77) | (index << 64) | ((i0 & 0xFFF) << 52)
                               | ((q0 & 0xFFF) << 40) | (g0 << 32) | ((i1 & 0xFFF) << 20) | ((q1 & 0xFFF) << 8) | g1)
            emit(f'beat{channel}.hex', 96, records)

            records = []
            for after, d in self.descriptors[channel]:
                records.append((after << 24) | (int(d.none) << 20) | (int(d.last) << 19) | (d.symbol << 15)
                               | (d.profile << 13) | d.start)
            emit(f'ncp{channel}.hex', 48, records)

            headers = []
            rows = []
            for codeword in self.codewords[channel]:
                codeword_rows = codeword.rows()
                headers.append((len(rows) << 40) | (len(codeword_rows) << 32) | (codeword.half << 18)
                               | (codeword.profile << 16) | (codeword.flags << 14) | len(codeword.llrs))
                rows += codeword_rows
            emit(f'cw{channel}.hex', 64, headers)
            emit(f'rows{channel}.hex', 256, rows)

        records = []
        for w in self.payload:
            records.append((w['gap'] << 112) | (w['gate'] << 96) | (w['gate_channel'] << 95) | (int(w['failed']) << 94)
                           | (w['valid_bytes'] << 91) | (int(w['last']) << 90) | (int(w['first']) << 89)
                           | (w['channel'] << 88) | (w['profile'] << 86) | w['data'])
        emit('pl.hex', 128, records)

        if self.loose:
            records = [(model.Released(f, 0, False, 0).key() << 64)
                       | (self._arrival_data(f)) for f in self.delineator.frames]
        else:
            records = [(int(r.either_channel) << 69) | (r.key() << 64) | r.data() for r in self.released]
        emit('desc.hex', 128, records)

        emit('apb.hex', 96, [(code << 88) | (flag << 80) | (address << 64) | ((data & 0xFFFFFFFF) << 32) | mask
                             for code, flag, address, data, mask in self.ops])

    def _arrival_data(self, frame):
        number = self.reseq.classify(frame.service)
        sequenced = number is not None
        return model.Released(frame, number or 0, sequenced, 0).data()


# POINTS

def noisy(random_source, b, spread):
    points = list(model.constellation(b).values())
    x, y = random_source.choice(points)
    delta = model.grid_unit(b)
    x += random_source.randint(-spread * delta, spread * delta)
    y += random_source.randint(-spread * delta, spread * delta)
    return max(-2048, min(2047, x)), max(-2048, min(2047, y))


def order_vectors(random_source, b):
    """Every noise-free point, arm points with noise, full-scale points and extreme gains."""
    vectors = [(x, y, 32 + (label % 7) * 24) for label, (x, y) in model.constellation(b).items()]
    m_i, m_q = model.axis_bits(b)
    delta = model.grid_unit(b)
    if b % 2:
        arm = [(x, y) for x, y in model.constellation(b).values() if abs(y) > (1 << m_q) * delta]
        for x, y in arm:
            for _ in range(2):
                vectors.append((x + random_source.randint(-delta, delta), y + random_source.randint(-delta, delta),
                                random_source.randint(1, 255)))
        for _ in range(40):
            y = random_source.choice([-1, 1]) * random_source.randint((1 << m_q) * delta - 8, 2048)
            vectors.append((random_source.randint(-2048, 2047), max(-2048, min(2047, y)), random_source.randint(0, 255)))
    for x in (-2048, -2047, -1, 0, 1, 2047):
        for y in (-2048, -1, 0, 2047):
            for gain in (0, 1, 255):
                vectors.append((x, y, gain))
    for _ in range(150):
        vectors.append((random_source.randint(-2048, 2047), random_source.randint(-2048, 2047),
                        random_source.choice([0, 255, random_source.randint(0, 255)])))
    for _ in range(100):
        x, y = noisy(random_source, b, 1)
        vectors.append((x, y, random_source.randint(0, 255)))
    return vectors


# SCENARIOS

def orders():
    s = Scenario('orders', 11)
    pattern = []
    for index in range(1024):
        pattern.append(0 if index % 16 == 7 else 4 + (index * 5 + index // 9) % 9)
    queues = {b: [] for b in range(4, 13)}
    for channel in range(2):
        for profile in range(2):
            s.tables[channel][profile][:1024] = pattern if profile == 0 else [pattern[(k + 3) % 1024] for k in range(1024)]
            s.use_rows(channel, profile, 0, 1024)
            s.profile_enable[channel][profile] = True
    all_vectors = {b: order_vectors(s.random, b) for b in range(4, 13)}
    for b in range(4, 13):
        queues[b] = list(all_vectors[b])

    # the two channels share the vectors; each symbol is one codeword
    symbol_count = [0, 0]
    channel = 0
    while any(queues.values()):
        profile = symbol_count[channel] % 2
        table = s.tables[channel][profile]

        def points(index):
            b = table[index]
            if b == 0:
                return (s.random.randint(-2048, 2047), s.random.randint(-2048, 2047), s.random.randint(0, 255))
            if queues[b]:
                return queues[b].pop(0)
            x, y = noisy(s.random, b, 1)
            return (x, y, s.random.randint(0, 255))

        first = s.add_symbol(channel, symbol_count[channel], 1024, points)
        s.add_list(channel, max(0, first - 512), symbol_count[channel], [(1, profile)])
        symbol_count[channel] += 1
        channel ^= 1
    for channel in range(2):
        first = s.add_symbol(channel, symbol_count[channel], 1024, lambda index: (0, 0, 0))
        s.add_list(channel, max(0, first - 512), symbol_count[channel], [(1, 0)])
        s.add_list(channel, first, symbol_count[channel] + 1, [])
    s.ctrl = 3
    s.run_channels()
    s.run_frames()
    s.config_ops()
    s.op(START)
    s.op(WAIT_DONE)
    s.counter_ops()
    s.write_files()
    print(f"orders: {sum(len(v) for v in all_vectors.values())} vectors, "
          f"{sum(len(c) for c in s.codewords)} codewords")


def frame_bytes(length, service, sequence, random_source):
    return model.header(length, service, sequence).to_bytes(8, 'big') + bytes(
        random_source.getrandbits(8) for _ in range(length - 8))


def traffic(name, symbols, seed, payload=True, wait=64, descriptor_ready=0):
    """Both channels at full rate, codewords near 16,200 LLRs with every boundary inside a beat."""
    s = Scenario(name, seed)
    s.wait = wait
    size = 1024
    mixes = {0: [10, 10, 10, 8, 12], 1: [12, 12, 11, 10], 2: [9, 10, 10, 11], 3: [12, 11, 12, 8]}
    for channel in range(2):
        for profile in range(4):
            table = s.tables[channel][profile]
            for index in range(size):
                if index < 24 or index >= size - 24 or index % 64 == 13:
                    table[index] = 0
                else:
                    table[index] = s.random.choice(mixes[profile])
            s.use_rows(channel, profile, 0, size)
            s.profile_enable[channel][profile] = True

    # codeword boundaries from the loadings
    for channel in range(2):
        profiles = [0, 1] if channel == 0 else [2, 3]
        starts = {(0, 1): profiles[0]}
        count = 0
        number = 0
        profile = profiles[0]
        flat = 1
        while flat < symbols * size:
            b = s.tables[channel][profile][flat % size]
            if count + b > model.MAX_LLRS:
                flat = flat if flat % 2 else flat - 1
                number += 1
                profile = profiles[number % 2]
                starts[divmod(flat, size)] = profile
                count = 0
                continue
            count += b
            flat += 1
        for symbol in range(symbols + 1):
            first = symbol * (size // 2)
            if symbol < symbols:
                s.add_symbol(channel, symbol, size, lambda index: (
                    *noisy(s.random, max(4, s.tables[channel][0][index % size]), 1), s.random.randint(24, 200)))
            listed = sorted((index, p) for (sym, index), p in starts.items() if sym == symbol)
            s.add_list(channel, max(0, first - size), symbol, listed)

    s.run_channels()

    # payload: per context a frame stream, one block per offered codeword
    flows = {0: 0x1000A, 1: 0x1000B, 2: 0x2000C, 3: 0x3000D, 4: 0x0ABCD, 5: 0xFFFFF}
    s.flows = dict(flows)
    bases = {0: 1, 1: 65400, 2: 40000, 3: 7, 4: 30000, 5: 12345}
    if payload:
        blocks = []
        for channel in range(2):
            for number, codeword in enumerate(s.codewords[channel]):
                length = max(1, len(codeword.llrs) * 14232 // 16200 // 8)
                blocks.append((number + 1 + channel * 0.5, channel, codeword.profile, length, number + 1))
        blocks.sort()
        streams = {}
        for _, channel, profile, length, _ in blocks:
            streams.setdefault((channel, profile), 0)
            streams[(channel, profile)] += length
        contents = {}
        for (channel, profile), total in streams.items():
            frames = []
            left = total
            while left > 0:
                length = s.random.randint(64, 1518)
                if left - length < 64:
                    length = left
                flow = s.random.choice([0, 1, 2, 3, 4, 5, None])
                if flow is not None and (flow % 2) != (profile % 2):
                    flow = (flow + 1) % 6
                frames.append([length, flow])
                left -= length
            contents[(channel, profile)] = frames

        # sequence numbers: channel 1 runs about a codeword ahead of channel 0
        arrivals = []
        for key, frames in contents.items():
            position = 0
            for frame in frames:
                position += frame[0]
                arrivals.append((key, position, frame))
        order = {}
        for number, (key, position, frame) in enumerate(arrivals):
            bias = -1800 if key[0] == 1 else 0
            order.setdefault(frame[1], []).append((position + bias, number, frame))
        for flow, items in order.items():
            items.sort(key=lambda item: item[:2])
            for rank, (_, _, frame) in enumerate(items):
                frame.append(((bases.get(flow, 0) + rank) & 0xFFFF) if flow is not None else s.random.getrandbits(16))

        data = {}
        for key, frames in contents.items():
            buffer = bytearray()
            for length, flow, seq_number in frames:
                service = flows[flow] if flow is not None else 0x50000 + s.random.randint(0, 99)
                buffer += frame_bytes(length, service, seq_number, s.random)
            data[key] = buffer
        offsets = {key: 0 for key in data}
        for _, channel, profile, length, gate in blocks:
            key = (channel, profile)
            chunk = bytes(data[key][offsets[key]:offsets[key] + length])
            offsets[key] += length
            s.add_codeword_payload(channel, profile, chunk, gate=gate, gate_channel=channel)
    s.run_frames(latencies=(0,), fractions=(0.0,), times=[0] * len(s.payload))
    return s


def workload():
    s = traffic('workload', 24, 21)
    s.config_ops()
    s.op(DESC_READY, data=1)
    s.op(START)
    s.op(WAIT_DONE)
    s.counter_ops()
    s.write_files()
    print(f"workload: {sum(len(c) for c in s.codewords)} codewords, {len(s.payload)} payload words, "
          f"{len(s.released)} descriptors")


def reset():
    s = traffic('reset', 8, 31, wait=100)
    s.config_ops()
    s.op(START)
    s.op(PAUSE)
    s.op(WAIT_DONE)
    s.counter_ops()
    s.write_files()


def split():
    s = traffic('split', 10, 41)
    s.config_ops()
    s.op(START)
    s.op(PAUSE)
    s.op(WAIT_DONE)
    s.counter_ops()
    s.write_files()


def low_order_points(s, b):
    return lambda index: (*noisy(s.random, b, 1), s.random.randint(16, 255))


def codewords():
    s = Scenario('codewords', 51)
    size = 256
    for channel in range(2):
        s.tables[channel][0][:size] = [0 if k % 32 == 5 else 4 for k in range(size)]
        s.tables[channel][1][:size] = [(2 if k == 40 else 13 if k == 77 else 15 if k == 201 else 6) for k in range(size)]
        s.tables[channel][2][:size] = [7 if k % 8 == 0 else 12 for k in range(size)]
        s.tables[channel][3][:size] = [8] * size
        for profile in range(4):
            s.use_rows(channel, profile, 0, size)
        s.profile_enable[channel] = [True, True, True, False]

    lists = {
        0: [[(3, 0)], [], [], [(100, 1), (101, 2)], [(0, 0), (255, 2)], [(8, 1)], [],
            'missing', [(17, 2), (30, 3), (60, 0)], [(2, 1), (3, 1), (4, 2), (5, 0), (100, 1), (101, 0), (120, 2),
                                                      (140, 1), (150, 0), (170, 2), (254, 0)],
            [(300, 1)], [(9, 2)], [], [], [], [], [], [(11, 0)], [(1, 1)]],
        1: [[(0, 2)], [(128, 0)], [], [], [], [], [], [(7, 1)], 'missing', [(64, 2), (65, 0), (66, 1), (67, 2)],
            [(250, 0)], [], 'missing', [(1, 0)], [], [], [], [], [], [(5, 2)],
            [(3, 0), (14, 2), (22, 0), (37, 1), (45, 2), (58, 0), (66, 2), (79, 1), (88, 0), (101, 2), (110, 0),
             (123, 1), (137, 2), (150, 0), (164, 2), (181, 1), (199, 0)],
            ('late', [(5, 1)]),
            ('late', [(1, 0), (2, 2), (5, 0), (7, 1), (9, 2), (12, 0), (14, 2), (17, 1), (19, 0), (20, 2), (22, 1),
                      (25, 0)]),
            [(5, 0), (260, 1)], [(0, 2), (40, 0)]],
    }
    for channel in range(2):
        for symbol, starts in enumerate(lists[channel]):
            first = s.add_symbol(channel, symbol, size, low_order_points(s, 4 if channel == 0 else 6))
            if isinstance(starts, tuple):
                # a list sent only when its own symbol begins, so the FIFO drains through every fill level
                s.add_list(channel, first, symbol, starts[1])
            elif starts != 'missing':
                s.add_list(channel, max(0, first - size), symbol, [start for start in starts])
        s.add_list(channel, max(0, len(s.beats[channel]) - size), len(lists[channel]), [])
    s.run_channels()
    s.run_frames()
    s.config_ops()
    s.op(START)
    s.op(WAIT_DONE)
    s.counter_ops()
    s.write_files()
    print('codewords:', [[(c.profile, c.half, len(c.llrs), c.flags) for c in cws] for cws in s.codewords],
          s.channel_counters)


def stale():
    s = Scenario('stale', 111)
    size = 64
    for channel in range(2):
        s.tables[channel][0][:size] = [4] * size
        s.tables[channel][1][:size] = [0 if k % 16 == 9 else 6 for k in range(size)]
        for profile in (0, 1):
            s.use_rows(channel, profile, 0, size)
            s.profile_enable[channel][profile] = True

    # Stale entries stand at the FIFO head when the next symbol's first beat arrives, and the starts in
    # its first beats match only after they are discarded. With one lane a single stale entry is
    # discarded while the ingress is still busy with the last beat, so symbols 2, 4 and 8 follow a gap.
    lists = [
        [(0, 0)],
        [],
        [(0, 1)],
        [(10, 0), (100, 1)],
        [(1, 0)],
        [(70, 1), (80, 0), (90, 1)],
        [(0, 1), (2, 0), (5, 1)],
        ('late', []),
        ('late', [(0, 0), (20, 1)]),
        [(31, 0)],
    ]
    for channel in range(2):
        for symbol, starts in enumerate(lists):
            first = s.add_symbol(channel, symbol, size, low_order_points(s, 4 if channel == 0 else 6),
                                 gap=6 if symbol in (2, 4, 8) else 0)
            if isinstance(starts, tuple):
                s.add_list(channel, first, symbol, starts[1])
            else:
                s.add_list(channel, max(0, first - size), symbol, starts)
        s.add_list(channel, max(0, len(s.beats[channel]) - size), len(lists), [])
    s.run_channels()
    s.run_frames()
    s.config_ops()
    s.op(START)
    s.op(WAIT_DONE)
    s.counter_ops()
    s.write_files()
    print('stale:', [[(c.profile, c.half, len(c.llrs)) for c in cws] for cws in s.codewords], s.channel_counters)


def frames():
    s = Scenario('frames', 61)
    s.flows = {7: 0x77777}
    rng = s.random
    sequence = [0]

    def frame(length, flow=False):
        sequence[0] += 1
        return frame_bytes(length, 0x77777 if flow else 0x10000 + length, sequence[0], rng)

    # A1 B1 A2 on channel 0: a frame of A continues only in A2
    a = frame(30, True) + frame(8) + frame(200, True) + frame(41) + frame(8, True) + frame(77)
    b = frame(50) + frame(9) + frame(100, True)
    s.add_codeword_payload(0, 1, a[:131])
    s.add_codeword_payload(0, 2, b[:101])
    s.add_codeword_payload(0, 1, a[131:])
    s.add_codeword_payload(0, 2, b[101:])

    # headers across codeword ends with every partial last word
    c = b''.join(frame(rng.randint(8, 90)) for _ in range(40))
    cuts = sorted(rng.sample(range(1, len(c)), 24))
    for low, high in zip([0] + cuts, cuts + [len(c)]):
        s.add_codeword_payload(1, 3, c[low:high])

    # a corrupt header: one error, hunting from its second byte
    d = frame(40) + frame(24)
    bad = bytearray(frame(64))
    bad[3] ^= 0x10
    d += bytes(bad) + frame(16) + frame(32)
    s.add_codeword_payload(0, 0, d[:70], gap=20)
    s.add_codeword_payload(0, 0, d[70:])

    # a failed codeword mid-frame, then hunting from the next codeword
    e = frame(40) + frame(100)
    s.add_codeword_payload(1, 0, e[:90])
    s.add_codeword_payload(1, 0, bytes(rng.getrandbits(8) for _ in range(64)), failed=True)
    s.add_codeword_payload(1, 0, bytes(13) + frame(20) + frame(20))
    # a failed codeword right after a frame end counts nothing
    s.add_codeword_payload(1, 0, frame(24))
    s.add_codeword_payload(1, 0, frame(24), failed=True)
    s.add_codeword_payload(1, 0, frame(24) + frame(8))

    # interleaved word by word across channels
    f = frame(60) + frame(12)
    g = frame(44) + frame(28)
    s.add_codeword_payload(0, 3, f)
    s.add_codeword_payload(1, 1, g)

    # hunting after a failed codeword finds a header ending at every byte of a word
    for offset in range(8):
        s.add_codeword_payload(1, 2, frame(16) + frame(40)[:20])
        s.add_codeword_payload(1, 2, bytes(rng.getrandbits(8) for _ in range(24)), failed=True)
        s.add_codeword_payload(1, 2, bytes(offset) + frame(20) + frame(9))

    # a valid header that ends before a bad header in the same word is not taken
    h = b''
    for end in range(7):
        for bad_end in sorted({7, end + 1}):
            overlap = bad_end - end
            while True:
                decoy = model.header(rng.randint(8, 60), rng.getrandbits(20), rng.getrandbits(16)).to_bytes(8, 'big')
                bad = decoy[overlap:] + bytes(rng.getrandbits(8) for _ in range(overlap))
                if not model.header_valid(int.from_bytes(bad, 'big')):
                    break
            # the frame before the bad header ends at byte bad_end of a word with the decoy's first bytes
            length = 24 + (bad_end + 1 - len(h) - 24) % 8
            h += frame(length)[:length - overlap] + decoy[:overlap] + bad + bytes(3) + frame(12)
    s.add_codeword_payload(1, 2, h)
    s.run_frames()
    s.ctrl = 0
    s.config_ops()
    s.op(START)
    s.op(WAIT_DONE)
    s.counter_ops()
    s.write_files()
    print(f"frames: {len(s.delineator.frames)} frames, {s.delineator.counters}")


def reseq():
    s = Scenario('reseq', 71)
    s.wait = 2
    s.flows = {0: 0x100, 1: 0x101, 2: 0x102, 3: 0x103, 4: 0x104, 5: 0x105, 6: 0x106, 9: 0x103}
    rng = s.random

    def one(channel, service, seq_number, gap=2, profile=0):
        s.add_codeword_payload(channel, profile, frame_bytes(8, service, seq_number & 0xFFFF, rng), gap=gap)

    # high start after reset, a gap filled in time, late and duplicate arrivals
    for channel, seq_number in [(0, 40000), (0, 40001), (0, 40003), (1, 40002), (0, 39999), (1, 40003), (0, 40003)]:
        one(channel, 0x100, seq_number, gap=5)
    # wrap at 65535
    for channel, seq_number in [(0, 65533), (0, 65534), (1, 0), (0, 65535), (1, 1), (0, 2)]:
        one(channel, 0x102, seq_number, gap=5)
    # duplicates held on both channels
    for channel, seq_number in [(0, 10), (0, 12), (1, 12), (1, 13), (0, 11)]:
        one(channel, 0x103, seq_number, gap=5)
    # a gap that times out, then the lost one arrives late
    for channel, seq_number in [(1, 500), (1, 501), (1, 503), (1, 504)]:
        one(channel, 0x101, seq_number, gap=5)
    one(0, 0x101, 502, gap=1500)
    one(0, 0x101, 505, gap=5)
    # unsequenced between them
    one(1, 0x999, 4242, gap=3)

    # 25 frames of one flow on channel 1 while channel 0 holds the first
    one(0, 0x104, 99, gap=3)
    chunk = b''.join(frame_bytes(8 + 8 * (k % 3), 0x104, 101 + k, rng) for k in range(25))
    s.add_codeword_payload(1, 2, chunk, gap=20)
    one(0, 0x104, 100, gap=300)

    # FLOW write makes the flow unsynchronized again
    for seq_number in (5, 6):
        one(0, 0x105, seq_number, gap=3)
    write_at = len(s.payload)
    one(0, 0x105, 30000, gap=4000)
    one(0, 0x105, 30001, gap=5)
    one(0, 0x105, 29999, gap=5)

    # pool full: 256 held, the next arrival skips
    pool_first = len(s.payload)
    # one frame every four cycles: the resequencer takes one arrival every three
    one(1, 0x106, 1000, gap=3000)
    for seq_number in range(1002, 1002 + 256):
        one(0 if seq_number < 1130 else 1, 0x106, seq_number, gap=3)
    one(1, 0x106, 1258, gap=3)
    one(1, 0x106, 1001, gap=50)

    # model events at the FLOW write; the bench writes it while the payload holds
    s.payload[write_at]['events'] = [lambda reseq, now: (reseq.write_flow(5, True, 0x105),
                                                         setattr(reseq, 'wait', 16))]

    # every flow gets a service of its own
    services = {flow: 0x300 + flow for flow in range(16)}
    rewrite_at = len(s.payload)

    # pool full with one flow's entries all on channel 0: the lower held head is released
    one(0, services[10], 7000, gap=1000)
    for seq_number in range(7002, 7002 + 256):
        one(0, services[10], seq_number, gap=3)
    one(1, services[10], 7300, gap=3)
    after = {flow: 100 * flow for flow in range(16)}
    after[10] = 7301

    # every list holds three entries and is drained through its links
    rounds = [(0, 0), (1, 2), (0, 3), (1, 4), (0, 5), (1, 6), (0, 7), (0, 1)]
    for number, (channel, step) in enumerate(rounds):
        for flow in range(16):
            one(channel, services[flow], after[flow] + step, gap=5000 if number == 0 and flow == 0 else 3)
    for flow in range(16):
        after[flow] += 8

    # gap timer window with RESEQ_WAIT = 1. Each event is one cycle later against the 256-cycle tick,
    # so that in some event a tick falls between the release of a held copy and the drop of the
    # other copy, which must not leave the timer short for the next first hold.
    timer_at = len(s.payload)
    timed = []
    base = after[3]
    for event in range(24):
        seq_number = base + 4 * event
        one(0, services[3], seq_number + 1, gap=5100 if event == 0 else 629)
        one(1, services[3], seq_number + 1, gap=3)
        one(0, services[3], seq_number, gap=3)
        timed.append((len(s.payload), seq_number + 3))
        one(0, services[3], seq_number + 3, gap=130)

    # in-order arrivals while desc_ready is low wait for space in the output queue
    blocked_at = len(s.payload)
    for number in range(10):
        one(number % 2, services[5], after[5] + number, gap=1000 if number == 0 else 3)

    def rewrite(reseq, now):
        for flow, service in services.items():
            assert reseq.write_flow(flow, True, service)

    s.payload[rewrite_at]['events'] = [rewrite]
    s.payload[timer_at]['events'] = [lambda reseq, now: setattr(reseq, 'wait', 1)]
    s.run_frames()

    s.config_ops()
    s.op(START)
    for word, seq_number in timed:
        s.op(TIMED, word + 1, (3 << 16) | (seq_number & 0xFFFF), (256 << 16) | (2 * 256 + 32 + 64))
    s.op(WAIT_WORDS, data=write_at)
    s.op(HOLD, data=1)
    s.op(IDLE, data=300)
    s.write(0x0080 + 4 * 5, 0x80000105)
    s.write(0x0010, 16)
    s.op(HOLD, data=0)
    s.op(WAIT_WORDS, data=pool_first)
    s.op(WAIT_WORDS, data=rewrite_at)
    s.op(HOLD, data=1)
    s.op(IDLE, data=2000)
    for flow, service in services.items():
        s.write(0x0080 + 4 * flow, 0x80000000 | service)
    s.op(HOLD, data=0)
    s.op(WAIT_WORDS, data=timer_at)
    s.op(HOLD, data=1)
    s.op(IDLE, data=300)
    s.write(0x0010, 1)
    s.op(HOLD, data=0)
    s.op(WAIT_WORDS, data=blocked_at)
    s.op(HOLD, data=1)
    s.op(WAIT_DESC, data=len(s.released) - 10)
    s.op(DESC_READY, data=2)
    s.op(HOLD, data=0)
    s.op(WAIT_WORDS, data=blocked_at + 10)
    s.op(IDLE, data=300)
    s.op(DESC_READY, data=0)
    s.op(WAIT_DONE)
    s.op(IDLE, data=10000)
    s.counter_ops()
    s.write_files()
    print(f"reseq: {len(s.released)} released, {s.reseq.counters}")


def reseq_drops():
    s = Scenario('reseq_drops', 81)
    s.wait = 2
    s.flows = {0: 0x200, 1: 0x201}
    s.loose = True
    rng = s.random
    for k in range(240):
        channel = k % 2
        service = [0x200, 0x201, 0x3FF][k % 3]
        seq_number = 2 * (k // 2) + (1 - channel)
        s.add_codeword_payload(channel, k % 4, frame_bytes(8, service, seq_number, rng))
    s.run_frames(latencies=(0,), fractions=(0.0,))
    s.config_ops()
    s.op(LOOSE, data=1)
    s.op(DESC_READY, data=2)
    s.op(START)
    s.op(WAIT_WORDS, data=len(s.payload))
    s.op(IDLE, data=500)
    s.op(DESC_READY, data=0)
    s.op(IDLE, data=4000)
    s.op(ACCOUNT, data=len(s.delineator.frames))
    s.write_files()


def apb():
    s = Scenario('apb', 91)
    size = 512
    s.tables[0][0][:size] = [4] * size
    s.tables[0][1][:size] = [6 if k != 99 else 14 for k in range(size)]
    for profile in (0, 1):
        s.use_rows(0, profile, 0, size)
        s.profile_enable[0][profile] = True
    for symbol in range(8):
        first = s.add_symbol(0, symbol, size, low_order_points(s, 6))
        starts = {0: [(1, 0)], 6: [(201, 1)]}.get(symbol, [])
        s.add_list(0, max(0, first - size), symbol, starts)
    s.add_list(0, len(s.beats[0]) - 1, 8, [])
    s.ctrl = 1
    s.wait = 200
    s.flows = {2: 0x22222}
    for seq_number, gap in ((1, 0), (3, 0), (2, 3000), (4, 0)):
        s.add_codeword_payload(1, 0, frame_bytes(8, 0x22222, seq_number, s.random), gap=gap)
    s.run_channels()
    s.run_frames()
    s.config_ops()
    s.op(START)

    # the active profile's table is refused and the LLRs stay as they were
    s.op(WAIT_BEATS, address=0, data=300)
    s.read(0x000C, 0x1, mask=0x1)
    s.write(table_address(0, 0, 3, 0), 0x99999999, error=True)
    s.write(table_address(0, 0, 3, 3), 0x99999999, error=True)
    s.read(table_address(0, 0, 3, 1), 0, error=True)
    s.write(0x0008, 0x2)
    s.write(table_address(0, 0, 3, 3), 0x99999999, error=True)
    s.read(table_address(0, 0, 3, 1), 0, error=True)
    s.read(0x000C, 0x1, mask=0x1)
    # flow 2 holds 3 while 2 is missing
    s.op(WAIT_WORDS, data=2)
    s.op(IDLE, data=200)
    s.write(0x0080 + 8, 0x80033333, error=True)
    s.read(0x0080 + 8, 0x80022222)
    s.op(WAIT_DONE)
    s.write(0x0080 + 8, 0x80033333)
    s.read(0x0080 + 8, 0x80033333)
    s.read(0x000C, 0x0, mask=0x1)
    s.read(table_address(0, 0, 3, 1), 0x44444444)
    s.read(table_address(0, 0, 3, 3), 0x44444444)
    s.counter_ops()
    s.write(0x0028, 0)
    s.read(0x0028, 0)
    s.write_files()
    print('apb:', [[(c.profile, c.half, len(c.llrs), c.flags) for c in cws] for cws in s.codewords],
          s.channel_counters)


def ldpc():
    s = Scenario('ldpc', 101)
    size = 512
    s.tables[0][0][:size] = [8] * size
    s.use_rows(0, 0, 0, size)
    s.profile_enable[0][0] = True
    for symbol in range(2):
        first = s.add_symbol(0, symbol, size, low_order_points(s, 8))
        s.add_list(0, 0, symbol, [[(1, 0), (301, 0)], [(101, 0)]][symbol])
    s.add_list(0, 0, 2, [])
    s.ctrl = 1
    s.run_channels()
    s.run_frames()
    s.config_ops()
    s.op(START)
    s.write_files()
    print('ldpc:', [(c.half, len(c.llrs)) for c in s.codewords[0]])


if __name__ == '__main__':
    wanted = sys.argv[1:] or ['orders', 'workload', 'codewords', 'stale', 'frames', 'reseq', 'reseq_drops', 'apb',
                              'ldpc', 'reset', 'split']
    for name in wanted:
        globals()[name]()
