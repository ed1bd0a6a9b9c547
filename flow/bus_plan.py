#!/usr/bin/env python3
"""Write doc/bus_plan.rst from the reports of flow/bus_plan.tcl."""

import argparse
import re
import sys

FIELDS = {
    'design': 8, 'lanes': 2, 'segment': 15, 'first': 5, 'last': 5, 'open': 4, 'station': 6,
    'hop': 10, 'wire': 6, 'repeater': 6, 'setup': 5, 'hold': 5, 'end': 1,
}
TIMING = ('design', 'setup', 'hold')
BUSES = ('sample', 'template', 'results', 'detection')


def fail(message):
    sys.exit(f'bus_plan.py: {message}')


def read_report(path, design):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    if not lines or lines[-1] != 'end':
        fail(f'{path} does not end with "end"')

    report = {'lanes': None, 'segments': {}, 'structure': []}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] not in FIELDS or len(words) != FIELDS[words[0]]:
            fail(f'{path}:{number}: cannot read "{line}"')
        kind = words[0]
        if kind not in TIMING:
            report['structure'].append(line)
        if kind == 'design':
            report['design'], report['corner'] = words[1], words[3]
        elif kind == 'lanes':
            report['lanes'] = int(words[1])
        elif kind == 'segment':
            values = dict(zip(words[3::2], words[4::2]))
            segment = {name: int(value) for name, value in values.items()}
            segment.update(first={}, last={}, open=[], stations={}, hops={}, wire={}, repeaters={})
            report['segments'][(words[1], words[2])] = segment
        elif kind != 'end':
            key = (words[1], words[2])
            if key not in report['segments']:
                fail(f'{path}:{number}: no segment {words[1]} {words[2]} before this line')
            segment = report['segments'][key]
            if kind in ('first', 'last'):
                segment[kind][words[3]] = int(words[4])
            elif kind == 'open':
                segment['open'].append(words[3])
            elif kind == 'station':
                segment['stations'].setdefault(int(words[3]), []).append(words[4])
            elif kind == 'hop':
                segment['hops'][int(words[3])] = (words[4], words[5], int(words[7]), int(words[9]))
            elif kind == 'wire':
                segment['wire'][(int(words[3]), words[4])] = float(words[5])
            elif kind == 'repeater':
                segment['repeaters'][(int(words[3]), words[4])] = int(words[5])
            else:
                segment[kind] = (None if words[3] == 'none' else float(words[3]), words[4])
    if report.get('design') != design:
        fail(f'{path} is a report of {report.get("design")}, not of {design}')
    for key, segment in report['segments'].items():
        if 'setup' not in segment or 'hold' not in segment:
            fail(f'{path}: segment {key[0]} {key[1]} has no slack')
    return report


def corner_pair(slow_path, fast_path, design):
    slow = read_report(slow_path, design)
    fast = read_report(fast_path, design)
    if not slow['corner'].startswith('slow') or not fast['corner'].startswith('fast'):
        fail(f'{slow_path} and {fast_path} must be of the slow and the fast corner')
    if slow['structure'] != fast['structure']:
        fail(f'{slow_path} and {fast_path} differ apart from their slack')
    return slow, fast


def short(name):
    name = name.replace('\\', '')
    name = re.sub(r'\$[^/]*', '', name)
    name = re.sub(r'^u_core\.', '', name)
    name = re.sub(r'\.g_macro\.u_macro', '', name)
    return re.sub(r'g_lane\[(\d+)\]\.u_lane', r'lane \1', name)


def counted(segment, hop):
    # logic between two stations of one unit (the rotator's multipliers, the template's bit select) is no bus
    source, sink, nets, logic = segment['hops'][hop]
    return not (logic and source == sink)


def add_layout(total, segment, copies):
    for (hop, layer), length in segment['wire'].items():
        if counted(segment, hop):
            total['wire'][layer] = total['wire'].get(layer, 0.0) + copies * length
    for (hop, kind), count in segment['repeaters'].items():
        if counted(segment, hop):
            total['repeaters'][kind] = total['repeaters'].get(kind, 0) + copies * count


def worst(candidates):
    known = [entry for entry in candidates if entry[0] is not None]
    if not known:
        return 'none'
    slack, where = min(known)
    return f'{slack:.3f} ({where})'


