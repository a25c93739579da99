import argparse
import os
import statistics
import sys

SRAM_MASTERS = ('fakeram_256x64', 'fakeregfile_128x64')
CLASSES = ('reg to reg', 'SRAM input', 'SRAM output', 'input port', 'output port', 'scan link')
# (mode, side) -> (flow scene, sign-off corner, check)
CHECKS = {
    ('func', 'max'): ('slow', 'SS', 'setup'),
    ('func', 'min'): ('fast', 'FF', 'hold'),
    ('shift', 'max'): ('shift_slow', 'SS', 'setup'),
    ('shift', 'min'): ('shift_fast', 'FF', 'hold'),
}
HOLD_TARGET_PS = 10.0


class Fail(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fail(f'{path} is missing or empty')


def read_flow(path):
    """(mode, side) -> {endpoint: (slack_ns, role, startpoint)}"""
    need(path)
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 7:
                raise Fail(f'{path}:{number}: expected 7 tab-separated fields, found {len(fields)}: {line.strip()[:120]}')
            mode, scene, side, role, slack, end, start = fields
            if (mode, side) not in CHECKS or CHECKS[(mode, side)][0] != scene:
                raise Fail(f'{path}:{number}: unknown mode, side or scene {mode} {side} {scene}')
            try:
                value = float(slack)
            except ValueError:
                raise Fail(f'{path}:{number}: slack {slack!r} is not a number')
            ends = slacks.setdefault((mode, side), {})
            end = plain(end)
            if end not in ends or value < ends[end][0]:
                ends[end] = (value, role, plain(start))
    return slacks


def read_signoff(path, side):
    """The sign-off's slacks on one side, the instance masters and the ports, from one sta.tsv."""
    need(path)
    ends, masters, ports = {}, {}, {}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip('\n').split('\t')
            kind = fields[0]
            if kind == 'slack':
                if len(fields) != 7 or fields[1] not in ('max', 'min') or fields[3] not in ('0', '1'):
                    raise Fail(f'{path}:{number}: cannot parse slack line: {line.strip()[:120]}')
                try:
                    value = float(fields[4])
                except ValueError:
                    raise Fail(f'{path}:{number}: slack {fields[4]!r} is not a number')
                if fields[1] != side:
                    continue
                end = plain(fields[5])
                if end not in ends or value < ends[end][0]:
                    ends[end] = (value, fields[2], plain(fields[6]))
            elif kind == 'cell':
                if len(fields) < 3:
                    raise Fail(f'{path}:{number}: cannot parse cell line: {line.strip()[:120]}')
                for instance in fields[3:]:
                    masters[plain(instance)] = fields[1]
            elif kind == 'port':
                if len(fields) < 3:
                    raise Fail(f'{path}:{number}: cannot parse port line: {line.strip()[:120]}')
                ports[plain(fields[1])] = fields[2]
            elif kind == 'end':
                ended = True
    if not ended:
        raise Fail(f'{path}: no end line; the sign-off did not finish writing it')
    if not ends:
        raise Fail(f'{path}: no {side} slack lines')
    if not masters:
        raise Fail(f'{path}: no cell lines, so the endpoints cannot be classed')
    return ends, masters, ports


def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else None


def classify(end, start, mode, masters):
    end_instance = instance(end)
    if end_instance is None:
        return 'output port'
    if masters.get(end_instance) in SRAM_MASTERS:
        return 'SRAM input'
    if end.endswith('/SI') and masters.get(end_instance, '').startswith('SDF'):
        return 'scan link'
    start_instance = instance(start)
    if start_instance is None:
        return 'input port'
    if masters.get(start_instance) in SRAM_MASTERS:
        return 'SRAM output'
    return 'reg to reg'


def expected(masters, ports, mode):
    """The classes that the design must give endpoints to."""
    classes = {'reg to reg'}
    if any(master in SRAM_MASTERS for master in masters.values()):
        classes |= {'SRAM input', 'SRAM output'}
    directions = set(ports.values())
    if 'input' in directions:
        classes.add('input port')
    if 'output' in directions:
        classes.add('output port')
    if mode == 'shift' and any(master.startswith('SDF') for master in masters.values()):
        classes.add('scan link')
    return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flow', required=True, help="the flow's slacks (scripts/flow_slacks.tcl)")
    parser.add_argument('--signoff', required=True, help="the sign-off's folder (holds timing/<mode>/<corner>/sta.tsv)")
    parser.add_argument('--tsv', help='write the joined endpoints here')
    args = parser.parse_args()

    flow = read_flow(args.flow)
    rows = []
    problems = []
    print(f'flow: {args.flow}')
    print(f'sign-off: {args.signoff}')
    print('differences are sign-off minus flow, in ps; slacks in ps')
    header = (f"{'mode':5} {'check':5} {'class':11} {'count':>6} {'mean':>7} {'worst':>7} {'flow wns':>9} "
              f"{'so wns':>8} {'flow margin':>11}  worst difference at")
    for (mode, side), (scene, corner, check) in CHECKS.items():
        so_ends, masters, ports = read_signoff(os.path.join(args.signoff, 'timing', mode, corner, 'sta.tsv'), side)
        flow_ends = flow.get((mode, side), {})
        if not flow_ends:
            raise Fail(f'{args.flow}: no {mode} {side} lines (scene {scene})')
        common = sorted(set(flow_ends) & set(so_ends))
        if not common:
            raise Fail(f'{mode} {check}: no endpoint common to the flow and the sign-off')
        only_flow = len(flow_ends) - len(common)
        only_so = len(so_ends) - len(common)
        by_class = {name: [] for name in CLASSES}
        other_start = 0
        for end in common:
            f_slack, f_role, f_start = flow_ends[end]
            s_slack, s_role, s_start = so_ends[end]
            other_start += f_start != s_start
            name = classify(end, s_start or f_start, mode, masters)
            diff = (s_slack - f_slack) * 1000.0
            by_class[name].append((diff, end, f_slack * 1000.0, s_slack * 1000.0))
            rows.append((mode, check, corner, name, end, f_slack, s_slack, diff, f_start, s_start))
        print()
        print(f'{mode} {check} ({corner}; flow scene {scene}): {len(common)} endpoints joined, '
              f'{only_flow} in the flow only, {only_so} in the sign-off only, '
              f'{other_start} with another worst startpoint')
        print(header)
        for name in CLASSES:
            items = by_class[name]
            if not items:
                print(f'{mode:5} {check:5} {name:11} {0:>6}')
                if name in expected(masters, ports, mode):
                    problems.append(f'{mode} {check}: class {name} has no endpoints, but the design has some')
                continue
            diffs = [item[0] for item in items]
            worst = min(items)
            flow_wns = min(item[2] for item in items)
            so_wns = min(item[3] for item in items)
            margin = f'{HOLD_TARGET_PS + max(0.0, -worst[0]):.1f}' if check == 'hold' else ''
            print(f'{mode:5} {check:5} {name:11} {len(items):>6} {statistics.mean(diffs):>7.2f} {worst[0]:>7.2f} '
                  f'{flow_wns:>9.1f} {so_wns:>8.1f} {margin:>11}  {worst[1]}')
    if args.tsv:
        with open(args.tsv, 'w') as out:
            out.write('mode\tcheck\tcorner\tclass\tendpoint\tflow_ns\tsignoff_ns\tdiff_ps\tflow_start\tsignoff_start\n')
            for row in rows:
                out.write('\t'.join([*row[:5], f'{row[5]:.6f}', f'{row[6]:.6f}', f'{row[7]:.3f}', *row[8:]]) + '\n')
    print()
    print(f'flow margin: what the flow must read at FF for a sign-off hold of at least {HOLD_TARGET_PS:.0f} ps, '
          f'{HOLD_TARGET_PS:.0f} ps plus the class\'s worst shortfall')
    if problems:
        raise Fail('; '.join(problems))


if __name__ == '__main__':
    try:
        main()
    except Fail as error:
        print(f'flow_vs_signoff: FAIL {error}', file=sys.stderr)
        sys.exit(1)
