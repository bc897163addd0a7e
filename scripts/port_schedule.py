#!/usr/bin/env python3
"""Port schedule of the four 512x64 SRAMs, checked and printed as the specification's table."""

import pathlib
import re
import sys

II = 12
CHANNELS = 256
IN_FLIGHT = 3
WRITE_BACK_END = 36
OUTPUT_WINDOW = (2, 5)
TAP_USE = 11
FILL_USE = 8


def read_offsets(path):
    """Booking offsets of the derivative, as update_seq declares them."""
    text = pathlib.Path(path).read_text()
    block = text[text.index('`ifdef RFI_SRAM512\n    // Port bookings'):]
    offsets = {}
    for name in ('H_WRITE', 'P_REREAD', 'W_REREAD', 'W_WRITE', 'P_WRITE'):
        match = re.search(r'localparam integer %s\s*=\s*(\d+);' % name, block)
        if not match:
            raise SystemExit('port_schedule: FAIL %s not found in %s' % (name, path))
        offsets[name] = int(match.group(1))
    return offsets


def read_sweep(path):
    """Word of each channel that the sweep writes, per memory, and whether it carries the mark."""
    text = pathlib.Path(path).read_text()
    start = text.find('`ifdef RFI_SRAM512\n    // Port bookings')
    block = text[start:] if start >= 0 else ''
    sweep = {}
    for port in ('hist', 'wgt', 'pmat'):
        match = re.search(r"if \(sweep_write\)\s*\n\s*%s_addr <= \{sweep_addr, 1'b([01])\};" % port, block)
        sweep[port] = int(match.group(1)) if match else None
    sweep['wgt_mark'] = bool(re.search(r'wgt_phys0\s*=\s*\{sweep_mark,', block))
    sweep['pmat_mark'] = bool(re.search(r'pmat_phys1\s*=\s*\{sweep_mark,', block))
    return sweep


def check_sweep(sweep):
    """The sweep writes the weights' word 0, which holds the fill count, and the matrix's word 1, which
    holds the diagonal, each with the mark, and leaves the history to the fill count."""
    errors = []
    if sweep['wgt'] != 0 or not sweep['wgt_mark']:
        errors.append('sweep does not write word 0 of the weights with the mark')
    if sweep['pmat'] != 1 or not sweep['pmat_mark']:
        errors.append('sweep does not write word 1 of the matrix with the mark')
    if sweep['hist'] is not None:
        errors.append('sweep writes the history, which needs two words a channel')
    return errors


def update_accesses(offsets):
    """Accesses of one update: (offset, macro, kind, word)."""
    accesses = []
    for word in (0, 1):
        accesses.append((word, 'H', 'read', word))
        accesses.append((word, 'P', 'read', word))
        accesses.append((offsets['H_WRITE'] + word, 'H', 'write', word))
        accesses.append((offsets['P_REREAD'] + word, 'P', 'reread', word))
        accesses.append((offsets['W_REREAD'] + word, 'W', 'reread', word))
        accesses.append((offsets['W_WRITE'] + word, 'W', 'write', word))
        accesses.append((offsets['P_WRITE'] + word, 'P', 'write', word))
    return sorted(accesses)


def check(offsets):
    errors = []
    accesses = update_accesses(offsets)

    # Single booking over the updates in flight
    booked = {}
    for offset, macro, kind, word in accesses:
        key = (macro, offset % II)
        if key in booked:
            errors.append('%s slot %d booked by %s and %s' % (macro, offset % II, booked[key], (kind, word)))
        booked[key] = (kind, word, offset)

    # Write-back and channels in flight
    last = max(offset for offset, _, kind, _ in accesses if kind == 'write')
    first = min(offset for offset, _, _, _ in accesses)
    if last + 1 > WRITE_BACK_END:
        errors.append('write-back ends at F + %d' % (last + 1))
    if last - first + 1 > IN_FLIGHT * II:
        errors.append('an update spans %d cycles, more than %d channels in flight' % (last - first + 1, IN_FLIGHT))

    # Data: P and H of the start read by F + 4, old W and P before their transfers, new data before the writes
    if offsets['P_REREAD'] + 4 > 26 or offsets['P_REREAD'] + 4 < 24:
        errors.append('matrix transfer at F + %d' % (offsets['P_REREAD'] + 4))
    if not 24 <= offsets['W_REREAD'] + 4 <= 27:
        errors.append('weight transfer at F + %d' % (offsets['W_REREAD'] + 4))
    if offsets['W_WRITE'] < 30 or offsets['W_WRITE'] + 1 > offsets['W_REREAD'] + 4 + II - 1:
        errors.append('weight write at F + %d' % offsets['W_WRITE'])
    if offsets['H_WRITE'] < 4 or offsets['H_WRITE'] + 1 > 4 + II - 1:
        errors.append('history write at F + %d' % offsets['H_WRITE'])
    if offsets['P_WRITE'] != 34:
        errors.append('matrix write at F + %d' % offsets['P_WRITE'])

    # Output path: a free pair on H and on W for a sample at any phase of the frame
    starts = {}
    for phase in range(II):
        for macro in ('H', 'W'):
            for c in range(OUTPUT_WINDOW[0], OUTPUT_WINDOW[1] + 1):
                slot = (phase + c) % II
                if (macro, slot) not in booked and (macro, (slot + 1) % II) not in booked:
                    starts[(phase, macro)] = c
                    break
            else:
                errors.append('no free %s pair for a sample at frame phase %d' % (macro, phase))
    latest = max(starts.values()) if starts else 99

    # Words in the pin and first-word registers at each consumer's edge, with an
    # update started at every frame boundary and a sample at one phase every frame
    if not errors:
        for phase in range(II):
            errors += register_contents(accesses, starts, phase)
    if latest + 4 > TAP_USE - 1:
        errors.append('output path data taken at %d' % (latest + 4))
    if latest + 3 > FILL_USE:
        errors.append('fill count taken at %d' % (latest + 3))
    return accesses, booked, starts, errors


