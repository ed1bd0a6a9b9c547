#!/usr/bin/env python3
"""Write the final timing and IR drop of the chip's and the lane's sign-off runs, in full and as a short excerpt."""

import argparse
import json
import os
import re
import sys

SIDES = ('setup', 'hold')
PATH_TYPE = {'setup': 'max', 'hold': 'min'}
FULL_PATHS = 5
EXCERPT_PATHS = 3
SLACK_LINE = re.compile(r'^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$')
DROP_TEXT = re.compile(r'^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV at (.+)$')
IR_FIELDS = {'Net': None, 'Total power': 'W', 'Supply voltage': 'V', 'Average IR drop': 'V', 'Worstcase IR drop': 'V'}
IR_OTHER_FIELDS = ('Corner', 'Worstcase voltage', 'Average voltage', 'Percentage drop')


def fail(message):
    sys.exit(f'signoff_excerpt.py: {message}')


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error}')


def read_report(folder):
    path = os.path.join(folder, 'report.json')
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f'cannot read {path}: {error}')
    for key in ('name', 'top', 'verdict', 'release', 'figures', 'checks'):
        if key not in report:
            fail(f'{path} has no "{key}"')
    return report


def point_name(line, path, number):
    words = line.split(':', 1)[1].split()
    if not words:
        fail(f'{path}:{number}: cannot read "{line}"')
    return words[0]


def read_paths(path, side):
    paths, current = [], None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith('Startpoint:'):
            if current is not None:
                fail(f'{path}:{number}: the path from line {current["line"]} has no slack')
            current = {'line': number, 'start': point_name(line, path, number)}
        elif line.startswith(('Endpoint:', 'Path Group:', 'Path Type:')):
            if current is None:
                fail(f'{path}:{number}: "{line}" outside a path')
            key, value = line.split(':', 1)
            current[key] = value.strip() if key != 'Endpoint' else point_name(line, path, number)
        elif 'slack (' in line:
            match = SLACK_LINE.match(line)
            if not match:
                fail(f'{path}:{number}: cannot read "{line.strip()}"')
            if current is None:
                fail(f'{path}:{number}: slack outside a path')
            for key in ('Endpoint', 'Path Group', 'Path Type'):
                if key not in current:
                    fail(f'{path}: the path from line {current["line"]} has no "{key}" line')
            if current['Path Type'] != PATH_TYPE[side]:
                fail(f'{path}:{current["line"]}: a {current["Path Type"]} path in a {side} report')
            paths.append({'start': current['start'], 'end': current['Endpoint'], 'group': current['Path Group'],
                          'slack': float(match.group(1))})
            current = None
    if current is not None:
        fail(f'{path}: the path from line {current["line"]} has no slack')
    if not paths:
        fail(f'{path}: no path')
    return sorted(paths, key=lambda entry: entry['slack'])


def read_endpoints(path):
    # each endpoint counts once into TNS, with its worst slack over the clocks that reach it
    worst = {'setup': {}, 'hold': {}}
    sides = {'max': 'setup', 'min': 'hold'}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith('slack\t'):
                    continue
                fields = line.rstrip('\n').split('\t')
                if len(fields) != 7 or fields[1] not in sides:
                    fail(f'{path}:{number}: cannot read "{line.strip()}"')
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f'{path}:{number}: cannot read the slack "{fields[4]}"')
                endpoints = worst[sides[fields[1]]]
                endpoints[fields[5]] = min(slack, endpoints.get(fields[5], slack))
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    for side, endpoints in worst.items():
        if not endpoints:
            fail(f'{path}: no {side} endpoint')
    return worst


def read_timing(folder, report):
    base = os.path.join(folder, 'timing')
    if not os.path.isdir(base):
        fail(f'{folder} has no timing folder')
    found = {(mode, corner) for mode in os.listdir(base) if os.path.isdir(os.path.join(base, mode))
             for corner in os.listdir(os.path.join(base, mode)) if os.path.isdir(os.path.join(base, mode, corner))}
    if not found:
        fail(f'{base} holds no mode and corner')

    # modes and corners in the order of the run's figures, which follow its configuration
    order = list(report['figures'])
    for mode, corner in found:
        for side in SIDES:
            if f'{side}_slack_{mode}_{corner}_ns' not in report['figures']:
                fail(f'{folder}/report.json has no figure {side}_slack_{mode}_{corner}_ns')
    for name in order:
        match = re.match(r'^setup_slack_([a-z0-9]+)_(.+)_ns$', name)
        if match and (match.group(1), match.group(2)) not in found:
            fail(f'{base} has no folder {match.group(1)}/{match.group(2)}')

    results = []
    for mode, corner in sorted(found, key=lambda key: order.index(f'setup_slack_{key[0]}_{key[1]}_ns')):
        here = os.path.join(base, mode, corner)
        endpoints = read_endpoints(os.path.join(here, 'sta.tsv'))
        result = {'mode': mode, 'corner': corner}
        for side in SIDES:
            slacks = endpoints[side].values()
            result[side] = {
                'wns': report['figures'][f'{side}_slack_{mode}_{corner}_ns'],
                'tns': sum(min(slack, 0.0) for slack in slacks),
                'endpoints': len(slacks),
                'failing': sum(1 for slack in slacks if slack < 0),
                'paths': read_paths(os.path.join(here, f'{side}.rpt'), side),
            }
        results.append(result)
    return results


