#!/usr/bin/env python3
"""Puts the ECO's new routes into the patched DEF.

A net routed again whole takes its route from the routing session. A tapped net keeps its own
wiring, and the route of its branch net is added to it as further paths.
"""
import argparse
import re
import sys


def sections(path):
    lines = open(path).read().split('\n')
    return lines


def net_entries(lines):
    """Start and end line of each net in the NETS section, by name."""
    entries = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        if line.startswith('NETS '):
            inside = True
            continue
        if inside and line.startswith('END NETS'):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith('- '):
            start, name = number, text.split()[1]
        if text.endswith(';') and name is not None:
            entries[name] = (start, number)
            name = None
    return entries


def routing(lines, span):
    """The paths of a net's route, each from its layer name on."""
    text = ' '.join(line.strip() for line in lines[span[0]:span[1] + 1])
    if '+ ROUTED' not in text:
        return []
    body = text[text.index('+ ROUTED') + len('+ ROUTED'):].rstrip(' ;')
    if re.search(r'\+ (?!SHAPE|MASK)[A-Z]', body):
        sys.exit(f'splice: a net property follows the route in: {text[:120]}')
    return [path.strip() for path in re.split(r'\s+NEW\s+', body)]


def via_place(path):
    match = re.fullmatch(r'(\w+) \( (\d+) (\d+) \) \w+', path)
    return match.groups() if match else None


def vias(lines):
    found = {}
    inside = False
    for line in lines:
        if line.startswith('VIAS '):
            inside = True
            continue
        if inside and line.startswith('END VIAS'):
            break
        if inside and line.strip().startswith('- '):
            found[line.strip().split()[1]] = line
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched')
    parser.add_argument('routed')
    parser.add_argument('routes')
    parser.add_argument('out')
    args = parser.parse_args()

    patched = sections(args.patched)
    routed = sections(args.routed)
    patched_nets = net_entries(patched)
    routed_nets = net_entries(routed)

    # new paths by net
    additions = {}
    replaced = set()
    for line in open(args.routes):
        kind, name = line.split()[:2]
        source = name if kind == 'whole' else f'eco_branch_{name}'
        if name not in patched_nets or source not in routed_nets:
            sys.exit(f'splice: {name} is missing from a DEF')
        paths = routing(routed, routed_nets[source])
        if kind == 'whole':
            if routing(patched, patched_nets[name]):
                sys.exit(f'splice: {name} is routed again whole but still has a wire')
            replaced.add(name)
        else:
            # The branch starts on the access via that the old wire already has there, which must go in
            # only once.
            old = routing(patched, patched_nets[name])
            old_vias = {via_place(path): path for path in old if via_place(path)}
            kept = []
            for path in paths:
                place = via_place(path)
                if path in old:
                    continue
                if place in old_vias:
                    sys.exit(f'splice: the branch of {name} puts {path} on {old_vias[place]}')
                kept.append(path)
            if not kept:
                sys.exit(f'splice: the branch of {name} has no route')
            paths = kept
        additions[name] = paths

    # via definitions that the new routes use
    known = vias(patched)
    new_vias = vias(routed)
    used = {word for paths in additions.values() for path in paths for word in path.split()}
    missing = [name for name in new_vias if name in used and name not in known]
    if missing:
        sys.exit(f'splice: the routes use vias that the patched DEF lacks: {missing}')

    out = []
    ends = {span[1]: name for name, span in patched_nets.items() if name in additions}
    for number, line in enumerate(patched):
        if number in ends:
            name = ends[number]
            paths = additions[name]
            stem = line.rstrip()
            if not stem.endswith(';'):
                sys.exit(f'splice: the entry of {name} does not end on its own line')
            stem = stem[:-1].rstrip()
            if stem.strip():
                out.append(stem)
            if name in replaced and paths:
                out.append('      + ROUTED ' + paths[0])
                paths = paths[1:]
            for path in paths:
                out.append('      NEW ' + path)
            out[-1] += ' ;'
            continue
        out.append(line)
    open(args.out, 'w').write('\n'.join(out))
    print(f'splice: {len(replaced)} nets routed whole, {len(additions) - len(replaced)} branches added, '
          f'{sum(len(p) for p in additions.values())} paths')


if __name__ == '__main__':
    main()
