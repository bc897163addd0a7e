"""Test cases for the RFI subtractor slice testbench."""

import argparse
import cmath
import copy
import math
import os
import random
import sys
from contextlib import contextmanager

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rfi_model as rm
from rfi_model import Slice

# command codes
OP_END = 0x00
OP_SAMPLE = 0x01
OP_IDLE = 0x02
OP_AHB = 0x03
OP_RESET_ASSERT = 0x04
OP_RESET_RELEASE = 0x05
OP_FABRIC_RESET = 0x06
OP_WAIT_READY = 0x07
OP_BACKGROUND = 0x08
OP_JOIN = 0x09
OP_IDLE_HCLK = 0x0A
OP_MARK = 0x0B
OP_TEST_MODE = 0x0C
OP_RACE_WRITE = 0x0D
OP_RACE_SAMPLE = 0x0E
OP_HEADER = 0x0F

MAGIC = 0x52464943

# output checks
CHECK_EXACT = 0
CHECK_INIT = 1
CHECK_NONE = 2

# response checks
RESP_OKAY = 0
RESP_ERROR = 1
RESP_EITHER = 2
RESP_NONE = 3
RESP_CUT = 4

# wait-state checks
WAIT_ANY = 0
WAIT_ZERO = 1
WAIT_SOME = 2

# transfer flags
AHB_WRITE = 1
AHB_NO_SELECT = 2
AHB_NOT_READY = 4
AHB_CHAINED = 8

# marks
MARK_SUSTAINED_START = 1
MARK_SUSTAINED_END = 2
MARK_POWER_START = 3
MARK_POWER_END = 4
MARK_RECOVERY_START = 5
MARK_RECOVERY_END = 6

TRANS_IDLE = 0
TRANS_BUSY = 1
TRANS_NONSEQ = 2

GAP_AFTER_COMMAND = 1000
LATENCY = 20

# raced writes: any frame phase, and the edges from a write to the end of an update it cancels
ANY_PHASE = 0xFF
WINDOW_LEAD = rm.WINDOW + 1
FIRST_GRANT = 9
WRITE_BACK = 35

# an INIT written at W takes effect at W + 1, drains for 8 cycles and writes 256 words
SWEEP_END = 1 + 8 + 256

# the sweep after the core reset starts after the reset synchronizer's two edges
RESET_SWEEP_END = 2 + 256

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def u16(value):
    return value & 0xFFFF


def pack(ivalue, qvalue):
    return (u16(ivalue) << 16) | u16(qvalue)


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


class Stream:
    """Command stream with the model run alongside it."""

    def __init__(self, name, lanes=8, seed=1):
        self.name = name
        self.lanes = lanes
        self.model = Slice(lanes)
        self.model.release()
        self.rng = random.Random(seed)
        self.words = []
        self.cycle = 0
        self.in_background = False
        self.refused_known = True
        self.pending_init = None
        self.race_state = None
        self.race_error = None
        self.outputs = []
        self.held = 0
        self.held_takes = []
        self.notes = []
        rm.STATS.clear()

    # encoding

    def emit(self, op, count=0, chan=0, nibbles=(0, 0, 0, 0, 0), addr=0, data=(0, 0, 0, 0)):
        word = op << 184 | (count & 0xFFFF) << 168 | (chan & 0xFF) << 160
        for index, nibble in enumerate(nibbles):
            word |= (nibble & 0xF) << (156 - 4 * index)
        word |= (addr & 0xFFF) << 128
        for index, value in enumerate(data):
            word |= (value & 0xFFFFFFFF) << (96 - 32 * index)
        self.words.append(word)
        return len(self.words) - 1

    def write_file(self, path):
        header = (OP_HEADER << 184 | (len(self.words) + 2) << 168 | MAGIC << 96 | self.lanes << 64
                  | self.held << 32)
        lines = ["%048x" % header] + ["%048x" % word for word in self.words] + ["%048x" % 0]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return len(lines)

    # beam port

    def sample(self, chan, ast, ref, delay=0, sof=0, epoch=0, check=CHECK_EXACT):
        assert not self.in_background
        assert 0 <= delay < 0x10000
        self.cycle += delay + 1
        out = self.model.sample(self.cycle, chan, ast, ref, sof, epoch)
        if self.pending_init is None and check == CHECK_INIT:
            raise ValueError("init window check outside a window")
        self.outputs.append((out, ast, check))
        self.emit(OP_SAMPLE, delay, chan, (sof | epoch << 1 | out.held << 2, check, out.flag, 0, 0),
                  data=(pack(*ast), pack(*ref), pack(*out.value), 0))
        self._count_held(out, self.cycle)
        return out

    def _count_held(self, out, take):
        if out.held:
            self.held += 1
            self.held_takes.append((len(self.words) - 1, take))

    def idle(self, cycles, epoch=0):
        assert cycles >= 1
        self.cycle += cycles
        if epoch:
            self.model.epoch()
        self.emit(OP_IDLE, cycles, 0, (epoch << 1, 0, 0, 0, 0))

    # register port

    def _transfer(self, write, addr, wdata, size, trans, flags, resp, wait, expect, alt, mask):
        self.emit(OP_AHB, 0, 0, (flags | write, resp, wait, size, trans), addr,
                  (wdata, expect, alt if alt is not None else expect, mask))
        if not self.in_background:
            self.cycle += GAP_AFTER_COMMAND

    def _taken(self, trans, flags):
        flags &= ~AHB_CHAINED
        return trans >> 1 and not flags & (AHB_NO_SELECT | AHB_NOT_READY)

    def _wait_rule(self, addr, error):
        if error:
            return WAIT_ANY
        if addr in (rm.REG_ID, rm.REG_BRIDGE):
            return WAIT_ZERO
        return WAIT_SOME

    def write(self, addr, data, size=2, trans=TRANS_NONSEQ, flags=0, chained=False):
        flags |= AHB_CHAINED if chained else 0
        if self._taken(trans, flags):
            error = self.model.ahb_write(addr, data, size)
            wait = self._wait_rule(addr, error)
        else:
            error = False
            wait = WAIT_ZERO
        self._transfer(AHB_WRITE, addr, data, size, trans, flags,
                       RESP_ERROR if error else RESP_OKAY, wait, 0, 0, 0)
        return error

    def read(self, addr, size=2, trans=TRANS_NONSEQ, flags=0, mask=0xFFFFFFFF, chained=False):
        flags |= AHB_CHAINED if chained else 0
        if self._taken(trans, flags):
            error, value = self.model.ahb_read(addr, size)
            wait = self._wait_rule(addr, error)
        else:
            error, value, wait, mask = False, 0, WAIT_ZERO, 0
        if addr == rm.REG_REFUSED and not self.refused_known:
            mask = 0
        self._transfer(0, addr, 0, size, trans, flags,
                       RESP_ERROR if error else RESP_OKAY, wait, value, None, mask if not error else 0)
        return value

    def write_expect(self, addr, data, resp, wait=WAIT_ANY):
        self._transfer(AHB_WRITE, addr, data, 2, TRANS_NONSEQ, 0, resp, wait, 0, 0, 0)

    def read_expect(self, addr, resp, value=0, alt=None, mask=0xFFFFFFFF, wait=WAIT_ANY):
        self._transfer(0, addr, 0, 2, TRANS_NONSEQ, 0, resp, wait, value, alt, mask)

    # resets and sweeps

    def core_reset(self, hold=12):
        assert not self.in_background
        # a held sample whose output the reset cuts is not checked, so its mark is taken back
        for index, take in self.held_takes:
            if take + LATENCY > self.cycle:
                self.words[index] &= ~(1 << 158)
                self.held -= 1
        self.held_takes = []
        self.emit(OP_RESET_ASSERT, hold)
        self.model.core_reset()
        self.cycle += GAP_AFTER_COMMAND

    def core_release(self):
        self.emit(OP_RESET_RELEASE)
        self.model.release()
        self.refused_known = True

    def fabric_reset(self, hold=3, at_clk=False):
        """Hold ahb_resetn low for `hold` hclk edges, asserted at an hclk edge or at the next clk edge."""
        assert hold >= 1
        self.emit(OP_FABRIC_RESET, hold, 0, (int(at_clk), 0, 0, 0, 0))

    def test_mode(self, value):
        assert not self.in_background
        self.emit(OP_TEST_MODE, 0, 0, (value, 0, 0, 0, 0))
        self.model.test_mode = bool(value)

    def wait_ready(self):
        assert not self.in_background
        self.emit(OP_WAIT_READY)
        if self.pending_init is not None:
            self.model.k = max(4, self.pending_init & 0xF)
            self.model.freeze_all = self.pending_init >> 9 & 1
            self.model.start_sweep()
            self.pending_init = None
            self.refused_known = False
        self.model.sweep_done()
        self.cycle += GAP_AFTER_COMMAND

    def init_sweep(self):
        self.write(rm.REG_CONTROL, 0x100 | self.model.k)
        self.wait_ready()

    def background_init(self, delay_hclk=0):
        """INIT written from the background thread while samples go on."""
        assert self.model.core_ready
        with self.background():
            if delay_hclk:
                self.idle_hclk(delay_hclk)
            self._transfer(AHB_WRITE, rm.REG_CONTROL, 0x100 | self.model.k, 2, TRANS_NONSEQ, 0,
                           RESP_OKAY, WAIT_SOME, 0, 0, 0)
        self.pending_init = 0x100 | self.model.k

    @contextmanager
    def background(self):
        assert not self.in_background
        index = self.emit(OP_BACKGROUND)
        start = len(self.words)
        self.in_background = True
        try:
            yield
        finally:
            self.in_background = False
            self.words[index] |= (len(self.words) - start) << 168

    def join(self):
        self.emit(OP_JOIN)

    # register writes raced against samples

    @contextmanager
    def race(self, addr, data, first, phase=ANY_PHASE, seen_from=0, sweep_end=None, settle=70):
        """Write a register at the core edge W while the samples of the block go at offsets from W.

        first is the lowest offset used, phase the wanted (W - F) mod II for a frame boundary F, and
        seen_from the first offset whose sample sees the write (0, or 1 for INIT). For INIT, sweep_end
        is the first offset whose sample finds the sweep finished. The block ends settle cycles after
        the cycle that takes its last sample.
        """
        assert not self.in_background and self.race_state is None
        # keep the first sample 64 cycles or more from the last one, as the bench may start a cycle early
        lead = max(2, WINDOW_LEAD - first)
        index = self.emit(OP_RACE_WRITE, lead, phase, (AHB_WRITE, RESP_OKAY, WAIT_ANY, 2, TRANS_NONSEQ), addr,
                          (data, 0, 0, 0))
        self.race_state = {"index": index, "addr": addr, "data": data, "base": self.cycle + lead,
                           "first": first, "last": first - 1, "phase": phase, "seen_from": seen_from,
                           "sweep_end": sweep_end, "done": False, "active": None}
        try:
            yield
        finally:
            self._race_write()
            self.cycle = self.race_state["base"] + self.race_state["last"]
            self.race_state = None
            self.join()
            self.idle(settle)

    def _race_write(self):
        race = self.race_state
        if race["done"]:
            return
        race["done"] = True
        error = self.model.ahb_write(race["addr"], race["data"], active=race["active"])
        self.race_error = error
        word = self.words[race["index"]]
        word &= ~(0xFF << 148)
        word |= (RESP_ERROR if error else RESP_OKAY) << 152 | (WAIT_ANY if error else WAIT_SOME) << 148
        self.words[race["index"]] = word

    def frame_offset(self, offset, phase):
        """F - W of the update of a sample granted at W + offset, where (W - F) mod II is phase."""
        assert phase != ANY_PHASE
        earliest = offset + FIRST_GRANT
        return earliest + (-phase - earliest) % self.model.ii

    def _k_overtaken(self, offset):
        """The k at each edge of the update of a sample taken before a CONTROL write that changes k.

        The write at W sets k at W, so an edge F + e of the update reads the new k when F + e >= W.
        """
        race = self.race_state
        old, new = self.model.k, max(4, race["data"] & 0xF)
        if old == new:
            return None
        assert self.lanes == 8 and race["phase"] != ANY_PHASE
        frame = self.frame_offset(offset, race["phase"])
        return lambda edge: new if frame + edge >= 0 else old

    def race_sample(self, offset, chan, ast, ref, sof=0, epoch=0, check=CHECK_EXACT):
        race = self.race_state
        assert offset > race["last"] and offset >= race["first"]
        race["last"] = offset
        if offset >= race["seen_from"]:
            self._race_write()
        elif offset == race["seen_from"] - 1:
            # a swap of this sample falls in the cycle of the write, which is judged against the bank before it
            race["active"] = self.model.active
        if race["sweep_end"] is not None and offset >= race["sweep_end"]:
            self.model.sweep_done()
        cancelled = False
        if race["addr"] == rm.REG_CONTROL and race["data"] >> 8 & 1 and offset < race["seen_from"]:
            cancelled = self.frame_offset(offset, race["phase"]) + WRITE_BACK > race["seen_from"]
        k_at = None
        if race["addr"] == rm.REG_CONTROL and offset < race["seen_from"]:
            k_at = self._k_overtaken(offset)
        out = self.model.sample(race["base"] + offset, chan, ast, ref, sof, epoch, cancelled=cancelled,
                                k_at=k_at)
        self.outputs.append((out, ast, check))
        self.emit(OP_RACE_SAMPLE, offset, chan, (sof | epoch << 1 | out.held << 2, check, out.flag, 0, 0),
                  data=(pack(*ast), pack(*ref), pack(*out.value), 0))
        self._count_held(out, race["base"] + offset)
        return out

    def idle_hclk(self, cycles):
        self.emit(OP_IDLE_HCLK, cycles)

    def mark(self, ident, chan=0, threshold=0):
        self.emit(OP_MARK, 0, ident, data=(chan, threshold, 0, 0))

    # common sequences

    def load_bank(self, bank, coeffs, commit=True):
        base = rm.bank_base(bank)
        for index, value in enumerate(coeffs):
            assert not self.write(base + 4 * index, value)
        if commit:
            assert not self.write(base + 0x18, 1)

    def check_counters(self):
        for addr in (rm.REG_SAMPLES, rm.REG_REFUSED, rm.REG_SKIPPED, rm.REG_NEGALPHA, rm.REG_STATUS):
            self.read(addr)

    def random_pair(self, scale=32767):
        return (self.rng.randint(-scale - 1, scale), self.rng.randint(-scale - 1, scale))

    def stats(self):
        return dict(rm.STATS)


