#!/usr/bin/env python3
"""Update schedule tables of update_seq."""

import itertools
import pathlib
import sys

# Offsets from F that the tables cover, as OFFS in update_seq
OFFSETS = 49


# Op codes: pi (three-product form and diagonal), alpha, gain, T diagonal and off-diagonal, weights
def pi_first(c): return 1 + c
def pi_second(c): return 7 + c
def pi_third(c): return 13 + c
def pi_diagonal(i, h): return 19 + 2 * i + h
def alpha(i, h): return 25 + 2 * i + h
def gain(i, h): return 31 + 2 * i + h
def t_diagonal(i, h): return 37 + 2 * i + h
def t_first(q): return 43 + q
def t_second(q): return 46 + q
def t_third(q): return 49 + q
def w_first(j): return 52 + j
def w_second(j): return 55 + j
def w_third(j): return 58 + j


# Complex pi products (i, j) for c = 0..5, and the upper triangle pairs
PI_PAIRS = [(0, 1), (0, 2), (1, 0), (1, 2), (2, 0), (2, 1)]
T_PAIRS = [(0, 1), (0, 2), (1, 2)]

# Results: pi 0..2, v, T diagonal 0..2, T off-diagonal 0..2, W 0..2
R_PI, R_V, R_TD, R_TO, R_W = 0, 3, 4, 7, 10
RESULT_NAMES = ['PI0', 'PI1', 'PI2', 'V', 'TD0', 'TD1', 'TD2', 'TO0', 'TO1', 'TO2', 'W0', 'W1', 'W2']
QUOTIENTS = ['T00', 'T11', 'T22', 'T01I', 'T01Q', 'T02I', 'T02Q', 'T12I', 'T12Q']

# Register loads fixed by the sequencer: taps at F + 3, e at F + 11
TAP_LOAD = 3
ERROR_LOAD = 11


def op_name(op):
    if op <= 6: return 'PI1(%d)' % (op - 1)
    if op <= 12: return 'PI2(%d)' % (op - 7)
    if op <= 18: return 'PI3(%d)' % (op - 13)
    if op <= 24: return 'PD(%d,%d)' % divmod(op - 19, 2)
    if op <= 30: return 'AL(%d,%d)' % divmod(op - 25, 2)
    if op <= 36: return 'GA(%d,%d)' % divmod(op - 31, 2)
    if op <= 42: return 'TD(%d,%d)' % divmod(op - 37, 2)
    if op <= 45: return 'TO1(%d)' % (op - 43)
    if op <= 48: return 'TO2(%d)' % (op - 46)
    if op <= 51: return 'TO3(%d)' % (op - 49)
    if op <= 54: return 'W1(%d)' % (op - 52)
    if op <= 57: return 'W2(%d)' % (op - 55)
    return 'W3(%d)' % (op - 58)


def contribution(op):
    """Result and halves that the product of op adds to; gain products have none."""
    if op <= 6: return R_PI + PI_PAIRS[op - 1][0], {'I', 'Q'}
    if op <= 12: return R_PI + PI_PAIRS[op - 7][0], {'Q'}
    if op <= 18: return R_PI + PI_PAIRS[op - 13][0], {'I'}
    if op <= 24:
        i, h = divmod(op - 19, 2)
        return R_PI + i, {'IQ'[h]}
    if op <= 30: return R_V, {'I'}
    if op <= 36: return None, None
    if op <= 42: return R_TD + (op - 37) // 2, {'I'}
    if op <= 45: return R_TO + op - 43, {'I', 'Q'}
    if op <= 48: return R_TO + op - 46, {'Q'}
    if op <= 51: return R_TO + op - 49, {'I'}
    if op <= 54: return R_W + op - 52, {'I', 'Q'}
    if op <= 57: return R_W + op - 55, {'Q'}
    return R_W + op - 58, {'I'}


