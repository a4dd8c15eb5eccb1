from dataclasses import dataclass, fields

import numpy as np

import nr_ldpc as nr

# SIZES
LANES = 64
BANKS = 8
SLOTS = 8
COMBINING_WORDS = 256
SUM_LIMIT = 127
MAGNITUDE_LIMIT = 15
MIN_ROWS = 4

# PACKET KINDS AND REFUSAL CODES
KIND_PASSED = 0
KIND_NO_STOP = 1
KIND_CRC_ERROR = 2
KIND_SOFT_DUMP = 3
KIND_REFUSED = 4

CODE_RANGE = 1
CODE_NO_ROOM = 2
CODE_TAG_IN_USE = 3
CODE_TAG_MISMATCH = 4


# DESCRIPTOR
DESCRIPTOR_LAYOUT = {
    "bg": (0, 1),
    "zc": (1, 8),
    "rv": (9, 2),
    "e": (11, 17),
    "kp": (28, 12),
    "tag": (40, 4),
    "first": (44, 1),
    "last": (45, 1),
    "decode": (46, 1),
    "max_iter": (47, 5),
    "qshift": (52, 2),
    "beta": (54, 2),
    "crc24": (56, 1),
    "rows": (57, 6),
    "reserved": (63, 1),
}


@dataclass
class Descriptor:
    bg: int = 0         # 0 BG1, 1 BG2
    zc: int = 0
    rv: int = 0
    e: int = 0
    kp: int = 0
    tag: int = 0
    first: int = 0
    last: int = 0
    decode: int = 0
    max_iter: int = 0
    qshift: int = 0
    beta: int = 0
    crc24: int = 0
    rows: int = 0
    reserved: int = 0

    @property
    def graph(self):
        return self.bg + 1

    @property
    def crc_length(self):
        return 24 if self.crc24 else 16

    def word(self):
        value = 0
        for field in fields(self):
            low, width = DESCRIPTOR_LAYOUT[field.name]
            item = getattr(self, field.name)
            assert 0 <= item < (1 << width), (field.name, item)
            value |= item << low
        return value

    @classmethod
    def from_word(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1)
                      for name, (low, width) in DESCRIPTOR_LAYOUT.items()})


