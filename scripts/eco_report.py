#!/usr/bin/env python3
"""Spares and wires of a change list, from the DEF before and after it."""
import argparse
import re
import sys


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"eco_report: cannot read {path}: {error}")
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    components = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    if not (units and components and nets):
        sys.exit(f"eco_report: {path} lacks its units, components or nets")
    scale = int(units.group(1))

    masters = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+) ', components.group(1), re.M):
        masters[match.group(1).replace('\\', '')] = match.group(2)

    wiring = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', nets.group(1), re.M | re.S):
        name = match.group(1).replace('\\', '')
        body = match.group(2)
        head = body.split('+', 1)[0]
        pins = sorted((inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
        length = 0.0
        for piece in re.split(r'\+ ROUTED|\bNEW\b', body)[1:]:
            previous = None
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', piece):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == '*' else float(x), previous[1] if y == '*' else float(y))
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
        wiring[name] = (pins, length / scale, body.split('+', 1)[1] if '+' in body else '')
    if not wiring or not masters:
        sys.exit(f"eco_report: {path} holds no nets or no components")
    return masters, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--spares', default='spare_', help='name prefix of the spare cells')
    options = parser.parse_args()
    masters_before, before = read_def(options.before)
    masters_after, after = read_def(options.after)
    if masters_before != masters_after:
        sys.exit("eco_report: the two layouts do not hold the same cells")

    # NETS
    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, ([], 0.0, ''))
        new = after.get(name, ([], 0.0, ''))
        if old != new:
            changed.append((name, old, new))
    print(f"{'net':44s} {'before um':>10s} {'after um':>10s} {'change':>9s}  pins")
    for name, old, new in changed:
        state = 'new' if name not in before else 'removed' if name not in after else 'pins' if old[0] != new[0] else 'wires'
        print(f"{name:44s} {old[1]:10.2f} {new[1]:10.2f} {new[1] - old[1]:+9.2f}  {state}")
    added = sum(max(0.0, new[1] - old[1]) for name, old, new in changed)
    print(f"{len(changed)} nets changed, {added:.1f} um of wire added over the nets that grew")

    # SPARES
    # A spare is in use when one of its pins is on a net other than its group's tie nets.
    pins_after = {}
    for name, (pins, length, _) in after.items():
        for inst, pin in pins:
            pins_after.setdefault(inst, {})[pin] = name
    spares = sorted(inst for inst in masters_after if inst.startswith(options.spares)
                    and not re.search(r'_tie\d+$', inst))
    if not spares:
        sys.exit(f"eco_report: no spare named {options.spares}* in {options.after}")
    used = {}
    left = {}
    for inst in spares:
        group = re.match(re.escape(options.spares) + r'(\w+?)_', inst).group(1)
        ties = {f"{options.spares}{group}_low{index}" for index in range(4)}
        nets = pins_after.get(inst, {})
        kind = masters_after[inst]
        if any(net not in ties for net in nets.values()):
            used[inst] = (group, kind, nets)
        else:
            left[kind] = left.get(kind, 0) + 1
    print()
    print(f"{'spare':26s} {'group':10s} {'kind':16s} pins")
    for inst, (group, kind, nets) in used.items():
        joined = ', '.join(f"{pin} {net} ({after[net][1]:.1f} um)" for pin, net in sorted(nets.items()))
        print(f"{inst:26s} {group:10s} {kind:16s} {joined}")
    print(f"{len(used)} spares used, {len(spares) - len(used)} left: "
          + ', '.join(f"{count} {kind}" for kind, count in sorted(left.items())))


main()