def read_ir_log(path, rail):
    lines = read_lines(path)
    starts = [number for number, line in enumerate(lines) if 'IR report' in line]
    if len(starts) != 1:
        fail(f'{path}: {len(starts)} IR report sections, not one')
    values = {}
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number]
        if line.startswith('#'):
            break
        key, colon, value = line.partition(':')
        key = key.strip()
        if not colon or key not in IR_FIELDS and key not in IR_OTHER_FIELDS:
            fail(f'{path}:{number + 1}: cannot read "{line}"')
        unit = IR_FIELDS.get(key)
        if key == 'Net':
            values[key] = value.strip()
        elif unit:
            words = value.split()
            try:
                if len(words) != 2 or words[1] != unit:
                    raise ValueError
                values[key] = float(words[0])
            except ValueError:
                fail(f'{path}:{number + 1}: cannot read "{line}"')
    for key in IR_FIELDS:
        if key not in values:
            fail(f'{path}: the IR report has no "{key}"')
    if values['Net'] != rail:
        fail(f'{path}: the IR report is of {values["Net"]}, not of {rail}')
    return values


def read_ir(folder, report):
    check = report['checks'].get('ir')
    if not check or 'items' not in check:
        fail(f'{folder}/report.json has no ir check')
    rails = {}
    for item in check['items']:
        if not item.get('name', '').startswith('drop/'):
            continue
        rail = item['name'].split('/', 1)[1]
        match = DROP_TEXT.match(item.get('text', ''))
        if not match:
            fail(f'{folder}/report.json: cannot read the ir item {item["name"]}: "{item.get("text")}"')
        log = read_ir_log(os.path.join(folder, 'ir', f'{rail}.log'), rail)
        rails[rail] = {
            'status': item.get('status', '?'),
            'percent': float(match.group(1)), 'limit': float(match.group(2)), 'mv': float(match.group(3)),
            'where': match.group(4),
            'supply': log['Supply voltage'], 'power_mw': log['Total power'] * 1e3,
            'average_mv': log['Average IR drop'] * 1e3,
        }
    if not rails:
        fail(f'{folder}/report.json: the ir check has no drop item')
    return {'rails': rails, 'notes': check.get('notes', [])}


def read_level(level, folder, run):
    report = read_report(folder)
    return {'level': level, 'folder': folder, 'run': run, 'name': report['name'], 'top': report['top'],
            'verdict': report['verdict'], 'release': bool(report['release']),
            'timing': read_timing(folder, report), 'ir': read_ir(folder, report)}


def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return lines + ['']


def heading(text, mark):
    return [text, mark * len(text), '']


def code(name):
    return f'``{name}``'


def ns(value):
    return f'{value:+.3f}'


def figure(value):
    return '%#.3g' % value


def sources(levels, commit):
    runs = ' and '.join(f'{level["run"]} ({level["level"]}, {level["folder"]})' for level in levels)
    return (f'This page is generated by flow/signoff_excerpt.py (make release-reports) from the sign-off runs {runs} '
            f'at commit {commit}. Edits are lost when it is written again.')


def verdict_table(levels):
    rows = [[level['level'], code(level['top']), level['run'], f'``{level["folder"]}``', f'SIGNOFF {level["verdict"]}',
             'yes' if level['release'] else 'no'] for level in levels]
    return table(['Level', 'Top', 'Run', 'Folder', 'Verdict', 'Release run'], rows)


def summary_table(levels):
    rows = []
    for level in levels:
        for result in level['timing']:
            rows.append([level['level'], result['mode'], result['corner'],
                         ns(result['setup']['wns']), f'{result["setup"]["tns"]:.3f}',
                         ns(result['hold']['wns']), f'{result["hold"]["tns"]:.3f}'])
    return table(['Level', 'Mode', 'Corner', 'Setup WNS (ns)', 'Setup TNS (ns)', 'Hold WNS (ns)', 'Hold TNS (ns)'],
                 rows)


def ir_tables(levels):
    rails = [rail for rail in levels[0]['ir']['rails']]
    for level in levels[1:]:
        if sorted(level['ir']['rails']) != sorted(rails):
            fail(f'the runs analyse different rails: {", ".join(rails)} and {", ".join(level["ir"]["rails"])}')
    rows = []
    for rail in rails:
        row = [rail]
        for level in levels:
            entry = level['ir']['rails'][rail]
            row.append(f'{figure(entry["mv"])} ({entry["percent"]:.3f} %)')
        total_mv = sum(level['ir']['rails'][rail]['mv'] for level in levels)
        total_percent = sum(level['ir']['rails'][rail]['percent'] for level in levels)
        rows.append(row + [f'{figure(total_mv)} ({total_percent:.3f} %)'])
    header = ['Rail'] + [f'{level["level"].capitalize()} drop, mV (%)' for level in levels] + ['Sum, mV (%)']
    return table(header, rows)