# Issue offsets by lane, for each lane count
def schedule_8():
    ops = {}
    first = [0, 2, 4]
    second = [1, 3, 5]
    for i in range(3):
        a, b = 2 * i, 2 * i + 1
        for lane, c, h in ((a, first[i], 0), (b, second[i], 1)):
            ops[(lane, 4)] = pi_first(c)
            ops[(lane, 5)] = pi_second(c)
            ops[(lane, 6)] = pi_third(c)
            ops[(lane, 7)] = pi_diagonal(i, h)
            ops[(lane, 11)] = alpha(i, h)
            ops[(lane, 20)] = gain(i, h)
            ops[(lane, 24)] = t_diagonal(i, h)
    # The three products of one matrix term and of one weight issue together, so that each result
    # is summed in the cycle that they arrive and needs no accumulator of its own
    for q in range(3):
        for n, step in enumerate((t_first, t_second, t_third)):
            ops[(n, 25 + q)] = step(q)
        for n, step in enumerate((w_first, w_second, w_third)):
            ops[(3 + n, 25 + q)] = step(q)
    return dict(update_lanes=6, ii=12, wc=35, wh=11, ops=ops, units=2)


def schedule_7():
    rows = {
        0: [(3, pi_first(0)), (4, pi_second(0)), (5, pi_third(0)), (6, pi_diagonal(0, 0)), (7, pi_third(5)),
            (10, alpha(2, 0)), (21, gain(0, 1)), (24, t_diagonal(0, 1)), (25, w_first(0)), (26, w_second(0)),
            (27, w_third(0)), (28, w_first(2))],
        1: [(3, pi_first(1)), (4, pi_second(1)), (5, pi_third(1)), (6, pi_diagonal(0, 1)), (7, pi_diagonal(2, 0)),
            (9, alpha(0, 0)), (21, gain(1, 0)), (23, t_diagonal(0, 0)), (24, t_diagonal(1, 0)), (25, w_first(1)),
            (26, w_second(1)), (27, w_third(1)), (28, w_second(2))],
        2: [(3, pi_first(2)), (4, pi_second(2)), (5, pi_third(2)), (6, pi_diagonal(1, 0)), (7, pi_diagonal(2, 1)),
            (9, alpha(0, 1)), (21, gain(1, 1)), (23, t_first(0)), (24, t_diagonal(1, 1)), (25, t_second(0)),
            (26, t_third(0)), (28, w_third(2))],
        3: [(3, pi_first(3)), (4, pi_second(3)), (5, pi_third(3)), (6, pi_diagonal(1, 1)), (9, alpha(1, 0)),
            (20, gain(0, 0)), (21, gain(2, 0)), (23, t_first(1)), (24, t_diagonal(2, 0)), (25, t_second(1)),
            (26, t_third(1))],
        4: [(3, pi_first(4)), (4, pi_second(4)), (5, pi_third(4)), (6, pi_first(5)), (7, pi_second(5)),
            (9, alpha(1, 1)), (10, alpha(2, 1)), (21, gain(2, 1)), (24, t_diagonal(2, 1)), (25, t_first(2)),
            (26, t_second(2)), (27, t_third(2))],
    }
    ops = {(lane, offset): op for lane, row in rows.items() for offset, op in row}
    return dict(update_lanes=5, ii=13, wc=35, wh=9, ops=ops, units=2)


