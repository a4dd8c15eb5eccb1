import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import shutil
import time
from pathlib import Path

import numpy as np

import cycle_model
import nr_ldpc as nr
from cobourg_model import (CobourgModel, Descriptor, KIND_CRC_ERROR, KIND_NO_STOP, KIND_PASSED,
                           KIND_REFUSED, KIND_SOFT_DUMP, geometry)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
BG1, BG2 = 0, 1
BARRIER_CYCLES = 256
LOAD_OVERHEAD = 40


# SOURCES
class Source:
    """A transport block: random payload with its CRC, LDPC encoded."""

    def __init__(self, rng, bg, zc, kp, crc24=1, corrupt_crc=False):
        self.rng = rng
        self.bg, self.zc, self.kp, self.crc24 = bg, zc, kp, crc24
        length = 24 if crc24 else 16
        message = nr.attach_crc(rng.integers(0, 2, kp - length), length)

        # a flipped CRC bit still encodes to a valid codeword
        if corrupt_crc:
            message[kp - 1 - int(rng.integers(0, length))] ^= 1
        self.message = message
        self.codeword = nr.encode(bg + 1, zc, message)

    def llrs(self, rv, count, snr_db=None, amplitude=8.0):
        """6-bit LLRs of BPSK over AWGN at Es/N0 = snr_db, scaled so a noise-free LLR is +/-amplitude."""
        bits = nr.rate_match(self.bg + 1, self.zc, self.kp, rv, self.codeword, count)
        received = 1.0 - 2.0 * bits
        if snr_db is not None:
            sigma = np.sqrt(0.5 / 10 ** (snr_db / 10))
            received = received + self.rng.normal(0.0, sigma, count)
        return np.clip(np.round(amplitude * received), -32, 31).astype(np.int64)

    def descriptor(self, tag, rv, e, **fields):
        return Descriptor(bg=self.bg, zc=self.zc, rv=rv, e=e, kp=self.kp, tag=tag,
                          crc24=self.crc24, **fields)


def decode_fields(max_iter, rows, qshift=1, beta=1):
    return dict(decode=1, max_iter=max_iter, rows=rows, qshift=qshift, beta=beta)