class Carrier:
    """Reference carrier of one channel and its copy in the astronomy beam."""

    def __init__(self, rng, amplitude, gain, noise, modulation=0.0):
        self.rng = rng
        self.amplitude = amplitude
        self.omega = rng.uniform(-math.pi, math.pi)
        self.start = rng.uniform(-math.pi, math.pi)
        self.gain = gain
        self.noise = noise
        self.modulation = modulation
        self.history = [0j] * 4
        self.count = 0
        self.on = True

    def next(self, stream, chan, sof=0, epoch=0):
        """Return (ast, ref) of the next sample; the astronomy carries the steered reference."""
        if self.on:
            carrier = self.amplitude * cmath.exp(1j * (self.omega * self.count + self.start))
            if self.modulation:
                carrier *= 1 + self.modulation * complex(self.rng.gauss(0, 1), self.rng.gauss(0, 1))
        else:
            carrier = 0j
        self.count += 1
        ref = (clip16(carrier.real), clip16(carrier.imag))
        phase_index, coarse = stream.model.peek(chan, sof, epoch)
        steered = complex(*ref) * cmath.exp(2j * math.pi * phase_index / 1024)
        taps = [steered] + self.history
        self.history = taps[:4]
        sky = complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
        ast = self.gain * taps[coarse] + sky
        return (clip16(ast.real), clip16(ast.imag)), ref


def newton_edge(m):
    """True where y0 dl of the reciprocal lies within y0 of a multiple of 2^25."""
    y0 = rm.SEED[(m >> 8) & 0xFF]
    dl = ((1 << 33) - m * y0) >> 8
    rest = (y0 * dl) % (1 << 25)
    return rest < y0 or rest >= (1 << 25) - y0


def first_update_m(model, taps):
    """Reciprocal mantissa of the first update after a sweep, while P is DELTA times I."""
    scale = model.delta >> 7
    alpha = 0
    for tap in taps:
        alpha += tap[0] * rm.sat(rm.rnd(scale * tap[0], 9), 17) + tap[1] * rm.sat(rm.rnd(scale * tap[1], 9), 17)
    v = alpha + (1 << 28) - (1 << (28 - model.k))
    return v >> (v.bit_length() - 17)


def power_db(values):
    total = sum(v[0] * v[0] + v[1] * v[1] for v in values)
    return 10 * math.log10(max(total, 1) / max(len(values), 1))


def rounds(stream, channels, count, carriers=None, spacing=12, sof_first=True, epoch_round=None,
           random_data=None, check=CHECK_EXACT):
    """Send `count` rounds over `channels`; spacing is an int, a list or a function of the index."""
    outs = []
    for r in range(count):
        for index, chan in enumerate(channels):
            sof = int(sof_first and index == 0)
            epoch = int(epoch_round is not None and r == epoch_round and index == 0)
            if callable(spacing):
                gap = spacing(len(outs))
            elif isinstance(spacing, list):
                gap = spacing[len(outs) % len(spacing)]
            else:
                gap = spacing
            if carriers is not None and chan in carriers:
                ast, ref = carriers[chan].next(stream, chan, sof, epoch)
            else:
                scale = random_data if random_data else 20000
                ast, ref = stream.random_pair(scale), stream.random_pair(scale)
            outs.append(stream.sample(chan, ast, ref, delay=gap - 1, sof=sof, epoch=epoch, check=check))
    return outs


def start(stream, delta=None, k=None, floor=None):
    stream.wait_ready()
    if delta is not None:
        assert not stream.write(rm.REG_DELTA, delta)
    if floor is not None:
        assert not stream.write(rm.REG_FLOOR, floor)
    if k is not None:
        assert not stream.write(rm.REG_CONTROL, k)
    if delta is not None:
        stream.init_sweep()


def steer(stream, bank, coeffs):
    """Load and commit a bank, then request the swap at the next start of spectrum."""
    stream.load_bank(bank, coeffs)
    stream.idle(1, epoch=1)


# workload and throughput

def case_workload():
    s = Stream("workload", seed=11)
    start(s, delta=0x40000, k=4)
    s.read(rm.REG_CHANNELS)
    s.read(rm.REG_STATUS)
    steer(s, 1, [0x00400000, 0x00002000, 0x00000010, 0x12345678, 0x0A3D70A4, 0x00100000])

    carriers = {}
    for chan in range(256):
        gain = cmath.rect(s.rng.uniform(0.3, 0.8), s.rng.uniform(-math.pi, math.pi))
        carriers[chan] = Carrier(s.rng, s.rng.uniform(14000, 20000), gain, noise=16)
    channels = list(range(256))

    # sustained part at the minimum spacing, with a bank swap in the middle
    outs = rounds(s, channels, 6, carriers, spacing=12)
    s.mark(MARK_SUSTAINED_START)
    outs += rounds(s, channels, 4, carriers, spacing=12)
    with s.background():
        s.load_bank(0, [0x00480000, 0x00001000, 0x00000008, 0x2468ACE0, 0x0A3D0000, 0x00080000])
    outs += rounds(s, channels, 3, carriers, spacing=12)
    s.join()
    outs += rounds(s, channels, 1, carriers, spacing=12, epoch_round=0)
    outs += rounds(s, channels, 8, carriers, spacing=12)
    s.mark(MARK_SUSTAINED_END)

    # arrivals 13 and 14 cycles apart, one skipped swap
    outs += rounds(s, channels, 6, carriers, spacing=[13, 14])
    outs += rounds(s, channels, 4, carriers, spacing=[14, 13, 13], epoch_round=0)
    s.mark(MARK_POWER_START)
    last = rounds(s, channels, 4, carriers, spacing=[13, 14])
    s.mark(MARK_POWER_END)
    outs += last
    s.check_counters()
    s.read(rm.REG_CHANNELS)

    ast = [a for (o, a, c) in s.outputs[-len(last):]]
    err = [o.value for o in last]
    floor_db = 10 * math.log10(2 * 16 ** 2)
    s.notes.append("carrier %.1f dB, residual %.1f dB, noise floor %.1f dB, cancellation %.1f dB"
                   % (power_db(ast), power_db(err), floor_db, power_db(ast) - power_db(err)))
    assert power_db(ast) - power_db(err) > 45, "workload does not converge"
    assert all(not o.flag for o in last)
    assert s.model.skipped == 1 and s.model.refused == 0
    return s


# arrival spacing, DR-1

def case_arrivals():
    s = Stream("arrivals", seed=21)
    start(s)
    # delay runs from -0.5 to 3.25 samples over six spectra, so the coarse tap moves through 0, 1 and 2
    steer(s, 1, [0xFF800000, 0x00C00000, 0x00001000, 0x40000000, 0x01234567, 0x00010000])
    channels = [0, 37, 91, 128, 200, 255]
    carriers = {}
    for chan in channels[:4]:
        gain = cmath.rect(s.rng.uniform(0.4, 0.9), s.rng.uniform(-math.pi, math.pi))
        carriers[chan] = Carrier(s.rng, s.rng.uniform(6000, 12000), gain, noise=8, modulation=0.2)
    coarse = set()

    def irregular(index):
        return s.rng.choice([12, 12, 13, 14, 15, 17, 20, 23, 31, 45, 100])

    for spacing in (12, 13, 14, irregular):
        for _ in range(18):
            rounds(s, channels, 1, carriers, spacing=spacing)
            coarse.add(s.model.coarse())
        s.check_counters()
        # restart the delay polynomial for the next spacing
        steer(s, 1 - s.model.active, [0xFF800000, 0x00C00000, 0x00000000, 0x40000000 + s.cycle,
                                      0x01234567, 0x00010000])

    # each channel again 65 cycles after its last sample, then 64, the shortest repeat the contract grants
    rounds(s, channels[:5], 12, carriers, spacing=13)
    rounds(s, channels[:4], 12, carriers, spacing=16)
    s.check_counters()

    # all 256 channels at irregular spacing
    rounds(s, list(range(256)), 1, spacing=irregular, random_data=30000)
    s.check_counters()
    assert coarse == {0, 1, 2}, coarse
    assert s.model.refused == 0
    return s


# contract, masks and gap flags, DR-2

def case_contract():
    s = Stream("contract", seed=31)
    start(s)
    channels = [5, 40, 77, 130, 200, 255]
    carriers = {}
    for chan in channels:
        gain = cmath.rect(s.rng.uniform(0.4, 0.9), s.rng.uniform(-math.pi, math.pi))
        carriers[chan] = Carrier(s.rng, s.rng.uniform(4000, 9000), gain, noise=8, modulation=0.3)
    rounds(s, channels, 6, carriers)
    s.check_counters()

    def one(chan, delay, check=CHECK_EXACT):
        ast, ref = carriers[chan].next(s, chan)
        return s.sample(chan, ast, ref, delay=delay, check=check)

    # too close: refused samples do not restart the spacing
    assert one(5, 11).granted
    assert not one(40, 4).granted
    assert one(40, 6).granted
    assert not one(77, 10).granted
    assert one(77, 0).granted
    assert not one(130, 0).granted
    # same channel in flight or waiting
    assert one(200, 19).granted
    assert not one(200, 39).granted
    assert one(255, 10).granted
    assert not one(200, 11).granted
    assert one(200, 1).granted
    assert one(130, 11).granted
    s.idle(100)
    outs = []
    for _ in range(5):
        outs += rounds(s, channels, 1, carriers)
    assert any(o.granted and o.flag for o in outs)
    s.check_counters()

    # gap flags hold until four samples in a row are stored
    outs = rounds(s, channels, 6, carriers)
    assert not any(o.flag for o in outs[-len(channels):])

    # bypass and freeze masks
    assert not s.write(rm.REG_BYPASS + 4 * (40 >> 5), 1 << (40 & 31))
    assert not s.write(rm.REG_FREEZE + 4 * (130 >> 5), 1 << (130 & 31))
    assert not s.write(rm.REG_FREEZE + 4 * (77 >> 5), 1 << (77 & 31))
    assert not s.write(rm.REG_BYPASS + 4 * (255 >> 5), 1 << 31)
    assert not s.write(rm.REG_FREEZE + 4 * (255 >> 5), 1 << 31)
    s.read(rm.REG_BYPASS + 4)
    s.read(rm.REG_FREEZE + 16)
    outs = rounds(s, channels, 8, carriers)
    assert not any(o.updated for o in outs if o.chan in (40, 77, 130, 255))
    assert all(o.flag for o in outs if o.chan in (40, 255))
    assert not any(o.flag for o in outs if o.chan in (77, 130))
    for addr in range(rm.REG_BYPASS, rm.REG_FREEZE + 0x20, 4):
        assert not s.write(addr, 0)
    outs = rounds(s, channels, 4, carriers)
    assert not any(o.flag for o in outs)
    s.check_counters()

    # window edge: a repeat 64 cycles after a grant is granted. Each pass makes six grants, so
    # that over five passes the repeat meets each of the five recent grants that can block it.
    for _ in range(5):
        s.idle(70)
        assert one(255, 0).granted
        for chan in (40, 77, 130, 200):
            assert one(chan, 11).granted
        out = one(255, 15)
        assert out.granted and not out.flag
    s.check_counters()

    # window edge: 63 cycles after a grant is refused and does not restart the window
    order = [5, 40, 77, 130, 200, 255]
    for first in order[:5]:
        s.idle(70)
        assert one(first, 0).granted
        for chan in [c for c in order if c != first][:4]:
            assert one(chan, 11).granted
        out = one(first, 14)
        assert not out.granted and out.flag
        out = one(first, 0)
        assert out.granted and out.flag
    s.check_counters()
    rounds(s, channels, 5, carriers)

    # spacing edge on channels with a full history: II - 1 is refused, II is granted
    s.idle(100)
    assert one(40, 0).granted
    out = one(77, s.model.ii - 2)
    assert not out.granted and out.flag
    out = one(130, 0)
    assert out.granted and not out.flag
    s.idle(100)
    out = one(200, 0)
    assert out.granted and not out.flag
    out = one(255, s.model.ii - 1)
    assert out.granted and not out.flag
    outs = rounds(s, channels, 6, carriers)
    assert not any(o.flag for o in outs[-len(channels):])
    s.check_counters()

    # every channel in one spectrum with some too close
    rounds(s, list(range(256)), 1, spacing=lambda i: 12 if i % 9 else 7, random_data=8000)
    s.check_counters()
    assert s.model.refused > 20

    race_masks(s, channels, carriers)
    return s


