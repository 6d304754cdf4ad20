"""Compare the block's timing views across corners.

handoff_check.py DIR PIN SLOW ... FAST

Prints the clock-to-output of PIN in each view at a 20 ps clock slew and a
10 fF load, and the minimum period of each clock. Fails unless every delay
arc and period of the fast view is below the slow view's, with the delays
taken at that point.
"""
import bisect
import re
import sys

SLEW = 20.0
LOAD = 10.0

token = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    words = token.findall(text)
    root = {'name': 'root', 'args': [], 'attrs': {}, 'groups': []}
    stack = [root]
    i = 0
    while i < len(words):
        word = words[i]
        if word == '}':
            stack.pop()
            i += 1
        elif i + 1 < len(words) and words[i + 1] == ':':
            stack[-1]['attrs'][word] = words[i + 2].strip('"')
            i += 4
        elif i + 1 < len(words) and words[i + 1] == '(':
            end = words.index(')', i)
            args = [w.strip('"') for w in words[i + 2:end] if w != ',']
            if end + 1 < len(words) and words[end + 1] == '{':
                group = {'name': word, 'args': args, 'attrs': {}, 'groups': []}
                stack[-1]['groups'].append(group)
                stack.append(group)
                i = end + 2
            else:
                stack[-1]['attrs'][word] = args
                i = end + 2 if end + 1 < len(words) and words[end + 1] == ';' else end + 1
        else:
            i += 1
    return root


def numbers(args):
    return [float(x) for arg in args for x in arg.split(',') if x.strip()]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    k = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[k - 1], axis[k]
    return values[k - 1] + (values[k] - values[k - 1]) * (x - x0) / (x1 - x0)


def lookup(table, template):
    variables = [template['attrs'].get('variable_%d' % n) for n in (1, 2)]
    axes = [numbers(table['attrs'].get('index_%d' % n) or template['attrs'].get('index_%d' % n, []))
            for n in (1, 2)]
    rows = [numbers([row]) for row in table['attrs']['values']]
    point = {'input_net_transition': SLEW, 'total_output_net_capacitance': LOAD}
    if variables[1] is None:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def pins(group):
    for child in group['groups']:
        if child['name'] == 'pin':
            yield child
        else:
            yield from pins(child)


def arcs(path):
    library = parse(open(path).read())['groups'][0]
    templates = {g['args'][0]: g for g in library['groups'] if g['name'] == 'lu_table_template'}
    found = {}
    for pin in pins(library):
        for timing in pin['groups']:
            kind = timing['attrs'].get('timing_type', 'combinational')
            if kind == 'minimum_period':
                table = timing['groups'][0]
                found[(pin['args'][0], kind)] = numbers(table['attrs']['values'])[0]
                continue
            if kind not in ('rising_edge', 'falling_edge', 'combinational'):
                continue
            side = 'early' if 'sdf_cond' in timing['attrs'] else 'late'
            for table in timing['groups']:
                if table['name'] in ('cell_rise', 'cell_fall'):
                    key = (pin['args'][0], timing['attrs']['related_pin'], kind, side, table['name'])
                    found[key] = lookup(table, templates[table['args'][0]])
    return found


def main():
    folder, pin, corners = sys.argv[1], sys.argv[2], sys.argv[3:]
    views = {corner: arcs('%s/acq_%s.lib' % (folder, corner)) for corner in corners}
    print('clock-to-output of %s at %g ps clock slew and %g fF (ps)' % (pin, SLEW, LOAD))
    print('corner  early rise  early fall  late rise  late fall')
    for corner in corners:
        cells = []
        for side in ('early', 'late'):
            for edge in ('cell_rise', 'cell_fall'):
                times = [t for key, t in views[corner].items()
                         if len(key) == 5 and key[0] == pin and key[3:] == (side, edge)]
                cells.append('%.1f' % max(times) if times else '-')
        print('%-6s  %10s  %10s  %9s  %9s' % (corner, *cells))
    slow, fast = views[corners[0]], views[corners[-1]]
    shared = sorted(set(slow) & set(fast))
    faster = [key for key in shared if fast[key] < slow[key]]
    print('minimum period (ps)')
    for corner in corners:
        periods = sorted((key[0], t) for key, t in views[corner].items() if key[1] == 'minimum_period')
        print('%-6s  %s' % (corner, '  '.join('%s %.1f' % period for period in periods)))
    print('arcs and periods: %d in %s, %d in %s, %d in both, %d faster in %s' % (
        len(slow), corners[0], len(fast), corners[-1], len(shared), len(faster), corners[-1]))
    for key in shared:
        if key not in faster:
            print('not faster: %s, %.1f against %.1f' % (' '.join(key), fast[key], slow[key]))
    ratios = sorted(fast[key] / slow[key] for key in shared if slow[key] > 0)
    if ratios:
        print('%s over %s: %.2f to %.2f, median %.2f' % (
            corners[-1], corners[0], ratios[0], ratios[-1], ratios[len(ratios) // 2]))
    return 0 if shared and len(faster) == len(shared) and len(slow) == len(fast) else 1


if __name__ == '__main__':
    sys.exit(main())