# CASE WRITER
class HeldReleaseModel(CobourgModel):
    """The model with every tag release held back until the next barrier."""

    def __init__(self):
        super().__init__()
        self.releasing = {}

    def occupied(self):
        blocks = list(self.blocks.values()) + list(self.releasing.values())
        return sorted((block.base, block.shape.region_words) for block in blocks)

    def release(self, tag):
        self.releasing[tag] = self.blocks.pop(tag)

    def barrier(self):
        self.releasing.clear()

    def check(self, desc):
        if desc.tag in self.releasing:
            return -1
        return super().check(desc)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.model = CobourgModel()
        self.held = HeldReleaseModel()
        self.descriptors = []
        self.llr_beats = []
        self.output_beats = []
        self.checkpoints = []
        self.cycles = 0
        self.sources = []

    def source(self, *arguments, **keywords):
        block = Source(self.rng, *arguments, **keywords)
        self.sources.append(block)
        return block

    def random_llrs(self, count):
        return self.rng.integers(-32, 32, count)

    def copy(self, desc, llrs=None, barrier=False, extra_beats=0, expect=None):
        """Offer one descriptor and its copy; llrs default to random values, e of them."""
        if llrs is None:
            llrs = self.random_llrs(max(desc.e, 1))
        llrs = np.asarray(llrs, dtype=np.int64)
        padding = (-len(llrs)) % 8 + 8 * extra_beats
        stream = np.concatenate([llrs, self.random_llrs(padding)])
        beats = stream.reshape(-1, 8)
        for number, beat in enumerate(beats):
            data = 0
            for lane, value in enumerate(beat):
                data |= (int(value) & 0x3F) << (6 * lane)
            self.llr_beats.append((number == len(beats) - 1) << 48 | data)
        self.descriptors.append(int(barrier) << 64 | desc.word())

        packet = self.model.take(desc, stream)

        # an outcome that changes when releases come late would depend on timing
        if barrier:
            self.held.barrier()
        held = self.held.take(desc, stream)
        assert [b.hex() for b in packet or []] == [b.hex() for b in held or []], \
            f"{self.name}: descriptor {len(self.descriptors)} depends on when a tag is released"
        if barrier:
            self.cycles += BARRIER_CYCLES
        self.cycles += len(beats)
        if packet:
            self.output_beats += [beat.hex() for beat in packet]
            self.cycles += len(packet)
            user = packet[-1].user
            outcome = ((user >> 4) & 7, (user >> 7) & 31, (user >> 12) & 15)
            self.checkpoints.append((desc.tag, outcome))
            if outcome[0] in (KIND_PASSED, KIND_NO_STOP, KIND_CRC_ERROR):
                result = self.model.decodes[-1][1]
                per_iteration = iteration_cycles(desc.graph, desc.zc, desc.rows)
                self.cycles += LOAD_OVERHEAD + result.layers * per_iteration // desc.rows
            if outcome[0] == KIND_SOFT_DUMP:
                self.cycles += LOAD_OVERHEAD
        if expect is not None:
            got = None if packet is None else outcome
            assert expect(got), f"{self.name}: tag {desc.tag} gave {got}"
        return packet

    def write(self, root):
        assert self.model.registers() == self.held.registers()

        # the bench reads STATUS at the end and takes every region to be free
        assert not self.model.blocks, f"{self.name}: tags {sorted(self.model.blocks)} still in use"
        folder = root / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        lines = {
            "count.hex": [f"{len(self.descriptors):08x}", f"{len(self.llr_beats):08x}",
                          f"{len(self.output_beats):08x}"],
            "desc.hex": [f"{word:017x}" for word in self.descriptors],
            "llr.hex": [f"{word:013x}" for word in self.llr_beats],
            "out.hex": self.output_beats,
            "regs.hex": [f"{value & 0xFFFFFFFF:08x}" for value in self.model.registers()],
        }
        for name, content in lines.items():
            (folder / name).write_text("".join(line + "\n" for line in content))

    def summary(self):
        outcomes = " ".join(f"{tag}:{kind}/{iterations}" + (f"/{code}" if code else "")
                            for tag, (kind, iterations, code) in self.checkpoints)
        return (f"{self.name:15s} {len(self.descriptors):4d} {len(self.llr_beats):6d} "
                f"{len(self.output_beats):6d} {self.cycles:7d}  {outcomes}")


_ITERATION_CYCLES = {}


def iteration_cycles(graph, zc, rows):
    key = (graph, zc, rows)
    if key not in _ITERATION_CYCLES:
        _ITERATION_CYCLES[key] = cycle_model.iteration_cycles(graph, zc, rows, iterations=2)[0]
    return _ITERATION_CYCLES[key]


def kind_is(kind, low=1, high=31):
    return lambda got: got is not None and got[0] == kind and low <= got[1] <= high


def refused(code):
    return lambda got: got == (KIND_REFUSED, 0, code)


def no_packet(got):
    return got is None


def check_noise_free(case):
    """Every block of a case decodes from noise-free copies of its first two redundancy versions."""
    for block in case.sources:
        shape = geometry(block.bg + 1, block.zc)
        model = CobourgModel()
        e = shape.n - (shape.k_total - block.kp)
        first = block.descriptor(0, 0, e, first=1)
        last = block.descriptor(0, 2, e, last=1, **decode_fields(4, shape.max_rows))
        model.take(first, block.llrs(0, e))
        packet = model.take(last, block.llrs(2, e))
        wanted = KIND_CRC_ERROR if not nr.crc_passes(block.message, 24 if block.crc24 else 16) \
            else KIND_PASSED
        assert (packet[-1].user >> 4) & 7 == wanted, (case.name, block.bg, block.zc)
        hard = (model.decodes[-1][1].app[:block.kp] < 0).astype(np.uint8)
        assert np.array_equal(hard, block.message)


