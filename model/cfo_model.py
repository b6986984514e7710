import bisect
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cosine_table import cosine_table  # noqa: E402

MASK24 = (1 << 24) - 1
TABLE = cosine_table()
CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24) + 0.5) for i in range(18)]
DEFAULT_GAINS = [(32, 8), (32, 8), (64, 16), (64, 16), (16, 4), (16, 4)]
N_ENGINES = 2


# HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sign(value):
    return 1 if value >= 0 else -1


def split_word(word):
    symbols = []
    for k in range(4):
        chunk = word >> (32 * k)
        symbols.append(tuple(signed(chunk >> (8 * byte), 8) for byte in range(4)))
    return symbols


def join_word(symbols):
    word = 0
    for k, components in enumerate(symbols):
        for byte, value in enumerate(components):
            word |= (value & 0xFF) << (32 * k + 8 * byte)
    return word


# SINE AND COSINE

def sincos(phase):
    index = (phase >> 14) & 0x3FF
    quadrant = index >> 8
    offset = index & 0xFF
    near = TABLE[offset]
    far = TABLE[256 - offset]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return -far, near
    if quadrant == 2:
        return -near, -far
    return far, -near


def derotate(i, q, phase):
    c, s = sincos(phase)
    a = (i * c + q * s + 256) >> 9
    b = (q * c - i * s + 256) >> 9
    return a, b


# COARSE ESTIMATOR

def lag_product_fourth(u, v):
    pr = u[0] * v[0] + u[1] * v[1]
    pi = u[1] * v[0] - u[0] * v[1]
    qr = saturate((pr * pr - pi * pi + (1 << 13)) >> 14, 18)
    qi = saturate((2 * pr * pi + (1 << 13)) >> 14, 18)
    rr = saturate((qr * qr - qi * qi + (1 << 15)) >> 16, 18)
    ri = saturate((2 * qr * qi + (1 << 15)) >> 16, 18)
    return rr, ri


def cordic_angle(x_in, y_in):
    if x_in < 0:
        x, y, z = -x_in, -y_in, 1 << 23
    else:
        x, y, z = x_in, y_in, 0
    for i in range(18):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        z &= MASK24
    return z


def coarse_seed(words):
    accumulator_r = 0
    accumulator_i = 0
    for word in words:
        symbols = split_word(word)
        for polarization in (0, 2):
            for earlier, later in ((0, 1), (2, 3)):
                v = symbols[earlier][polarization:polarization + 2]
                u = symbols[later][polarization:polarization + 2]
                rr, ri = lag_product_fourth(u, v)
                accumulator_r += rr
                accumulator_i += ri
    z = cordic_angle(accumulator_r, accumulator_i)
    return (signed(z, 24) >> 2) & MASK24


# LOOP ENGINE

def loop_engine(words, lane, backward, seed, kp, ki):
    head_length = len(words)
    phase = 0
    frequency = (-seed if backward else seed) & MASK24
    errors = []
    measure = 0
    phase_out = 0
    for n in range(head_length + 7):
        if n < head_length:
            word = words[head_length - 1 - n] if backward else words[n]
            xi, xq, yi, yq = split_word(word)[lane]
            ax, bx = derotate(xi, xq, phase)
            ay, by = derotate(yi, yq, phase)
            ex = sign(ax) * bx - sign(bx) * ax
            ey = sign(ay) * by - sign(by) * ay
            errors.append(ex + ey)
            measure += abs(ex) + abs(ey)
            if n == head_length - 1:
                phase_out = phase
        update = errors[n - 7] if n >= 7 else 0
        phase = (phase + 4 * frequency + 16 * kp * update) & MASK24
        frequency = (frequency + ki * update) & MASK24
    return frequency, phase_out, measure


# SELECTOR

def select(results, head_length):
    engine = min(range(len(results)), key=lambda i: (results[i][2], i))
    frequency_out, phase_out, measure = results[engine]
    lane = engine % 4
    if engine % 2 == 0:
        frequency = frequency_out
        phase = (phase_out - (4 * (head_length - 1) + lane) * frequency) & MASK24
    else:
        frequency = (-frequency_out) & MASK24
        phase = (phase_out - lane * frequency) & MASK24
    return frequency, phase, measure, engine


# DEROTATOR