# LAYOUT
def pass_count(zc, lanes=LANES):
    return next(k for k in range(1, zc + 1) if zc % k == 0 and zc // k <= lanes)


class Geometry:
    """Passes, APP layout and combining region of one base graph and lifting size."""

    def __init__(self, graph, zc):
        self.graph = graph
        self.zc = zc
        self.k = pass_count(zc)
        self.lanes = zc // self.k
        self.groups = -(-self.lanes // 8)
        self.words_per_column = -(-(self.k * self.groups) // BANKS)
        self.k_total, self.n, self.columns = nr.code_sizes(graph, zc)
        self.app_words = self.columns * self.words_per_column
        self.region_words = -(-self.app_words // 2)
        self.max_rows = nr.BASE_ROWS[graph]

        position = np.arange(self.columns * zc)
        column, x = divmod(position, zc)
        klass, index = x % self.k, x // self.k
        group = klass * self.groups + index // 8
        self.bank = group % BANKS
        self.word = column * self.words_per_column + group // BANKS
        self.slot = index % 8

    def app_image(self, values):
        """APP memory contents as [word][bank][slot]; unused slots hold 0."""
        image = np.zeros((self.app_words, BANKS, SLOTS), dtype=np.int64)
        image[self.word, self.bank, self.slot] = values
        return image

    def layer_positions(self, rows):
        """Codeword positions read by the rows of each layer: one (Zc, d) array a layer."""
        layers = []
        row = np.arange(self.zc)[:, None]
        for columns, shifts in nr.base_graph(self.graph, self.zc)[:rows]:
            layers.append(columns[None, :] * self.zc + (row + shifts[None, :]) % self.zc)
        return layers


_GEOMETRIES = {}


def geometry(graph, zc):
    key = (graph, zc)
    if key not in _GEOMETRIES:
        _GEOMETRIES[key] = Geometry(graph, zc)
    return _GEOMETRIES[key]


# LAYERED OFFSET MIN-SUM
def saturate(values):
    return np.clip(values, -SUM_LIMIT, SUM_LIMIT)


@dataclass
class RowRecords:
    min1: np.ndarray
    min2: np.ndarray
    index: np.ndarray
    signs: np.ndarray   # (Zc, d) booleans, 1 for negative

    def messages(self, qshift, beta):
        columns = np.arange(self.signs.shape[1])[None, :]
        magnitude = np.where(columns == self.index[:, None], self.min2[:, None], self.min1[:, None])
        value = np.maximum(magnitude - beta, 0) << qshift
        parity = np.bitwise_xor.reduce(self.signs, axis=1)
        return np.where(self.signs ^ parity[:, None], -value, value)

    def word(self, row):
        """32-bit row record of one row as stored in the row-state banks."""
        value = int(self.min1[row]) | int(self.min2[row]) << 4 | int(self.index[row]) << 8
        for column, sign in enumerate(self.signs[row]):
            value |= int(sign) << (13 + column)
        return value


def process_layer(read, records, qshift, beta):
    """Every check row of one layer: the new APP values and row records."""
    old = 0 if records is None else records.messages(qshift, beta)
    v2c = saturate(read - old)
    magnitude = np.minimum(MAGNITUDE_LIMIT, np.abs(v2c) >> qshift)
    index = np.argmin(magnitude, axis=1)
    rows = np.arange(magnitude.shape[0])
    min1 = magnitude[rows, index]
    others = magnitude.copy()
    others[rows, index] = MAGNITUDE_LIMIT + 1
    min2 = others.min(axis=1)
    records = RowRecords(min1, min2, index, v2c < 0)
    return saturate(v2c + records.messages(qshift, beta)), records


@dataclass
class DecodeResult:
    stopped: bool
    iterations: int
    app: np.ndarray
    layers: int         # layers run, for cycle estimates


def decode(shape, app, rows, max_iter, qshift, beta):
    app = app.astype(np.int64).copy()
    layers = shape.layer_positions(rows)
    records = [None] * rows
    clean_run = 0
    layers_run = 0
    for iteration in range(1, max_iter + 1):
        for layer, positions in enumerate(layers):
            read = app[positions]
            new, records[layer] = process_layer(read, records[layer], qshift, beta)
            app[positions] = new
            layers_run += 1

            # stopping rule
            parity = np.bitwise_xor.reduce(read < 0, axis=1)
            changed = (new < 0) != (read < 0)
            clean_run = clean_run + 1 if not parity.any() and not changed.any() else 0
            if clean_run >= rows:
                return DecodeResult(True, iteration, app, layers_run)
    return DecodeResult(False, max_iter, app, layers_run)


# OUTPUT PACKETS
@dataclass
class Beat:
    data: int
    keep: int
    user: int
    last: int

    def hex(self):
        return f"{(self.last << 88) | (self.user << 72) | (self.keep << 64) | self.data:023x}"


def status(tag, kind, iterations=0, code=0):
    return tag | kind << 4 | iterations << 7 | code << 12


def close_packet(beats, user):
    beats[-1].user = user
    beats[-1].last = 1
    return beats


def refusal_packet(tag, code):
    return close_packet([Beat(0, 0, 0, 0)], status(tag, KIND_REFUSED, 0, code))


def decision_packet(tag, kind, iterations, hard, payload_bits):
    beats = []
    for start in range(0, payload_bits, 64):
        bits = hard[start:min(start + 64, payload_bits)]
        data = int(np.dot(bits.astype(object), [1 << i for i in range(len(bits))]))
        size = len(bits) // 8
        beats.append(Beat(data, (1 << size) - 1, 0, 0))
    return close_packet(beats, status(tag, kind, iterations))


def soft_dump_packet(tag, shape, app):
    image = shape.app_image(app) & 0xFF
    weights = np.array([1 << (8 * s) for s in range(SLOTS)], dtype=object)
    words = image.reshape(-1, SLOTS).astype(object).dot(weights)
    beats = [Beat(int(word), 0xFF, 0, 0) for word in words]
    return close_packet(beats, status(tag, KIND_SOFT_DUMP))


# BLOCK
@dataclass
class TransportBlock:
    first: Descriptor
    shape: Geometry
    base: int
    sums: np.ndarray
    passed: bool = False


# BANK ARBITRATION
PRIORITY_REFUSALS = 3
PRIORITY_FREE_ENTRIES = 4


class BankArbiter:
    """One cycle's grants of the eight banks. With load_priority set (the ECO
    revision), a load refused three cycles running wins every bank it requests
    while the input buffer has four free entries or more."""

    def __init__(self, load_priority=False):
        self.load_priority = load_priority
        self.refusals = 0

    def reset(self):
        self.refusals = 0

    def load_wins(self, free_entries):
        return (self.load_priority and self.refusals >= PRIORITY_REFUSALS
                and free_entries >= PRIORITY_FREE_ENTRIES)

    def grant(self, comb_req, load_req, free_entries):
        comb_grant = comb_req & ~load_req if self.load_wins(free_entries) else comb_req
        load_grant = load_req & ~comb_grant
        if load_req & ~load_grant:
            self.refusals = min(self.refusals + 1, PRIORITY_REFUSALS)
        else:
            self.refusals = 0
        return comb_grant, load_grant


class CobourgModel:
    # A load never meets a write to its own block, so the arbitration rule
    # moves cycles only: the sums, packets and counters are the same with it.
    def __init__(self, load_priority=False):
        self.arbiter = BankArbiter(load_priority)
        self.blocks = {}
        self.accepted = 0
        self.refused = 0
        self.passed = 0
        self.failed = 0
        self.last_error = 0
        self.decodes = []

    def registers(self):
        return [self.accepted, self.refused, self.passed, self.failed, self.last_error]

    # regions
    def occupied(self):
        return sorted((block.base, block.shape.region_words) for block in self.blocks.values())

    def _region_base(self, words):
        base = 0
        for start, size in self.occupied():
            if base + words <= start:
                return base
            base = max(base, start + size)
        return base if base + words <= COMBINING_WORDS else None

    def release(self, tag):
        del self.blocks[tag]

    # descriptor checks, in the order 1, 3, 2, 4
    def check(self, desc):
        graph = desc.graph
        if not nr.is_lifting_size(desc.zc, graph) or desc.e == 0 or desc.reserved:
            return CODE_RANGE
        payload = desc.kp - desc.crc_length
        if not 2 * desc.zc < desc.kp <= nr.code_sizes(graph, desc.zc)[0] or payload <= 0 or payload % 8:
            return CODE_RANGE
        if desc.decode and not MIN_ROWS <= desc.rows <= nr.BASE_ROWS[graph]:
            return CODE_RANGE
        block = self.blocks.get(desc.tag)
        if desc.first:
            if block is not None:
                return CODE_TAG_IN_USE
            if self._region_base(geometry(graph, desc.zc).region_words) is None:
                return CODE_NO_ROOM
            return 0
        if block is None or (desc.bg, desc.zc, desc.kp) != (block.first.bg, block.first.zc, block.first.kp):
            return CODE_TAG_MISMATCH
        return 0

    def combine(self, block, desc, llrs):
        sums = block.sums
        positions = nr.circular_positions(desc.graph, desc.zc, desc.kp, desc.rv, len(llrs))
        period = block.shape.n - (block.shape.k_total - desc.kp)

        # a wrapped copy adds again to positions it has already combined
        for start in range(0, len(llrs), period):
            where = positions[start:start + period]
            sums[where] = saturate(sums[where] + llrs[start:start + period])

    def load(self, block):
        shape = block.shape
        app = block.sums.copy()
        assert not app[:2 * shape.zc].any()
        app[block.first.kp:shape.k_total] = SUM_LIMIT
        return app

    def take(self, desc, llrs):
        """One descriptor and the LLRs of its copy up to tlast; returns the packet or None."""
        code = self.check(desc)
        if code:
            self.refused += 1
            self.last_error = desc.tag | code << 4
            return refusal_packet(desc.tag, code)
        self.accepted += 1

        if desc.first:
            shape = geometry(desc.graph, desc.zc)
            self.blocks[desc.tag] = TransportBlock(
                desc, shape, self._region_base(shape.region_words),
                np.zeros(shape.columns * shape.zc, dtype=np.int64))
        block = self.blocks[desc.tag]

        packet = None
        if not block.passed:
            llrs = np.asarray(llrs, dtype=np.int64)[:desc.e]
            self.combine(block, desc, llrs)
            if desc.decode:
                packet = self.checkpoint(block, desc)
        if desc.last:
            self.release(desc.tag)
        return packet

    def checkpoint(self, block, desc):
        app = self.load(block)
        if desc.max_iter == 0:
            return soft_dump_packet(desc.tag, block.shape, app)

        result = decode(block.shape, app, desc.rows, desc.max_iter, desc.qshift, desc.beta)
        self.decodes.append((desc, result))
        hard = (result.app < 0).astype(np.uint8)
        if not result.stopped:
            kind = KIND_NO_STOP
        elif nr.crc_passes(hard[:block.first.kp], desc.crc_length):
            kind = KIND_PASSED
        else:
            kind = KIND_CRC_ERROR
        if kind == KIND_PASSED:
            self.passed += 1
            block.passed = True
        else:
            self.failed += 1
        return decision_packet(desc.tag, kind, result.iterations, hard, block.first.kp - desc.crc_length)