# CASES
def workload():
    case = Case("workload", 101)
    rows = 42
    snr = -3.0
    blocks = [case.source(BG2, 192, kp) for kp in (1600, 1840, 1456)]
    a, b, c = blocks
    passing = kind_is(KIND_PASSED, 3, 12)

    case.copy(a.descriptor(0, 0, 2400, first=1), a.llrs(0, 2400, snr))
    case.copy(b.descriptor(1, 0, 2600, first=1), b.llrs(0, 2600, snr))
    case.copy(c.descriptor(2, 0, 2000, first=1), c.llrs(0, 2000, snr))
    case.copy(a.descriptor(0, 2, 2400, last=1, **decode_fields(16, rows, 1, 1)),
              a.llrs(2, 2400, snr), expect=passing)
    case.copy(b.descriptor(1, 2, 2600), b.llrs(2, 2600, snr))
    case.copy(c.descriptor(2, 2, 2000), c.llrs(2, 2000, snr))
    case.copy(b.descriptor(1, 3, 2600, last=1, **decode_fields(16, rows, 2, 1)),
              b.llrs(3, 2600, snr), expect=passing)
    case.copy(c.descriptor(2, 3, 2000, last=1, **decode_fields(16, rows, 1, 2)),
              c.llrs(3, 2000, snr), expect=passing)

    # three decodes of equal sums that never stop, 4, 12 and 4 iterations
    d = case.source(BG2, 192, 1800)
    case.copy(d.descriptor(3, 0, 9000, first=1), d.llrs(0, 9000, -7.0), barrier=True)
    for number, limit in enumerate((4, 12, 4)):
        silent = np.concatenate([[0], case.random_llrs(7)])
        case.copy(d.descriptor(3, 1, 1, last=int(number == 2), **decode_fields(limit, rows)),
                  silent, expect=kind_is(KIND_NO_STOP, limit, limit))
    return case


def combine_bg1():
    case = Case("combine_bg1", 202)
    large = case.source(BG1, 176, 3400)
    small = case.source(BG1, 144, 2600)
    snr = -2.5
    dump = dict(decode=1, max_iter=0, rows=46)
    for number, rv in enumerate((0, 2, 3, 1)):
        flags = dict(first=int(number == 0))
        if number in (0, 3):
            flags.update(dump)
        case.copy(large.descriptor(5, rv, 2500, **flags), large.llrs(rv, 2500, snr))
        case.copy(small.descriptor(9, rv, 2300, **flags), small.llrs(rv, 2300, snr))
    case.copy(large.descriptor(5, 0, 1200, last=1, **decode_fields(10, 46, 1, 1)),
              large.llrs(0, 1200, snr), expect=kind_is(KIND_PASSED, 2, 10))
    case.copy(small.descriptor(9, 0, 1000, last=1, **decode_fields(10, 30, 1, 1)),
              small.llrs(0, 1000, snr), expect=kind_is(KIND_PASSED, 2, 10))
    return case


def combine_bg2():
    case = Case("combine_bg2", 303)
    large = case.source(BG2, 192, 1456)
    small = case.source(BG2, 120, 1000, crc24=0)
    snr = -3.0
    dump = dict(decode=1, max_iter=0, rows=42)

    # the small block's last copy wraps (e above Ncb - fillers), so it adds twice
    plan = ((0, 2000, 2000), (3, 2000, 2500), (1, 2000, 2000), (2, 2000, 6500))
    for number, (rv, e_large, e_small) in enumerate(plan):
        last = number == 3
        large_flags = dict(first=int(number == 0))
        small_flags = dict(first=int(number == 0))
        if number in (0, 2):
            large_flags.update(dump)
        if number == 1:
            small_flags.update(dump)
        if last:
            large_flags.update(last=1, **decode_fields(12, 42, 2, 1))
            small_flags.update(last=1, **decode_fields(12, 42, 1, 0))
        case.copy(large.descriptor(0, rv, e_large, **large_flags), large.llrs(rv, e_large, snr),
                  expect=kind_is(KIND_PASSED, 2, 12) if last else None)
        case.copy(small.descriptor(1, rv, e_small, **small_flags), small.llrs(rv, e_small, snr),
                  expect=kind_is(KIND_PASSED, 2, 12) if last else None)
    return case


