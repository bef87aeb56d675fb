from collections import namedtuple

SECOND_ORDER_LEVELS = 6

LANES = ("ie", "io", "qe", "qo")
LEVELS = 6
NODES = 63
CELLS = 63
STATE_LIMIT = 7
CODE_MIN = -32768
CODE_MAX = 32767
MAGNITUDE_MAX = 4095
BINARY_MAX = 63

# tdata field of each lane, in lane order ie, io, qe, qo ({Q1, I1, Q0, I0})
LANE_FIELD = (0, 2, 1, 3)

DROOP_BASE = 0x1000
CELL_ERROR_BASE = 0x2000
DROOP_WORDS = 256
CELL_ERROR_WORDS = 64

Sample = namedtuple("Sample", "code saturated x corr y rounded count binary sign error")
MUTED_SAMPLE = Sample(0, False, 0, 0, 0, 0, 0, 0, 0, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# predistorter

def cell(code):
    return ((code >> 12) & 0xF) ^ 0x8


def droop_address(x, p):
    return cell(x) << 4 | cell(p)


def pack_corners(c00, c10, c01, c11):
    word = 0
    for position, value in enumerate((c00, c10, c01, c11)):
        if not CODE_MIN <= value <= CODE_MAX:
            raise ValueError(f"corner {value} does not fit 16 bits")
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack_corners(word):
    return tuple(signed(word >> (16 * position), 16) for position in range(4))


def droop_correction(word, x, p):
    c00, c10, c01, c11 = unpack_corners(word)
    fx = x & 0xFFF
    fp = p & 0xFFF
    a0 = (4096 * c00 + (c10 - c00) * fx + 128) >> 8
    a1 = (4096 * c01 + (c11 - c01) * fx + 128) >> 8
    corr = (4096 * a0 + (a1 - a0) * fp + 32768) >> 16
    assert min(c00, c10, c01, c11) <= corr <= max(c00, c10, c01, c11)
    return corr


def predistort(word, x, p):
    return clamp(x + droop_correction(word, x, p), CODE_MIN, CODE_MAX)


def split(y):
    rounded = (abs(y) + 4) >> 3
    magnitude = min(MAGNITUDE_MAX, rounded)
    sign = 1 if y < 0 and magnitude > 0 else 0
    return magnitude >> 6, magnitude & 63, sign, rounded


# encoder

# shape_sign=False (shape s, not t) and update_forced=False (freeze the state
# on forced choices) are faults that the encoder checks must catch.
class Encoder:
    def __init__(self, second_order_levels=SECOND_ORDER_LEVELS, shape_sign=True, update_forced=True):
        if not 4 <= second_order_levels <= LEVELS:
            raise ValueError(f"SECOND_ORDER_LEVELS must be 4 to 6, not {second_order_levels}")
        self.second_order_levels = second_order_levels
        self.shape_sign = shape_sign
        self.update_forced = update_forced
        self.updates = [0] * NODES
        self.forced = [0] * NODES
        self.clamps = [0] * NODES
        self.t_sum = [0] * NODES
        self.excursion = 0
        self.reset()

    def reset(self):
        self.x1 = [0] * NODES
        self.x2 = [0] * NODES
        self.r = [0] * NODES

    def states(self):
        values = []
        for level in range(LEVELS):
            nodes = range((1 << level) - 1, (2 << level) - 1)
            if level < self.second_order_levels:
                values += [self.x1[node] for node in nodes] + [self.x2[node] for node in nodes]
            else:
                values += [self.r[node] for node in nodes]
        return values

    def _limit(self, node, value):
        if abs(value) > self.excursion:
            self.excursion = abs(value)
        if abs(value) > STATE_LIMIT:
            self.clamps[node] += 1
            return clamp(value, -STATE_LIMIT, STATE_LIMIT)
        return value

    def _choose(self, node, second_order, forced, sign):
        polarity = -1 if sign and self.shape_sign else 1
        update = self.update_forced or not forced
        if node == NODES - 1:
            shaped = polarity
        elif second_order:
            x1 = self.x1[node]
            x2 = self.x2[node]
            v = 2 * x1 + x2
            if forced:
                shaped = polarity
            elif v > 0:
                shaped = -1
            elif v < 0:
                shaped = 1
            else:
                shaped = -1 if x1 > 0 else 1
            if update:
                self.x1[node] = self._limit(node, x1 + shaped)
                self.x2[node] = self._limit(node, x2 + self.x1[node])
        else:
            r = self.r[node]
            if forced:
                shaped = polarity
            else:
                shaped = -1 if r > 0 else 1
            if update:
                self.r[node] = self._limit(node, r + shaped)
        s = polarity * shaped
        self.updates[node] += 1
        self.forced[node] += forced
        self.t_sum[node] += -s if sign else s
        return s

    def encode(self, count, sign):
        counts = [count]
        for level in range(LEVELS):
            first = (1 << level) - 1
            top = len(counts) - 1
            capacity = (1 << (LEVELS - level)) - 1
            second_order = level < self.second_order_levels
            children = []
            for k, c in enumerate(counts):
                if c & 1:
                    forced = k == top and c == capacity
                    s = self._choose(first + k, second_order, forced, sign)
                    children.append((c + s) >> 1)
                    children.append((c - s) >> 1)
                else:
                    children.append(c >> 1)
                    children.append(c >> 1)
            counts = children
        if counts[CELLS]:
            raise AssertionError("leaf 63 selected")
        cells = 0
        for leaf in range(CELLS):
            if counts[leaf]:
                cells |= 1 << leaf
        return cells


# error adder

def cell_error(word, index):
    return signed(word >> (4 * index), 4)


def pack_cell_errors(errors, spare=0):
    if len(errors) != CELLS:
        raise ValueError("a cell-error word holds 63 errors")
    word = (spare & 0xF) << (4 * CELLS)
    for index, error in enumerate(errors):
        if not -8 <= error <= 7:
            raise ValueError(f"cell error {error} does not fit 4 bits")
        word |= (error & 0xF) << (4 * index)
    return word


def error_sum(word, cells):
    total = 0
    index = 0
    while cells:
        if cells & 1:
            total += cell_error(word, index)
        cells >>= 1
        index += 1
    return total


def lane_code(sign, binary, cells):
    return sign << 69 | binary << 63 | cells


# whole chain, one beat at a time

class Chain:
    def __init__(self, droop_tables, cell_error_tables, second_order_levels=SECOND_ORDER_LEVELS):
        if len(droop_tables) != 4 or any(len(table) != DROOP_WORDS for table in droop_tables):
            raise ValueError("four droop tables of 256 words are needed")
        if len(cell_error_tables) != 4 or any(len(table) != CELL_ERROR_WORDS for table in cell_error_tables):
            raise ValueError("four cell-error tables of 64 words are needed")
        self.droop_tables = droop_tables
        self.cell_error_tables = cell_error_tables
        self.encoders = [Encoder(second_order_levels) for array in range(2)]
        self.droop_reads = [set() for lane in LANES]
        self.cell_error_reads = [set() for lane in LANES]
        self.previous_code = [0, 0]
        self.previous_count = [0, 0]

    def _sample(self, lane, x, p, previous_count):
        address = droop_address(x, p)
        self.droop_reads[lane].add(address)
        corr = droop_correction(self.droop_tables[lane][address], x, p)
        y = clamp(x + corr, CODE_MIN, CODE_MAX)
        count, binary, sign, rounded = split(y)
        cells = self.encoders[lane // 2].encode(count, sign)
        self.cell_error_reads[lane].add(previous_count)
        error = error_sum(self.cell_error_tables[lane][previous_count], cells)
        corrected = binary - error
        saturated = not 0 <= corrected <= BINARY_MAX
        code = lane_code(sign, clamp(corrected, 0, BINARY_MAX), cells)
        return Sample(code, saturated, x, corr, y, rounded, count, binary, sign, error)

    def beat(self, tdata, tvalid=True, muted=False):
        if muted:
            for encoder in self.encoders:
                encoder.reset()
            self.previous_code = [0, 0]
            self.previous_count = [0, 0]
            return [MUTED_SAMPLE] * 4
        codes = [signed(tdata >> (16 * field), 16) if tvalid else 0 for field in LANE_FIELD]
        samples = []
        for array in range(2):
            even_lane = 2 * array
            x_even = codes[even_lane]
            x_odd = codes[even_lane + 1]
            even = self._sample(even_lane, x_even, self.previous_code[array], self.previous_count[array])
            odd = self._sample(even_lane + 1, x_odd, x_even, even.count)
            samples += [even, odd]
            self.previous_code[array] = x_odd
            self.previous_count[array] = odd.count
        return samples


def join_lanes(values, width):
    word = 0
    for lane, value in enumerate(values):
        word |= value << (width * lane)
    return word


# register map of the tables

def droop_register(lane, word, half):
    return DROOP_BASE | lane << 9 | word << 1 | half


def cell_error_register(lane, word, chunk):
    return CELL_ERROR_BASE | lane << 9 | word << 3 | chunk


def table_writes(droop_tables, cell_error_tables, droop_words=None, cell_error_words=None):
    writes = []
    for lane in range(len(LANES)):
        words = range(DROOP_WORDS) if droop_words is None else sorted(droop_words[lane])
        for word in words:
            for half in range(2):
                data = (droop_tables[lane][word] >> (32 * half)) & 0xFFFFFFFF
                writes.append((droop_register(lane, word, half), data))
        words = range(CELL_ERROR_WORDS) if cell_error_words is None else sorted(cell_error_words[lane])
        for word in words:
            for chunk in range(8):
                data = (cell_error_tables[lane][word] >> (32 * chunk)) & 0xFFFFFFFF
                writes.append((cell_error_register(lane, word, chunk), data))
    return sorted(writes)