def schedule_6():
    rows = {
        0: [(3, pi_first(0)), (4, pi_second(0)), (5, pi_third(0)), (6, pi_diagonal(0, 0)), (7, pi_first(4)),
            (8, pi_diagonal(2, 0)), (10, alpha(0, 0)), (11, alpha(2, 0)), (25, gain(0, 0)), (28, t_diagonal(0, 0)),
            (29, t_first(0)), (30, t_diagonal(2, 0)), (31, t_first(2)), (32, w_second(0)), (33, w_third(1))],
        1: [(3, pi_first(1)), (4, pi_second(1)), (5, pi_third(1)), (6, pi_diagonal(0, 1)), (7, pi_second(4)),
            (8, pi_third(4)), (10, alpha(0, 1)), (25, gain(0, 1)), (27, gain(2, 0)), (28, t_diagonal(0, 1)),
            (29, t_second(0)), (30, t_diagonal(2, 1)), (31, t_second(2)), (32, w_third(0)), (33, w_first(2))],
        2: [(3, pi_first(2)), (4, pi_second(2)), (5, pi_third(2)), (6, pi_diagonal(1, 0)), (7, pi_first(5)),
            (8, pi_diagonal(2, 1)), (10, alpha(1, 0)), (11, alpha(2, 1)), (25, gain(1, 0)), (28, t_diagonal(1, 0)),
            (29, t_third(0)), (30, t_second(1)), (31, t_third(2)), (32, w_first(1)), (33, w_second(2))],
        3: [(3, pi_first(3)), (4, pi_second(3)), (5, pi_third(3)), (6, pi_diagonal(1, 1)), (7, pi_second(5)),
            (8, pi_third(5)), (10, alpha(1, 1)), (25, gain(1, 1)), (27, gain(2, 1)), (28, t_diagonal(1, 1)),
            (29, t_first(1)), (30, t_third(1)), (31, w_first(0)), (32, w_second(1)), (33, w_third(2))],
    }
    ops = {(lane, offset): op for lane, row in rows.items() for offset, op in row}
    return dict(update_lanes=4, ii=16, wc=36, wh=4, ops=ops, units=3)