def backtoback():
    case = Case("backtoback", 404)
    bg2 = case.source(BG2, 192, 1800)
    bg1 = case.source(BG1, 176, 3600, crc24=0)
    dump = dict(decode=1, max_iter=0, rows=42)
    plan = ((0, 9000, 8000), (2, 30000, 35000), (3, 6000, 5000))

    # strong LLRs and copies that wrap twice drive many sums into saturation
    for number, (rv, e_bg2, e_bg1) in enumerate(plan):
        flags = dict(first=int(number == 0), last=int(number == 2), **dump)
        case.copy(bg2.descriptor(0, rv, e_bg2, **flags), bg2.llrs(rv, e_bg2, 2.0, 40.0))
        case.copy(bg1.descriptor(1, rv, e_bg1, **flags), bg1.llrs(rv, e_bg1, 2.0, 40.0))
    return case


def fail_then_pass():
    case = Case("fail_then_pass", 505)
    block = case.source(BG2, 128, 1000, crc24=0)
    snr = -1.0
    case.copy(block.descriptor(4, 0, 1300, first=1, **decode_fields(3, 42)),
              block.llrs(0, 1300, snr), expect=kind_is(KIND_NO_STOP, 3, 3))
    case.copy(block.descriptor(4, 2, 1300), block.llrs(2, 1300, snr))
    case.copy(block.descriptor(4, 3, 1300, **decode_fields(12, 42, 2, 1)),
              block.llrs(3, 1300, snr), expect=kind_is(KIND_PASSED, 2, 12))

    # after a pass, later copies and checkpoints of the tag are dropped
    case.copy(block.descriptor(4, 1, 1300), block.llrs(1, 1300, snr))
    case.copy(block.descriptor(4, 0, 800, last=1, **decode_fields(5, 42)),
              block.llrs(0, 800, snr), expect=no_packet)

    wrong = case.source(BG1, 64, 600, crc24=1, corrupt_crc=True)
    case.copy(wrong.descriptor(6, 0, 2400, first=1, last=1, **decode_fields(8, 46)),
              wrong.llrs(0, 2400, 0.0), expect=kind_is(KIND_CRC_ERROR, 2, 8))

    # the freed tag starts a new block
    again = case.source(BG2, 128, 1000, crc24=0)
    case.copy(again.descriptor(4, 0, 2400, first=1, last=1, **decode_fields(8, 42, 1, 0)),
              again.llrs(0, 2400, 0.0), barrier=True, expect=kind_is(KIND_PASSED, 2, 8))

    # a closed tag whose checkpoint waits behind a long decode keeps its region
    slow = case.source(BG1, 64, 1056)
    waiting = case.source(BG2, 36, 296, crc24=0)
    spacer = case.source(BG2, 36, 296, crc24=0)
    newest = case.source(BG2, 36, 296, crc24=0)
    case.copy(slow.descriptor(10, 0, 3000, first=1, last=1, **decode_fields(6, 46)),
              slow.llrs(0, 3000, -4.0), barrier=True, expect=kind_is(KIND_NO_STOP, 6, 6))
    case.copy(waiting.descriptor(8, 0, 500, first=1), waiting.llrs(0, 500, 0.0))
    case.copy(waiting.descriptor(8, 2, 500, last=1, **decode_fields(8, 42)),
              waiting.llrs(2, 500, 0.0), expect=kind_is(KIND_PASSED, 1, 8))

    # Six copies of another tag stand between the checkpoint and the newest
    # block, more than the design holds between taking a descriptor and
    # combining its copy. A region freed when the checkpoint's copy is combined
    # would then be taken and cleared again before the load.
    case.copy(spacer.descriptor(11, 0, 1000, first=1), spacer.llrs(0, 1000, 0.0))
    for rv in (2, 3, 1, 0):
        case.copy(spacer.descriptor(11, rv, 8), spacer.llrs(rv, 8, 0.0))
    case.copy(spacer.descriptor(11, 2, 8, last=1, **decode_fields(8, 42)),
              spacer.llrs(2, 8, 0.0), expect=kind_is(KIND_PASSED, 1, 8))
    case.copy(newest.descriptor(9, 0, 1000, first=1, last=1, **decode_fields(8, 42)),
              newest.llrs(0, 1000, 0.0), expect=kind_is(KIND_PASSED, 1, 8))
    return case