def race_masks(s, channels, carriers):
    """A mask write at every edge of the bridge's window around a sample of its channel. A sample at
    offset -1 has its mask bits read in the cycle of the write. The next sample of the channel shows
    whether the raced one updated the weights."""
    chan = 77
    rounds(s, channels, 5, carriers)
    seen = {}
    for name, base, before, after in (("bypass set", rm.REG_BYPASS, 0, 1), ("bypass cleared", rm.REG_BYPASS, 1, 0),
                                      ("freeze set", rm.REG_FREEZE, 0, 1), ("freeze cleared", rm.REG_FREEZE, 1, 0)):
        addr = base + 4 * (chan >> 5)
        for offset in RACE_OFFSETS:
            others = s.rng.getrandbits(32) & ~(1 << (chan & 31))
            assert not s.write(addr, others | before << (chan & 31))
            with s.race(addr, others | after << (chan & 31), RACE_OFFSETS[0]):
                ast, ref = carriers[chan].next(s, chan)
                out = s.race_sample(offset, chan, ast, ref)
            seen.setdefault(name, []).append("%+d %s" % (offset, "bypassed" if out.flag else
                                                         "frozen" if not out.updated else "updated"))
            ast, ref = carriers[chan].next(s, chan)
            s.sample(chan, ast, ref)
        assert not s.write(addr, 0)
    for name, outcomes in seen.items():
        s.notes.append("%s raced against a sample: %s" % (name, ", ".join(outcomes)))
    assert {"-1 updated", "+0 bypassed"} <= set(seen["bypass set"])
    assert {"-1 frozen", "+0 updated"} <= set(seen["freeze cleared"])
    s.check_counters()


# core reset in traffic, DR-3 and DR-4 on the core side

def case_core_reset():
    s = Stream("core_reset", seed=41)
    start(s, k=6)
    assert not s.write(rm.REG_DELTA, 0x00123456)
    assert not s.write(rm.REG_FLOOR, 0x00000345)
    steer(s, 1, [0x00100000, 0x00010000, 0, 0x11111111, 0x02000000, 0x1000])
    assert not s.write(rm.REG_BYPASS + 8, 0xFFFF0000)
    channels = [3, 64, 99, 150, 201, 250]
    rounds(s, channels, 8, random_data=12000)

    # reset with samples in flight, a bypassed output on the east port when it asserts
    rounds(s, channels, 1, random_data=12000, sof_first=False)
    assert s.sample(90, s.random_pair(), s.random_pair(), delay=11).flag
    s.idle(21)
    s.core_reset(hold=20)
    s.read_expect(rm.REG_DELTA, RESP_ERROR, mask=0, wait=WAIT_ZERO)
    s.read(rm.REG_ID)
    s.read(rm.REG_BRIDGE)
    s.core_release()
    s.read_expect(rm.REG_DELTA, RESP_ERROR, mask=0, wait=WAIT_ZERO)
    s.write_expect(rm.REG_FLOOR, 0x1234, RESP_ERROR, wait=WAIT_ZERO)
    s.read(rm.REG_BRIDGE)

    # samples during the sweep are refused; the swap request is still served
    s.idle(8)
    s.sample(7, s.random_pair(), s.random_pair(), delay=0, sof=1, epoch=1)
    for chan in (8, 9, 7, 10):
        s.sample(chan, s.random_pair(), s.random_pair(), delay=20)
    s.wait_ready()
    for addr in (rm.REG_CONTROL, rm.REG_DELTA, rm.REG_FLOOR, rm.REG_STATUS, rm.REG_BYPASS + 8,
                 rm.REG_BANK1, rm.REG_BANK1 + 0x18):
        s.read(addr)
    s.check_counters()
    assert s.model.skipped == 1 and s.model.refused == 5
    rounds(s, channels, 6, random_data=12000)

    # core reset at several phases of a read and of a write, some after the response
    for phase, write in [(d, w) for w in (0, 1) for d in (0, 1, 2, 3, 4, 6, 8, 11, 14, 17, 20, 24)]:
        assert not s.write(rm.REG_DELTA, 0x00200000 + phase)
        with s.background():
            if write:
                s.write_expect(rm.REG_FLOOR, 0x00000777, RESP_CUT)
            else:
                s.read_expect(rm.REG_DELTA, RESP_CUT, 0x00200000 + phase)
        if phase:
            s.idle(phase)
        s.core_reset(hold=6)
        s.core_release()
        s.join()
        s.wait_ready()
        s.read(rm.REG_FLOOR)
        s.read(rm.REG_DELTA)
    rounds(s, channels, 6, random_data=12000)
    s.check_counters()

    # a core read chained to one that the core reset cut, while that answer may still be on its way
    for phase in range(6):
        with s.background():
            s.read_expect(rm.REG_DELTA, RESP_ERROR, mask=0)
            s._transfer(0, rm.REG_FLOOR, 0, 2, TRANS_NONSEQ, AHB_CHAINED, RESP_ERROR, WAIT_ZERO, 0, 0, 0)
        if phase:
            s.idle(phase)
        s.core_reset(hold=6)
        s.core_release()
        s.join()
        s.wait_ready()
        s.read(rm.REG_FLOOR)

    # core reset at every edge from the read of k = 15 to its answer
    for phase in range(6, 23):
        assert not s.write(rm.REG_CONTROL, 15)
        with s.background():
            s.read_expect(rm.REG_CONTROL, RESP_CUT, 15)
        s.idle(phase)
        s.core_reset(hold=6)
        s.core_release()
        s.join()
        s.wait_ready()
        s.read(rm.REG_CONTROL)
    rounds(s, channels, 6, random_data=12000)
    s.check_counters()

    # test mode bypasses the reset synchronizer, so the beamlet bus follows from the second edge,
    # and holds the SRAMs disabled, so the sweep leaves every word as it was
    s.idle(64)
    s.test_mode(1)
    s.core_reset(hold=6)
    s.core_release()
    s.wait_ready()
    s.test_mode(0)
    s.read(rm.REG_DELTA)
    outs = rounds(s, channels, 3, random_data=12000)
    assert not any(o.flag for o in outs)
    s.check_counters()
    return s


# fabric reset in traffic, DR-3 and DR-4 on the bus side

def case_fabric_reset():
    s = Stream("fabric_reset", seed=51)
    start(s)
    channels = [2, 33, 66, 129, 190, 254]
    carriers = {}
    for chan in channels:
        gain = cmath.rect(s.rng.uniform(0.4, 0.9), s.rng.uniform(-math.pi, math.pi))
        carriers[chan] = Carrier(s.rng, s.rng.uniform(4000, 9000), gain, noise=8, modulation=0.3)
    rounds(s, channels, 6, carriers)

    # fabric reset while samples flow, access in the first cycle after it
    spare = 1 - s.model.active
    with s.background():
        s.idle_hclk(5)
        s.fabric_reset(hold=4)
        assert not s.write(rm.bank_base(spare), 0x0BADF00D)
        s.read(rm.bank_base(spare))
        s.read(rm.REG_ID)
        s.read(rm.REG_STATUS)
        s.fabric_reset(hold=1)
        s.read(rm.REG_BRIDGE)
    rounds(s, channels, 3, carriers)
    s.join()
    rounds(s, channels, 2, carriers)
    s.check_counters()

    # first cycle after the fabric reset, with the bus idle
    s.fabric_reset(hold=2)
    assert not s.write(rm.REG_DELTA, 0x00054321)
    s.read(rm.REG_DELTA)
    s.fabric_reset(hold=1)
    s.read(rm.REG_FLOOR)

    # fabric reset at several phases of a write and of a read
    before = {rm.REG_CONTROL: s.model.k, rm.REG_FLOOR: s.model.floor}
    for phase in range(1, 9):
        old = s.model.delta
        new = 0x00300000 + phase
        with s.background():
            s._transfer(AHB_WRITE, rm.REG_DELTA, new, 2, TRANS_NONSEQ, 0, RESP_NONE, WAIT_ANY, 0, 0, 0)
        s.idle_hclk(phase)
        s.fabric_reset(hold=2)
        s.join()
        s.read_expect(rm.REG_DELTA, RESP_OKAY, old, new)
        for addr, value in before.items():
            s.read_expect(addr, RESP_OKAY, value)
        assert not s.write(rm.REG_DELTA, 0x00010000 * phase + 0x11)
        s.read(rm.REG_DELTA)
    for phase in range(1, 9):
        with s.background():
            s._transfer(0, rm.REG_FLOOR, 0, 2, TRANS_NONSEQ, 0, RESP_NONE, WAIT_ANY, 0, 0, 0)
        s.idle_hclk(phase)
        s.fabric_reset(hold=1)
        s.join()
        s.read(rm.REG_DELTA)
        s.read(rm.REG_CONTROL)

    # short fabric reset pulses asserted between hclk edges, then an access in the first cycle
    for write in (0, 1):
        for phase in range(18):
            old = s.model.delta
            new = 0x00400000 + phase
            with s.background():
                if write:
                    s._transfer(AHB_WRITE, rm.REG_DELTA, new, 2, TRANS_NONSEQ, 0, RESP_NONE, WAIT_ANY, 0, 0, 0)
                else:
                    s._transfer(0, rm.REG_FLOOR, 0, 2, TRANS_NONSEQ, 0, RESP_NONE, WAIT_ANY, 0, 0, 0)
            if phase:
                s.idle(phase)
            s.fabric_reset(hold=1, at_clk=True)
            s.join()
            if write:
                s.read_expect(rm.REG_DELTA, RESP_OKAY, old, new)
                assert not s.write(rm.REG_DELTA, 0x00020000 * phase + 0x33)
            s.read(rm.REG_DELTA)
            s.read(rm.REG_CONTROL)
    rounds(s, channels, 3, carriers)
    s.check_counters()
    return s


# coefficient banks, DR-6 and the second swap without a commit

def case_banks():
    s = Stream("banks", seed=61)
    start(s)
    channels = [1, 50, 100, 150, 220, 251]
    s.read(rm.REG_STATUS)
    rounds(s, channels, 5, random_data=16000)

    # first swap to bank 1
    steer(s, 1, [0x00200000, 0x00100000, 0x00001000, 0x30000000, 0x00400000, 0x00002000])
    s.read(rm.REG_STATUS)
    rounds(s, channels, 3, random_data=16000)
    s.read(rm.REG_STATUS)
    assert s.model.active == 1

    # active bank is refused
    s.write(rm.REG_BANK1, 0x7777)
    s.write(rm.REG_BANK1 + 0x18, 1)
    s.read(rm.REG_BANK1)
    s.read(rm.REG_BANK1 + 0x18)

    # two strobes during a partial write of the committed inactive bank
    assert not s.write(rm.REG_BANK0 + 0x18, 1)
    s.read(rm.REG_STATUS)
    s.load_bank(0, [0x01000000, 0x00200000], commit=False)
    s.idle(3, epoch=1)
    s.idle(2, epoch=1)
    s.read(rm.REG_STATUS)
    rounds(s, channels, 2, random_data=16000)
    assert s.model.skipped == 1 and s.model.active == 1
    s.read(rm.REG_STATUS)
    for index, value in enumerate([0x0, 0x55555555, 0x00400000, 0x00000100]):
        assert not s.write(rm.REG_BANK0 + 8 + 4 * index, value)
    assert not s.write(rm.REG_BANK0 + 0x18, 1)
    s.read(rm.REG_STATUS)

    # two strobes in one spectrum make one swap
    rounds(s, channels, 1, random_data=16000)
    s.idle(2, epoch=1)
    rounds(s, channels[:1], 1, random_data=16000, sof_first=False)
    s.idle(5, epoch=1)
    s.read(rm.REG_STATUS)
    rounds(s, channels, 3, random_data=16000)
    assert s.model.active == 0 and s.model.skipped == 1
    s.check_counters()

    # second swap with no new commit is skipped
    s.idle(1, epoch=1)
    rounds(s, channels, 2, random_data=16000)
    assert s.model.active == 0 and s.model.skipped == 2

    # strobe with the start-of-spectrum sample, then with a later sample
    s.load_bank(1, [0x02400000, 0xFF000000, 0x00000100, 0x0F0F0F0F, 0x12345678, 0x00000001])
    rounds(s, channels, 2, random_data=16000, epoch_round=1)
    assert s.model.active == 1
    s.load_bank(0, [0x00000000, 0x00000000, 0x00000000, 0x80000000, 0x40000000, 0x00000000])
    for index, chan in enumerate(channels):
        s.sample(chan, s.random_pair(16000), s.random_pair(16000), delay=11, sof=int(index == 0),
                 epoch=int(index == 2))
    s.read(rm.REG_STATUS)
    rounds(s, channels, 3, random_data=16000)
    assert s.model.active == 0
    for addr in range(rm.REG_BANK0, rm.REG_BANK1 + 0x1C, 4):
        s.read(addr)
    s.check_counters()

    race_banks(s, channels)
    return s


