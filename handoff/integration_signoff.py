import csv
import json
import re
import sys
import tomllib
from pathlib import Path

# usage: integration_signoff.py SIGNOFF_DIR LIMITS_TOML
signoff = Path(sys.argv[1])
limits = tomllib.loads(Path(sys.argv[2]).read_text())
report = json.loads((signoff / 'report.json').read_text())
figures = report['figures']

# verdict and slacks
statuses = {}
for name, check in report['checks'].items():
    statuses.setdefault(check['status'], []).append(name)
print(f"signoff: verdict {report['verdict']}, " + ', '.join(f'{status} {len(names)}' for status, names in statuses.items()))
for status, names in statuses.items():
    if status != 'pass':
        print(f"signoff: {status}: {', '.join(names)}")
for mode in ('func', 'shift'):
    for corner in ('SS', 'TT', 'FF'):
        setup = figures[f'setup_slack_{mode}_{corner}_ns'] * 1000
        hold = figures[f'hold_slack_{mode}_{corner}_ns'] * 1000
        print(f'signoff: {mode} {corner} setup {setup:+.1f} ps, hold {hold:+.1f} ps')

# Power of the standard cells by group, and of the macros from their Liberty views per instance. The sign-off's
# macro figure adds the specification's macro power of each instance to the Liberty power.
cells = figures['clock_power_mw'] + figures['sequential_power_mw'] + figures['combinational_power_mw']
print(f"power: total {figures['power_mw']:.2f} mW at TT, {figures['power_mw'] / 0.70:.0f} mA from 0.70 V")
print(f"power: standard cells {cells:.2f} mW: clock {figures['clock_power_mw']:.2f}, "
      f"registers {figures['sequential_power_mw']:.2f}, other logic {figures['combinational_power_mw']:.2f}")
specified = limits['power']['macro_mw']
kinds = {}
with open(signoff / 'power' / 'instances.tsv') as handle:
    for row in csv.DictReader(handle, delimiter='\t'):
        if row['cell'] in specified:
            count, watts = kinds.get(row['cell'], (0, 0.0))
            kinds[row['cell']] = (count + 1, watts + float(row['total_w']))
liberty = sum(watts for count, watts in kinds.values()) * 1000
added = sum(count * specified[cell] for cell, (count, watts) in kinds.items())
for cell, (count, watts) in sorted(kinds.items()):
    print(f'power: {count} x {cell} {watts * 1000:.2f} mW from Liberty, {count * specified[cell]:.2f} mW specified')
print(f"power: {sum(count for count, watts in kinds.values())} macros {liberty:.2f} mW from Liberty, "
      f"{added:.2f} mW specified; the sign-off's macro power {figures['macro_power_mw']:.2f} mW "
      f"less both {figures['macro_power_mw'] - liberty - added:+.2f} mW")
print(f"power: each macro once, {cells + liberty:.2f} mW with Liberty, {cells + added:.2f} mW with the specified figures")

# static IR drop
for item in report['checks']['ir']['items']:
    print(f"ir: {item['name']} {item['status']}: {item['text']}")
for rail in ('VDD', 'VSS'):
    text = (signoff / 'ir' / f'{rail}.log').read_text()
    mean = float(re.search(r'Average IR drop\s*:\s*(\S+) V', text).group(1)) * 1000
    worst = float(re.search(r'Worstcase IR drop\s*:\s*(\S+) V', text).group(1)) * 1000
    print(f'ir: {rail} worst {worst:.1f} mV, mean {mean:.1f} mV')
for note in report['checks']['ir']['notes']:
    print(f'ir: note: {note}')
