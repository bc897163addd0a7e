"""RFI subtractor slice, bit-exact reference model."""

from fractions import Fraction
import math

ID_VALUE = 0x52464931
WINDOW = 64
TAPS = 3

# lanes to (II, channels served)
LANE_TABLE = {6: (16, 192), 7: (13, 256), 8: (12, 256)}

# register offsets
REG_ID = 0x000
REG_BRIDGE = 0x004
REG_CONTROL = 0x010
REG_STATUS = 0x014
REG_DELTA = 0x018
REG_FLOOR = 0x01C
REG_CHANNELS = 0x020
REG_SAMPLES = 0x030
REG_REFUSED = 0x034
REG_SKIPPED = 0x038
REG_NEGALPHA = 0x03C
REG_FLOORED = 0x040
REG_BANK0 = 0x100
REG_BANK1 = 0x120
REG_BYPASS = 0x200
REG_FREEZE = 0x220

RESET_K = 8
RESET_DELTA = 0x00100000
RESET_FLOOR = 0x00000080

MASK32 = 0xFFFFFFFF
MATRIX_FIELD = 0x7FFFFF

# edges after an update's frame boundary F whose k the update uses, at 8 lanes (the interface
# description, Registers): the sum alpha + lambda, the sign test of the reciprocal, and the division of
# each diagonal term and of the I and Q halves of each off-diagonal term
K_EDGES = {
    "sum": 13,
    "sign": 14,
    "diagonal": (27, 28, 28),
    "offdiagonal": {(0, 1): (31, 29), (0, 2): (29, 31), (1, 2): (30, 30)},
}


# arithmetic events, counted for the case generator
STATS = {}