RACE_OFFSETS = range(-8, 9)


def random_bank(s):
    return [s.rng.randrange(0, 0x02000000), s.rng.randrange(0, 0x00100000), s.rng.randrange(0, 0x1000),
            s.rng.getrandbits(32), s.rng.getrandbits(32), s.rng.getrandbits(20)]


def race_banks(s, channels):
    """A bank write or commit at every edge of the bridge's window around a start-of-spectrum sample
    that carries the epoch strobe. A sample at offset -1 has its swap decided in the cycle of the write."""
    outcomes = {}
    for kind in ("commit", "term", "recommit"):
        for offset in RACE_OFFSETS:
            spare = 1 - s.model.active
            base = rm.bank_base(spare)
            if kind == "commit":
                s.load_bank(spare, random_bank(s), commit=False)
                addr, data = base + 0x18, 1
            else:
                s.load_bank(spare, random_bank(s))
                addr, data = (base + 8, s.rng.getrandbits(12)) if kind == "term" else (base + 0x18, 1)
            s.read(rm.REG_STATUS)
            active = s.model.active
            skipped = s.model.skipped
            with s.race(addr, data, RACE_OFFSETS[0]):
                s.race_sample(offset, channels[0], s.random_pair(16000), s.random_pair(16000), sof=1, epoch=1)
            outcomes.setdefault(kind, set()).add((offset, s.race_error, s.model.active != active,
                                                  s.model.skipped != skipped, s.model.ready[s.model.active]))
            s.read(rm.REG_STATUS)
            rounds(s, channels, 1, random_data=16000)
            rounds(s, channels, 1, random_data=16000, sof_first=False)
    s.read(rm.REG_STATUS)
    s.check_counters()
    for kind, seen in outcomes.items():
        s.notes.append("%s raced against a swap: %s" % (kind, ", ".join(
            "%+d %s%s%s" % (offset, "ERROR " if error else "", "swap" if swapped else "skip" if skip else "none",
                            " ready" if ready else "")
            for offset, error, swapped, skip, ready in sorted(seen))))
    assert outcomes["term"] >= {(-2, True, True, False, 0), (-1, False, True, False, 0), (0, False, False, True, 0)}
    assert (-1, False, True, False, 1) in outcomes["recommit"]
    assert (-1, False, False, True, 0) in outcomes["commit"] and (0, False, True, False, 0) in outcomes["commit"]


# zero reference up to the matrix ceiling, then a returning carrier, DR-5

def case_ceiling():
    s = Stream("ceiling", seed=71)
    start(s, k=4)
    channels = [0, 1, 2, 3, 4, 5]
    carriers = {}
    for chan in channels:
        gain = cmath.rect(s.rng.uniform(0.5, 0.8), s.rng.uniform(-math.pi, math.pi))
        carriers[chan] = Carrier(s.rng, 12000, gain, noise=8)
    rounds(s, channels, 12, carriers)
    for carrier in carriers.values():
        carrier.on = False
    rm.STATS.clear()
    zero_rounds = 0
    while not rm.STATS.get("ceiling_skip") or zero_rounds < 50:
        rounds(s, channels, 1, carriers)
        zero_rounds += 1
    s.check_counters()

    for carrier in carriers.values():
        carrier.on = True
    threshold = int((12000 * 0.5) ** 2 / 1e4)
    s.mark(MARK_RECOVERY_START, 0, threshold)
    outs = rounds(s, channels, 20, carriers)
    s.mark(MARK_RECOVERY_END)
    s.check_counters()
    recovery = next(i for i, o in enumerate(o for o in outs if o.chan == 0)
                    if not o.flag and o.value[0] ** 2 + o.value[1] ** 2 < threshold)
    s.notes.append("ceiling reached after %d zero-reference samples per channel, carrier cancelled "
                   "40 dB again %d samples after it returns" % (zero_rounds, recovery + 1))
    assert rm.STATS.get("ceiling_skip", 0) > 0

    # Random references can leave P indefinite, with off-diagonal terms far above the diagonal. A zero
    # reference then scales every term by 1/lambda, so the off-diagonal terms saturate at both ends before
    # the diagonal reaches the ceiling. Seed 18 was picked by a search over the references' seeds.
    assert not s.write(rm.REG_DELTA, 0x100000)
    s.init_sweep()
    references = random.Random(18)
    channels = [10, 11, 12, 13, 14, 15]
    rm.STATS.clear()
    for _ in range(20):
        for chan in channels:
            ref = (references.randint(-32767, 32767), references.randint(-32767, 32767))
            s.sample(chan, s.random_pair(8000), ref, delay=11)
    for _ in range(120):
        for chan in channels:
            s.sample(chan, s.random_pair(8000), (0, 0), delay=11)
    s.check_counters()
    s.notes.append("matrix terms saturated %d times high and %d times low"
                   % (rm.STATS.get("matrix_saturated_high", 0), rm.STATS.get("matrix_saturated_low", 0)))
    assert rm.STATS.get("matrix_saturated_high") and rm.STATS.get("matrix_saturated_low")
    return s


# negative alpha with a strong constant carrier

def case_negalpha():
    s = Stream("negalpha", seed=81)
    start(s, delta=0x10000, k=8)
    channels = [10, 20, 30, 40, 50, 60]
    for _ in range(70):
        for chan in channels:
            ast = s.random_pair(20000)
            ref = (32767, 32767) if chan != 60 else (-32768, 30000)
            s.sample(chan, ast, ref, delay=11)
        if s.model.negalpha:
            break
    for _ in range(12):
        for chan in channels:
            ref = (32767, 32767) if chan != 60 else (-32768, 30000)
            s.sample(chan, s.random_pair(20000), ref, delay=11)
    s.check_counters()
    # a modulated reference afterwards shows the matrix restart in the outputs
    rounds(s, channels, 10, random_data=9000)
    s.check_counters()
    assert s.model.negalpha > 0
    s.notes.append("negative alpha %d times" % s.model.negalpha)
    return s


# register map, responses and wait states

def case_registers():
    s = Stream("registers", seed=91)
    s.read(rm.REG_BRIDGE)
    s.read(rm.REG_ID)
    s.read_expect(rm.REG_CONTROL, RESP_ERROR, mask=0)
    s.read(rm.REG_BRIDGE, chained=True)
    s._transfer(AHB_WRITE, rm.REG_DELTA, 1, 2, TRANS_NONSEQ, AHB_CHAINED, RESP_ERROR, WAIT_ZERO, 0, 0, 0)
    s._transfer(0, rm.REG_ID, 0, 2, TRANS_NONSEQ, AHB_CHAINED, RESP_OKAY, WAIT_ZERO, rm.ID_VALUE, None, 0xFFFFFFFF)
    s.wait_ready()

    # reset values
    mapped = ([rm.REG_ID, rm.REG_BRIDGE, rm.REG_CONTROL, rm.REG_STATUS, rm.REG_DELTA, rm.REG_FLOOR,
               rm.REG_CHANNELS, rm.REG_SAMPLES, rm.REG_REFUSED, rm.REG_SKIPPED, rm.REG_NEGALPHA, rm.REG_FLOORED]
              + list(range(rm.REG_BANK0, rm.REG_BANK0 + 0x1C, 4)) + list(range(rm.REG_BANK1, rm.REG_BANK1 + 0x1C, 4))
              + list(range(rm.REG_BYPASS, rm.REG_FREEZE + 0x20, 4)))
    for addr in mapped:
        s.read(addr)

    # read and write back
    for value in (0x00A5A5A5, 0x005A5A5A, 0x00000001, 0x007FFFFF, 0x00FFFFFF, 0xFF800001, 0x00800000):
        assert not s.write(rm.REG_DELTA, value)
        assert not s.write(rm.REG_FLOOR, value ^ 0x00FFFF00 & 0x7FFFFF)
        s.read(rm.REG_DELTA)
        s.read(rm.REG_FLOOR)
    for k in (0, 3, 4, 9, 15, 8):
        assert not s.write(rm.REG_CONTROL, k)
        s.read(rm.REG_CONTROL)
    for index, addr in enumerate(range(rm.REG_BYPASS, rm.REG_FREEZE + 0x20, 4)):
        assert not s.write(addr, (0x9E3779B9 * (index + 1)) & 0xFFFFFFFF)
    for addr in range(rm.REG_BYPASS, rm.REG_FREEZE + 0x20, 4):
        s.read(addr)
    for index, addr in enumerate(range(rm.REG_BANK1, rm.REG_BANK1 + 0x18, 4)):
        assert not s.write(addr, 0x01020304 << index & 0xFFFFFFFF)
        s.read(rm.REG_STATUS)
    s.write(rm.REG_BANK1 + 0x18, 0xFFFFFFFF)
    s.read(rm.REG_BANK1 + 0x18)
    s.read(rm.REG_STATUS)

    # unmapped addresses and read-only registers
    for addr in (0x008, 0x00C, 0x024, 0x028, 0x02C, 0x044, 0x0FC, 0x11C, 0x13C, 0x140, 0x1FC, 0x240,
                 0x800, 0xFFC):
        assert s.write(addr, 0xFFFFFFFF)
        s.read(addr)
    for addr in (rm.REG_ID, rm.REG_BRIDGE, rm.REG_STATUS, rm.REG_CHANNELS, rm.REG_SAMPLES,
                 rm.REG_REFUSED, rm.REG_SKIPPED, rm.REG_NEGALPHA, rm.REG_FLOORED):
        assert s.write(addr, 0x00000001)
        s.read(addr)

    # active bank
    assert s.write(rm.REG_BANK0 + 4, 0x1234)
    assert s.write(rm.REG_BANK0 + 0x18, 1)
    s.read(rm.REG_BANK0 + 4)
    s.read(rm.REG_BANK0 + 0x18)

    # sizes, alignment and transfer types
    for size in (0, 1, 3, 4):
        assert s.write(rm.REG_DELTA, 0x00111111, size=size)
        s.read(rm.REG_DELTA, size=size)
        s.read(rm.REG_ID, size=size)
    for addr in (0x019, 0x01A, 0x01B, 0x002, 0x201):
        assert s.write(addr, 0x00222222)
        s.read(addr)
    s.read(rm.REG_DELTA)
    for trans in (TRANS_IDLE, TRANS_BUSY):
        s.write(rm.REG_DELTA, 0x00333333, trans=trans)
        s.read(rm.REG_DELTA, trans=trans)
    s.write(rm.REG_DELTA, 0x00444444, flags=AHB_NO_SELECT)
    s.write(rm.REG_FLOOR, 0x00444444, flags=AHB_NOT_READY)
    s.read(rm.REG_DELTA)
    s.read(rm.REG_FLOOR)

    # transfers back to back, each address phase in the last cycle of the one before
    assert not s.write(rm.REG_DELTA, 0x00123456)
    s.read(rm.REG_DELTA, chained=True)
    s.read(rm.REG_FLOOR, chained=True)
    s.read(rm.REG_ID, chained=True)
    s.read(rm.REG_CONTROL, chained=True)
    s.write(rm.REG_FLOOR, 0x00000999, chained=True)
    s.read(rm.REG_FLOOR, chained=True)
    s.read(0x008, chained=True)
    s.read(rm.REG_DELTA, chained=True)
    s.write(rm.REG_STATUS, 0, chained=True)
    s.write(rm.REG_DELTA, 0x00654321, chained=True)
    s.read(rm.REG_BRIDGE, chained=True)
    s.read(rm.REG_DELTA, chained=True)
    s.read(rm.REG_STATUS, chained=True)
    s.read(rm.REG_DELTA, trans=TRANS_IDLE, chained=True)
    s.read(rm.REG_CHANNELS, chained=True)
    s.read(rm.REG_FLOOR, size=1, chained=True)
    s.read(rm.REG_FLOOR, chained=True)

    # a core read after ID, with other data left by the core read before it
    assert not s.write(rm.REG_DELTA, 0x00345678)
    s.read(rm.REG_DELTA)
    s.read(rm.REG_ID)
    s.read(rm.REG_FLOOR)
    s.read(rm.REG_DELTA, chained=True)
    s.read(rm.REG_ID, chained=True)
    s.read(rm.REG_CONTROL, chained=True)

    # counters after traffic
    rounds(s, [0, 255], 3, random_data=1000, spacing=[40, 12])
    s.check_counters()
    s.read(rm.REG_FLOORED)
    s.read(rm.REG_CHANNELS)
    return s


