#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# boundary_arcs.py : worst boundary arcs of a level's timing view
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CLOCK_SLEW_NS = 0.1
DATA_SLEW_NS = 0.1
LOAD_PF = 0.010


class LibertyError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r'[-+0-9.eE]+', text)]


# Groups as nested lists of (name, argument, attributes, children)
def parse_groups(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = re.finditer(r'([A-Za-z_][\w]*)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*([^;]*);|'
                         r'([A-Za-z_]\w*)\s*\(((?:[^()]|\([^()]*\))*)\)\s*;|(\S)', text)
    root = ('root', '', {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == '}':
            if len(stack) == 1:
                raise LibertyError('unbalanced closing brace')
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1][2][token.group(5)] = token.group(6)
        elif token.group(7) and token.group(7) not in ';':
            raise LibertyError(f'unparsed text at {token.group(0)!r}')
    if len(stack) != 1:
        raise LibertyError('unbalanced opening brace')
    return root


def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    return lower, upper, fraction


def lookup(table, templates, point_of):
    name, template_name, attributes, _ = table
    if template_name not in templates:
        raise LibertyError(f'table {name} names an unknown template {template_name}')
    template = templates[template_name]
    variables = [template.get(f'variable_{k}') for k in (1, 2) if template.get(f'variable_{k}')]
    axes = []
    for k, variable in enumerate(variables, 1):
        index = attributes.get(f'index_{k}', template.get(f'index_{k}'))
        if index is None:
            raise LibertyError(f'table {name} has no index_{k}')
        axes.append(numbers(index))
    values = numbers(attributes.get('values', ''))
    size = 1
    for axis in axes:
        size *= len(axis)
    if len(values) != size:
        raise LibertyError(f'table {name} holds {len(values)} values for {size} index points')
    points = [point_of(variable) for variable in variables]
    if len(axes) == 1:
        low, high, fraction = interpolate(axes[0], values, points[0])
        return values[low] + fraction * (values[high] - values[low])
    columns = len(axes[1])
    row_low, row_high, row_fraction = interpolate(axes[0], values, points[0])
    column_low, column_high, column_fraction = interpolate(axes[1], values, points[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, column_low) + column_fraction * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_fraction * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_fraction * (high - low)


def point_of(variable):
    points = {
        'related_pin_transition': CLOCK_SLEW_NS,
        'constrained_pin_transition': DATA_SLEW_NS,
        'input_net_transition': CLOCK_SLEW_NS,
        'total_output_net_capacitance': LOAD_PF,
    }
    if variable not in points:
        raise LibertyError(f'unknown table variable {variable}')
    return points[variable]


# Worst setup and clock-to-output of each pin, at the reference point
def boundary_arcs(file_name):
    with open(file_name) as file:
        root = parse_groups(file.read())
    libraries = [group for group in root[3] if group[0] == 'library']
    if len(libraries) != 1:
        raise LibertyError('no single library group')
    library = libraries[0]
    templates = {group[1]: group[2] for group in library[3] if group[0] == 'lu_table_template'}
    if not templates:
        raise LibertyError('no table templates')
    cells = [group for group in library[3] if group[0] == 'cell']
    if len(cells) != 1:
        raise LibertyError('no single cell group')
    setup = {}
    output = {}

    def pins_of(group):
        for child in group[3]:
            if child[0] == 'pin':
                yield child
            elif child[0] == 'bus' or child[0] == 'bundle':
                yield from pins_of(child)

    for pin in pins_of(cells[0]):
        for timing in (child for child in pin[3] if child[0] == 'timing'):
            kind = timing[2].get('timing_type', '')
            clock = timing[2].get('related_pin', '')
            if kind == 'setup_rising':
                tables = [t for t in timing[3] if t[0] in ('rise_constraint', 'fall_constraint')]
                target = setup
            elif kind == 'rising_edge':
                tables = [t for t in timing[3] if t[0] in ('cell_rise', 'cell_fall')]
                target = output
            else:
                continue
            if not tables:
                raise LibertyError(f'{kind} arc of pin {pin[1]} has no tables')
            worst = max(lookup(table, templates, point_of) for table in tables)
            key = (pin[1], clock)
            target[key] = max(worst, target.get(key, worst))
    if not setup or not output:
        raise LibertyError('no setup or no clock-to-output arcs')
    return setup, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--count', type=int, default=10)
    args = parser.parse_args()
    try:
        before = boundary_arcs(args.before)
        after = boundary_arcs(args.after)
    except (LibertyError, OSError) as error:
        print(f'boundary arcs: {error}', file=sys.stderr)
        return 1

    print(f'Reference point: clock slew {CLOCK_SLEW_NS} ns, data slew {DATA_SLEW_NS} ns, load {LOAD_PF * 1000:.0f} fF')
    for title, index in (('input setup', 0), ('clock-to-output', 1)):
        old = before[index]
        new = after[index]
        if set(old) != set(new):
            print(f'boundary arcs: the two views have different {title} arcs', file=sys.stderr)
            return 1
        ranked = sorted(new, key=lambda key: (-new[key], key))[:args.count]
        print(f'{title:<30} {"clock":<10} {"before ns":>10} {"after ns":>10} {"change ps":>10}')
        for pin, clock in ranked:
            print(f'{pin:<30} {clock:<10} {old[(pin, clock)]:10.3f} {new[(pin, clock)]:10.3f} '
                  f'{(new[(pin, clock)] - old[(pin, clock)]) * 1000:10.1f}')
        largest = max(new[key] - old[key] for key in new)
        print(f'{title}: {len(new)} arcs, largest change {largest * 1000:+.1f} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