def derive(sc):
    lanes, ii, ops = sc['update_lanes'], sc['ii'], sc['ops']
    errors = []

    # Every op once, every lane slot at most once
    for lane in range(lanes):
        seen = {}
        for (other, offset), op in ops.items():
            if other != lane:
                continue
            slot = offset % ii
            if slot in seen:
                errors.append('lane %d slot %d booked by %s and %s' % (lane, slot, op_name(op), op_name(seen[slot])))
            seen[slot] = op
    if max(offset for _, offset in ops) + 4 > OFFSETS:
        errors.append('offsets run past the tables')
    if sorted(ops.values()) != list(range(1, 61)):
        errors.append('ops missing: %s' % (set(range(1, 61)) - set(ops.values())))

    # Products of each result half, with their arrival three cycles after the issue
    merge = {}
    arrivals = {}
    for (lane, offset), op in ops.items():
        result, halves = contribution(op)
        if result is None:
            continue
        merge[result] = max(merge.get(result, 0), offset + 3)
        for half in halves:
            arrivals.setdefault((result, half), []).append((offset + 3, lane))

    # Bind each result half to one accumulator, which adds all its products as they arrive
    # and gives the result from its adder at the merge; largest port sets first
    units = 2 * lanes
    busy = {u: {} for u in range(units)}
    ports = {u: set() for u in range(units)}
    home = {}
    order = sorted(arrivals, key=lambda key: (-len({lane for _, lane in arrivals[key]}), merge[key[0]], key))
    for key in order:
        result, half = key
        first = min(t for t, _ in arrivals[key])
        span = {t % ii for t in range(first, merge[result] + 1)}
        wanted = {lane for _, lane in arrivals[key]}
        best = None
        for u in range(units):
            if span & set(busy[u]):
                continue
            own = u // 2 in wanted
            score = (len(wanted - ports[u]), not own, (u % 2) != 'IQ'.index(half), u)
            if best is None or score < best[0]:
                best = (score, u)
        if best is None:
            errors.append('no accumulator free for %s %s' % (RESULT_NAMES[result], half))
            continue
        u = best[1]
        home[key] = u
        ports[u] |= wanted
        for slot in span:
            busy[u][slot] = RESULT_NAMES[result]

    # Accumulator work by unit and offset: mode, lanes and base
    modes = {}
    for key, u in home.items():
        result, half = key
        first = min(t for t, _ in arrivals[key])
        for t in range(first, merge[result] + 1):
            mask = sum(1 << lane for at, lane in arrivals[key] if at == t)
            modes[(u, t)] = dict(mode=1 if t == first else 2, ports=mask, half='IQ'.index(half), result=result)

    # Copies of pi, k and e, and the register that each operand comes from
    pi_merge = [merge[R_PI + i] for i in range(3)]
    v_merge = merge[R_V]
    y1_ready = v_merge + 5
    gain_at = {}
    for (lane, offset), op in ops.items():
        if 31 <= op <= 36:
            gain_at[divmod(op - 31, 2)] = (offset + 3, lane)
    wc = sc['wc']

    def pi_copy(i, offset):
        at = pi_merge[i]
        if offset == at: return 0
        if at < offset <= at + ii: return 1
        if at + ii < offset <= at + 2 * ii: return 2
        errors.append('pi%d gone at %d' % (i, offset))
        return 3

    def k_copy(i, h, offset, direct=True):
        at, _ = gain_at[(i, h)]
        if offset == at and direct: return 0
        if at < offset <= at + ii: return 1
        errors.append('k%d%d gone at %d' % (i, h, offset))
        return 1

    def e_copy(offset):
        if ERROR_LOAD < offset <= ERROR_LOAD + ii: return 0
        if ERROR_LOAD + ii < offset <= ERROR_LOAD + 2 * ii: return 1
        errors.append('e gone at %d' % offset)
        return 0

    sources = {}
    for (lane, offset), op in ops.items():
        pv = kv = ev = uv = 0
        if op <= 24:
            uv = 0 if offset == TAP_LOAD else 1
            if offset < TAP_LOAD: errors.append('pi product before the taps')
            if offset > TAP_LOAD + ii: errors.append('tap and P copies gone at %d' % offset)
        elif op <= 30:
            pv = pi_copy((op - 25) // 2, offset)
            if offset > TAP_LOAD + ii: errors.append('tap copy gone at %d for alpha' % offset)
        elif op <= 36:
            pv = pi_copy((op - 31) // 2, offset)
            if not y1_ready < offset <= y1_ready + ii: errors.append('y1 not valid at %d' % offset)
        elif op <= 42:
            i, h = divmod(op - 37, 2)
            kv = k_copy(i, h, offset)
            pv = pi_copy(i, offset)
        elif op <= 51:
            i, j = T_PAIRS[(op - 43) % 3]
            pv = pi_copy(j, offset)
            if op <= 45:
                kv = k_copy(i, 0, offset)
            else:
                kv = max(k_copy(i, 0, offset, False), k_copy(i, 1, offset, False))
        else:
            j = (op - 52) % 3
            ev = e_copy(offset)
            if op <= 54:
                kv = k_copy(j, 0, offset)
            else:
                kv = max(k_copy(j, 0, offset, False), k_copy(j, 1, offset, False))
        sources[(lane, offset)] = (pv, kv, ev, uv)
    if v_merge + 5 >= wc:
        errors.append('reciprocal ends after the write')

    # Division units. A quotient done before the last diagonal one, when the ceiling rule is decided,
    # needs a register of its own. Every start of the diagonal terms is tried, the other terms are
    # matched to the free starts, and the schedule with the fewest such quotients is kept, then the
    # one with the fewest quotients done in the write cycle, then the earliest.
    t_ready = {'T00': merge[R_TD], 'T11': merge[R_TD + 1], 'T22': merge[R_TD + 2],
               'T01I': merge[R_TO], 'T01Q': merge[R_TO], 'T02I': merge[R_TO + 1], 'T02Q': merge[R_TO + 1],
               'T12I': merge[R_TO + 2], 'T12Q': merge[R_TO + 2]}

    def starts(term, first, last):
        return [(u, start) for start in range(max(first, t_ready[term] + 1), min(last, t_ready[term] + ii) + 1)
                for u in range(sc['units'])]

    def place_pairs(diagonal):
        booked = {(u, start % ii) for u, start in diagonal.values()}
        decide = max(start + 1 for _, start in diagonal.values())
        pairs = sorted(QUOTIENTS[3:], key=lambda t: t_ready[t])
        taken = {}

        # Match the terms to free starts by augmenting paths, widening the starts in three steps:
        # after the decision and before the write cycle, then in the write cycle, then before it
        def augment(term, allowed, seen):
            for u, start in starts(term, 0, wc - 1):
                slot = (u, start % ii)
                if not allowed(start) or slot in booked or slot in seen:
                    continue
                seen.add(slot)
                if slot not in taken or augment(taken[slot][0], allowed, seen):
                    taken[slot] = (term, start)
                    return True
            return False

        for allowed in (lambda start: decide <= start + 1 < wc, lambda start: decide <= start + 1,
                        lambda start: True):
            for term in pairs:
                if term not in [held for held, _ in taken.values()]:
                    augment(term, allowed, set())
        if len(taken) < len(pairs):
            return None
        divide = dict(diagonal)
        divide.update({term: (u, start) for (u, _), (term, start) in taken.items()})
        early = sum(1 for _, start in divide.values() if start + 1 < decide)
        direct = sum(1 for _, start in divide.values() if start + 1 == wc)
        return (early, direct, sum(start for _, start in divide.values())), divide

    best = None
    diagonal_starts = [starts(term, 0, wc - 2) for term in QUOTIENTS[:3]]
    for choice in itertools.product(*diagonal_starts):
        if len({(u, start % ii) for u, start in choice}) < 3:
            continue
        placed = place_pairs(dict(zip(QUOTIENTS[:3], choice)))
        if placed and (best is None or placed[0] < best[0]):
            best = placed
    if best is None:
        errors.append('no division schedule')
        divide = {term: (0, wc) for term in QUOTIENTS}
    else:
        divide = best[1]
    for term in QUOTIENTS:
        if divide[term][1] + 1 > wc: errors.append('division of %s ends after the write' % term)
        if divide[term][1] > t_ready[term] + ii: errors.append('T of %s gone before its division' % term)
    for term in QUOTIENTS[:3]:
        if divide[term][1] + 1 > wc - 1: errors.append('ceiling flag of %s late' % term)

    # The T registers, the quotients and the ceiling flag hold from their loads to the write, and the
    # next update's loads come after it
    for term in QUOTIENTS:
        if divide[term][1] + 1 + ii <= wc: errors.append('quotient of %s lost before the write' % term)
    for result in range(R_TD, R_TO + 3):
        if merge[result] + ii <= wc: errors.append('%s lost before the write' % RESULT_NAMES[result])

    # Write data transfer and merges against it
    transfer = wc - ii + 1
    for (u, offset), entry in modes.items():
        if entry['mode'] == 1 and entry['result'] >= R_TD and offset <= transfer:
            errors.append('base of %s read before the transfer' % RESULT_NAMES[entry['result']])
    for j in range(3):
        if not transfer < merge[R_W + j] <= wc: errors.append('W%d merge outside (%d, %d]' % (j, transfer, wc))
    for result in range(R_TD, R_TO + 3):
        if merge[result] <= transfer: errors.append('%s reads P before the transfer' % RESULT_NAMES[result])
        if merge[result] > wc: errors.append('%s after the write' % RESULT_NAMES[result])
    if not ii + 2 < transfer <= 2 * ii + 2: errors.append('P stage transfer')
    if not ii + 3 < transfer <= 2 * ii + 3: errors.append('W stage transfer')
    if wc % ii == 0 or sc['wh'] % ii != wc % ii or sc['wh'] < 4 or sc['wh'] > ii + 2: errors.append('write slots')
    if wc > 36: errors.append('write after F + 36')

    sc.update(merge=merge, home=home, modes=modes, sources=sources, gain_at=gain_at, divide=divide, errors=errors)
    return sc


def render(schedules):
    out = ['// Update schedule tables by lane count',
           '// Generated by scripts/gen_schedule.py, do not edit.',
           '']

    out += ['// Update lane work by lane count, lane and offset from F: tap and P copy, e, k and pi copies, op code',
            'function automatic [15:0] lane_op;',
            '    input integer lanes;',
            '    input integer lane;',
            '    input integer offset;',
            '    begin',
            '        case (lanes * 1024 + lane * 64 + offset)']
    for sc in schedules:
        lanes = sc['update_lanes'] + 2
        for lane, offset in sorted(sc['ops']):
            op = sc['ops'][(lane, offset)]
            pv, kv, ev, uv = sc['sources'][(lane, offset)]
            out.append("            %d * 1024 + %d * 64 + %2d: lane_op = {5'd0, 1'b%d, 1'b%d, 1'b%d, 2'd%d, 6'd%d};  // %s"
                       % (lanes, lane, offset, uv, ev, kv, pv, op, op_name(op)))
    out += ["            default: lane_op = 16'd0;",
            '        endcase',
            '    end',
            'endfunction',
            '']

    out += ['// Accumulator work by lane count, unit and offset from F: mode (1 starts from the base,',
            '// 2 adds to the sum), lanes whose products are added, half and result',
            'function automatic [19:0] unit_acc;',
            '    input integer lanes;',
            '    input integer unit;',
            '    input integer offset;',
            '    begin',
            '        case (lanes * 1024 + unit * 64 + offset)']
    for sc in schedules:
        lanes = sc['update_lanes'] + 2
        for unit, offset in sorted(sc['modes']):
            entry = sc['modes'][(unit, offset)]
            out.append("            %d * 1024 + %2d * 64 + %2d: unit_acc = {2'd%d, 6'b%s, 4'd0, 1'b%d, 3'd0, 4'd%d};"
                       % (lanes, unit, offset, entry['mode'], format(entry['ports'], '06b'), entry['half'],
                          entry['result']))
    out += ["            default: unit_acc = 20'd0;",
            '        endcase',
            '    end',
            'endfunction',
            '']

    out += ['// Merges: offset, and the units that hold I and Q (31 for none)',
            'function automatic [15:0] merge_at;',
            '    input integer lanes;',
            '    input integer result;',
            '    begin',
            '        case (lanes * 16 + result)']
    for sc in schedules:
        lanes = sc['update_lanes'] + 2
        for result in range(13):
            unit_i = sc['home'].get((result, 'I'), 31)
            unit_q = sc['home'].get((result, 'Q'), 31)
            out.append("            %d * 16 + %2d: merge_at = {6'd%d, 5'd%d, 5'd%d};  // %s"
                       % (lanes, result, sc['merge'][result], unit_i, unit_q, RESULT_NAMES[result]))
    out += ["            default: merge_at = 16'd0;",
            '        endcase',
            '    end',
            'endfunction',
            '']

    out += ['// Gain products: lane and offset of the finisher for k_i, I then Q',
            'function automatic [8:0] gain_at;',
            '    input integer lanes;',
            '    input integer index;',
            '    begin',
            '        case (lanes * 8 + index)']
    for sc in schedules:
        lanes = sc['update_lanes'] + 2
        for i in range(3):
            for h in range(2):
                offset, lane = sc['gain_at'][(i, h)]
                out.append("            %d * 8 + %d: gain_at = {3'd%d, 6'd%d};" % (lanes, 2 * i + h, lane, offset))
    out += ["            default: gain_at = 9'd0;",
            '        endcase',
            '    end',
            'endfunction',
            '']

    out += ['// Division: unit and start offset for T00, T11, T22, T01, T02, T12 (I then Q)',
            'function automatic [7:0] divide_at;',
            '    input integer lanes;',
            '    input integer index;',
            '    begin',
            '        case (lanes * 16 + index)']
    for sc in schedules:
        lanes = sc['update_lanes'] + 2
        for n, term in enumerate(QUOTIENTS):
            unit, start = sc['divide'][term]
            out.append("            %d * 16 + %d: divide_at = {2'd%d, 6'd%d};  // %s" % (lanes, n, unit, start, term))
    out += ["            default: divide_at = 8'd0;",
            '        endcase',
            '    end',
            'endfunction']
    return '\n'.join(out) + '\n'


def main():
    schedules = []
    for build in (schedule_6, schedule_7, schedule_8):
        sc = derive(build())
        lanes = sc['update_lanes'] + 2
        print('gen_schedule: %d lanes, II %d, %d products, %d errors'
              % (lanes, sc['ii'], len(sc['ops']), len(sc['errors'])))
        for error in sc['errors']:
            print('gen_schedule:   %s' % error)
        schedules.append(sc)
    if any(sc['errors'] for sc in schedules):
        sys.exit(1)
    root = pathlib.Path(__file__).resolve().parent.parent
    target = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / 'rtl' / 'update_schedule.vh'
    print('gen_schedule: writing %s' % target)
    target.write_text(render(schedules))


if __name__ == '__main__':
    main()