def rnd(value, shift):
    """round(v, n) of the number formats: add half, shift right."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits, event=None):
    top = (1 << (bits - 1)) - 1
    if event and not -top - 1 <= value <= top:
        STATS[event] = STATS.get(event, 0) + 1
        side = event + ("_high" if value > top else "_low")
        STATS[side] = STATS.get(side, 0) + 1
    return max(-top - 1, min(top, value))


def count(event):
    STATS[event] = STATS.get(event, 0) + 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bank_base(bank):
    return REG_BANK0 if bank == 0 else REG_BANK1


# quarter-wave sine table
SINE = [round(32767 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]
SINE[256] = 32767

# reciprocal seeds, exact rational rounding
SEED = [round(Fraction(2 ** 33, 2 ** 16 + 256 * i + 128)) for i in range(256)]


def sinv(p):
    quadrant = (p >> 8) & 3
    index = p & 0xFF
    if quadrant == 0:
        return SINE[index]
    if quadrant == 1:
        return SINE[256 - index]
    if quadrant == 2:
        return -SINE[index]
    return -SINE[256 - index]


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) times b."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def lambda_constant(k):
    """lambda = 1 - 2^-k in units of 2^-28."""
    return (1 << 28) - (1 << (28 - k))


def reciprocal(alpha, k):
    """Return (y1, L) with 1/(lambda + alpha) = y1 * 2^(11-L)."""
    v = alpha + lambda_constant(k)
    leading = v.bit_length() - 1
    m = v >> (leading - 16)
    y0 = SEED[(m >> 8) & 0xFF]
    t = m * y0
    dl = ((1 << 33) - t) >> 8
    y1 = y0 + ((y0 * dl) >> 25)
    y1 = max(0, min((1 << 17) - 1, y1))
    return y1, leading


def lambda_division(value, k):
    return sum(value >> (s * k) for s in range(23 // k + 1))


class Channel:
    """Per-channel SRAM words: history, weights with fill count, matrix."""

    def __init__(self, delta):
        self.hist = [(0, 0)] * 4
        self.weight = [(0, 0)] * TAPS
        self.fill = 0
        self.diag = [delta] * TAPS
        self.offd = {(0, 1): (0, 0), (0, 2): (0, 0), (1, 2): (0, 0)}

    def reset_matrix(self, delta):
        self.diag = [delta] * TAPS
        self.offd = {key: (0, 0) for key in self.offd}


class Output:
    """Expected east-port record of one sample."""

    def __init__(self, chan, flag, value, granted, filtered, updated, held=False):
        self.chan = chan
        self.flag = flag
        self.value = value
        self.granted = granted
        self.filtered = filtered
        self.updated = updated
        self.held = held


class Slice:
    def __init__(self, lanes=8, ii=None, channels=None):
        self.lanes = lanes
        self.ii, self.channels = LANE_TABLE.get(lanes, (ii, channels))
        if ii is not None:
            self.ii = ii
        if channels is not None:
            self.channels = channels
        self.test_mode = False
        self.core_reset()

    # core reset and sweep

    def core_reset(self):
        self.k = RESET_K
        self.freeze_all = 0
        self.delta = RESET_DELTA
        self.floor = RESET_FLOOR
        self.banks = [[0] * 6, [0] * 6]
        self.ready = [0, 0]
        self.active = 0
        self.request = 0
        self.bypass = [0] * 8
        self.freeze = [0] * 8
        self.samples = 0
        self.refused = 0
        self.skipped = 0
        self.negalpha = 0
        self.floored = 0
        self.tau = 0
        self.dtau = 0
        self.phi = 0
        self.dphi = 0
        self.in_reset = True
        self.start_sweep()

    def release(self):
        self.in_reset = False

    def start_sweep(self):
        self.sweeping = True
        self.gap = [0] * 256
        # test mode holds the SRAMs disabled, so the sweep writes nothing
        if not self.test_mode:
            self.chan_state = [Channel(self.delta) for _ in range(256)]
        self.last_grant = None
        self.chan_grant = [None] * 256

    def sweep_done(self):
        self.sweeping = False

    @property
    def core_ready(self):
        return not self.in_reset and not self.sweeping

    # steering

    def epoch(self):
        if not self.in_reset:
            self.request = 1

    def start_of_spectrum(self):
        inactive = 1 - self.active
        if self.request and self.ready[inactive]:
            self.active = inactive
            coeff = self.banks[inactive]
            self.tau, self.dtau, self.phi, self.dphi = coeff[0], coeff[1], coeff[3], coeff[4]
            self.ready[inactive] = 0
        else:
            if self.request:
                self.skipped = (self.skipped + 1) & MASK32
            coeff = self.banks[self.active]
            self.tau = (self.tau + self.dtau) & MASK32
            self.dtau = (self.dtau + coeff[2]) & MASK32
            self.phi = (self.phi + self.dphi) & MASK32
            self.dphi = (self.dphi + coeff[5]) & MASK32
        self.request = 0

    def peek(self, chan, sof=0, epoch=0):
        """Phase index and coarse delay that a sample would use, without changing state."""
        saved = (self.tau, self.dtau, self.phi, self.dphi, self.active, list(self.ready), self.request, self.skipped)
        if epoch:
            self.epoch()
        if sof:
            self.start_of_spectrum()
        result = (self.phase(chan) >> 22, self.coarse())
        (self.tau, self.dtau, self.phi, self.dphi, self.active, self.ready, self.request, self.skipped) = saved
        return result

    def coarse(self):
        return max(0, min(2, signed(self.tau >> 24, 8)))

    def phase(self, chan):
        frac = self.tau & 0xFFFFFF
        return (self.phi + (((chan * frac) & 0xFFFFFF) << 8)) & MASK32

    def rotate(self, chan, ref):
        p = self.phase(chan) >> 22
        sin = sinv(p)
        cos = sinv((p + 256) & 1023)
        x_i = sat(rnd(ref[0] * cos - ref[1] * sin, 15), 16, "rotation_saturated")
        x_q = sat(rnd(ref[0] * sin + ref[1] * cos, 15), 16, "rotation_saturated")
        return (x_i, x_q)

    # contract

    def decide(self, cycle, chan):
        if self.sweeping or chan >= self.channels:
            return False
        if self.last_grant is not None and cycle - self.last_grant < self.ii:
            return False
        last = self.chan_grant[chan]
        if last is not None and cycle - last < WINDOW:
            return False
        return True

    # one sample at the beam port

    def sample(self, cycle, chan, ast, ref, sof=0, epoch=0, cancelled=False, k_at=None):
        """A cancelled sample's update and state writes are dropped by an INIT; its output stands.

        k_at gives the k in force at an edge after the update's frame boundary, for an update that a
        CONTROL write overtakes; by default the update uses the present k throughout.
        """
        assert not self.in_reset
        if epoch:
            self.epoch()
        self.samples = (self.samples + 1) & MASK32
        if sof:
            self.start_of_spectrum()

        if not self.decide(cycle, chan):
            self.refused = (self.refused + 1) & MASK32
            if not self.sweeping and chan < self.channels:
                self.gap[chan] = 1
            return Output(chan, 1, ast, False, False, False)

        self.last_grant = cycle
        self.chan_grant[chan] = cycle
        state = self.chan_state[chan]
        fill = 0 if self.gap[chan] else state.fill
        self.gap[chan] = 0

        rotated = self.rotate(chan, ref)
        history = [rotated] + state.hist
        c = self.coarse()
        taps = [history[c + j] for j in range(TAPS)]

        bypass = (self.bypass[chan >> 5] >> (chan & 31)) & 1
        freeze = (self.freeze[chan >> 5] >> (chan & 31)) & 1
        filtered = fill == 4 and not bypass
        updated = filtered and not freeze and not self.freeze_all
        held = bool(filtered and not freeze and self.freeze_all and not cancelled)

        if filtered:
            error = self.filter(state, taps, ast)
            out = Output(chan, 0, error, True, True, updated, held)
        else:
            out = Output(chan, 1, ast, True, False, False)
        if cancelled:
            return out
        if updated:
            self.update(state, taps, error, k_at or (lambda edge: self.k))

        state.hist = history[:4]
        state.fill = min(fill + 1, 4)
        return out

    def filter(self, state, taps, ast):
        acc_i = 0
        acc_q = 0
        for j in range(TAPS):
            w17 = (state.weight[j][0] >> 3, state.weight[j][1] >> 3)
            prod = cmul_conj(w17, taps[j])
            acc_i += prod[0]
            acc_q += prod[1]
        e_i = sat(ast[0] - rnd(acc_i, 15), 16, "error_saturated")
        e_q = sat(ast[1] - rnd(acc_q, 15), 16, "error_saturated")
        return (e_i, e_q)

    def p17(self, state, i, j):
        if i == j:
            return (state.diag[i] >> 7, 0)
        if i < j:
            value = state.offd[(i, j)]
            return (value[0] >> 7, value[1] >> 7)
        value = state.offd[(j, i)]
        return (value[0] >> 7, -(value[1] >> 7))

    def update(self, state, taps, error, k_at):
        # gain vector
        pi17 = []
        for i in range(TAPS):
            acc_i = 0
            acc_q = 0
            for j in range(TAPS):
                prod = cmul(self.p17(state, i, j), taps[j])
                acc_i += prod[0]
                acc_q += prod[1]
            pi17.append((sat(rnd(acc_i, 9), 17, "pi_saturated"), sat(rnd(acc_q, 9), 17, "pi_saturated")))

        # quadratic form, tested against lambda at the sign test's k
        alpha = sum(taps[i][0] * pi17[i][0] + taps[i][1] * pi17[i][1] for i in range(TAPS))
        k_sum = k_at(K_EDGES["sum"])
        k_sign = k_at(K_EDGES["sign"])
        if alpha + lambda_constant(k_sum) < lambda_constant(k_sign):
            count("negative_alpha")
            if alpha >= 0:
                count("negative_alpha_from_k")
            state.reset_matrix(self.delta)
            self.negalpha = (self.negalpha + 1) & MASK32
            return

        # reciprocal and gain
        y1, leading = reciprocal(alpha, k_sum)
        gain = [(sat(rnd(p[0] * y1, leading - 10), 17, "gain_saturated"),
                 sat(rnd(p[1] * y1, leading - 10), 17, "gain_saturated")) for p in pi17]

        # weights
        weight = []
        for j in range(TAPS):
            corr = cmul_conj(error, gain[j])
            weight.append((sat(state.weight[j][0] + rnd(corr[0], 9), 20, "weight_saturated"),
                           sat(state.weight[j][1] + rnd(corr[1], 9), 20, "weight_saturated")))
        state.weight = weight

        # matrix before the division by lambda
        t_diag = []
        for i in range(TAPS):
            dot = gain[i][0] * pi17[i][0] + gain[i][1] * pi17[i][1]
            t_diag.append(state.diag[i] - rnd(dot, 11))
        t_offd = {}
        for (i, j), value in state.offd.items():
            prod = cmul_conj(pi17[j], gain[i])
            t_offd[(i, j)] = (value[0] - rnd(prod[0], 11), value[1] - rnd(prod[1], 11))

        # division by lambda, each term at its own k, ceiling skip, floor
        k_diag = [k_at(edge) for edge in K_EDGES["diagonal"]]
        k_offd = {key: [k_at(edge) for edge in edges] for key, edges in K_EDGES["offdiagonal"].items()}
        if len(set(k_diag + sum(k_offd.values(), []) + [k_sum, k_sign])) > 1:
            count("k_mixed")
        ceiling = any(lambda_division(t, k) > (1 << 23) - 1 for t, k in zip(t_diag, k_diag))
        if ceiling:
            count("ceiling_skip")
            divide = lambda t, k: t
        else:
            divide = lambda_division
        diag = [sat(divide(t, k), 24, "matrix_saturated") for t, k in zip(t_diag, k_diag)]
        below = "".join(str(i) for i in range(TAPS) if diag[i] < self.floor)
        if below:
            count("floor")
            count("floor_terms_" + below)
            self.floored = (self.floored + 1) & MASK32
        elif self.floor in diag:
            count("floor_equal")
        state.diag = [max(value, self.floor) for value in diag]
        state.offd = {key: (sat(divide(t[0], k_offd[key][0]), 24, "matrix_saturated"),
                            sat(divide(t[1], k_offd[key][1]), 24, "matrix_saturated"))
                      for key, t in t_offd.items()}
        count("update")

    # register file

    def status(self):
        return (self.active | self.ready[0] << 1 | self.ready[1] << 2 | self.request << 3
                | self.lanes << 8 | self.ii << 16)

    def ahb_read(self, addr, size=2):
        """Return (error, data)."""
        if size != 2 or addr & 3:
            return True, 0
        if addr == REG_ID:
            return False, ID_VALUE
        if addr == REG_BRIDGE:
            return False, int(self.core_ready)
        if not self.core_ready:
            return True, 0
        value = self.read_core(addr)
        if value is None:
            return True, 0
        return False, value

    def read_core(self, addr):
        fixed = {
            REG_CONTROL: self.k | self.freeze_all << 9,
            REG_STATUS: self.status(),
            REG_DELTA: self.delta,
            REG_FLOOR: self.floor,
            REG_CHANNELS: self.channels,
            REG_SAMPLES: self.samples,
            REG_REFUSED: self.refused,
            REG_SKIPPED: self.skipped,
            REG_NEGALPHA: self.negalpha,
            REG_FLOORED: self.floored,
        }
        if addr in fixed:
            return fixed[addr]
        for bank in (0, 1):
            offset = addr - bank_base(bank)
            if 0 <= offset < 0x18:
                return self.banks[bank][offset >> 2]
            if offset == 0x18:
                return self.ready[bank]
        if REG_BYPASS <= addr < REG_BYPASS + 0x20:
            return self.bypass[(addr - REG_BYPASS) >> 2]
        if REG_FREEZE <= addr < REG_FREEZE + 0x20:
            return self.freeze[(addr - REG_FREEZE) >> 2]
        return None

    def ahb_write(self, addr, data, size=2, active=None):
        """Return True for an ERROR response; active is the bank that a bank write is judged against."""
        if active is None:
            active = self.active
        data &= MASK32
        if size != 2 or addr & 3:
            return True
        if addr in (REG_ID, REG_BRIDGE):
            return True
        if not self.core_ready:
            return True
        if addr == REG_CONTROL:
            self.k = max(4, data & 0xF)
            self.freeze_all = data >> 9 & 1
            if data >> 8 & 1:
                self.start_sweep()
            return False
        if addr == REG_DELTA:
            self.delta = data & MATRIX_FIELD
            return False
        if addr == REG_FLOOR:
            self.floor = data & MATRIX_FIELD
            return False
        for bank in (0, 1):
            offset = addr - bank_base(bank)
            if 0 <= offset <= 0x18:
                if bank == active:
                    return True
                if offset == 0x18:
                    self.ready[bank] = 1
                else:
                    self.banks[bank][offset >> 2] = data
                    self.ready[bank] = 0
                return False
        if REG_BYPASS <= addr < REG_BYPASS + 0x20:
            self.bypass[(addr - REG_BYPASS) >> 2] = data
            return False
        if REG_FREEZE <= addr < REG_FREEZE + 0x20:
            self.freeze[(addr - REG_FREEZE) >> 2] = data
            return False
        return True