def worst_corner(level, mode, side):
    results = [result for result in level['timing'] if result['mode'] == mode]
    return min(results, key=lambda result: result[side]['wns'])


def path_rows(paths, count, with_group):
    rows = []
    for path in paths[:count]:
        row = [code(path['start']), code(path['end'])]
        if with_group:
            row.append(path['group'])
        rows.append(row + [ns(path['slack'])])
    return rows


def write_excerpt(levels, commit, out):
    lines = heading('Final timing and IR drop', '=')
    lines += [sources(levels, commit), '']
    lines += [f'The chip {code(levels[0]["top"])} and its lane {code(levels[1]["top"])} are timed by sign-off in '
              'every mode at every corner with the parasitics extracted from their final layouts. The lane is timed '
              'alone against its port budgets, and the chip reads the lane\'s Liberty view. WNS is the worst slack, '
              'and TNS the sum of the negative slack of all endpoints.', '']
    lines += verdict_table(levels)
    lines += heading('Timing', '-')
    lines += summary_table(levels)
    for level in levels:
        modes = list(dict.fromkeys(result['mode'] for result in level['timing']))
        for mode in modes:
            lines += heading(f'Worst paths of the {level["level"]} in {mode} mode', '~')
            rows = []
            for side in SIDES:
                result = worst_corner(level, mode, side)
                rows += [[side, result['corner']] + row
                         for row in path_rows(result[side]['paths'], EXCERPT_PATHS, False)]
            lines += table(['Check', 'Corner', 'Startpoint', 'Endpoint', 'Slack (ns)'], rows)
    lines += heading('Static IR drop', '-')
    lines += ['The drop of each rail is the worst static drop of each level at the workload\'s power. The lane\'s own '
              'drop comes on top of the chip\'s drop at the lane, so the sum bounds the drop at a lane\'s cells.', '']
    lines += ir_tables(levels)
    write(out, lines)


def write_full(levels, commit, out):
    lines = heading('Final timing and IR drop, full report', '=')
    lines += [sources(levels, commit), '']
    lines += verdict_table(levels)
    lines += summary_table(levels)
    for level in levels:
        lines += heading(f'Timing of the {level["level"]} ({level["top"]})', '-')
        for result in level['timing']:
            lines += heading(f'{level["level"]}, {result["mode"]} mode, {result["corner"]}', '~')
            rows = [[side, ns(result[side]['wns']), f'{result[side]["tns"]:.3f}', f'{result[side]["failing"]:,}',
                     f'{result[side]["endpoints"]:,}'] for side in SIDES]
            lines += table(['Check', 'WNS (ns)', 'TNS (ns)', 'Failing endpoints', 'Timed endpoints'], rows)
            for side in SIDES:
                lines += [f'Worst {side} paths, from timing/{result["mode"]}/{result["corner"]}/{side}.rpt:', '']
                lines += table(['Startpoint', 'Endpoint', 'Path group', 'Slack (ns)'],
                               path_rows(result[side]['paths'], FULL_PATHS, True))
    lines += heading('Static IR drop', '-')
    for level in levels:
        lines += heading(f'IR drop of the {level["level"]} ({level["top"]})', '~')
        rows = []
        for rail, entry in level['ir']['rails'].items():
            rows.append([rail, f'{entry["supply"]:.2f}', figure(entry['power_mw']), figure(entry['average_mv']),
                         figure(entry['mv']), f'{entry["percent"]:.3f}', f'{entry["limit"]:g}', entry['where'],
                         entry['status']])
        lines += table(['Rail', 'Supply (V)', 'Power (mW)', 'Average drop (mV)', 'Worst drop (mV)', 'Worst drop (%)',
                        'Limit (%)', 'Worst at', 'Check'], rows)
        if level['ir']['notes']:
            lines += [f'Notes of sign-off on the {level["level"]}:', '']
            lines += [f'* {note}' for note in level['ir']['notes']] + ['']
    lines += heading('Sum of the levels', '~')
    lines += ir_tables(levels)
    write(out, lines)


def write(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines).rstrip('\n') + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--chip', nargs=2, required=True, metavar=('FOLDER', 'RUN'))
    parser.add_argument('--lane', nargs=2, required=True, metavar=('FOLDER', 'RUN'))
    parser.add_argument('--commit', required=True)
    parser.add_argument('--report', required=True, help='full report')
    parser.add_argument('--out', required=True, help='short excerpt')
    arguments = parser.parse_args()

    levels = [read_level('chip', *arguments.chip), read_level('lane', *arguments.lane)]
    write_full(levels, arguments.commit, arguments.report)
    write_excerpt(levels, arguments.commit, arguments.out)


if __name__ == '__main__':
    main()
