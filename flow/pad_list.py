#!/usr/bin/env python3
"""Write doc/pads.rst, the pads of the chip and their bonds to the QFN, from the chip's DEF."""

import argparse
import re
import sys

SIDES = ('west', 'south', 'east', 'north')
LEADS_PER_SIDE = 16
CORNER_PADS = 3
PADS = 61
UNCONNECTED = 3
SUPPLIES = {'vdd': 'VDD', 'vss': 'VSS', 'iovdd': 'IOVDD', 'iovss': 'IOVSS'}


def fail(message):
    sys.exit(f'pad_list.py: {message}')


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f'cannot read {path}: {error}')


def read_pad_order(path):
    text = read_text(path)
    order = {side: body.split() for side, body in re.findall(r'set pad_order\((\w+)\)\s*\{([^}]*)\}', text)}
    if sorted(order) != sorted(SIDES):
        fail(f'{path} gives pad_order for {sorted(order)}, not for the four sides')
    return order


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for master, width, height in re.findall(r'MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)', read_text(path), re.S):
            sizes[master] = (float(width), float(height))
    return sizes


def read_def(path):
    die = None
    components = {}
    ports = set()
    section = None
    statement = ''
    try:
        handle = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DIEAREA':
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] in ('COMPONENTS', 'PINS'):
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == 'NETS':
                break
            elif section:
                statement += line
                if not line.rstrip().endswith(';'):
                    continue
                fields = statement.split()
                statement = ''
                if section == 'PINS':
                    ports.add(fields[1])
                    continue
                match = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', ' '.join(fields))
                if fields[1].startswith(('u_pad_', 'IO_BOND_u_pad_')):
                    if not match:
                        fail(f'{fields[1]} is not placed in {path}')
                    components[fields[1]] = (fields[2], int(match.group(1)), int(match.group(2)), match.group(3))
    if die is None or not components:
        fail(f'{path} has no DIEAREA or no pads')
    return die, components, ports


def centre(component, sizes, units):
    master, x, y, orientation = component
    if master not in sizes:
        fail(f'no LEF size for {master}')
    width, height = sizes[master]
    if orientation in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def signal(name, ports):
    kind = name.split('_')[0]
    if kind in SUPPLIES and re.fullmatch(r'\w+_(west|east|north|south)', name):
        return SUPPLIES[kind]
    for port in (name, re.sub(r'_(\d+)$', r'[\1]', name)):
        if port in ports:
            return port
    fail(f'no port of the DEF belongs to pad u_pad_{name}')


def distance_along(side, x, y, die):
    # from the corner where the side starts, counter-clockwise seen from the top
    return {'west': die - y, 'south': x, 'east': y, 'north': die - x}[side]


def nearest_fit(places, slots):
    # the pads keep their order and take the leads nearest their places, by least total distance
    count = len(places)
    best = [[None] * (len(slots) + 1) for _ in range(count + 1)]
    best[0] = [(0.0, [])] * (len(slots) + 1)
    for pad in range(1, count + 1):
        for slot in range(pad, len(slots) + 1):
            take = best[pad - 1][slot - 1]
            take = (take[0] + abs(places[pad - 1] - slots[slot - 1][1]), take[1] + [slots[slot - 1][0]])
            skip = best[pad][slot - 1]
            best[pad][slot] = take if skip is None or take[0] < skip[0] else skip
    return best[count][len(slots)][1]