def level_text(stations):
    # stations of one unit read "capture → sum_i/sum_q → rot_word in u_doppler_rot"
    levels = [sorted(short(name) for name in stations[level]) for level in sorted(stations)]
    names = [name for level in levels for name in level]
    unit = names[0].rsplit('.', 1)[0] if '.' in names[0] else ''
    if unit and all(name.startswith(unit + '.') for name in names):
        text = ' → '.join('/'.join(name[len(unit) + 1:] for name in level) for level in levels)
        return f'{text} in {unit}'
    return ' → '.join('/'.join(level) for level in levels)


def owners(groups):
    return sorted({name.rsplit('/', 1)[0] for name in groups})


def groups_text(groups):
    return ', '.join(sorted(short(name) for name in groups))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--chip', nargs=2, required=True, metavar=('SLOW', 'FAST'))
    parser.add_argument('--lane', nargs=2, required=True, metavar=('SLOW', 'FAST'))
    parser.add_argument('--run', required=True)
    parser.add_argument('--commit', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    chip_slow, chip_fast = corner_pair(*arguments.chip, 'merano_chip')
    lane_slow, lane_fast = corner_pair(*arguments.lane, 'corr_lane')
    lanes = chip_slow['lanes']
    if not lanes:
        fail('the chip report names no lanes')

    parts = {
        'sample': ['head'] + [f'hop{index}' for index in range(1, lanes)],
        'template': ['head'] + [f'hop{index}' for index in range(1, lanes)],
        'results': ['head'],
        'detection': ['head'],
    }
    in_lane = {'sample': 'lane', 'template': 'lane', 'results': 'lane'}
    for bus in BUSES:
        for part in parts[bus]:
            if (bus, part) not in chip_slow['segments']:
                fail(f'the chip report has no segment {bus} {part}')
        if bus in in_lane and (bus, in_lane[bus]) not in lane_slow['segments']:
            fail(f'the lane report has no segment {bus} {in_lane[bus]}')

    names = {'sample': 'Sample broadcast', 'template': 'Template word', 'results': 'Lane results',
             'detection': 'Detection path'}
    rows = []
    notes = []
    for bus in BUSES:
        head = chip_slow['segments'][(bus, 'head')]
        lane = lane_slow['segments'].get((bus, in_lane.get(bus)))
        total = {'wire': {}, 'repeaters': {}}
        setup, hold = [], []
        for part in parts[bus]:
            add_layout(total, chip_slow['segments'][(bus, part)], 1)
            for candidates, report, kind in ((setup, chip_slow, 'setup'), (hold, chip_fast, 'hold')):
                slack, where = report['segments'][(bus, part)][kind]
                candidates.append((slack, short(where)))
        chip_repeaters = sum(total['repeaters'].values())
        if lane:
            add_layout(total, lane, lanes)
            for candidates, report, kind in ((setup, lane_slow, 'setup'), (hold, lane_fast, 'hold')):
                slack, where = report['segments'][(bus, in_lane[bus])][kind]
                candidates.append((slack, f'{short(where)} in a lane'))

        last_lane = f'lane {lanes - 1}'
        if bus in ('sample', 'template'):
            width = f"{head['used']}" if head['used'] == head['sinks'] else f"{head['used']} → {head['sinks']}"
            if head['reached'] < head['sinks']:
                width += f" ({head['reached']} carry data)"
            source = groups_text(head['first'])
            sink = f"{level_text({0: lane['stations'][max(lane['stations'])]})} in {last_lane}"
            stations = f"{level_text(head['stations'])}, then {level_text(lane['stations'])} in each lane"
            first, last = head['latency'] + lane['latency'], head['latency'] + lanes * lane['latency']
            latency = f'{first} at lane 0, {last} at {last_lane}'
        elif bus == 'results':
            width = f"{head['used']:,} ({head['used'] // lanes} a lane)"
            source = f"{level_text({0: owners(lane['first'])})} of lanes 0 to {lanes - 1}"
            sink = level_text({0: owners(head['last'])})
            stations = f"{level_text({0: owners(lane['first'])})} in each lane, then {sink}"
            latency = str(lane['latency'] + head['latency'])
        else:
            width = f"{head['used']} → {head['sinks']}"
            if head['reached'] < head['sinks']:
                width += f" ({head['reached']} fed)"
            source = level_text({0: owners(head['first'])})
            sink = f"{level_text({0: head['stations'][max(head['stations'])]})}, then " + \
                ', '.join(sorted({re.sub(r'_\d+$', '*', name) for name in owners(head['last'])}))
            stations = f"{source}, then {level_text(head['stations'])}"
            latency = str(head['latency'])

        repeaters = total['repeaters']
        repeater_text = f"{sum(repeaters.values()):,}"
        parts_text = []
        if lane:
            each_lane = (sum(repeaters.values()) - chip_repeaters) // lanes
            parts_text.append(f'{chip_repeaters:,} at the chip, {each_lane:,} in each lane')
        if repeaters.get('delay'):
            parts_text.append(f"{repeaters['delay']:,} of them delay cells")
        if parts_text:
            repeater_text += f" ({', '.join(parts_text)})"
        wire = ', '.join(f'{layer} {length / 1000:.2f}' for layer, length in sorted(total['wire'].items()))
        rows.append([bus, width, source, sink, stations, latency, repeater_text, wire, worst(setup), worst(hold)])
        if head['open']:
            notes.append(f"{', '.join(short(name) for name in head['open'])} on the {names[bus].lower()}")

    header = ['Bus', 'Width (bits)', 'From', 'To', 'Stations', 'Latency (cycles)', 'Repeaters',
              'Wire by layer (mm)', 'Setup slack, slow (ns)', 'Hold slack, fast (ns)']
    lines = [
        '========',
        'Bus plan',
        '========',
        '',
        'Four buses carry the correlator\'s data across the chip. The sample broadcast takes each chip\'s 96-bit '
        'word from the history SRAMs ``u_hist0`` and ``u_hist1`` into ``doppler_rot``, which captures it, rotates it '
        'into the pass\'s Doppler bin and drives it into lane 0. The template word is read from ``u_tmpl`` in the '
        'same cycle. ``corr_sched`` captures its 64 bits, selects the bits of the pass\'s code group and sends a '
        '10-bit field alongside the sample. Both then run along the lane chain, registered twice in every lane, '
        f'through the {lanes} lanes in two rows. Each lane drives its 160-bit result on ``res_out`` for one cycle, '
        'and the results of all lanes are ORed along the detector channel into the detector\'s input registers. '
        'The detection path carries the first report word and its valid bit from the detector\'s declaration '
        'registers through the transport station of ``rpt_port`` to the ``rpt_data`` and ``rpt_valid`` output '
        'registers at the east pads.',
        '',
        'A station is a register on a shortest route from a bus\'s sources to its ends in the routed netlist. '
        'Routes are followed into the D inputs of registers only, so the scan links are left out, and the stations '
        'inside a lane are taken from the lane\'s own routed netlist. Every station adds one core cycle, and the '
        'latency is the number of stations. The transport station and the output registers of the detection path '
        'take a word on every second core edge only, so its latency holds for a declaration that arrives in phase, '
        'as every pass declaration does. A sweep declaration that arrives out of phase waits in the report queue '
        'for the next station load.',
        '',
        'Wire lengths come from the routed DEF, and the repeaters are the buffers, inverters and delay cells that '
        'the flow inserted. Both are counted on every hop between two units and on hops within a unit that hold '
        'no logic, so the rotator\'s multipliers and the template\'s bit select are not counted. A bus that runs '
        f'through the lanes counts the chip\'s share and {lanes} times one lane\'s.',
        '',
        'The slack is the worst of the paths that start or end on a station or on the bus\'s macro and pad pins. '
        'It comes from static timing of the routed layouts with the sign-off parasitics and the func constraints, '
        f"for setup at {chip_slow['corner']} and for hold at {chip_fast['corner']}. Paths into scan inputs are left out, "
        'because func mode holds ``scan_en`` at 0. Inside a lane only paths between registers count, because the '
        'lane\'s ports carry budgets that the chip replaces with real paths.',
        '',
        '.. list-table::',
        '   :header-rows: 1',
        '',
    ]
    for row in [header] + [[names[row[0]]] + row[1:] for row in rows]:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    lines.append('')
    if notes:
        lines.append('Pins at the end of a bus that the netlist does not feed from its sources are left out of the '
                     'width. These are ' + ', and '.join(notes) + '.')
        lines.append('')
    lines.append(f'The table is generated by flow/bus_plan.py from run {arguments.run} at commit '
                 f'{arguments.commit}.')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