def desc_errors():
    case = Case("desc_errors", 606)
    valid = case.source(BG1, 176, 1496, crc24=0)
    other = case.source(BG1, 160, 2000, crc24=0)
    case.copy(valid.descriptor(1, 0, 2200, first=1), valid.llrs(0, 2200, 0.0))
    case.copy(other.descriptor(2, 0, 64, first=1), other.llrs(0, 64, 0.0))

    def bad(code, llr_count=None, **fields):
        base = dict(bg=BG2, zc=64, rv=0, e=40, kp=400, tag=8, first=1, rows=42)
        base.update(fields)
        desc = Descriptor(**base)
        count = llr_count if llr_count is not None else max(desc.e, 1)
        case.copy(desc, case.random_llrs(count), expect=refused(code))

    # code 1, one field at a time
    bad(1, zc=17)
    bad(1, bg=BG1, zc=192, kp=1000)
    bad(1, zc=0)
    bad(1, e=0, llr_count=20)
    bad(1, kp=128)
    bad(1, kp=648)
    bad(1, kp=401)
    bad(1, bg=BG1, zc=2, kp=24, crc24=1, decode=1, max_iter=2, tag=11)
    bad(1, decode=1, max_iter=5, rows=3, tag=12)
    bad(1, decode=1, max_iter=5, rows=43, tag=13)
    bad(1, bg=BG1, zc=176, kp=1496, decode=1, max_iter=5, rows=47, tag=14)
    bad(1, reserved=1, tag=15)
    bad(1, first=0, tag=1, e=0, bg=BG1, zc=176, kp=1496, llr_count=8)

    # codes 3, 2 and 4, and their order
    bad(3, tag=1, bg=BG1, zc=176, kp=1496)
    bad(3, tag=2, bg=BG2, zc=192, kp=1000)
    bad(2, tag=3, bg=BG1, zc=176, kp=1496, e=300)
    bad(2, tag=3, bg=BG2, zc=192, kp=1000, e=300)
    bad(4, first=0, tag=7)
    bad(4, first=0, tag=7, decode=1, max_iter=3)
    bad(4, first=0, tag=1, bg=BG2, zc=176, kp=1496)
    bad(4, first=0, tag=1, bg=BG1, zc=160, kp=1496)
    bad(4, first=0, tag=1, bg=BG1, zc=176, kp=1504)

    # rows is not checked without decode
    case.copy(other.descriptor(2, 2, 64, rows=0), other.llrs(2, 64, 0.0))

    # the valid block still decodes, and its tag starts over after release
    case.copy(valid.descriptor(1, 2, 2200), valid.llrs(2, 2200, -2.0))
    case.copy(valid.descriptor(1, 3, 2200, last=1, **decode_fields(10, 46, 1, 1)),
              valid.llrs(3, 2200, -2.0), expect=kind_is(KIND_PASSED, 2, 10))
    case.copy(other.descriptor(2, 3, 64, last=1), other.llrs(3, 64, 0.0))
    late = case.source(BG1, 176, 3000, crc24=1)
    case.copy(late.descriptor(3, 0, 5600, first=1, last=1, **decode_fields(6, 12, 3, 0)),
              late.llrs(0, 5600, 3.0, 16.0), barrier=True, expect=kind_is(KIND_PASSED, 2, 6))
    bad(4, first=0, tag=1, bg=BG1, zc=176, kp=1496)
    return case


