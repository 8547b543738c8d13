import sys

import ocm_model as model

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# CONSTELLATION AGAINST THE LLR RULE

for b in range(4, 13):
    points = model.constellation(b)
    check(len(set(points.values())) == 1 << b, f"b={b}: points not distinct")
    for label, (x, y) in points.items():
        check(-2048 <= x <= 2047 and -2048 <= y <= 2047, f"b={b}: point {x},{y} out of range")
        bits = model.label_bits(b, label)
        values = model.llrs(b, x, y, 32)
        check(len(values) == b, f"b={b}: {len(values)} LLRs")
        for k, (bit, value) in enumerate(zip(bits, values)):
            check((value < 0) == bool(bit) and value != 0,
                  f"b={b} label {label:0{b}b}: LLR {k} is {value} at ({x},{y})")

# SQUARE AND CROSS SHAPES

for b in range(4, 13):
    points = model.constellation(b).values()
    delta = model.grid_unit(b)
    m_i, m_q = model.axis_bits(b)
    columns = sorted({x for x, _ in points})
    rows = sorted({y for _, y in points})
    if b % 2 == 0:
        check(len(columns) == 1 << m_i and len(rows) == 1 << m_i, f"b={b}: not square")
    else:
        side = 3 << (m_q - 1)
        check(len(columns) == side and len(rows) == side, f"b={b}: cross side {len(columns)}")
        corner = (side // 2 - (1 << (m_q - 2))) * 2 * delta
        check(all(not (abs(x) > corner and abs(y) > corner) for x, y in points),
              f"b={b}: cross corners occupied")

# GRAY LABELS ON THE RECTANGLE

for b in range(4, 13):
    points = model.constellation(b)
    by_point = {value: label for label, value in points.items()}
    delta = model.grid_unit(b)
    for (x, y), label in by_point.items():
        for dx, dy in ((2 * delta, 0), (0, 2 * delta)):
            neighbour = by_point.get((x + dx, y + dy))
            if neighbour is None:
                continue
            m_q = model.axis_bits(b)[1]
            arm = b % 2 == 1 and (abs(y) > (1 << m_q) * delta or abs(y + dy) > (1 << m_q) * delta)
            if not arm:
                check(bin(label ^ neighbour).count('1') == 1,
                      f"b={b}: neighbours {label:b} {neighbour:b} at ({x},{y})")

# LLR ARITHMETIC BY HAND

check(model.llrs(4, 512, -1536, 32) == [1, -3, 1, -1], "16-QAM corner")
check(model.llrs(4, 0, 0, 255) == [0, 0, 7, 7], "16-QAM origin")
check(model.llrs(4, -1, 0, 1) == [-1, 0, 0, 0], "floor of a small negative")
check(model.llrs(12, -2048, 2047, 255) == [-8, 7, -8, -8, -8, -8, -8, -8, -8, -8, -8, -8], "4096 saturation")
check(model.llrs(5, 256, 1280, 32) == [7, 3, -3, -1, -1], "32-QAM arm point")
check(model.llrs(7, 0, 0, 0) == [0] * 7, "gain 0")
check(model.llr_field([-1, 2, -8]) == 0x82F, "field packing")

# HEADER CHECK

check(model.crc12(0) == 0, "CRC of zero")
check(model.crc12(1, 1) == 0x80F, "CRC of a single one")
check(model.crc12(1 << 51) ^ model.crc12(1) == model.crc12((1 << 51) | 1), "CRC linearity")
check(model.header_valid(model.header(64, 0x12345, 7)), "header valid")
check(not model.header_valid(model.header(7, 0x12345, 7)), "short header accepted")
check(not model.header_valid(model.header(64, 0x12345, 7) ^ (1 << 40)), "corrupt header accepted")

# CHANNEL

tables = [[10] * 8192, [4] * 8192, [0] * 8192, [2] * 8192]
channel = model.Channel(0, tables, [True, True, False, True])
channel.push_descriptor(model.Descriptor(start=3, profile=1, symbol=0))
channel.push_descriptor(model.Descriptor(start=4, profile=0, symbol=0))
channel.push_descriptor(model.Descriptor(start=5, profile=1, symbol=0))
channel.push_descriptor(model.Descriptor(start=9, profile=2, symbol=0))
channel.push_descriptor(model.Descriptor(start=11, profile=3, symbol=0, last=True))
channel.push_descriptor(model.Descriptor(symbol=1, none=True, last=True))
channel.push_descriptor(model.Descriptor(start=2, profile=1, symbol=2, last=True))
for symbol in range(3):
    for index in range(0, 16, 2):
        channel.beat(symbol, index, ((100, -100, 32), (-100, 100, 32)))
cws = channel.codewords
check([(c.profile, c.half, len(c.llrs), c.flags) for c in cws] == [(1, 0, 4, 0), (1, 1, 16, 0), (3, 0, 0, 2)],
      f"codewords {[(c.profile, c.half, len(c.llrs)) for c in cws]}")
check(channel.counters['short_cw'] == 1 and channel.counters['disabled_cw'] == 1, "short and disabled counts")
check(isinstance(channel.open, model.Codeword) and channel.open.half == 1 and len(channel.open.llrs) == 56,
      "open codeword")
check(channel.counters['loading_error'] == 5 + 16 + 2, f"loading errors {channel.counters['loading_error']}")

overflow = model.Channel(1, [[12] * 8192] * 4, [True] * 4)
overflow.push_descriptor(model.Descriptor(start=0, profile=0, symbol=0, last=True))
overflow.push_descriptor(model.Descriptor(start=5, profile=0, symbol=1, last=True))
for index in range(0, 1400, 2):
    overflow.beat(0, index, ((0, 0, 64), (0, 0, 64)))
overflow.beat(1, 0, ((0, 0, 64), (0, 0, 64)))
overflow.beat(1, 4, ((0, 0, 64), (0, 0, 64)))
first = overflow.codewords[0]
check(len(first.llrs) == 16200 and first.flags == 1, "overflow codeword")
check(overflow.counters['llr_overflow'] == 1, "overflow counted once")
check(len(first.rows()) == 254, "row count")

# DELINEATOR

delineator = model.Delineator()
stream = model.header(20, 5, 1).to_bytes(8, 'big') + bytes(12) + model.header(8, 6, 2).to_bytes(8, 'big')
words = [int.from_bytes(stream[k:k + 8].ljust(8, b'\0'), 'big') for k in range(0, len(stream), 8)]
for k, word in enumerate(words):
    delineator.word(word, 0, 1, k == 0, k == len(words) - 1, len(stream) % 8, False)
check([f.key() for f in delineator.frames] == [(20, 5, 1, 0, 1), (8, 6, 2, 0, 1)], "two frames")

# RESEQUENCER

reseq = model.Resequencer(wait=2)
reseq.write_flow(3, True, 77)
for time, sequence in enumerate([40000, 40002, 40003, 40001, 39999, 40003]):
    reseq.arrive(model.Frame(8, 77, sequence, 0, 0), time)
check([r.frame.sequence for r in reseq.released] == [40000, 40001, 40002, 40003], "in order")
check(reseq.counters['late_drop'] == 2, "late drops")
reseq.arrive(model.Frame(8, 77, 40006, 1, 0), 100)
reseq.flush(2000)
check([r.skipped for r in reseq.released][-1] == 2 and reseq.counters['lost'] == 2, "gap skipped")

if failures:
    for message in failures:
        print("FAIL", message)
    sys.exit(1)
print("model self-test passed")