def derotate_word(word, w, f_sel, phi_0):
    symbols = []
    for k, (xi, xq, yi, yq) in enumerate(split_word(word)):
        phase = (phi_0 + (4 * w + k) * f_sel) & MASK24
        ax, bx = derotate(xi, xq, phase)
        ay, by = derotate(yi, yq, phase)
        symbols.append(tuple(saturate(v, 8) for v in (ax, bx, ay, by)))
    return join_word(symbols)


# WHOLE BURST

def process_burst(words, head_length, gains, n_engines):
    head = words[:head_length]
    seed = coarse_seed(head)
    engines = []
    for i in range(n_engines):
        kp, ki = gains[i]
        engines.append(loop_engine(head, i % 4, i % 2 == 1, seed, kp, ki))
    f_sel, phi_0, error, engine = select(engines, head_length)
    out_words = [derotate_word(word, w, f_sel, phi_0) for w, word in enumerate(words)]
    return dict(seed=seed, engines=engines, f_sel=f_sel, phi_0=phi_0, error=error, engine=engine,
                out_words=out_words)


# GRANTS

def grant_fields(descriptor):
    return dict(length=descriptor & 0xFFFF, burst=(descriptor >> 16) & 0xF, alloc_id=(descriptor >> 20) & 0x3FFF,
                onu_id=(descriptor >> 34) & 0x3FF, tag=(descriptor >> 44) & 0xFFFFF)


def make_grant(length, burst, alloc_id=0, onu_id=0, tag=0):
    return ((length & 0xFFFF) | ((burst & 0xF) << 16) | ((alloc_id & 0x3FFF) << 20) | ((onu_id & 0x3FF) << 34)
            | ((tag & 0xFFFFF) << 44))


def grant_order(grant_burst, burst):
    distance = (burst - grant_burst) % 16
    if distance == 0:
        return "equal"
    if distance <= 7:
        return "earlier"
    return "later"


# BURST ACCEPTANCE

COUNTERS = ("DROP_NO_GRANT", "DROP_SPACING", "DROP_SHORT", "DROP_IDLE", "GRANT_DISCARD", "MISSING_WORDS", "BURSTS",
            "RESULT_OVERWRITE")
COUNTER_LIMIT = 0xFFFF
RESULT_OFFSET = 45
EAST_OFFSET = 56


class AmbiguousTiming(ValueError):
    pass