def register_contents(accesses, starts, phase):
    """Replay the reads of each memory and check what every consumer takes."""
    frames = range(-4, 5)
    reads = {'H': {}, 'P': {}, 'W': {}}
    for frame in frames:
        start = frame * II
        for offset, macro, kind, word in accesses:
            if kind != 'write':
                reads[macro][start + offset] = (('update', start), word)
        sample = start + phase
        for macro in ('H', 'W'):
            c = starts[(phase, macro)]
            reads[macro][sample + c] = (('sample', sample), 0)
            reads[macro][sample + c + 1] = (('sample', sample), 1)

    # The pin register takes a read's word two edges after it; the first-word
    # register takes the pin register's word when a word 1 lands
    state = {}
    for macro, issued in reads.items():
        pin = first = None
        for edge in range(-80, 80):
            landing = issued.get(edge - 2)
            if landing is not None:
                if landing[1] == 1:
                    first = pin
                pin = landing
            state[(macro, edge)] = (pin, first)

    def view(macro, edge):
        return state[(macro, edge - 1)]

    errors = []
    for frame in (-1, 0, 1):
        start = frame * II
        owner = ('update', start)
        for macro, edge, what in (('H', start + 4, 'state read'), ('P', start + 4, 'state read'),
                                  ('P', start + 24, 'matrix transfer'), ('W', start + 27, 'weight transfer')):
            if view(macro, edge) != ((owner, 1), (owner, 0)):
                errors.append('phase %d: %s at F + %d takes %s' % (phase, what, edge - start, view(macro, edge)))
        sample = start + phase
        owner = ('sample', sample)
        for macro in ('H', 'W'):
            c = starts[(phase, macro)]
            if view(macro, sample + c + 4) != ((owner, 1), (owner, 0)):
                errors.append('phase %d: output capture of %s takes %s' % (phase, macro, view(macro, sample + c + 4)))
        c = starts[(phase, 'W')]
        if view('W', sample + c + 3)[0] != (owner, 0):
            errors.append('phase %d: fill count taken from %s' % (phase, view('W', sample + c + 3)[0]))
    return errors


def table(accesses, booked, starts):
    """Slot-by-slot table with updates A, B and C in flight, started at F, F - 12 and F - 24."""
    names = {0: 'A', 1: 'B', 2: 'C'}
    rows = []
    for slot in range(II):
        cells = []
        for macro in ('H', 'P', 'W'):
            entry = booked.get((macro, slot))
            if entry:
                kind, word, offset = entry
                cells.append('%s %s w%d (F+%d)' % (names[offset // II], kind, word, offset))
            else:
                cells.append('free')
        rows.append(['%d' % slot] + cells)
    header = ['Slot', 'History', 'Matrix (both)', 'Weights']
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(4)]
    line = '  '.join('=' * w for w in widths)
    out = [line, '  '.join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), line]
    out += ['  '.join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    out.append(line)

    # Output path starts by the sample's frame phase
    out.append('')
    head = ['Phase'] + ['%d' % p for p in range(II)]
    hist = ['History'] + ['%d' % starts[(p, 'H')] for p in range(II)]
    wgt = ['Weights'] + ['%d' % starts[(p, 'W')] for p in range(II)]
    widths = [max(len(r[i]) for r in (head, hist, wgt)) for i in range(len(head))]
    line = '  '.join('=' * w for w in widths)
    out += [line, '  '.join(c.ljust(w) for c, w in zip(head, widths)).rstrip(), line]
    out += ['  '.join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in (hist, wgt)]
    out.append(line)
    return '\n'.join(out)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else 'rtl/update_seq.v'
    offsets = read_offsets(path)
    print('port_schedule: offsets %s' % ', '.join('%s %d' % item for item in offsets.items()))
    accesses, booked, starts, errors = check(offsets)
    errors += check_sweep(read_sweep(path))
    print('port_schedule: sweep of %d channels checked: word 0 of the weights and word 1 of the matrix,'
          ' each marked, and no history word' % CHANNELS)
    for error in errors:
        print('port_schedule: FAIL %s' % error)
    if errors:
        return 1
    print(table(accesses, booked, starts))
    print('port_schedule: PASS single booking, output reads by cycle %d, write-back by F + %d, %d in flight,'
          ' every consumer takes its own words at every phase'
          % (max(starts.values()) + 1, max(o for o, _, k, _ in accesses if k == 'write') + 1, IN_FLIGHT))
    return 0


if __name__ == '__main__':
    sys.exit(main())