def lead_side(lead):
    return SIDES[(lead - 1) // LEADS_PER_SIDE]


def lead_place(lead):
    # fraction of the side from its counter-clockwise start, the same on the die by radial projection
    return ((lead - 1) % LEADS_PER_SIDE + 0.5) / LEADS_PER_SIDE


def assign(ring, places):
    bonds = {}
    side_start = {side: 1 + LEADS_PER_SIDE * index for index, side in enumerate(SIDES)}
    for index, side in enumerate(SIDES):
        pads = ring[side]
        if side in ('west', 'east'):
            if len(pads) != LEADS_PER_SIDE + 2 * CORNER_PADS:
                fail(f'the {side} edge has {len(pads)} pads, and its leads take {LEADS_PER_SIDE + 2 * CORNER_PADS}')
            before = SIDES[index - 1]
            after = SIDES[(index + 1) % len(SIDES)]
            last_of_before = side_start[before] + LEADS_PER_SIDE - 1
            for offset, pad in enumerate(pads[:CORNER_PADS]):
                bonds[pad] = last_of_before - CORNER_PADS + 1 + offset
            for offset, pad in enumerate(pads[CORNER_PADS:-CORNER_PADS]):
                bonds[pad] = side_start[side] + offset
            for offset, pad in enumerate(pads[-CORNER_PADS:]):
                bonds[pad] = side_start[after] + offset
        else:
            first = side_start[side] + CORNER_PADS
            slots = [(lead, lead_place(lead)) for lead in range(first, first + LEADS_PER_SIDE - 2 * CORNER_PADS)]
            if len(pads) > len(slots):
                fail(f'the {side} edge has {len(pads)} pads for {len(slots)} leads')
            for pad, lead in zip(pads, nearest_fit([places[pad] for pad in pads], slots)):
                bonds[pad] = lead
    return bonds


def check(ring, bonds):
    leads = list(range(1, 4 * LEADS_PER_SIDE + 1))
    pads = [pad for side in SIDES for pad in ring[side]]
    if len(pads) != PADS or len(set(pads)) != PADS:
        fail(f'{len(set(pads))} pads, and the chip has {PADS}')
    if len(leads) != 64:
        fail(f'{len(leads)} leads, and the QFN has 64')
    if sorted(bonds) != sorted(pads):
        fail('not every pad is bonded')
    used = list(bonds.values())
    if len(used) != len(set(used)):
        fail('a lead is bonded twice')
    if len(leads) - len(set(used)) != UNCONNECTED:
        fail(f'{len(leads) - len(set(used))} leads stay unconnected, not {UNCONNECTED}')
    for index, side in enumerate(SIDES):
        for position, pad in enumerate(ring[side]):
            lead = bonds[pad]
            if lead_side(lead) == side:
                continue
            if side not in ('west', 'east'):
                fail(f'pad {pad} on the {side} edge is bonded to lead {lead} on the {lead_side(lead)} side')
            # a corner bond: an end pad of its edge, to one of the nearest leads of the side around that corner
            before, after = SIDES[index - 1], SIDES[(index + 1) % len(SIDES)]
            along = (lead - 1) % LEADS_PER_SIDE
            near_start = position < CORNER_PADS and lead_side(lead) == before and along >= LEADS_PER_SIDE - CORNER_PADS
            near_end = position >= len(ring[side]) - CORNER_PADS and lead_side(lead) == after and along < CORNER_PADS
            if not (near_start or near_end):
                fail(f'pad {pad} on the {side} edge is bonded to lead {lead}, neither on its edge nor around its corner')
    # bond wires cannot cross when the leads follow the pads' order around the ring
    sequence = [bonds[pad] for pad in pads]
    start = sequence.index(min(sequence))
    sequence = sequence[start:] + sequence[:start]
    if sequence != sorted(sequence):
        fail('the leads do not follow the order of the pads around the ring, so bond wires cross')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--run', required=True)
    parser.add_argument('--commit', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    order = read_pad_order(arguments.settings)
    sizes = read_sizes(arguments.lef)
    (die_x, die_y), components, ports = read_def(arguments.layout)
    if die_x != die_y:
        fail('the die is not square')
    units = 1000
    die = die_x / units

    # every pad of the DEF must stand on the edge and in the place that the settings give it
    placed = {name[len('u_pad_'):]: component for name, component in components.items()
              if name.startswith('u_pad_') and component[0].startswith('sg13g2_IOPad')}
    listed = [pad for side in SIDES for pad in order[side]]
    if sorted(placed) != sorted(listed):
        fail(f'the DEF and the pad order differ: {sorted(set(placed) ^ set(listed))}')
    centres = {pad: centre(placed[pad], sizes, units) for pad in placed}
    ring = {}
    places = {}
    for side in SIDES:
        for pad in order[side]:
            x, y = centres[pad]
            edge = min(SIDES, key=lambda edge: {'west': x, 'south': y, 'east': die - x, 'north': die - y}[edge])
            if edge != side:
                fail(f'pad {pad} is listed on the {side} edge and placed on the {edge} edge')
            places[pad] = distance_along(side, x, y, die) / die
        ring[side] = sorted(order[side], key=lambda pad: places[pad])
        settings_order = order[side] if side in ('south', 'east') else list(reversed(order[side]))
        if ring[side] != settings_order:
            fail(f'the pads of the {side} edge are not placed in the order of the settings')

    bonds = assign(ring, places)
    check(ring, bonds)

    by_lead = {lead: pad for pad, lead in bonds.items()}
    unconnected = [lead for lead in range(1, 4 * LEADS_PER_SIDE + 1) if lead not in by_lead]
    corner_lines = []
    for side, ends in (('west', ('top', 'bottom')), ('east', ('bottom', 'top'))):
        for end, pads in zip(ends, (ring[side][:CORNER_PADS], ring[side][-CORNER_PADS:])):
            names = [f'``u_pad_{pad}``' for pad in pads]
            leads = [str(bonds[pad]) for pad in pads]
            corner_lines.append(f"- {', '.join(names[:-1])} and {names[-1]} at the {end} of the {side} edge to leads "
                                f"{', '.join(leads[:-1])} and {leads[-1]} on the {lead_side(bonds[pads[0]])} side")

    lines = [
        '==============',
        'Pads and bonds',
        '==============',
        '',
        f"The chip has {PADS} pads in a ring, {len(ring['west'])} on the west edge, {len(ring['east'])} on the east "
        f"edge, {len(ring['north'])} on the north edge and {len(ring['south'])} on the south edge, in the order of the "
        'pad ring in the layout settings. Each pad has a 70 um bond pad just outside '
        'it. The die is bonded into a QFN with 64 leads, 16 a side. The leads are numbered counter-clockwise seen '
        'from the top, starting with lead 1 at the top of the west side: 1 to 16 run down the west side, 17 to 32 '
        'along the south side from west to east, 33 to 48 up the east side and 49 to 64 along the north side from '
        'east to west.',
        '',
        'Every pad is bonded to a lead of its own edge, except that the three pads at each end of the west and east '
        'edges go to the three leads of the north or south side nearest that corner:',
        '',
        *corner_lines,
        '',
        'The pads of the north and south edges keep their order and take the leads nearest their places along the '
        f"edge, so leads {', '.join(map(str, unconnected[:-1]))} and {unconnected[-1]} stay unconnected. "
        'The leads follow the order of the pads around the ring, so no two bond wires cross.',
        '',
        'Positions are the centres of the pad cells and of the bond pads in the chip\'s DEF, in um from the lower '
        'left corner of the die.',
        '',
        '.. list-table::',
        '   :header-rows: 1',
        '',
        '   * - Lead',
        '     - Pad',
        '     - Signal',
        '     - Cell',
        '     - Edge',
        '     - Pad centre (um)',
        '     - Bond pad centre (um)',
    ]
    for lead in range(1, 4 * LEADS_PER_SIDE + 1):
        if lead not in by_lead:
            lines += [f'   * - {lead}', '     - not connected', '     -', '     -', f'     - {lead_side(lead)} side',
                      '     -', '     -']
            continue
        pad = by_lead[lead]
        bond = components.get(f'IO_BOND_u_pad_{pad}')
        if bond is None:
            fail(f'pad {pad} has no bond pad in the DEF')
        x, y = centres[pad]
        bond_x, bond_y = centre(bond, sizes, units)
        edge = next(side for side in SIDES if pad in ring[side])
        lines += [f'   * - {lead}', f'     - ``u_pad_{pad}``', f'     - ``{signal(pad, ports)}``',
                  f'     - {placed[pad][0]}', f'     - {edge}', f'     - {x:.1f}, {y:.1f}',
                  f'     - {bond_x:.1f}, {bond_y:.1f}']
    lines += ['', f'The table is generated by flow/pad_list.py from the chip of run {arguments.run} at commit '
              f'{arguments.commit}.']
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
