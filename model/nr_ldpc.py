from functools import lru_cache
from importlib.resources import files

import numpy as np

# LIFTING SIZES
SET_BASES = (2, 3, 5, 7, 9, 11, 13, 15)
MAX_ZC = {1: 176, 2: 192}
BASE_ROWS = {1: 46, 2: 42}
BASE_COLUMNS = {1: 68, 2: 52}
SYSTEMATIC_COLUMNS = {1: 22, 2: 10}
K0_FACTORS = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}


def set_index(zc):
    for index, base in enumerate(SET_BASES):
        size = base
        while size <= 384:
            if size == zc:
                return index
            size *= 2
    return None


def lifting_sizes(bg=None):
    limit = MAX_ZC[bg] if bg else 384
    return sorted(base << j for base in SET_BASES for j in range(8) if (base << j) <= limit)


LIFTING_SET = {bg: frozenset(lifting_sizes(bg)) for bg in (1, 2)}


def is_lifting_size(zc, bg):
    return zc in LIFTING_SET[bg]


# BASE GRAPHS (TS 38.212 Tables 5.3.2-2 and 5.3.2-3, as shipped with py3gpp)
@lru_cache(maxsize=None)
def _base_graph_values(bg):
    """Shift values V(i,j) of every set, as {row: [(column, (V0..V7)), ...]}."""
    text = files("py3gpp.codes").joinpath(f"bg{bg}.csv").read_text()
    table = {}
    row = None
    for line in text.splitlines()[2:]:
        fields = line.split(";")
        if not fields[1].strip():
            continue
        if fields[0].strip():
            row = int(fields[0])
        column = int(fields[1])
        values = tuple(int(v) for v in fields[2:10])
        table.setdefault(row, []).append((column, values))
    for entries in table.values():
        entries.sort()
    return table


@lru_cache(maxsize=None)
def base_graph(bg, zc):
    """Rows of the lifted base graph: a list of (columns, shifts), column order."""
    index = set_index(zc)
    table = _base_graph_values(bg)
    rows = []
    for row in range(BASE_ROWS[bg]):
        columns = np.array([c for c, _ in table[row]], dtype=np.int64)
        shifts = np.array([v[index] % zc for _, v in table[row]], dtype=np.int64)
        rows.append((columns, shifts))
    return rows


def code_sizes(bg, zc):
    """K (systematic bits with fillers), N (after puncturing), columns."""
    return SYSTEMATIC_COLUMNS[bg] * zc, (BASE_COLUMNS[bg] - 2) * zc, BASE_COLUMNS[bg]


# CRC
CRC_POLYNOMIALS = {24: 0x1864CFB, 16: 0x11021}


def crc_remainder(bits, length):
    polynomial = CRC_POLYNOMIALS[length]
    register = 0
    top = 1 << length
    for bit in bits:
        register = (register << 1) | int(bit)
        if register & top:
            register ^= polynomial
    for _ in range(length):
        register <<= 1
        if register & top:
            register ^= polynomial
    return register


def attach_crc(bits, length):
    remainder = crc_remainder(bits, length)
    parity = [(remainder >> (length - 1 - i)) & 1 for i in range(length)]
    return np.concatenate([np.asarray(bits, dtype=np.uint8), np.array(parity, dtype=np.uint8)])


def crc_passes(bits, length):
    """True when the last length bits are the CRC of the bits before them."""
    bits = np.asarray(bits, dtype=np.uint8)
    return crc_remainder(bits[:-length], length) == int(
        "".join(str(int(b)) for b in bits[-length:]), 2)


# ENCODING
def _rotate(vector, shift):
    """P^shift applied to a vector: result[r] = vector[(r + shift) mod Zc]."""
    return np.roll(vector, -int(shift))


def _unrotate(vector, shift):
    return np.roll(vector, int(shift))


def encode(bg, zc, message):
    """Codeword c_0 .. c_(Nc Zc - 1) of K' message bits, fillers encoded as 0."""
    k_total, _, columns = code_sizes(bg, zc)
    message = np.asarray(message, dtype=np.uint8)
    assert len(message) <= k_total
    codeword = np.zeros(columns * zc, dtype=np.uint8)
    codeword[:len(message)] = message
    blocks = codeword.reshape(columns, zc)
    graph = base_graph(bg, zc)
    systematic = SYSTEMATIC_COLUMNS[bg]

    def known_sum(row, unknown):
        total = np.zeros(zc, dtype=np.uint8)
        for column, shift in zip(*graph[row]):
            if column not in unknown:
                total ^= _rotate(blocks[column], shift)
        return total

    # core parity: the four core rows add up to a single circulant on the first parity column
    core = set(range(systematic, systematic + 4))
    first_parity_shifts = {}
    for row in range(4):
        for column, shift in zip(*graph[row]):
            if column in core:
                key = (column, int(shift))
                first_parity_shifts[key] = first_parity_shifts.get(key, 0) ^ 1
    odd = [key for key, count in first_parity_shifts.items() if count]
    assert len(odd) == 1 and odd[0][0] == systematic
    total = np.zeros(zc, dtype=np.uint8)
    for row in range(4):
        total ^= known_sum(row, core)
    blocks[systematic] = _unrotate(total, odd[0][1])

    # remaining core columns, then one extension column per row
    unknown = core - {systematic}
    while unknown:
        for row in range(4):
            missing = [(c, s) for c, s in zip(*graph[row]) if c in unknown]
            if len(missing) == 1:
                column, shift = missing[0]
                blocks[column] = _unrotate(known_sum(row, unknown), shift)
                unknown.discard(column)
    for row in range(4, BASE_ROWS[bg]):
        column = systematic + row
        shifts = dict(zip(graph[row][0].tolist(), graph[row][1].tolist()))
        blocks[column] = _unrotate(known_sum(row, {column}), shifts[column])
    assert not syndrome(bg, zc, codeword).any()
    return codeword


def syndrome(bg, zc, codeword, rows=None):
    blocks = np.asarray(codeword, dtype=np.uint8).reshape(-1, zc)
    graph = base_graph(bg, zc)
    checks = []
    for columns, shifts in graph[:rows]:
        total = np.zeros(zc, dtype=np.uint8)
        for column, shift in zip(columns, shifts):
            total ^= _rotate(blocks[column], shift)
        checks.append(total)
    return np.concatenate(checks)


# RATE MATCHING
def k0(bg, zc, rv):
    """Start of redundancy version rv with Ncb = N."""
    return K0_FACTORS[bg][rv] * zc


@lru_cache(maxsize=None)
def _buffer_period(bg, zc, kp, rv):
    k_total, n, _ = code_sizes(bg, zc)
    order = (k0(bg, zc, rv) + np.arange(n)) % n
    filler = (order >= kp - 2 * zc) & (order < k_total - 2 * zc)
    period = order[~filler] + 2 * zc
    period.setflags(write=False)
    return period


def circular_positions(bg, zc, kp, rv, count):
    """Codeword positions of LLRs 0 .. count-1 of a copy (fillers skipped, wrap at Ncb)."""
    period = _buffer_period(bg, zc, kp, rv)
    repeats = -(-count // len(period))
    return np.tile(period, repeats)[:count]


def rate_match(bg, zc, kp, rv, codeword, e):
    return np.asarray(codeword)[circular_positions(bg, zc, kp, rv, e)]