# initialization command in traffic

def case_init():
    s = Stream("init", seed=101)
    start(s, delta=0x00080000, k=7)
    channels = [4, 44, 88, 132, 176, 220, 240, 252]
    carriers = {}
    for chan in channels:
        gain = cmath.rect(s.rng.uniform(0.4, 0.9), s.rng.uniform(-math.pi, math.pi))
        carriers[chan] = Carrier(s.rng, s.rng.uniform(5000, 9000), gain, noise=8, modulation=0.3)
    steer(s, 1, [0x00300000, 0x00001000, 0, 0x01000000, 0x00800000, 0x100])
    rounds(s, channels, 6, carriers)

    # sweep started while samples flow, at several phases
    pattern = [12, 13, 12, 14]
    for delay in range(9):
        rounds(s, channels, 1, carriers, spacing=12)
        s.idle(11)
        s.background_init(delay)
        rounds(s, channels, 2, carriers, spacing=lambda i: 1 if i == 0 else pattern[i % 4],
               check=CHECK_INIT, sof_first=False)
        s.join()
        s.wait_ready()
        s.read(rm.REG_SAMPLES)
        outs = rounds(s, channels, 5, carriers)
        assert all(o.flag for o in outs[:4 * len(channels)])
        assert not any(o.flag for o in outs[4 * len(channels):])

    # command while the sweep runs, and samples during the sweep
    s.write(rm.REG_CONTROL, 0x100 | s.model.k)
    s.write(rm.REG_CONTROL, 0x100 | s.model.k)
    s.write(rm.REG_DELTA, 0x1)
    for chan in channels[:5]:
        s.sample(chan, s.random_pair(), s.random_pair(), delay=20)
    s.wait_ready()
    s.read(rm.REG_DELTA)
    rounds(s, channels, 6, carriers)
    s.check_counters()

    race_init(s)
    race_sweep_end(s)
    return s


def race_sweep_end(s, sweep_end=SWEEP_END):
    """A sample at every edge around the end of the sweep that INIT starts, then REFUSED."""
    offsets = range(sweep_end - 6, sweep_end + 6)
    granted = []

    # clear REFUSED, which the INIT commands under traffic left unknown
    s.idle(64)
    s.core_reset(hold=6)
    s.core_release()
    s.wait_ready()
    s.read(rm.REG_REFUSED)
    for offset in offsets:
        # let the answer to the last read clear the bridge, which would otherwise hold the write back
        s.idle(32)
        with s.race(rm.REG_CONTROL, 0x100 | s.model.k, offset, seen_from=1, sweep_end=sweep_end):
            out = s.race_sample(offset, 60, s.random_pair(12000), s.random_pair(12000))
        granted.append(out.granted)
        s.wait_ready()
        s.read(rm.REG_REFUSED)
    assert granted == [offset >= sweep_end for offset in offsets]


def negative_next(model, chan, ast, ref):
    """True when the next sample of a channel would stop its update on a negative alpha."""
    trial = copy.deepcopy(model)
    before = trial.negalpha
    trial.sample(trial.last_grant + 100, chan, ast, ref)
    return trial.negalpha > before


def race_init(s, sweep_offsets=(), every=True, sweep_end=None):
    """INIT against negative-alpha updates at every stage and every arrival phase within the frame.

    With a tiny DELTA and a full-scale constant reference the sixth sample of a channel after a sweep
    stops on a negative alpha, so an update that completes leaves its count in NEGALPHA. Four such
    updates 12 cycles apart go with each command, and the first is placed so that the command takes
    effect sigma cycles after its frame boundary, for sigma 26 to 37, which with the other three covers
    -10 to 37. The arrival phase alpha is F - t - 9 for a sample taken at t. Samples at sweep_offsets
    from W fall in the sweep, and with sweep_end channel 255 takes the first sample that the sweep's end
    lets in. Returns how many updates the command met at each W + 1 - F.
    """
    assert not s.write(rm.REG_DELTA, 0x100)
    assert not s.write(rm.REG_CONTROL, 8)
    s.init_sweep()
    channels = [8, 72, 136, 200, 24, 88]
    strong = (32767, 32767)
    completed = 0
    cancelled = 0
    refused = 0
    stages = {}
    for arrival in range(s.model.ii):
        for sigma in range(26, 38):
            for _ in range(5):
                for chan in channels:
                    s.sample(chan, s.random_pair(20000), strong, delay=11)
            first = -8 - arrival - sigma
            phase = (-arrival - first - FIRST_GRANT) % s.model.ii
            negalpha = s.model.negalpha
            with s.race(rm.REG_CONTROL, 0x100 | s.model.k, first, phase=phase, seen_from=1,
                        sweep_end=sweep_end):
                for index, chan in enumerate(channels[:4]):
                    offset = first + 12 * index
                    ast = s.random_pair(20000)
                    assert negative_next(s.model, chan, ast, strong)
                    frame = s.frame_offset(offset, phase)
                    assert frame - offset - FIRST_GRANT == arrival
                    out = s.race_sample(offset, chan, ast, strong)
                    assert out.granted == (offset < 1)
                    if not out.granted:
                        refused += 1
                    elif frame + WRITE_BACK <= 1:
                        completed += 1
                    else:
                        cancelled += 1
                    if out.granted:
                        stages[1 - frame] = stages.get(1 - frame, 0) + 1
                # one sample in the cycle of the write, one in the cycle that takes the command, one after
                s.race_sample(max(-1, offset + 1), channels[4], s.random_pair(20000), strong)
                s.race_sample(max(0, offset + 2), channels[5], s.random_pair(20000), strong)
                out = s.race_sample(max(1, offset + 3), 250, s.random_pair(20000), strong)
                assert not out.granted
                for late in sweep_offsets:
                    assert not s.race_sample(late, 250, s.random_pair(20000), strong).granted
                if sweep_end is not None:
                    assert s.race_sample(sweep_end, 255, s.random_pair(20000), strong).granted
            s.wait_ready()
            assert s.model.negalpha - negalpha == sum(
                1 for index in range(4) if s.frame_offset(first + 12 * index, phase) + WRITE_BACK <= 1)
            s.read(rm.REG_NEGALPHA)
    s.notes.append("INIT against %d negative-alpha samples: %d updates completed, %d cancelled, %d samples refused"
                   % (completed + cancelled + refused, completed, cancelled, refused))
    assert completed and cancelled
    if every:
        every_word(s)
    return stages


def every_word(s, delta=rm.RESET_DELTA):
    """Every word of every channel as the last sweep left it."""
    assert not s.write(rm.REG_DELTA, delta)
    s.init_sweep()
    rounds(s, list(range(256)), 6, random_data=12000)
    s.check_counters()


# forgetting factors, saturation and floor

def case_forgetting():
    s = Stream("forgetting", seed=111)
    start(s, k=15)
    channels = [9, 59, 109, 159, 209, 249]
    carriers = {}
    for chan in channels:
        gain = cmath.rect(s.rng.uniform(0.4, 0.9), s.rng.uniform(-math.pi, math.pi))
        carriers[chan] = Carrier(s.rng, s.rng.uniform(3000, 9000), gain, noise=8, modulation=0.3)
    rounds(s, channels, 12, carriers)
    assert not s.write(rm.REG_CONTROL, 2)
    s.read(rm.REG_CONTROL)
    rounds(s, channels, 12, carriers)

    # saturation: weak references let the weights run off, strong ones saturate the gain vector and error
    start(s, delta=0x7FFFFF, k=4, floor=0x300)
    rm.STATS.clear()
    for r in range(40):
        scale = 30000 if r % 7 == 6 else 100
        for chan in channels:
            s.sample(chan, s.random_pair(20000), s.random_pair(scale), delay=11)
    for name in ("weight_saturated", "error_saturated", "pi_saturated", "ceiling_skip"):
        assert rm.STATS.get(name), name

    # a high floor holds the diagonal up
    start(s, delta=0x1000, k=5, floor=0x200000)
    rm.STATS.clear()
    rounds(s, channels, 8, carriers)
    assert rm.STATS.get("floor")

    # DELTA and FLOOR written with bit 23 set keep bits 22:0, so the diagonal stays positive
    for delta, floor, floored in ((0x00C00000, 0x00C00000, True), (0x00FFFFFF, 0x00400000, False),
                                  (0x80A00000, 0x00FFFFFF, True)):
        start(s, delta=delta, k=6, floor=floor)
        assert s.model.delta == delta & 0x7FFFFF and s.model.floor >= 1 << 22
        s.read(rm.REG_DELTA)
        s.read(rm.REG_FLOOR)
        rm.STATS.clear()
        rounds(s, channels, 8, carriers)
        assert bool(rm.STATS.get("floor")) == floored and not s.model.negalpha
        s.check_counters()

    # rotation overflow at 45 degrees
    steer(s, 1, [0, 0, 0, 0x20000000, 0, 0])
    rm.STATS.clear()
    for r in range(6):
        for index, chan in enumerate(channels):
            s.sample(chan, s.random_pair(), (-32768, -32768) if r % 2 else (32767, 32767), delay=11,
                     sof=int(index == 0))
    assert rm.STATS.get("rotation_saturated")
    s.check_counters()

    # first updates at the rounding edges of the Newton step, then outputs with their weights
    start(s, delta=0x100000, k=8)
    edge_channels = list(range(16, 256, 10))
    for _ in range(4):
        for chan in edge_channels:
            s.sample(chan, s.random_pair(4000), s.random_pair(4000), delay=11)
    assert s.model.coarse() == 0
    for chan in edge_channels:
        history = s.model.chan_state[chan].hist
        ref = s.random_pair(4000)
        while not newton_edge(first_update_m(s.model, [s.model.rotate(chan, ref)] + history[:2])):
            ref = s.random_pair(4000)
        assert s.sample(chan, s.random_pair(4000), ref, delay=11).updated
    rounds(s, edge_channels, 3, sof_first=False, random_data=4000)
    s.check_counters()
    return s


# diagonal floor and the FLOORED counter

FLOOR_PATTERNS = ("0", "1", "2", "01", "02", "12", "012")


def floors_next(model, chan, ast, ref):
    """True when the next sample of a channel, with its mask bits cleared, would floor a diagonal term."""
    saved = dict(rm.STATS)
    trial = copy.deepcopy(model)
    trial.bypass = [0] * 8
    trial.freeze = [0] * 8
    before = trial.floored
    trial.sample((trial.last_grant or 0) + 100, chan, ast, ref)
    rm.STATS.clear()
    rm.STATS.update(saved)
    return trial.floored > before


def bursty_pair(s):
    return s.random_pair(s.rng.choice([30000, 3000, 300, 30]))


def case_floor():
    s = Stream("floor", seed=131)
    start(s, delta=0x10000, k=8, floor=0x4000)
    s.read(rm.REG_FLOORED)
    channels = [6, 47, 88, 129, 170, 211]
    frozen, bypassed = 29, 252
    assert not s.write(rm.REG_FREEZE + 4 * (frozen >> 5), 1 << (frozen & 31))
    assert not s.write(rm.REG_BYPASS + 4 * (bypassed >> 5), 1 << (bypassed & 31))

    # references that jump between four levels, so that one, two or three terms reach the floor
    rm.STATS.clear()
    masked = 0
    for r in range(96):
        for chan in channels + [frozen, bypassed]:
            ast, ref = s.random_pair(20000), bursty_pair(s)
            if chan in (frozen, bypassed) and s.model.chan_state[chan].fill == 4:
                masked += floors_next(s.model, chan, ast, ref)
            s.sample(chan, ast, ref, delay=11)
        if r % 4 == 3:
            s.read(rm.REG_FLOORED)
    s.check_counters()
    stats = s.stats()
    s.notes.append("%d of %d updates floored, %d with a term left at the floor, %d masked samples would have"
                   % (stats["floor"], stats["update"], stats.get("floor_equal", 0), masked))
    s.notes.append("floored terms: " + ", ".join("%s %d" % (p, stats.get("floor_terms_" + p, 0))
                                                  for p in FLOOR_PATTERNS))
    assert all(stats.get("floor_terms_" + p) for p in FLOOR_PATTERNS)
    assert stats["update"] > stats["floor"] and stats.get("floor_equal") and masked
    assert s.model.floored >= 256

    # a read while the masked channels take samples, then a refused write
    s.idle(64)
    floored = s.model.floored
    with s.background():
        s.read(rm.REG_FLOORED)
    for _ in range(4):
        for chan in (frozen, bypassed):
            s.sample(chan, s.random_pair(20000), s.random_pair(30000), delay=35)
    s.join()
    assert s.model.floored == floored
    assert s.write(rm.REG_FLOORED, 0)
    assert s.write(rm.REG_FLOORED, 0xFFFFFFFF)
    s.read(rm.REG_FLOORED)

    # FLOOR far above the settled diagonal, so that every update floors and the count passes 2^11
    assert not s.write(rm.REG_FLOOR, 0x40000)
    for r in range(300):
        for chan in channels:
            s.sample(chan, s.random_pair(20000), s.random_pair(30000), delay=11)
        if r % 8 == 7:
            s.read(rm.REG_FLOORED)
    s.read(rm.REG_FLOORED)
    assert s.model.floored >= 2048 + 96

    # DELTA below FLOOR: a full-scale constant reference floors twice, then stops on a negative alpha
    assert not s.write(rm.REG_DELTA, 0x40)
    assert not s.write(rm.REG_FLOOR, 0x80)
    s.init_sweep()
    s.read(rm.REG_FLOORED)
    strong = (32767, 32767)
    negalpha = s.model.negalpha
    for _ in range(12):
        for chan in channels:
            ref = strong if chan in channels[:2] else bursty_pair(s)
            s.sample(chan, s.random_pair(20000), ref, delay=11)
    s.read(rm.REG_FLOORED)
    s.read(rm.REG_NEGALPHA)
    assert s.model.negalpha - negalpha >= 4

    race_floor(s)

    # core reset with a floored update in flight, then a read in the first cycle after it
    for _ in range(5):
        for chan in channels:
            s.sample(chan, s.random_pair(20000), bursty_pair(s), delay=11)
    assert floors_next(s.model, channels[0], (100, 100), strong)
    s.sample(channels[0], (100, 100), strong, delay=11)
    s.idle(5)
    s.core_reset(hold=12)
    s.core_release()
    assert s.model.ahb_read(rm.REG_FLOORED)[0]
    s.read_expect(rm.REG_FLOORED, RESP_ERROR, mask=0, wait=WAIT_ZERO)
    s.wait_ready()
    s.read(rm.REG_FLOORED)
    assert s.model.floored == 0

    # count again from zero
    start(s, delta=0x10000, floor=0x4000)
    for r in range(12):
        for chan in channels:
            s.sample(chan, s.random_pair(20000), bursty_pair(s), delay=11)
        if r % 4 == 3:
            s.read(rm.REG_FLOORED)
    s.check_counters()
    s.read(rm.REG_FLOORED)
    assert s.model.floored
    s.notes.append("FLOORED read back as %d at the end" % s.model.floored)
    return s