def small_zc():
    case = Case("small_zc", 707)
    plan = (
        # bg, zc, kp, crc24, tag, rows, qshift, beta, Es/N0, amplitude, copies as (rv, e)
        (BG1, 2, 40, 0, 0, 46, 0, 0, 2.0, 8, ((0, 300),)),
        (BG2, 15, 144, 0, 1, 42, 1, 0, 1.0, 8, ((1, 900), (3, 203))),
        (BG2, 36, 320, 1, 2, 42, 3, 1, 3.0, 16, ((0, 700), (2, 501))),
        (BG1, 64, 1200, 0, 3, 4, 0, 1, 5.0, 8, ((0, 1500), (1, 1500))),
        (BG2, 72, 600, 0, 4, 42, 2, 3, 0.0, 24, ((2, 1000), (0, 999))),
        (BG1, 104, 2000, 1, 5, 20, 1, 2, 2.0, 16, ((0, 4000), (3, 1500))),
        (BG2, 160, 1400, 0, 6, 30, 1, 1, 0.0, 8, ((0, 3600), (2, 2200))),
    )
    for bg, zc, kp, crc24, tag, rows, qshift, beta, snr, amplitude, copies in plan:
        block = case.source(bg, zc, kp, crc24=crc24)
        for number, (rv, e) in enumerate(copies):
            last = number == len(copies) - 1
            flags = dict(first=int(number == 0), last=int(last))
            if last:
                flags.update(decode_fields(10, rows, qshift, beta))
            elif zc in (104, 160):
                flags.update(decode=1, max_iter=0, rows=rows)

            # the blocks before the last one fill 240 combining words, so it waits for releases
            case.copy(block.descriptor(tag, rv, e, **flags), block.llrs(rv, e, snr, amplitude),
                      barrier=number == 0 and tag == 6,
                      expect=kind_is(KIND_PASSED, 1, 10) if last else None)

    # wrap and a soft dump on the smallest lifting size
    tiny = case.source(BG1, 2, 32, crc24=0)
    case.copy(tiny.descriptor(8, 3, 517, first=1, decode=1, max_iter=0, rows=46),
              tiny.llrs(3, 517, 0.0, 20.0), expect=kind_is(KIND_SOFT_DUMP, 0, 0))

    # tlast before e LLRs, and beats after the e-th LLR
    early = case.source(BG2, 36, 296, crc24=0)
    case.copy(early.descriptor(9, 0, 900, first=1, decode=1, max_iter=0, rows=42),
              early.llrs(0, 300, 3.0))
    case.copy(early.descriptor(9, 2, 301), early.llrs(2, 301, 3.0), extra_beats=3)
    case.copy(early.descriptor(9, 1, 400, last=1, **decode_fields(8, 42, 0, 1)),
              np.concatenate([early.llrs(1, 400, 3.0), case.random_llrs(40)]),
              expect=kind_is(KIND_PASSED, 1, 8))
    case.copy(tiny.descriptor(8, 1, 9, last=1, **decode_fields(6, 46, 0, 0)),
              tiny.llrs(1, 9, 0.0, 20.0), expect=kind_is(KIND_PASSED, 1, 6))

    # Every lifting-size set of both graphs is decoded with all rows somewhere,
    # these small sizes taking the sets that the other blocks leave out. Each
    # shift is kept modulo the largest size of its set, so at these sizes its
    # reduction modulo Zc takes every step.
    full_sets = (
        # bg, zc, kp, crc24, tag
        (BG2, 3, 24, 0, 10),
        (BG1, 5, 104, 0, 11),
        (BG1, 6, 128, 0, 12),
        (BG1, 7, 144, 0, 13),
        (BG1, 9, 176, 1, 14),
        (BG2, 13, 120, 1, 15),
        (BG1, 13, 280, 1, 10),
        (BG1, 15, 320, 0, 11),
        (BG2, 10, 96, 0, 12),
        (BG2, 7, 64, 0, 13),
        (BG2, 11, 104, 1, 14),
    )
    # a barrier before each group of blocks frees the regions of the group before
    for number, (bg, zc, kp, crc24, tag) in enumerate(full_sets):
        block = case.source(bg, zc, kp, crc24=crc24)
        shape = geometry(bg + 1, zc)
        e = shape.n - (shape.k_total - kp)
        case.copy(block.descriptor(tag, 0, e, first=1, last=1, **decode_fields(10, shape.max_rows)),
                  block.llrs(0, e, 1.0), barrier=number in (0, 6), expect=kind_is(KIND_PASSED, 2, 10))
    return case


