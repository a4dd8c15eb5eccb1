import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

from pathlib import Path

import numpy as np
import pytest
from py3gpp.nrCRCEncode import nrCRCEncode
from py3gpp.nrDLSCHInfo import nrDLSCHInfo
from py3gpp.nrLDPCEncode import nrLDPCEncode
from py3gpp.nrRateMatchLDPC import nrRateMatchLDPC
from py3gpp.nrRateRecoverLDPC import nrRateRecoverLDPC

import cobourg_model as cm
import cycle_model
import nr_ldpc as nr


def packet_bits(packet):
    bits = []
    for beat in packet:
        for byte in range(8):
            if beat.keep >> byte & 1:
                bits += [(beat.data >> (8 * byte + i)) & 1 for i in range(8)]
    return np.array(bits, dtype=np.uint8)


def py3gpp_codeword(info, message):
    """Codeword after puncturing, fillers as -1, from py3gpp's encoder."""
    blocks = np.concatenate([message, -np.ones(info["F"], dtype=int)]).reshape(-1, 1)
    return nrLDPCEncode(blocks, info["BGN"])[:, 0]


# CRC
@pytest.mark.parametrize("length, name", [(24, "24A"), (16, "16")])
def test_crc_matches_py3gpp(length, name):
    rng = np.random.default_rng(length)
    for size in (8, 200, 1576):
        bits = rng.integers(0, 2, size)
        attached = nr.attach_crc(bits, length)
        assert np.array_equal(attached, nrCRCEncode(bits, name)[:, 0])
        assert nr.crc_passes(attached, length)
        attached[int(rng.integers(0, len(attached)))] ^= 1
        assert not nr.crc_passes(attached, length)


# CIRCULAR BUFFER
# transport block sizes and rates that give one code block of the wanted graph and lifting size
SEGMENTS = [
    (1560, 0.5, 2, 160),
    (3000, 0.8, 1, 144),
    (200, 0.3, 2, 28),
    (3696, 0.8, 1, 176),
]