def race_floor(s):
    """INIT at W against first updates after a sweep, each of which floors all three terms.

    The first update of each race writes back at W + 36 - sigma, so it is counted for sigma 35 (W + 1)
    and cancelled for sigma 34 (W + 2). The other three are cancelled.
    """
    channels = [8, 72, 136, 200, 24, 88]
    completed = 0
    cancelled = 0
    s.init_sweep()
    for arrival in (0, 7):
        for sigma in (34, 35):
            for _ in range(4):
                for chan in channels:
                    s.sample(chan, s.random_pair(20000), s.random_pair(30000), delay=11)
            first = -8 - arrival - sigma
            phase = (-arrival - first - FIRST_GRANT) % s.model.ii
            floored = s.model.floored
            done = 0
            with s.race(rm.REG_CONTROL, 0x100 | s.model.k, first, phase=phase, seen_from=1):
                for index, chan in enumerate(channels[:4]):
                    offset = first + 12 * index
                    ast, ref = s.random_pair(20000), s.random_pair(30000)
                    assert floors_next(s.model, chan, ast, ref)
                    frame = s.frame_offset(offset, phase)
                    assert frame - offset - FIRST_GRANT == arrival
                    assert s.race_sample(offset, chan, ast, ref).granted
                    if frame + WRITE_BACK <= 1:
                        done += 1
                    else:
                        cancelled += 1
                s.race_sample(max(-1, offset + 1), channels[4], s.random_pair(20000), s.random_pair(30000))
                s.race_sample(max(0, offset + 2), channels[5], s.random_pair(20000), s.random_pair(30000))
                assert not s.race_sample(max(1, offset + 3), 250, s.random_pair(20000), s.random_pair(30000)).granted
            s.wait_ready()
            assert s.model.floored - floored == done == int(sigma >= 35)
            completed += done
            s.read(rm.REG_FLOORED)
    s.notes.append("INIT against %d floored updates: %d completed, %d cancelled"
                   % (completed + cancelled, completed, cancelled))


# FREEZE_ALL, CONTROL bit 9, from release 1.5

FREEZE_ALL = 0x200


def counts_unheld(model, chan, ast, ref):
    """FLOORED and NEGALPHA steps of the next sample of a channel if FREEZE_ALL were 0."""
    saved = dict(rm.STATS)
    trial = copy.deepcopy(model)
    trial.freeze_all = 0
    trial.sample((trial.last_grant or 0) + 100, chan, ast, ref)
    rm.STATS.clear()
    rm.STATS.update(saved)
    return trial.floored - model.floored, trial.negalpha - model.negalpha


def held_rounds(s, channels, count, reference):
    """Send rounds 12 cycles apart while FREEZE_ALL is 1, and return the FLOORED and NEGALPHA steps that
    the held samples would have made without it."""
    assert s.model.freeze_all
    floored = s.model.floored
    negalpha = s.model.negalpha
    would = [0, 0]
    for _ in range(count):
        for chan in channels:
            ast, ref = s.random_pair(20000), reference()
            steps = counts_unheld(s.model, chan, ast, ref)
            out = s.sample(chan, ast, ref, delay=11)
            if out.held:
                would[0] += steps[0]
                would[1] += steps[1]
            assert not out.updated
    assert s.model.floored == floored and s.model.negalpha == negalpha
    return would


def case_freeze_all():
    s = Stream("freeze_all", seed=141)
    start(s, delta=0x10000, k=8, floor=0x4000)
    channels = [6, 47, 88, 129, 170, 211]
    frozen, bypassed = 29, 252
    everyone = channels + [frozen, bypassed]
    freeze_word = rm.REG_FREEZE + 4 * (frozen >> 5)
    bypass_word = rm.REG_BYPASS + 4 * (bypassed >> 5)
    assert not s.write(freeze_word, 1 << (frozen & 31))
    assert not s.write(bypass_word, 1 << (bypassed & 31))
    s.read(rm.REG_CONTROL)

    # fill the histories, with updates that floor
    for _ in range(6):
        for chan in everyone:
            s.sample(chan, s.random_pair(20000), bursty_pair(s), delay=11)
    s.read(rm.REG_FLOORED)
    assert s.model.floored

    # hold every channel from one write, the masks keeping their values
    assert not s.write(rm.REG_CONTROL, FREEZE_ALL | 8)
    s.read(rm.REG_CONTROL)
    s.read(freeze_word)
    s.read(bypass_word)
    before = len(s.outputs)
    would = held_rounds(s, everyone, 8, lambda: bursty_pair(s))
    outs = [o for (o, a, c) in s.outputs[before:]]
    assert all(o.flag and not o.held for o in outs if o.chan == bypassed)
    assert all(o.filtered and not o.held for o in outs if o.chan == frozen)
    assert all(o.held for o in outs if o.chan in channels)
    assert would[0] > 0
    s.notes.append("%d held samples would have floored" % would[0])
    s.read(rm.REG_FLOORED)
    s.read(rm.REG_NEGALPHA)
    s.read(freeze_word)
    s.read(bypass_word)

    # writes to other registers leave the bit, with bit 9 of their data 0
    assert not s.write(rm.REG_FREEZE + 12, 0)
    assert not s.write(rm.REG_DELTA, 0x10000)
    s.read(rm.REG_CONTROL)
    held_rounds(s, everyone, 1, lambda: bursty_pair(s))

    # every CONTROL write sets the bit with k, whatever the other bits
    for data in (0xFFFFFEF6, 0x00000202):
        assert not s.write(rm.REG_CONTROL, data)
        s.read(rm.REG_CONTROL)
        held_rounds(s, everyone, 1, lambda: bursty_pair(s))
    assert not s.write(rm.REG_CONTROL, 0x0000000A)
    s.read(rm.REG_CONTROL)
    outs = rounds(s, everyone, 2, sof_first=False, random_data=20000)
    assert all(o.updated for o in outs if o.chan in channels)

    # a write elsewhere with bit 9 of its data 1 does not set the bit
    assert not s.write(rm.REG_CONTROL, 8)
    assert not s.write(rm.REG_BYPASS + 12, FREEZE_ALL)
    s.read(rm.REG_CONTROL)
    assert not s.write(rm.REG_BYPASS + 12, 0)
    rounds(s, everyone, 1, sof_first=False, random_data=20000)
    s.check_counters()
    s.read(rm.REG_FLOORED)

    race_freeze_all(s, channels[2], channels[:2])

    # NEGALPHA held: a tiny DELTA, the reset FLOOR and a full-scale constant reference stop the second
    # update after a sweep on a negative alpha. INIT without bit 9 clears the bit.
    strong = (32767, 32767)
    assert not s.write(rm.REG_DELTA, 0x100)
    assert not s.write(rm.REG_FLOOR, rm.RESET_FLOOR)
    assert not s.write(rm.REG_CONTROL, FREEZE_ALL | 8)
    s.init_sweep()
    s.read(rm.REG_CONTROL)
    for _ in range(5):
        for chan in channels:
            s.sample(chan, s.random_pair(20000), strong, delay=11)
    assert all(negative_next(s.model, chan, (0, 0), strong) for chan in channels)
    negalpha = s.model.negalpha
    assert not s.write(rm.REG_CONTROL, FREEZE_ALL | 8)
    s.read(rm.REG_CONTROL)
    would = held_rounds(s, channels, 4, lambda: strong)
    assert would[1] == 4 * len(channels)
    s.notes.append("%d held samples would have stopped on a negative alpha" % would[1])
    s.read(rm.REG_NEGALPHA)
    assert not s.write(rm.REG_CONTROL, 8)
    for chan in channels:
        s.sample(chan, s.random_pair(20000), strong, delay=11)
    assert s.model.negalpha - negalpha == len(channels)
    s.read(rm.REG_NEGALPHA)

    # INIT written with bit 9: the sweep runs and the samples after it are held once their histories
    # fill. FLOOR above DELTA would floor every update.
    assert not s.write(rm.REG_DELTA, 0x10000)
    assert not s.write(rm.REG_FLOOR, 0x40000)
    assert not s.write(rm.REG_CONTROL, 0x100 | FREEZE_ALL | 8)
    s.wait_ready()
    s.read(rm.REG_CONTROL)
    s.read(freeze_word)
    outs = rounds(s, everyone, 4, sof_first=False, random_data=20000)
    assert all(o.flag for o in outs if o.granted)
    would = held_rounds(s, everyone, 6, lambda: bursty_pair(s))
    assert would[0] > 0
    s.notes.append("%d held samples after INIT with the bit would have floored" % would[0])
    s.read(rm.REG_FLOORED)

    # fabric reset alone while samples flow: the bit stays 1 and reads back in the first cycle after it
    with s.background():
        s.idle_hclk(5)
        s.fabric_reset(hold=4)
        s.read(rm.REG_CONTROL)
    held_rounds(s, everyone, 3, lambda: bursty_pair(s))
    s.join()
    s.idle(rm.WINDOW)
    s.fabric_reset(hold=2)
    s.read(rm.REG_CONTROL)
    s.read(bypass_word)
    held_rounds(s, everyone, 2, lambda: bursty_pair(s))
    s.check_counters()
    s.read(rm.REG_FLOORED)

    # core reset with held samples in flight, then an access in the first cycle after it
    for chan in channels[:2]:
        s.sample(chan, s.random_pair(20000), bursty_pair(s), delay=11)
    s.idle(5)
    s.core_reset(hold=12)
    s.core_release()
    s.read_expect(rm.REG_CONTROL, RESP_ERROR, mask=0, wait=WAIT_ZERO)
    s.wait_ready()
    s.read(rm.REG_CONTROL)
    s.read(freeze_word)
    s.read(bypass_word)
    s.read(rm.REG_FLOORED)
    assert s.model.freeze_all == 0 and s.model.floored == 0

    # samples update and floor again after the reset
    start(s, delta=0x10000, floor=0x4000)
    outs = rounds(s, everyone, 8, sof_first=False, random_data=20000)
    assert any(o.updated for o in outs) and not any(o.held for o in outs)
    s.check_counters()
    s.read(rm.REG_FLOORED)
    assert s.model.floored
    s.notes.append("%d samples held by FREEZE_ALL" % s.held)
    return s


