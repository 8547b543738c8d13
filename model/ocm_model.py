import functools

MAX_LLRS = 16200
ROW_LLRS = 64
FIFO_DEPTH = 16
POOL_SIZE = 256
FLOWS = 16


# DEMAPPER

def axis_bits(b):
    """Bits on the I and Q axis for loading b."""
    m_i = b // 2 if b % 2 == 0 else (b + 1) // 2
    return m_i, b - m_i


def grid_unit(b):
    m_i, _ = axis_bits(b)
    return 1 << (11 - m_i)


def sign(value):
    return -1 if value < 0 else 1


def axis_metrics(value, count, top):
    """Fold results f0..f(count-1) of one axis; top is the exponent of T1."""
    folds = [value]
    for k in range(1, count):
        folds.append((1 << (top + 1 - k)) - abs(folds[-1]))
    return folds


def saturate(value, low=-8, high=7):
    return max(low, min(high, value))


def llrs(b, x, y, gain):
    """LLRs of one subcarrier in output order, each -8..7."""
    if b < 4 or b > 12:
        return []
    m_i, m_q = axis_bits(b)
    delta = grid_unit(b)
    log_delta = 11 - m_i

    if b % 2 == 1:
        height = 1 << m_q
        if abs(y) > height * delta:
            x, y = (sign(x) * (abs(y) + height * delta // 2),
                    sign(y) * (height * delta - min(abs(x), (height - 1) * delta)))
        else:
            x = sign(x) * min(abs(x), (3 * height // 2 - 1) * delta)

    f_i = axis_metrics(x, m_i, 10)
    f_q = axis_metrics(y, m_q, 10 if b % 2 == 0 else 9)

    def scale(f):
        return saturate((f * gain) >> (5 + log_delta))

    result = []
    for k in range(m_q):
        result.append(scale(f_i[k]))
        result.append(scale(f_q[k]))
    if m_i > m_q:
        result.append(scale(f_i[m_i - 1]))
    return result


def llr_field(values):
    """48-bit field, LLR k in bits 4k+3..4k, unused bits zero."""
    field = 0
    for k, value in enumerate(values):
        field |= (value & 0xF) << (4 * k)
    return field


# CONSTELLATION

def axis_label_to_level(bits):
    """Coordinate in units of the grid unit for one axis label, bits[0] the sign.

    Bit k > 0 is 1 on the outer half of the folded magnitude range, which is
    the reflected Gray order that the folds T_k - |f| decode."""
    m = len(bits)
    index = 0
    for k in range(m - 1, 0, -1):
        half = 1 << (m - 1 - k)
        if bits[k]:
            index = index + half
        else:
            index = half - 1 - index
    magnitude = 2 * index + 1
    return -magnitude if bits[0] else magnitude


def point(b, label):
    """Noise-free received point (x, y) of label bits in LLR order."""
    m_i, m_q = axis_bits(b)
    delta = grid_unit(b)
    i_bits = [label[2 * k] for k in range(m_q)]
    q_bits = [label[2 * k + 1] for k in range(m_q)]
    if m_i > m_q:
        i_bits.append(label[2 * m_q])
    x = axis_label_to_level(i_bits) * delta
    y = axis_label_to_level(q_bits) * delta
    if b % 2 == 1:
        height = 1 << m_q
        if abs(x) > 3 * height * delta // 2:
            x, y = (sign(x) * (height * delta - abs(y)),
                    sign(y) * (abs(x) - height * delta // 2))
    return x, y


def label_bits(b, label_value):
    return [(label_value >> (b - 1 - k)) & 1 for k in range(b)]


@functools.lru_cache(maxsize=None)
def constellation(b):
    return {label: point(b, label_bits(b, label)) for label in range(1 << b)}


# HEADER CHECK

def crc12(value, width=52):
    crc = 0
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 11) & 1) ^ ((value >> position) & 1)
        crc = (crc << 1) & 0xFFF
        if feedback:
            crc ^= 0x80F
    return crc


def header(length, service, sequence):
    upper = ((length & 0xFFFF) << 36) | ((service & 0xFFFFF) << 16) | (sequence & 0xFFFF)
    return (upper << 12) | crc12(upper)


def header_valid(value):
    return crc12(value >> 12) == (value & 0xFFF) and (value >> 48) >= 8


# CHANNEL: MATCHING, LOOKUP, DEMAPPING AND PACKING

class Descriptor:
    def __init__(self, start=0, profile=0, symbol=0, last=False, none=False):
        self.start = start
        self.profile = profile
        self.symbol = symbol
        self.last = last
        self.none = none


class Codeword:
    def __init__(self, channel, profile, half):
        self.channel = channel
        self.profile = profile
        self.half = half
        self.llrs = []
        self.flags = 0
        self.sources = []            # (index, b, x, y, gain) of each LLR

    def rows(self):
        rows = []
        for base in range(0, len(self.llrs), ROW_LLRS):
            rows.append(llr_field(self.llrs[base:base + ROW_LLRS]))
        return rows


class Channel:
    """One channel after reset; tables[p][index] is the loading."""

    def __init__(self, channel, tables, profile_enable):
        self.channel = channel
        self.tables = tables
        self.profile_enable = profile_enable
        self.fifo = []
        self.open = None             # Codeword, 'dropped' or None
        self.next_half = 0
        self.codewords = []          # finished codewords in completion order
        self.counters = dict(ncp_unmatched=0, short_cw=0, loading_error=0,
                             llr_overflow=0, disabled_cw=0)

    def push_descriptor(self, descriptor):
        self.fifo.append(descriptor)

    def _close(self):
        if isinstance(self.open, Codeword):
            self.codewords.append(self.open)
        self.open = None

    def _start(self, profile):
        self._close()
        if not self.profile_enable[profile]:
            self.counters['disabled_cw'] += 1
            self.open = 'dropped'
            return
        self.open = Codeword(self.channel, profile, self.next_half)
        self.next_half ^= 1

    def _matches(self, entry, symbol, index):
        return (entry is not None and not entry.none
                and entry.symbol == symbol and entry.start == index)

    def _add(self, index, x, y, gain):
        codeword = self.open
        if not isinstance(codeword, Codeword):
            return
        b = self.tables[codeword.profile][index]
        if b == 0:
            return
        if b < 4 or b > 12:
            codeword.flags |= 2
            self.counters['loading_error'] += 1
            return
        for value in llrs(b, x, y, gain):
            if len(codeword.llrs) < MAX_LLRS:
                codeword.llrs.append(value)
                codeword.sources.append((index, b, x, y, gain))
            else:
                if not codeword.flags & 1:
                    self.counters['llr_overflow'] += 1
                codeword.flags |= 1

    def beat(self, symbol, index, lanes):
        """lanes: ((i0, q0, gain0), (i1, q1, gain1))."""
        index &= ~1
        while self.fifo and 1 <= (symbol - self.fifo[0].symbol) % 16 <= 8:
            stale = self.fifo.pop(0)
            if not stale.none:
                self.counters['ncp_unmatched'] += 1

        head = self.fifo[0] if self.fifo else None
        match0 = self._matches(head, symbol, index)
        profile0 = head.profile if match0 else None
        if match0:
            self.fifo.pop(0)
        head = self.fifo[0] if self.fifo else None
        match1 = self._matches(head, symbol, index + 1)
        profile1 = head.profile if match1 else None
        if match1:
            self.fifo.pop(0)

        if match0 and match1:
            self._close()
            self.counters['short_cw'] += 1
            self.open = 'dropped'
        elif match0:
            self._start(profile0)
            self._add(index, *lanes[0])
        else:
            self._add(index, *lanes[0])
        if match1:
            self._start(profile1)
        self._add(index + 1, *lanes[1])


# FRAME DELINEATOR

class Frame:
    def __init__(self, length, service, sequence, channel, profile):
        self.length = length
        self.service = service
        self.sequence = sequence
        self.channel = channel
        self.profile = profile

    def key(self):
        return (self.length, self.service, self.sequence, self.channel, self.profile)


class Context:
    def __init__(self, channel, profile):
        self.channel = channel
        self.profile = profile
        self.buffer = bytearray()    # bytes from the first unresolved position
        self.hunting = True
        self.frame_left = 0          # bytes of the current frame still to come
        self.frame = None


class Delineator:
    def __init__(self):
        self.contexts = {(c, p): Context(c, p) for c in range(2) for p in range(4)}
        self.frames = []
        self.counters = dict(header_error=0, frame_failed=0)
        self.failed = {}             # context key: current codeword failed

    def word(self, data, channel, profile, first, last, valid_bytes, failed):
        """One payload word; returns the frames that ended on it."""
        context = self.contexts[(channel, profile)]
        if first:
            self.failed[(channel, profile)] = failed
            if failed:
                if context.frame is not None:
                    self.counters['frame_failed'] += 1
                context.frame = None
                context.frame_left = 0
                context.hunting = True
                context.buffer = bytearray()
        if self.failed.get((channel, profile)):
            return []
        count = (valid_bytes or 8) if last else 8
        data_bytes = data.to_bytes(8, 'big')[:count]
        ended = []
        for value in data_bytes:
            ended += self._byte(context, value)
        self.frames += ended
        return ended

    def _byte(self, context, value):
        if context.frame is not None:
            context.frame_left -= 1
            if context.frame_left == 0:
                frame = context.frame
                context.frame = None
                return [frame]
            return []
        context.buffer.append(value)
        ended = []
        while len(context.buffer) >= 8:
            word = int.from_bytes(context.buffer[:8], 'big')
            if header_valid(word):
                length = word >> 48
                frame = Frame(length, (word >> 28) & 0xFFFFF, (word >> 12) & 0xFFFF,
                              context.channel, context.profile)
                context.hunting = False
                context.buffer = context.buffer[8:]
                remaining = length - 8
                if remaining == 0:
                    ended.append(frame)
                    continue
                # bytes after the header already buffered belong to the frame
                taken = min(remaining, len(context.buffer))
                context.buffer = context.buffer[taken:]
                remaining -= taken
                if remaining == 0:
                    ended.append(frame)
                    continue
                context.frame = frame
                context.frame_left = remaining
                break
            if not context.hunting:
                self.counters['header_error'] += 1
                context.hunting = True
            context.buffer = context.buffer[1:]
        return ended


# RESEQUENCER

class Released:
    def __init__(self, frame, flow, sequenced, skipped, either_channel=False):
        self.frame = frame
        self.flow = flow
        self.sequenced = sequenced
        self.skipped = skipped
        self.either_channel = either_channel

    def data(self):
        frame = self.frame
        return ((frame.length << 48) | (frame.sequence << 32) | (frame.service << 12)
                | (self.flow << 8) | (int(self.sequenced) << 7) | (frame.channel << 6)
                | (frame.profile << 4) | min(self.skipped, 15))

    def key(self):
        """Queue of the bench: flow, or 16 + context for unsequenced."""
        if self.sequenced:
            return self.flow
        return 16 + 4 * self.frame.channel + self.frame.profile


class Flow:
    def __init__(self):
        self.enable = False
        self.service = 0
        self.synced = False
        self.expected = 0
        self.held = [[], []]         # per channel, arrival order
        self.timer_start = None
        self.pending_skip = 0


def ahead(a, b):
    """a - b modulo 2**16."""
    return (a - b) & 0xFFFF


class Resequencer:
    """Arrivals carry a time in cycles; the gap timer fires timer_fraction of the
    way through its allowed window, so a scenario can be checked at both ends."""

    def __init__(self, wait=16, timer_fraction=0.0):
        self.flows = [Flow() for _ in range(FLOWS)]
        self.wait = wait
        self.timer_fraction = timer_fraction
        self.pool = 0
        self.released = []
        self.counters = dict(late_drop=0, lost=0, fifo_drop=0)

    def write_flow(self, flow, enable, service):
        entry = self.flows[flow]
        if any(entry.held):
            return False
        entry.enable = enable
        entry.service = service
        entry.synced = False
        return True

    def classify(self, service):
        for number, entry in enumerate(self.flows):
            if entry.enable and entry.service == service:
                return number
        return None

    def timer_delay(self):
        low = self.wait * 256
        high = (self.wait + 1) * 256 + 32
        return low + int(round(self.timer_fraction * (high - low)))

    def advance(self, now):
        """Fire every gap timer that expires up to now, in time order."""
        while True:
            due = []
            for number, entry in enumerate(self.flows):
                if any(entry.held) and entry.timer_start is not None:
                    fire = entry.timer_start + self.timer_delay()
                    if fire <= now:
                        due.append((fire, number))
            if not due:
                return
            fire, number = min(due)
            self._skip(number, None, fire)

    def _lost(self, count):
        self.counters['lost'] = min(0xFFFF, self.counters['lost'] + count)

    def _late(self):
        self.counters['late_drop'] = min(0xFFFF, self.counters['late_drop'] + 1)

    def _release(self, number, frame, now, skipped=0, either=False):
        entry = self.flows[number]
        self.released.append(Released(frame, number, True, skipped, either))
        entry.expected = (frame.sequence + 1) & 0xFFFF
        entry.timer_start = now
        self._drain(number, now)

    def _drain(self, number, now):
        entry = self.flows[number]
        while True:
            found = None
            for channel in range(2):
                queue = entry.held[channel]
                if queue and queue[0][0].sequence == entry.expected:
                    found = channel
                    break
            # copies that fell behind are dropped
            for channel in range(2):
                queue = entry.held[channel]
                while queue and ahead(queue[0][0].sequence, entry.expected) >= 0x8000:
                    queue.pop(0)
                    self.pool -= 1
                    self._late()
            if found is None:
                return
            frame, _ = entry.held[found].pop(0)
            self.pool -= 1
            other = entry.held[1 - found]
            either = bool(other and other[0][0].sequence == frame.sequence)
            entry.expected = (entry.expected + 1) & 0xFFFF
            self.released.append(Released(frame, number, True, 0, either))
            entry.timer_start = now
            # the other copy is now behind; the loop drops it

    def _skip(self, number, arrival, now):
        entry = self.flows[number]
        candidates = [queue[0][0].sequence for queue in entry.held if queue]
        if arrival is not None:
            candidates.append(arrival.sequence)
        target = min(candidates, key=lambda s: ahead(s, entry.expected))
        lost = ahead(target, entry.expected)
        self._lost(lost)
        entry.expected = target
        for channel in range(2):
            queue = entry.held[channel]
            if queue and queue[0][0].sequence == target:
                frame, _ = queue.pop(0)
                self.pool -= 1
                other = entry.held[1 - channel]
                either = bool(other and other[0][0].sequence == target)
                entry.expected = (target + 1) & 0xFFFF
                self.released.append(Released(frame, number, True, lost, either))
                entry.timer_start = now
                self._drain(number, now)
                return True
        return False

    def arrive(self, frame, now):
        self.advance(now)
        number = self.classify(frame.service)
        if number is None:
            self.released.append(Released(frame, 0, False, 0))
            return
        entry = self.flows[number]
        if not entry.synced:
            entry.synced = True
            self._release(number, frame, now)
            return
        self._place(number, frame, now)

    def _place(self, number, frame, now):
        entry = self.flows[number]
        distance = ahead(frame.sequence, entry.expected)
        if distance == 0:
            self._release(number, frame, now)
            return
        if distance >= 0x8000:
            self._late()
            return
        queue = entry.held[frame.channel]
        if queue:
            step = ahead(frame.sequence, queue[-1][0].sequence)
            if step == 0 or step >= 0x8000:
                self._late()
                return
        if self.pool < POOL_SIZE:
            self._hold(number, frame, now)
            return
        target = min([q[0][0].sequence for q in entry.held if q] + [frame.sequence],
                     key=lambda s: ahead(s, entry.expected))
        if target == frame.sequence:
            lost = ahead(target, entry.expected)
            self._lost(lost)
            self.released.append(Released(frame, number, True, lost))
            entry.expected = (target + 1) & 0xFFFF
            entry.timer_start = now
            self._drain(number, now)
            return
        # the skip frees a pool entry, so the arrival is placed again
        self._skip(number, None, now)
        self._place(number, frame, now)

    def _hold(self, number, frame, now):
        entry = self.flows[number]
        if not any(entry.held):
            entry.timer_start = now
        entry.held[frame.channel].append((frame, now))
        self.pool += 1

    def flush(self, now):
        self.advance(now)