@pytest.mark.parametrize("size, rate, graph, zc", SEGMENTS)
def test_mapping_matches_rate_recovery(size, rate, graph, zc):
    info = nrDLSCHInfo(size, rate)
    assert (info["BGN"], info["Zc"], info["C"]) == (graph, zc, 1)
    kp = info["K"] - info["F"]
    period = info["N"] - info["F"]
    for rv in range(4):
        for e in (period // 3, period - 1, 2 * period + 77):
            values = np.arange(1, e + 1, dtype=float)
            recovered = nrRateRecoverLDPC(values, size, rate, rv, "BPSK", 1, 1)[:, 0]
            sums = np.zeros(info["N"] + 2 * zc)
            np.add.at(sums, nr.circular_positions(graph, zc, kp, rv, e), values)
            expected = sums[2 * zc:]
            filler = np.isinf(recovered)
            assert np.array_equal(np.flatnonzero(filler), np.arange(kp - 2 * zc, info["K"] - 2 * zc))
            assert np.array_equal(recovered[~filler], expected[~filler])


# ENCODING AND RATE MATCHING
@pytest.mark.parametrize("size, rate, graph, zc", [s for s in SEGMENTS if s[2] == 1 or s[3] >= 72])
def test_encoder_and_rate_matching_match_py3gpp(size, rate, graph, zc):
    info = nrDLSCHInfo(size, rate)
    rng = np.random.default_rng(size)
    message = nr.attach_crc(rng.integers(0, 2, size), 16)
    kp = len(message)
    reference = py3gpp_codeword(info, message)
    codeword = nr.encode(graph, zc, message)
    punctured = codeword[2 * zc:].astype(int)
    punctured[kp - 2 * zc:info["K"] - 2 * zc] = -1
    assert np.array_equal(punctured, reference)
    for rv in range(4):
        e = 5000 + 1000 * rv
        matched = nrRateMatchLDPC(reference.reshape(-1, 1), e, rv, "BPSK", 1)
        assert np.array_equal(nr.rate_match(graph, zc, kp, rv, codeword, e), matched)


# DECODING
@pytest.mark.parametrize("size, rate, graph, zc, snr_db", [
    (3696, 0.8, 1, 176, None),
    (1800, 0.5, 2, 192, None),
    (1800, 0.5, 2, 192, 0.0),
    (1560, 0.5, 2, 160, -1.0),
])
def test_encode_then_decode(size, rate, graph, zc, snr_db):
    info = nrDLSCHInfo(size, rate)
    assert (info["BGN"], info["Zc"]) == (graph, zc)
    rng = np.random.default_rng(7)
    payload = rng.integers(0, 2, size)
    message = nrCRCEncode(payload, "16")[:, 0]
    coded = py3gpp_codeword(info, message).reshape(-1, 1)
    model = cm.CobourgModel()
    copies = ((0, 6000), (2, 6000))
    for number, (rv, e) in enumerate(copies):
        received = 1.0 - 2.0 * nrRateMatchLDPC(coded, e, rv, "BPSK", 1)
        if snr_db is not None:
            received += rng.normal(0.0, np.sqrt(0.5 / 10 ** (snr_db / 10)), e)
        llrs = np.clip(np.round(8 * received), -32, 31)
        desc = cm.Descriptor(bg=graph - 1, zc=zc, rv=rv, e=e, kp=len(message), tag=5,
                             first=int(number == 0), last=int(number == 1), decode=int(number == 1),
                             max_iter=10, qshift=1, beta=1, rows=nr.BASE_ROWS[graph])
        packet = model.take(desc, llrs)
    user = packet[-1].user
    assert (user & 15, (user >> 4) & 7, user >> 12) == (5, cm.KIND_PASSED, 0)
    assert np.array_equal(packet_bits(packet), payload)
    assert model.registers() == [2, 0, 1, 0, 0]


def scalar_decode(graph, zc, app, rows, max_iter, qshift, beta):
    """The layered offset min-sum of the specification, one row and one value at a time."""
    def sat(value):
        return max(-127, min(127, value))

    def message(record, column):
        min1, min2, index, signs = record
        value = max((min2 if column == index else min1) - beta, 0) << qshift
        return -value if sum(signs) % 2 ^ signs[column] else value

    app = [int(v) for v in app]
    records = {}
    clean_run = 0
    for iteration in range(1, max_iter + 1):
        for layer, (columns, shifts) in enumerate(nr.base_graph(graph, zc)[:rows]):
            clean = True
            for row in range(zc):
                positions = [int(c) * zc + (row + int(s)) % zc for c, s in zip(columns, shifts)]
                read = [app[p] for p in positions]
                old = records.get((layer, row))
                v2c = [sat(read[j] - (message(old, j) if old else 0)) for j in range(len(read))]
                magnitudes = [min(15, abs(v) >> qshift) for v in v2c]
                index = magnitudes.index(min(magnitudes))
                record = (magnitudes[index], min(m for j, m in enumerate(magnitudes) if j != index),
                          index, [int(v < 0) for v in v2c])
                records[(layer, row)] = record
                new = [sat(v2c[j] + message(record, j)) for j in range(len(read))]
                if sum(v < 0 for v in read) % 2 or any((a < 0) != (b < 0) for a, b in zip(read, new)):
                    clean = False
                for position, value in zip(positions, new):
                    app[position] = value
            clean_run = clean_run + 1 if clean else 0
            if clean_run >= rows:
                return True, iteration, app
    return False, max_iter, app


@pytest.mark.parametrize("graph, zc, rows, qshift, beta", [
    (2, 8, 42, 1, 1), (1, 4, 46, 2, 0), (2, 6, 12, 0, 0), (1, 3, 20, 3, 1), (2, 9, 20, 2, 3),
])
def test_decoder_matches_scalar_form(graph, zc, rows, qshift, beta):
    rng = np.random.default_rng(zc)
    shape = cm.geometry(graph, zc)
    codeword = nr.encode(graph, zc, rng.integers(0, 2, shape.k_total))
    noisy = (1 - 2 * codeword.astype(int)) * 40 + rng.integers(-45, 46, len(codeword))
    noisy[:2 * zc] = 0
    stops = []
    for app in (rng.integers(-127, 128, len(codeword)), cm.saturate(noisy)):
        for max_iter in (1, 4):
            result = cm.decode(shape, app, rows, max_iter, qshift, beta)
            stopped, iterations, values = scalar_decode(graph, zc, app, rows, max_iter, qshift, beta)
            assert (result.stopped, result.iterations) == (stopped, iterations)
            assert np.array_equal(result.app, values)
            stops.append(result.stopped)
    assert any(stops)


# LAYOUT
@pytest.mark.parametrize("graph, zc, k, lanes, groups, words, app_words", [
    (1, 176, 4, 44, 6, 3, 204), (1, 160, 4, 40, 5, 3, 204), (1, 144, 3, 48, 6, 3, 204),
    (2, 192, 3, 64, 8, 3, 156), (1, 128, 2, 64, 8, 2, 136), (2, 128, 2, 64, 8, 2, 104),
    (1, 64, 1, 64, 8, 1, 68), (2, 64, 1, 64, 8, 1, 52),
])
def test_layout_sizes(graph, zc, k, lanes, groups, words, app_words):
    shape = cm.geometry(graph, zc)
    assert (shape.k, shape.lanes, shape.groups, shape.words_per_column, shape.app_words) == \
        (k, lanes, groups, words, app_words)


@pytest.mark.parametrize("graph, zc, column, x, bank, word, slot", [
    (1, 176, 10, 175, 7, 32, 3), (2, 192, 5, 100, 4, 16, 1), (2, 36, 51, 35, 4, 51, 3),
])
def test_layout_position(graph, zc, column, x, bank, word, slot):
    shape = cm.geometry(graph, zc)
    position = column * zc + x
    assert (shape.bank[position], shape.word[position], shape.slot[position]) == (bank, word, slot)


@pytest.mark.parametrize("graph", [1, 2])
def test_layout_is_one_read_a_class(graph):
    for zc in nr.lifting_sizes(graph):
        shape = cm.geometry(graph, zc)
        cells = set(zip(shape.word, shape.bank, shape.slot))
        assert len(cells) == len(shape.word)
        for column in (0, shape.columns - 1):
            for klass in range(shape.k):
                x = np.arange(klass, zc, shape.k) + column * zc
                banks = {}
                for bank, word in zip(shape.bank[x], shape.word[x]):
                    assert banks.setdefault(bank, word) == word
    assert cm.geometry(1, 176).region_words == 102 and cm.geometry(2, 192).region_words == 78


def test_row_record_word():
    records = cm.RowRecords(np.array([3]), np.array([9]), np.array([17]),
                            np.array([[1, 0, 0, 1] + [0] * 14 + [1]], dtype=bool))
    assert records.word(0) == 3 | 9 << 4 | 17 << 8 | 1 << 13 | 1 << 16 | 1 << 31


# CYCLE MODEL
def test_cycle_model_meets_target():
    cycles, port, _ = cycle_model.iteration_cycles(2, 192, 42)
    assert port == 1182
    assert cycles <= 2000


# Fewer lanes than 64 take four passes of 48 rows at Zc = 192.
@pytest.mark.parametrize("lanes, passes, port, cycles", [(64, 3, 1182, 1494), (48, 4, 1576, 1950)])
def test_cycle_model_lanes(lanes, passes, port, cycles):
    assert cm.pass_count(192, lanes) == passes
    assert cycle_model.iteration_cycles(2, 192, 42, lanes=lanes)[:2] == (cycles, port)


# BANK ARBITRATION
def contested(arbiter, count, free_entries=16):
    return [arbiter.grant(0xFF, 0xFF, free_entries)[1] for _ in range(count)]


def test_base_arbiter_never_gives_a_contested_bank_to_the_load():
    arbiter = cm.BankArbiter()
    assert contested(arbiter, 20) == [0] * 20
    assert arbiter.grant(0x0F, 0xFF, 16) == (0x0F, 0xF0)


def test_priority_wins_on_the_fourth_cycle():
    arbiter = cm.BankArbiter(load_priority=True)
    assert contested(arbiter, 5) == [0, 0, 0, 0xFF, 0]

    # a bank refused of two requested is a refusal
    arbiter.reset()
    assert arbiter.grant(0x01, 0x03, 16) == (0x01, 0x02)
    assert arbiter.grant(0x01, 0x01, 16) == (0x01, 0x00)
    assert arbiter.grant(0x03, 0x01, 16) == (0x03, 0x00)
    assert arbiter.grant(0x03, 0x01, 16) == (0x02, 0x01)


def test_priority_waits_for_four_free_entries():
    arbiter = cm.BankArbiter(load_priority=True)
    assert contested(arbiter, 8, 3) == [0] * 8
    assert contested(arbiter, 1, 4) == [0xFF]


@pytest.mark.parametrize("clearing", [(0x00, 0xFF), (0xFF, 0x00), (0x00, 0x00)])
def test_refusal_count_clears(clearing):
    arbiter = cm.BankArbiter(load_priority=True)
    contested(arbiter, 2)
    arbiter.grant(*clearing, 16)
    assert contested(arbiter, 4) == [0, 0, 0, 0xFF]
    contested(arbiter, 2)
    arbiter.reset()
    assert contested(arbiter, 4) == [0, 0, 0, 0xFF]


# LLR STALL OVER A CLEAR
# Beats that the combiner's windows take at the start of a clear, as counted in
# the backtoback run: 12 for the BG1 region of 102 words and 9 for the BG2
# region of 78. A small region and no window beats bound the other cases.
CLEARS = [(26, 0), (78, 0), (78, 9), (102, 0), (102, 12)]


def stalls(region_words, window_beats, occupancies=range(17)):
    """Base and ECO stall for each start occupancy, the ECO's the worst over
    the refusal count carried in and the load's step phase."""
    result = {}
    for occupancy in occupancies:
        base = cycle_model.clear_stall(region_words, False, occupancy, window_beats=window_beats)
        eco = max(cycle_model.clear_stall(region_words, True, occupancy, refusals, idle_first, window_beats)
                  for refusals in range(4) for idle_first in (False, True))
        result[occupancy] = (base, eco)
    return result


def test_clear_stall_matches_backtoback():
    assert cycle_model.clear_stall(102, False, 16, window_beats=12) == 92
    assert cycle_model.clear_stall(102, True, 16, 3, window_beats=12) == 92
    assert cycle_model.clear_stall(78, False, 16, window_beats=9) == 71


@pytest.mark.parametrize("region_words, window_beats", CLEARS)
def test_clear_stall_within_region_plus_three(region_words, window_beats):
    results = stalls(region_words, window_beats)
    worst_base = max(base for base, _ in results.values())
    worst_eco = max(eco for _, eco in results.values())
    assert worst_base <= region_words + 3 and worst_eco <= region_words + 3
    assert worst_base == results[16][0]
    assert worst_eco - worst_base <= 1
    if window_beats == 0:
        assert worst_base == region_words + 3 and worst_eco == worst_base


@pytest.mark.parametrize("region_words, window_beats", CLEARS)
def test_no_win_from_a_nearly_full_buffer(region_words, window_beats):
    for occupancy, (base, eco) in stalls(region_words, window_beats, range(14, 17)).items():
        assert eco == base, occupancy


@pytest.mark.parametrize("region_words, window_beats", CLEARS)
def test_addition_depends_on_the_count_carried_in(region_words, window_beats):
    results = stalls(region_words, window_beats)
    added = max(eco - base for base, eco in results.values())
    assert 3 <= added <= 6
    from_empty = max(cycle_model.clear_stall(region_words, True, 0, 0, idle_first, window_beats)
                     for idle_first in (False, True)) - results[0][0]
    assert from_empty <= added


def test_repeat_copy_fills_the_buffer_before_a_clear():
    # every win costs the combiner a beat, so the buffer reaches 13 before the clear
    assert cycle_model.copy_then_clear(200, 102, False) == (91, 1)
    assert cycle_model.copy_then_clear(200, 102, True) == (103, 13)
    assert cycle_model.copy_then_clear(200, 102, True, 12) == (91, 13)
    assert cycle_model.copy_then_clear(200, 102, False, 12)[0] == 79


# COMMITTED CASES
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_hex(folder, name):
    return [int(line, 16) for line in (folder / name).read_text().split()]


@pytest.mark.parametrize("name", ["workload", "combine_bg1", "combine_bg2", "backtoback",
                                  "fail_then_pass", "desc_errors", "small_zc", "short"])
def test_case_replays(name):
    folder = CASES / name
    descriptors = read_hex(folder, "desc.hex")
    beats = read_hex(folder, "llr.hex")
    expected = (folder / "out.hex").read_text().split()
    assert read_hex(folder, "count.hex") == [len(descriptors), len(beats), len(expected)]

    copies, current = [], []
    for beat in beats:
        current += [((beat >> (6 * lane)) & 0x3F) - (((beat >> (6 * lane)) & 0x20) << 1)
                    for lane in range(8)]
        if beat >> 48:
            copies.append(current)
            current = []
    assert not current and len(copies) == len(descriptors)

    model = cm.CobourgModel()
    produced = []
    for word, llrs in zip(descriptors, copies):
        packet = model.take(cm.Descriptor.from_word(word & ((1 << 64) - 1)), llrs)
        produced += [beat.hex() for beat in packet or []]
    assert produced == expected
    assert read_hex(folder, "regs.hex") == model.registers()