def boundaries():
    case = Case("boundaries", 909)
    dump = dict(decode=1, max_iter=0, rows=42)

    # At Zc = 64 a group is eight positions of one bank, so K' from 136 to 184
    # puts the first filler on slot 0 of banks 1 to 7, and 192 starts the
    # fillers on a column edge.
    for tag, kp in enumerate(range(136, 200, 8)):
        block = case.source(BG2, 64, kp, crc24=0)
        case.copy(block.descriptor(tag, 0, 400, first=1, last=1, **dump), block.llrs(0, 400, 3.0),
                  expect=kind_is(KIND_SOFT_DUMP, 0, 0))

    # first fillers inside a group: slot 4 of bank 5 at Zc = 52, and at
    # Zc = 176 slot 2 of two classes, in banks 0 and 6
    for tag, (zc, kp) in enumerate(((52, 200), (176, 360)), start=8):
        block = case.source(BG2, zc, kp, crc24=0)
        case.copy(block.descriptor(tag, 0, 400, first=1, last=1, **dump), block.llrs(0, 400, 3.0),
                  barrier=tag == 8, expect=kind_is(KIND_SOFT_DUMP, 0, 0))
    return case


def short():
    case = Case("short", 808)
    block = case.source(BG2, 36, 296, crc24=0)
    case.copy(block.descriptor(0, 0, 600, first=1), block.llrs(0, 600, -1.0))
    case.copy(block.descriptor(0, 2, 600, last=1, **decode_fields(8, 42, 1, 1)),
              block.llrs(2, 600, -1.0), expect=kind_is(KIND_PASSED, 2, 8))
    return case


def rmw_win():
    case = Case("rmw_win", 1010)
    large = case.source(BG1, 176, 3400)
    small = case.source(BG1, 16, 192, crc24=0)
    dump = dict(decode=1, max_iter=0, rows=46)

    # The small block's long copy wraps about seven times over its 34 words
    # a bank while the large block's dump loads, so the load meets banks in
    # which the combiner writes a sum and soon reads the same word again.
    # Random LLRs keep most sums away from saturation.
    case.copy(small.descriptor(2, 0, 400, first=1))
    case.copy(large.descriptor(1, 0, 2500, first=1, last=1, **dump), large.llrs(0, 2500, -2.5),
              expect=kind_is(KIND_SOFT_DUMP, 0, 0))
    case.copy(small.descriptor(2, 2, 6000))
    case.copy(small.descriptor(2, 3, 400, last=1, **dump), expect=kind_is(KIND_SOFT_DUMP, 0, 0))
    return case


GENERATORS = (workload, combine_bg1, combine_bg2, backtoback, fail_then_pass, desc_errors,
              small_zc, boundaries, short, rmw_win)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    start = time.time()
    print(f"{'case':15s} desc  beats    out  cycles  checkpoints tag:kind/iterations[/code]")
    for generator in GENERATORS:
        if arguments.cases and generator.__name__ not in arguments.cases:
            continue
        case = generator()
        check_noise_free(case)
        case.write(arguments.output)
        print(case.summary())
    print(f"written to {arguments.output} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