class AcceptanceModel:
    """Burst-level behaviour of the dsp side, counted in dsp edges.

    A burst is accepted or dropped at its marked word, its result lands at t_s + 2H + 45 and its last East word
    at t_s + 2H + 56 + L - 1. The settings copy is taken at the first cycle at or after a register change in
    which the dsp side is idle. Timing that the block may resolve either way raises AmbiguousTiming when it lies
    within `margin` cycles, so that a generated case never depends on it.
    """

    def __init__(self, enable=0, head_length=128, gains=None, n_engines=N_ENGINES, margin=12):
        self.n_engines = n_engines
        self.margin = margin
        self.registers = dict(enable=enable, head_length=head_length,
                              gains=list(gains if gains is not None else DEFAULT_GAINS))
        self.accepted = []
        self.dropped = []
        self.grant_visible = []
        self.copies = []
        self.gain_writes = []
        self.reset_dsp(0)

    # STATE

    def reset_dsp(self, cycle):
        self.counters = {name: 0 for name in COUNTERS}
        self.fifo = []
        self.last_number = None
        self.previous = None
        self.busy_until = -1
        self.capture_until = -1
        self.active = dict(enable=0, head_length=0)
        self.write_time = cycle
        self.sequence = 0
        self.result = None
        self.fresh = 0
        self.pending_results = []
        self.pending_missing = []
        self.in_reset = True

    def release_dsp(self, cycle):
        self.in_reset = False
        self.write_time = cycle
        self._settle(cycle)

    def _count(self, name, amount=1):
        self.counters[name] = min(COUNTER_LIMIT, self.counters[name] + amount)

    def _wanted(self):
        return dict(enable=self.registers["enable"], head_length=self.registers["head_length"])

    def _copy_cycle(self):
        return max(self.write_time, self.busy_until + 1)

    def _settle(self, cycle):
        arrived = bisect.bisect_right(self.pending_missing, cycle)
        if arrived:
            del self.pending_missing[:arrived]
            self._count("MISSING_WORDS", arrived)
        for result_cycle, record in sorted(self.pending_results, key=lambda item: item[0]):
            if result_cycle <= cycle:
                self.pending_results.remove((result_cycle, record))
                self.sequence += 1
                if self.fresh:
                    self._count("RESULT_OVERWRITE")
                self.result = dict(record, sequence=self.sequence)
                self.fresh = 1
        if self.in_reset:
            return
        if self._wanted() != self.active and self._copy_cycle() <= cycle:
            self.active = self._wanted()
            self.copies.append(self._copy_cycle())
        self._discard_stale()

    def _discard_stale(self):
        if self.last_number is None:
            return
        while self.fifo and grant_order(grant_fields(self.fifo[0])["burst"], self.last_number) != "later":
            self.fifo.pop(0)
            self._count("GRANT_DISCARD")

    def change_pending(self):
        return self._wanted() != self.active

    def idle(self, cycle):
        return (not self.in_reset) and cycle > self.busy_until

    # EVENTS

    def write_register(self, cycle, name, value):
        self._settle(cycle)
        if name == "gains":
            self.registers["gains"] = list(value)
            self.gain_writes.append(cycle)
        else:
            self.registers[name] = value
            self.write_time = cycle
        self._settle(cycle)

    def cfg_reset(self, cycle):
        self.write_register(cycle, "enable", 0)
        self.write_register(cycle, "head_length", 128)
        self.write_register(cycle, "gains", DEFAULT_GAINS)

    def mac_reset(self, cycle):
        self._settle(cycle)
        self.fifo = []

    def grant(self, cycle, descriptor):
        self._settle(cycle)
        if self.in_reset:
            raise AmbiguousTiming(f"grant at {cycle} during dsp reset")
        self.grant_visible.append(cycle)
        self.fifo.append(descriptor)
        if len(self.fifo) > 4:
            raise AmbiguousTiming(f"grant FIFO over four entries at cycle {cycle}")
        self._settle(cycle)

    def clear_counter(self, cycle, name):
        self._settle(cycle)
        self.counters[name] = 0

    def read_info(self, cycle):
        self._settle(cycle)
        for result_cycle, _ in self.pending_results:
            if abs(result_cycle - cycle) <= self.margin:
                raise AmbiguousTiming(f"result info read at {cycle} near result at {result_cycle}")
        snapshot = dict(self.result) if self.result else None
        fresh = self.fresh
        self.fresh = 0
        return snapshot, fresh

    def _check_margins(self, start, race):
        near = [cycle for cycle in self.copies + self.gain_writes if abs(cycle - start) <= self.margin]
        if self.change_pending() and not self.in_reset and abs(self._copy_cycle() - start) <= self.margin:
            near.append(self._copy_cycle())
        if not race:
            near += [cycle for cycle in self.grant_visible if abs(cycle - start) <= self.margin]
        if near:
            raise AmbiguousTiming(f"marked word at {start} close to a copy, gain write or grant at {near}")

    def mark(self, burst):
        start = burst["start"]
        self._settle(start)
        if self.in_reset:
            raise AmbiguousTiming(f"marked word at {start} during dsp reset")
        self._check_margins(start, burst.get("race", False))

        # grant matching
        number = burst["number"]
        own = None
        while self.fifo:
            order = grant_order(grant_fields(self.fifo[0])["burst"], number)
            if order == "earlier":
                self.fifo.pop(0)
                self._count("GRANT_DISCARD")
            elif order == "equal":
                own = self.fifo.pop(0)
                break
            else:
                break
        self.last_number = number

        # drop rules
        head_length = self.active["head_length"]
        reason = None
        if not self.active["enable"] or self.change_pending():
            reason = "DROP_IDLE"
        elif own is None:
            reason = "DROP_NO_GRANT"
        elif grant_fields(own)["length"] < head_length:
            reason = "DROP_SHORT"
        elif self.previous is not None and (start - self.previous["start"] < head_length + 32
                                            or start <= self.capture_until):
            reason = "DROP_SPACING"

        record = dict(burst, grant=own)
        if reason:
            self._count(reason)
            record["reason"] = reason
            self.dropped.append(record)
            self._discard_stale()
            return record

        # accepted burst
        length = grant_fields(own)["length"]
        words = list(burst["words"][:length])
        words += [0] * (length - len(words))
        missing = sorted(k for k in burst.get("missing", ()) if k < length)
        for k in missing:
            words[k] = 0
        gains = [tuple(g) for g in self.registers["gains"][:self.n_engines]]
        outcome = process_burst(words, head_length, gains, self.n_engines)
        record.update(length=length, head_length=head_length, gains=gains, missing=missing, outcome=outcome,
                      east_start=start + 2 * head_length + EAST_OFFSET,
                      result_cycle=start + 2 * head_length + RESULT_OFFSET)
        self._count("BURSTS")
        self.pending_missing = sorted(self.pending_missing + [start + k for k in missing])
        self.previous = record
        self.capture_until = start + length - 1
        self.busy_until = max(self.busy_until, record["east_start"] + length - 1)
        self.pending_results.append((record["result_cycle"], dict(
            engine=outcome["engine"], grant=own, f_sel=outcome["f_sel"], phi_0=outcome["phi_0"],
            error=outcome["error"])))
        self.accepted.append(record)
        self._discard_stale()
        return record

    def dsp_reset(self, cycle):
        self._settle(cycle)
        for record in self.accepted:
            if record["east_start"] + record["length"] > cycle and "cut" not in record:
                record["cut"] = cycle
        self.reset_dsp(cycle)

    def probe(self, cycle):
        self._settle(cycle)
        return dict(counters=dict(self.counters), idle=self.idle(cycle), change_pending=self.change_pending(),
                    active=dict(self.active), dsp_reset=self.in_reset, sequence=self.sequence, fresh=self.fresh,
                    result=dict(self.result) if self.result else None, fifo=list(self.fifo))