def race_freeze_all(s, chan, others):
    """A CONTROL write that sets or clears FREEZE_ALL at every edge from W - 8 to W + 8 against a sample
    of one channel. Two other channels take samples 24 and 12 cycles earlier, so that their updates are
    waiting or in flight at W. The next sample of the channel shows whether the raced one updated."""
    seen = {}
    for name, before, after in (("set", 0, FREEZE_ALL), ("cleared", FREEZE_ALL, 0)):
        for offset in RACE_OFFSETS:
            assert not s.write(rm.REG_CONTROL, before | s.model.k)
            with s.race(rm.REG_CONTROL, after | s.model.k, RACE_OFFSETS[0] - 24):
                for lead, other in zip((24, 12), others):
                    out = s.race_sample(offset - lead, other, s.random_pair(20000), bursty_pair(s))
                    assert out.held == bool(before)
                out = s.race_sample(offset, chan, s.random_pair(20000), bursty_pair(s))
            seen.setdefault(name, []).append("%+d %s" % (offset, "held" if out.held else "updated"))
            s.sample(chan, s.random_pair(20000), bursty_pair(s))
    for name, outcomes in seen.items():
        s.notes.append("FREEZE_ALL %s raced against a sample: %s" % (name, ", ".join(outcomes)))
    assert {"-1 updated", "+0 held"} <= set(seen["set"])
    assert {"-1 held", "+0 updated"} <= set(seen["cleared"])
    assert not s.write(rm.REG_CONTROL, s.model.k)
    s.check_counters()
    s.read(rm.REG_FLOORED)


# CONTROL writes that change k and FREEZE_ALL together, against updates at every edge

K_STEPS = (5, 14)


def case_freeze_k():
    s = Stream("freeze_k", seed=161)
    start(s, delta=0x00020000, k=K_STEPS[0])
    channels = [3, 45, 87, 129, 171, 213]
    carriers = {}
    for chan in channels:
        gain = cmath.rect(s.rng.uniform(0.4, 0.9), s.rng.uniform(-math.pi, math.pi))
        carriers[chan] = Carrier(s.rng, s.rng.uniform(300, 1500), gain, noise=6, modulation=0.3)
    rounds(s, channels, 6, carriers)
    s.read(rm.REG_CONTROL)

    # k raised with the bit set, then lowered, for every phase of the write in the frame
    overtaken = {}
    for before, after in (K_STEPS, K_STEPS[::-1]):
        for phase in range(s.model.ii):
            edges = race_freeze_k(s, channels, carriers, before, after, phase)
            for edge, mixed in edges.items():
                overtaken.setdefault(edge, set()).add(mixed)
    s.notes.append("updates overtaken by a k change at W - F = %d to %d, mixed from %d to %d"
                   % (min(overtaken), max(overtaken), min(e for e, m in overtaken.items() if True in m),
                      max(e for e, m in overtaken.items() if True in m)))
    stats = s.stats()
    s.notes.append("%d updates with both k values, %d of them counted as negative by the sign test's k"
                   % (stats.get("k_mixed", 0), stats.get("negative_alpha_from_k", 0)))
    assert set(range(0, 48)) <= set(overtaken)
    assert stats.get("negative_alpha_from_k", 0) > 0
    s.check_counters()
    s.read(rm.REG_FLOORED)
    return s


def race_freeze_k(s, channels, carriers, before, after, phase):
    """Set FREEZE_ALL and change k in one write at W, with four updates overtaken at W - F = phase,
    phase + 12, phase + 24 and phase + 36, then clear the bit and change k back in one write. Returns
    whether each overtaken update used both k values, by W - F."""
    assert not s.write(rm.REG_CONTROL, before)
    rounds(s, channels, 2, carriers)
    arrival = phase * 7 % s.model.ii
    edges = {}
    first = -(phase + 36) - FIRST_GRANT - arrival
    with s.race(rm.REG_CONTROL, FREEZE_ALL | after, first, phase=phase):
        for index in range(4):
            offset = first + 12 * index
            assert s.frame_offset(offset, phase) == -(phase + 36 - 12 * index)
            mixed = s.stats().get("k_mixed", 0)
            ast, ref = carriers[channels[index]].next(s, channels[index])
            out = s.race_sample(offset, channels[index], ast, ref)
            assert out.updated
            edges[phase + 36 - 12 * index] = s.stats().get("k_mixed", 0) > mixed
        for chan in channels[4:]:
            offset = max(-1, offset + 12) if offset < 0 else offset + 12
            ast, ref = carriers[chan].next(s, chan)
            out = s.race_sample(offset, chan, ast, ref)
            assert out.held == (offset >= 0)
    s.read(rm.REG_CONTROL)
    rounds(s, channels, 1, carriers)
    s.read(rm.REG_NEGALPHA)

    # clear the bit and take k back against samples on both sides of the write
    with s.race(rm.REG_CONTROL, before, -13, phase=phase):
        for offset, chan in zip((-13, -1, 11, 23), channels):
            ast, ref = carriers[chan].next(s, chan)
            out = s.race_sample(offset, chan, ast, ref)
            assert out.held == (offset < 0) and out.updated == (offset >= 0)
    s.read(rm.REG_CONTROL)
    rounds(s, channels, 3, carriers)
    s.read(rm.REG_NEGALPHA)
    s.read(rm.REG_FLOORED)
    return edges


# the derivative on four 512x64 SRAMs: every port collision of its schedule, INIT and core reset
# at every stage of the word pairs, and the first samples after its sweep of marked words

# W + 1 - F of an INIT against an update started at F that cuts a write pair or falls between the
# words of a read pair
PAIR_STAGES = (1, 5, 6, 7, 8, 21, 24) + tuple(range(29, 37))

# the bus side takes core_ready through a two-stage synchronizer on hclk, so a core access that
# follows the first grant after a sweep waits two hclk cycles, the least that avoids an ERROR
READY_HCLK = 2

# channels that hold state when INIT comes, among them the sweep's first and last and both ends of
# mask words
RICH = (255, 0, 31, 32, 63, 64, 95, 127, 128, 160, 191, 224)


def case_sram512():
    s = Stream("sram512", seed=181)
    start(s, delta=0x00060000, k=6)
    filled = [1, 46, 93, 130, 171, 214, 255]
    fresh = [17, 102, 201]
    frozen = 130
    carriers = {}
    for chan in filled + fresh:
        gain = cmath.rect(s.rng.uniform(0.4, 0.9), s.rng.uniform(-math.pi, math.pi))
        carriers[chan] = Carrier(s.rng, s.rng.uniform(4000, 9000), gain, noise=8, modulation=0.3)

    # coarse delay 2, so that the filter takes two of its taps from the second history word
    steer(s, 1, [0x02300000, 0, 0, 0x01000000, 0x00800000, 0x100])
    rounds(s, filled, 8, carriers)
    assert not s.write(rm.REG_FREEZE + 4 * (frozen >> 5), 1 << (frozen & 31))
    sram512_bursts(s, filled, fresh, carriers)
    assert not s.write(rm.REG_FREEZE + 4 * (frozen >> 5), 0)

    # coarse delay 1, and the phase walked by spacings of 13 and 14
    steer(s, 0, [0x01500000, 0, 0, 0x20000000, 0x00400000, 0x80])
    rounds(s, filled, 2, carriers)
    sram512_walk(s, filled[:5], carriers)
    rounds(s, filled, 3, carriers)
    s.check_counters()

    sram512_resets(s, filled[:6], carriers)

    # first samples and first updates after INIT on channels that held state
    for chan in RICH:
        if chan not in carriers:
            gain = cmath.rect(s.rng.uniform(0.4, 0.9), s.rng.uniform(-math.pi, math.pi))
            carriers[chan] = Carrier(s.rng, s.rng.uniform(4000, 9000), gain, noise=8, modulation=0.3)
    sram512_first_samples(s, list(RICH), carriers)
    sram512_held_fill(s, list(RICH), carriers)
    sram512_second_init(s, list(RICH), carriers)
    sram512_floor_above_delta(s, list(RICH), carriers)
    s.check_counters()
    errors = sum(1 for word in s.words if word >> 184 == OP_AHB and word >> 156 & 1
                 and word >> 128 & 0xFFF == rm.REG_CONTROL and word >> 152 & 0xF == RESP_ERROR)
    s.notes.append("%d INIT writes in a sweep answered ERROR" % errors)

    # INIT at every stage of every update, with samples in the sweep and at its end
    stages = race_init(s, sweep_offsets=(24, SWEEP_END - 1), every=False, sweep_end=SWEEP_END)
    assert all(stages.get(stage, 0) >= s.model.ii for stage in PAIR_STAGES)
    s.notes.append("INIT against updates at W + 1 - F = %s, each %d times, and channel 255 at W + %d"
                   % (", ".join(str(stage) for stage in PAIR_STAGES), min(stages[st] for st in PAIR_STAGES),
                      SWEEP_END))
    race_sweep_end(s)

    # every word of every channel holds state, then the last sweep rewrites it
    assert not s.write(rm.REG_DELTA, 0x00080000)
    s.init_sweep()
    rounds(s, list(range(256)), 6, random_data=12000)
    sram512_gap_banks(s)
    every_word(s, delta=0x00035555)
    return s


def sram512_bursts(s, filled, fresh, carriers):
    """Bursts 12 cycles apart at every frame phase, so that three updates are in flight and the output
    path's reads start in every cycle that the schedule leaves them. W falls on a frame boundary, so a
    sample at offset o has the phase o mod 12. A fresh channel in the middle of each burst changes the
    fill count from one output read to the next, and one filled channel is frozen."""
    phases = {}
    with s.race(rm.REG_FLOOR, s.model.floor, 0, phase=0):
        offset = 0
        turn = 0
        for phase in range(s.model.ii):
            for position in range(8):
                if position == 3:
                    chan = fresh[phase % len(fresh)]
                else:
                    chan = filled[turn % len(filled)]
                    turn += 1
                ast, ref = carriers[chan].next(s, chan)
                out = s.race_sample(offset, chan, ast, ref)
                assert out.granted and offset % s.model.ii == phase
                phases.setdefault(phase, []).append(out)
                offset += 12
            offset += 1
    updated = min(sum(1 for o in outs if o.updated) for outs in phases.values())
    s.notes.append("bursts 12 apart: %d samples at each of the 12 phases, %d or more of them updated"
                   % (min(len(outs) for outs in phases.values()), updated))
    assert updated >= 5


def sram512_gap_banks(s):
    """A refused sample in half of the channels of every bank of eight gap flags, on filled channels. The
    refused half alternates with the parity of the bank's number, so that of two banks whose numbers
    differ in one bit, each has channels that are refused where the other's are not. A flag set in the
    wrong bank, or never set or cleared, changes a fill count, which the five rounds after show."""
    channels = list(range(256))
    s.rng.shuffle(channels)
    refused = {chan for chan in channels if bin(chan >> 3).count("1") % 2 == chan % 2}
    for chan in channels:
        out = s.sample(chan, s.random_pair(12000), s.random_pair(12000), delay=11)
        assert out.granted and out.filtered
        if chan in refused:
            assert not s.sample(chan, s.random_pair(12000), s.random_pair(12000), delay=11).granted
    outs = rounds(s, channels, 5, random_data=12000)
    first, last = outs[:256], outs[-256:]
    assert all(out.granted for out in outs)
    assert all(out.filtered == (out.chan not in refused) for out in first)
    assert all(out.filtered for out in last)
    s.check_counters()
    s.notes.append("gap flags: %d channels refused once, four in each of the 32 banks" % len(refused))
    assert all(sum(1 for chan in refused if chan >> 3 == bank) == 4 for bank in range(32))


def sram512_walk(s, channels, carriers):
    """Spacings of 13 and 14 walk the phase over five channels, which come back 65, exactly 64 and 70
    cycles after their last grant."""
    gaps = [13] * 24 + [13, 13, 13, 13, 12] * 3 + [14] * 12 + [13] + [14] * 12
    phases = {}
    with s.race(rm.REG_FLOOR, s.model.floor, 0, phase=0):
        offset = 0
        for index, gap in enumerate(gaps):
            chan = channels[index % len(channels)]
            ast, ref = carriers[chan].next(s, chan)
            out = s.race_sample(offset, chan, ast, ref)
            assert out.granted and out.updated
            phases[offset % s.model.ii] = phases.get(offset % s.model.ii, 0) + 1
            offset += gap
    assert len(phases) == s.model.ii
    s.notes.append("walk by 13 and 14: %d samples over all 12 phases" % len(gaps))


def sram512_resets(s, channels, carriers):
    """A core reset in every frame slot with three updates in flight, a sample and an AHB read in the
    first cycle after it, samples in the sweep and at every edge around the sweep's end. Channel 255,
    whose words the sweep writes last, takes the first grant, and a read follows it. The channels then
    start again from the sweep's words, filtered and updated from their fifth sample."""
    end = RESET_SWEEP_END
    for slot in range(s.model.ii):
        outs = rounds(s, channels, 5, carriers)
        if slot:
            first_updates(outs, channels)
        # the last update starts at W + 60, so the reset comes slot cycles after that boundary
        with s.race(rm.REG_FLOOR, s.model.floor, 0, phase=0, settle=12 + slot):
            for index, chan in enumerate(channels[:5]):
                ast, ref = carriers[chan].next(s, chan)
                assert s.race_sample(12 * index, chan, ast, ref).updated
        s.core_reset(hold=6)
        s.core_release()
        with s.background():
            s.read_expect(rm.REG_DELTA, RESP_ERROR, mask=0, wait=WAIT_ZERO)

        # the first sample at edge 3 after rst_n rises, the first that the core takes
        s.idle(1)
        edge = 3
        assert not s.sample(250, s.random_pair(), s.random_pair()).granted
        granted = []
        for target in [100] + list(range(end - 6, end + 3)):
            if target == end:
                s.model.sweep_done()
                ast, ref = carriers[255].next(s, 255)
                out = s.sample(255, ast, ref, delay=target - edge - 1)
                with s.background():
                    s.idle_hclk(READY_HCLK)
                    s.read(rm.REG_DELTA)
            else:
                out = s.sample(240 + target % 8, s.random_pair(), s.random_pair(), delay=target - edge - 1)
            granted.append((target, out.granted))
            edge = target
        assert [target for target, ok in granted if ok] == [end]
        s.wait_ready()
        s.check_counters()
    first_updates(rounds(s, channels + [255], 6, carriers), channels + [255], {255: 1})
    s.notes.append("core reset in each of the %d frame slots, first grant at edge %d after rst_n rises"
                   % (s.model.ii, end))


