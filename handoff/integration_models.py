import re
import sys


def timing_groups(path):
    """Yields (pin, timing_type, table, values) for every delay table of every timing group."""
    text = open(path).read()
    pin = None
    timing_type = None
    stack = []
    for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;{}]*);|(\w+)\s*\(\s*"([^)]*)"\s*\)\s*;|\}', text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip('" ')
            stack.append(kind)
            if kind == 'pin':
                pin = name
            elif kind == 'timing':
                timing_type = None
        elif match.group(3):
            if match.group(3) == 'timing_type' and stack and stack[-1] == 'timing':
                timing_type = match.group(4).strip()
        elif match.group(5):
            if match.group(5) == 'values' and len(stack) >= 2 and stack[-2] == 'timing':
                values = [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', match.group(6))]
                yield pin, timing_type, stack[-1], values
        else:
            stack.pop()


for path in sys.argv[1:]:
    corner = re.search(r'_([A-Z]+)\.lib$', path).group(1)
    tree = {}
    clocked = []
    for pin, timing_type, table, values in timing_groups(path):
        if timing_type in ('min_clock_tree_path', 'max_clock_tree_path') and table in ('cell_rise', 'cell_fall'):
            tree.setdefault((pin, table), []).extend(values)
        elif timing_type == 'rising_edge' and table in ('cell_rise', 'cell_fall'):
            clocked.append((pin, table, values[0]))
    for (pin, table), values in sorted(tree.items()):
        edge = 'rising' if table == 'cell_rise' else 'falling'
        print(f'model {corner}: {pin} clock tree path {min(values):.1f} to {max(values):.1f} ps {edge}')
    if not tree:
        print(f'integration_models: FAIL {path} has no clock tree path')
        sys.exit(1)
    if not clocked:
        print(f'integration_models: FAIL {path} has no clocked output arc')
        sys.exit(1)
    # the first arc in the file, at its smallest load
    first = [entry for entry in clocked if entry[0] == clocked[0][0]]
    starts = ', '.join(f'{table} {value:.1f} ps' for pin, table, value in first)
    print(f'model {corner}: first clocked output arc {clocked[0][0]}, {starts}')
    earliest = min(clocked, key=lambda entry: entry[2])
    print(f'model {corner}: earliest clocked output {earliest[2]:.1f} ps ({earliest[0]} {earliest[1]})')