def simulate_acceptance(settings, bursts, grants, events=(), margin=12):
    """Accept or drop marked bursts as the dsp side would.

    settings: dict(enable, head_length, gains, n_engines), as already active at cycle 0.
    bursts: dicts with start (accept edge), number, words (list of ints), missing (word positions), and an
    optional race flag for a grant that arrives with its own marked word.
    grants: (cycle, descriptor) pairs, the cycle at which the dsp side first sees the grant.
    events: optional (cycle, kind, argument) with kind write (argument (name, value)), dsp_reset, dsp_release,
    cfg_reset, mac_reset, clear (counter name), read_info or probe.
    Returns dict(accepted, dropped, counters, observations), observations being (cycle, kind, value) for every
    read_info and probe event.
    """
    model = AcceptanceModel(enable=settings.get("enable", 1), head_length=settings.get("head_length", 128),
                            gains=settings.get("gains"), n_engines=settings.get("n_engines", N_ENGINES),
                            margin=margin)
    model.in_reset = False
    model.active = dict(enable=model.registers["enable"], head_length=model.registers["head_length"])
    model.write_time = -10 * margin
    timeline = []
    for burst in bursts:
        timeline.append((burst["start"], 2, "mark", burst))
    for cycle, descriptor in grants:
        timeline.append((cycle, 1, "grant", descriptor))
    for cycle, kind, argument in events:
        timeline.append((cycle, 0, kind, argument))
    timeline.sort(key=lambda item: (item[0], item[1]))
    observations = []
    for cycle, _, kind, argument in timeline:
        if kind == "mark":
            model.mark(argument)
        elif kind == "grant":
            model.grant(cycle, argument)
        elif kind == "write":
            model.write_register(cycle, *argument)
        elif kind == "dsp_reset":
            model.dsp_reset(cycle)
        elif kind == "dsp_release":
            model.release_dsp(cycle)
        elif kind == "cfg_reset":
            model.cfg_reset(cycle)
        elif kind == "mac_reset":
            model.mac_reset(cycle)
        elif kind == "clear":
            model.clear_counter(cycle, argument)
        elif kind == "read_info":
            observations.append((cycle, kind, model.read_info(cycle)))
        elif kind == "probe":
            observations.append((cycle, kind, model.probe(cycle)))
        else:
            raise ValueError(f"unknown event {kind}")
    model._settle(10 ** 9)
    return dict(accepted=model.accepted, dropped=model.dropped, counters=dict(model.counters),
                observations=observations, model=model)