def first_updates(outs, channels, fills=None):
    """Check rounds over channels that start from the given fills (0 by default): every sample granted,
    none filtered before the fill reaches 4, and every one updated from then on."""
    for index, chan in enumerate(channels):
        mine = outs[index::len(channels)]
        lead = 4 - (fills or {}).get(chan, 0)
        assert len(mine) > lead and all(out.granted for out in mine)
        assert not any(out.filtered for out in mine[:lead])
        assert all(out.updated for out in mine[lead:])


def sram512_floor_above_delta(s, rich, carriers):
    """FLOOR above DELTA after a sweep, so that a matrix written back through the floor by the first
    samples, which are not updated, would give the first update another diagonal; then FLOOR raised
    above the diagonal of trained channels while they are frozen, and the freeze released."""
    delta, floor, before = s.model.delta, s.model.floor, s.model.floored
    channels = rich[:6]
    frozen = channels[:3]
    assert not s.write(rm.REG_DELTA, 0x00100000)
    assert not s.write(rm.REG_FLOOR, 0x00180000)
    s.init_sweep()
    first_updates(rounds(s, channels, 8, carriers), channels)
    assert s.model.floored > before
    masks = {}
    for chan in frozen:
        addr = rm.REG_FREEZE + 4 * (chan >> 5)
        masks[addr] = masks.get(addr, 0) | 1 << (chan & 31)
    for addr, value in masks.items():
        assert not s.write(addr, value)
    assert not s.write(rm.REG_FLOOR, 0x007FFFFF)
    outs = rounds(s, channels, 3, carriers)
    assert all(not out.updated for out in outs if out.chan in frozen)
    for addr in masks:
        assert not s.write(addr, 0)
    assert not s.write(rm.REG_FLOOR, 0x00180000)
    first_updates(rounds(s, channels, 3, carriers), channels, {chan: 4 for chan in channels})
    s.read(rm.REG_FLOORED)
    s.notes.append("FLOOR 0x180000 above DELTA 0x100000 after a sweep on %d channels, %d floored updates, "
                   "FLOOR raised while %d of them were frozen" % (len(channels), s.model.floored - before, len(frozen)))
    assert not s.write(rm.REG_DELTA, delta)
    assert not s.write(rm.REG_FLOOR, floor)


def stale_words(s, channels):
    """The smallest, over channels, of the largest weight and matrix term that the sweep leaves unwritten
    (W1 Q and W2, P01, P02 and P12 I)."""
    weights = []
    matrix = []
    for chan in channels:
        state = s.model.chan_state[chan]
        weights.append(max(abs(value) for value in (state.weight[1][1],) + state.weight[2]))
        terms = state.offd[(0, 1)] + state.offd[(0, 2)] + state.offd[(1, 2)][:1]
        matrix.append(max(abs(value) for value in terms))
    return min(weights), min(matrix)


def sram512_init(s, carriers, before=(), after=(), data=None, second_hclk=None):
    """INIT at W on a frame boundary, raced against carrier samples at offsets from W. Those before W
    have their updates in flight. In the sweep a sample is refused, and a second INIT and a core read
    get ERROR. The samples after it start at W + 265, the first edge that grants, and the first of them
    is followed by a core read READY_HCLK cycles of hclk later, or by a second INIT second_hclk cycles
    later. Returns the outputs of the samples after the sweep."""
    data = 0x100 | s.model.k if data is None else data
    outs = []
    with s.race(rm.REG_CONTROL, data, before[0][0] if before else 120, phase=0, seen_from=1,
                sweep_end=SWEEP_END):
        for offset, chan in before:
            ast, ref = carriers[chan].next(s, chan)
            s.race_sample(offset, chan, ast, ref)

        # accesses in the sweep
        assert not s.race_sample(120, 250, s.random_pair(12000), s.random_pair(12000)).granted
        with s.background():
            assert s.write(rm.REG_CONTROL, data)
            s.read(rm.REG_DELTA)

        # samples from the sweep's end
        assert after[0][0] == SWEEP_END
        for offset, chan in after:
            check = CHECK_INIT if outs and second_hclk is not None else CHECK_EXACT
            ast, ref = carriers[chan].next(s, chan)
            outs.append(s.race_sample(offset, chan, ast, ref, check=check))
            if len(outs) > 1:
                continue
            assert outs[0].granted
            if second_hclk is None:
                with s.background():
                    s.idle_hclk(READY_HCLK)
                    s.read(rm.REG_DELTA)
            else:
                s.background_init(second_hclk)
    return outs


def sram512_first_samples(s, rich, carriers):
    """First samples after INIT of twelve channels that held state, 13 cycles apart from W + 265, so that
    each falls on its own frame phase, and eight rounds of them at the same phases. The fifth sample of
    each makes its first update from the words that the sweep marked, with the stale words of the
    weights and matrix far from 0."""
    rounds(s, rich, 14, carriers)
    weights, matrix = stale_words(s, rich)
    assert weights > 1 << 10 and matrix > 1 << 12
    before = [(-60 + 12 * index, chan) for index, chan in enumerate(rich[6:])]
    after = [(SWEEP_END + 13 * index, rich[index % len(rich)]) for index in range(8 * len(rich))]
    outs = sram512_init(s, carriers, before, after)
    phases = [offset % s.model.ii for offset, _ in after[:len(rich)]]
    assert sorted(phases) == list(range(s.model.ii))
    first_updates(outs, rich)
    s.notes.append("first samples after INIT at phases %s from W + %d, first updates at the fifth, "
                   "stale terms of at least %d (weights) and %d (matrix)"
                   % (" ".join(str(phase) for phase in phases), SWEEP_END, weights, matrix))


def sram512_held_fill(s, rich, carriers):
    """Channels whose fill reaches 4 after INIT while FREEZE or BYPASS keeps them from updating, and then
    all twelve under FREEZE_ALL, so that each first update follows write-backs that did not update.
    Between them, channels with one to three samples after INIT and then a refused sample, which sets
    the gap flag, or a long idle."""
    frozen = [31, 32, 160]
    bypassed = [63, 64, 224]
    short = [255, 0, 95, 127, 128, 191]
    held = frozen + bypassed
    assert set(held + short) == set(rich)
    rounds(s, rich, 4, carriers)
    masks = {}
    for base, channels in ((rm.REG_FREEZE, frozen), (rm.REG_BYPASS, bypassed)):
        for chan in channels:
            addr = base + 4 * (chan >> 5)
            masks[addr] = masks.get(addr, 0) | 1 << (chan & 31)
    for addr, value in masks.items():
        assert not s.write(addr, value)
    sram512_init(s, carriers, after=[(SWEEP_END + 12 * index, chan) for index, chan in enumerate(held)])

    # fill 4 on masked channels
    outs = rounds(s, held, 6, carriers)
    for index, chan in enumerate(held):
        mine = outs[index::len(held)]
        assert all(out.granted and not out.updated for out in mine)
        assert [out.filtered for out in mine] == [chan in frozen and count >= 3 for count in range(6)]

    # one to three samples, then a gap
    fills = {}
    for index, chan in enumerate(short):
        fills[chan] = 1 + index % 3
        for _ in range(fills[chan]):
            ast, ref = carriers[chan].next(s, chan)
            assert s.sample(chan, ast, ref, delay=63).granted
        if index < 3:
            ast, ref = carriers[chan].next(s, chan)
            assert not s.sample(chan, ast, ref, delay=11).granted
            fills[chan] = 0
    s.idle(2000)

    # masks released
    for addr in masks:
        assert not s.write(addr, 0)
    fills.update({chan: 4 for chan in held})
    first_updates(rounds(s, held + short, 6, carriers), held + short, fills)

    # fill 4 while FREEZE_ALL holds every channel
    weights, matrix = stale_words(s, rich)
    start = s.held
    after = [(SWEEP_END + 12 * index, chan) for index, chan in enumerate(rich)]
    sram512_init(s, carriers, after=after, data=FREEZE_ALL | 0x100 | s.model.k)
    outs = rounds(s, rich, 6, carriers)
    assert [out.held for out in outs] == [index >= 3 * len(rich) for index in range(len(outs))]
    assert not s.write(rm.REG_CONTROL, s.model.k)
    first_updates(rounds(s, rich, 3, carriers), rich, {chan: 4 for chan in rich})
    s.notes.append("fill 4 after INIT under FREEZE (%d channels), BYPASS (%d) and FREEZE_ALL (%d, %d samples "
                   "held), %d channels with 1 to 3 samples before a refusal or an idle, stale terms of at "
                   "least %d and %d" % (len(frozen), len(bypassed), len(rich), s.held - start, len(short),
                                        weights, matrix))


def sram512_second_init(s, rich, carriers):
    """A second INIT written 2 to 18 cycles of hclk after the first sample that the first one's sweep
    lets in, with the write-backs of four first samples in flight. The channels then start again from
    the second sweep's words with state from before both."""
    delays = range(READY_HCLK, READY_HCLK + 18, 2)
    for turn, delay in enumerate(delays):
        group = [rich[(4 * turn + index) % len(rich)] for index in range(4)]
        after = [(SWEEP_END + 12 * index, chan) for index, chan in enumerate(group)]
        sram512_init(s, carriers, after=after, second_hclk=delay)
        s.wait_ready()
        s.read(rm.REG_CONTROL)
        first_updates(rounds(s, rich, 6, carriers), rich)
    s.notes.append("second INIT %d to %d cycles of hclk after the first grant of a sweep, %d times"
                   % (delays[0], delays[-1], len(delays)))


# LANES = 6: 192 channels at spacing 16, then a 256-channel stream at spacing 13

def case_lanes6():
    s = Stream("lanes6", lanes=6, seed=121)
    start(s)
    s.read(rm.REG_STATUS)
    s.read(rm.REG_CHANNELS)
    steer(s, 1, [0x00200000, 0x00001000, 0, 0x10000000, 0x00400000, 0x100])
    channels = list(range(192))
    rounds(s, channels, 6, spacing=16, random_data=12000)
    s.check_counters()
    assert s.model.refused == 0
    outs = rounds(s, list(range(256)), 2, spacing=13, random_data=12000)
    s.check_counters()
    refused = [o for o in outs if not o.granted]
    assert any(o.chan >= 192 for o in refused) and any(o.chan < 192 for o in refused)
    rounds(s, channels, 6, spacing=[16, 17, 31], random_data=12000)
    s.check_counters()

    # window and spacing edges at II = 16
    def one(chan, delay):
        return s.sample(chan, s.random_pair(12000), s.random_pair(12000), delay=delay)

    s.idle(100)
    assert one(10, 0).granted
    assert one(11, 15).granted
    assert one(12, 15).granted
    out = one(10, 30)
    assert not out.granted and out.flag
    out = one(10, 0)
    assert out.granted and out.flag
    s.idle(100)
    assert one(13, 0).granted
    for chan in (14, 15, 16):
        assert one(chan, 15).granted
    out = one(13, 15)
    assert out.granted and not out.flag
    s.idle(100)
    assert one(20, 0).granted
    out = one(21, s.model.ii - 2)
    assert not out.granted and out.flag
    out = one(22, 0)
    assert out.granted and not out.flag
    rounds(s, channels, 2, spacing=16, random_data=12000)
    s.check_counters()
    return s


CASES = {
    "workload": case_workload,
    "arrivals": case_arrivals,
    "contract": case_contract,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "banks": case_banks,
    "ceiling": case_ceiling,
    "negalpha": case_negalpha,
    "registers": case_registers,
    "init": case_init,
    "forgetting": case_forgetting,
    "floor": case_floor,
    "freeze_all": case_freeze_all,
    "freeze_k": case_freeze_k,
    "lanes6": case_lanes6,
    "sram512": case_sram512,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASES_DIR)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        stream = CASES[name]()
        lines = stream.write_file(os.path.join(args.out, name + ".hex"))
        samples = sum(1 for _ in stream.outputs)
        filtered = sum(1 for (o, a, c) in stream.outputs if not o.flag)
        print("%-13s %6d commands %6d samples %6d filtered %5d refused" %
              (name, lines, samples, filtered, stream.model.refused))
        for note in stream.notes:
            print("%-13s %s" % ("", note))


if __name__ == "__main__":
    main()
