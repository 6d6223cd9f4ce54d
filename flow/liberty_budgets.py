#!/usr/bin/env python3
"""Hold the block's timing view to the port budgets that the specification leaves inside the block."""

import argparse
import fnmatch
import re
import sys


# LIBERTY READER
# Groups become dictionaries with their name, arguments, simple and complex attributes and children.
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('/*') and token != '\\\n']
    root = {'name': 'root', 'args': [], 'attrs': {}, 'complex': {}, 'groups': []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = tokens.index(';', position)
            stack[-1]['attrs'][name] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == '(':
            close = tokens.index(')', position)
            args = [token.strip('"') for token in tokens[position + 2:close] if token != ',']
            after = tokens[close + 1] if close + 1 < len(tokens) else ''
            if after == '{':
                group = {'name': name, 'args': args, 'attrs': {}, 'complex': {}, 'groups': []}
                stack[-1]['groups'].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]['complex'].setdefault(name, []).append(args)
                position = close + 2 if after == ';' else close + 1
        else:
            position += 1
    if len(stack) != 1:
        raise ValueError('unbalanced braces')
    return root


def numbers(text):
    return [float(value) for value in text.replace('\\', ' ').replace(',', ' ').split()]


# TABLES
# A table is read by linear interpolation in each index, at the points that the check asks for.
class Table:
    def __init__(self, group, templates):
        self.kind = group['name']
        template = templates.get(group['args'][0], {}) if group['args'] else {}
        self.variables = [template.get('attrs', {}).get(f'variable_{n}') for n in (1, 2)]
        self.variables = [variable for variable in self.variables if variable]
        self.indices = []
        for n in range(1, len(self.variables) + 1):
            key = f'index_{n}'
            source = group['complex'].get(key) or template.get('complex', {}).get(key)
            self.indices.append(numbers(' '.join(source[0])))
        self.values = [numbers(row) for row in group['complex']['values'][0]]
        if len(self.indices) == 1:
            self.values = [[value for row in self.values for value in row]]
        if len(self.values[0]) != len(self.indices[-1]) or (len(self.indices) == 2 and len(self.values) != len(self.indices[0])):
            raise ValueError(f'{self.kind}: table does not match its index')

    @staticmethod
    def weights(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(index) - 1 and index[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    def at(self, point):
        if len(self.indices) == 1:
            lower, upper, share = self.weights(self.indices[0], point[self.variables[0]])
            row = self.values[0]
            return row[lower] + share * (row[upper] - row[lower])
        first, second = (point[variable] for variable in self.variables)
        lower, upper, share = self.weights(self.indices[0], first)
        left, right, part = self.weights(self.indices[1], second)
        rows = [self.values[lower], self.values[upper]]
        across = [row[left] + part * (row[right] - row[left]) for row in rows]
        return across[0] + share * (across[1] - across[0])


def worst(tables, points, pick):
    return pick(table.at(point) for table in tables for point in points)


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('--budget', action='append', required=True, metavar='PATTERN=PS',
                        help='time left inside the block for a group of ports, in ps')
    parser.add_argument('--uncertainty', type=float, required=True, help='setup uncertainty, ps')
    parser.add_argument('--clock', required=True)
    parser.add_argument('--clock-slew', type=float, required=True, help='largest clock transition at the pin, ps')
    parser.add_argument('--data-slew', type=float, required=True, help='largest input transition, ps')
    parser.add_argument('--load', type=float, required=True, help='output load, fF')
    parser.add_argument('--no-arc', action='append', default=[], metavar='PIN',
                        help='a pin that must have no arc, such as an unread input or a constant output')
    options = parser.parse_args()

    with open(options.liberty) as handle:
        library = parse(handle.read())['groups'][0]
    templates = {group['args'][0]: group for group in library['groups'] if group['name'] == 'lu_table_template'}
    cells = [group for group in library['groups'] if group['name'] == 'cell']
    if len(cells) != 1:
        sys.exit(f'FAIL {options.liberty}: {len(cells)} cells, expected one')
    pins = {}
    for group in cells[0]['groups']:
        if group['name'] == 'pin':
            pins[group['args'][0]] = group
        elif group['name'] == 'bus':
            for member in group['groups']:
                if member['name'] == 'pin':
                    pins[member['args'][0]] = member

    # The tree's own arcs stand in the clock pin and name no related pin.
    def arcs(pin, kind):
        found = []
        for timing in pins[pin]['groups']:
            if timing['name'] == 'timing' and timing['attrs'].get('timing_type') == kind \
                    and timing['attrs'].get('related_pin', options.clock) == options.clock:
                found.extend(Table(table, templates) for table in timing['groups'])
        return found

    # The arcs count from the block's clock pin, and the sign-off budgets from the mean arrival at the
    # registers. The tree's own delay comes off: the shortest for outputs and the longest for inputs.
    if options.clock not in pins:
        sys.exit(f'FAIL {options.liberty}: no clock pin {options.clock}')
    tree_short = [table for table in arcs(options.clock, 'min_clock_tree_path') if table.kind == 'cell_rise']
    tree_long = [table for table in arcs(options.clock, 'max_clock_tree_path') if table.kind == 'cell_rise']
    if not tree_short or not tree_long:
        sys.exit(f'FAIL {options.liberty}: no clock tree arcs at {options.clock}')

    def tree(tables, slew):
        return worst(tables, [{'related_pin_transition': slew, 'input_net_transition': slew}], max)

    for slew in (0.0, options.clock_slew):
        print(f'tree: {options.clock} {tree(tree_short, slew):.1f} to {tree(tree_long, slew):.1f} ps from the pin '
              f'to the registers at a clock transition of {slew:g} ps')

    failures = 0
    for budget in options.budget:
        pattern, share = budget.split('=')
        limit = float(share) - options.uncertainty
        members = sorted(name for name in pins if fnmatch.fnmatchcase(name, pattern))
        if not members:
            print(f'FAIL {pattern}: no pin matches')
            failures += 1
            continue
        for direction, kind in (('input', 'setup_rising'), ('output', 'rising_edge')):
            group = [name for name in members if pins[name]['attrs'].get('direction') == direction]
            if not group:
                continue
            figures = {}
            for name in group:
                tables = arcs(name, kind)
                if kind == 'setup_rising':
                    tables = [table for table in tables if table.kind in ('rise_constraint', 'fall_constraint')]
                else:
                    tables = [table for table in tables if table.kind in ('cell_rise', 'cell_fall')]
                if name in options.no_arc:
                    if tables:
                        print(f'FAIL {name}: listed without arcs, but has a {kind} arc')
                        failures += 1
                    continue
                if not tables:
                    print(f'FAIL {name}: no {kind} arc from {options.clock}')
                    failures += 1
                    continue
                figures[name] = max(
                    table.at(point) + tree(tree_long, clock) if kind == 'setup_rising'
                    else table.at(point) - tree(tree_short, clock)
                    for table in tables for clock in (0.0, options.clock_slew)
                    for point in [{'related_pin_transition': clock, 'constrained_pin_transition': data,
                                   'input_net_transition': clock, 'total_output_net_capacitance': load}
                                  for data in (0.0, options.data_slew) for load in (0.0, options.load)])
            if not figures:
                continue
            name = max(figures, key=figures.get)
            what = 'setup inside the block' if kind == 'setup_rising' else 'clock to output inside the block'
            verdict = 'FAIL' if figures[name] > limit else 'budget:'
            print(f'{verdict} {pattern} {direction}s, {len(figures)} pins with arcs: {what} at most {figures[name]:.1f} ps '
                  f'({name}), limit {limit:.0f} ps ({share} ps share less {options.uncertainty:g} ps uncertainty)')
            failures += verdict == 'FAIL'
    if failures:
        print(f'liberty budgets: {failures} failures')
        sys.exit(1)
    print('liberty budgets: passed')


if __name__ == '__main__':
    main()
