#!/usr/bin/env python3
# ============================================================================
# net_derate.py : per-net wire derates from two extractions
# ============================================================================
"""Write set_timing_derate lines that scale each net's wire delay in the
router's extraction to its delay in a reference extraction of the same layout.

The scale of a net is the ratio of the Elmore delays to its loads, summed over
the loads, in the two SPEF files. Nets whose summed delay in the router's
extraction is under --floor are left at the design's derates."""
import argparse
import collections
import sys


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if line.startswith('*') and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '*D_NET':
                name = names.get(fields[1], fields[1])
                net = {'driver': None, 'loads': [], 'cap': collections.defaultdict(float), 'res': [], 'couplings': []}
                nets[name] = net
                section = None
                continue
            if net is None:
                continue
            if fields[0] in ('*CONN', '*CAP', '*RES'):
                section = fields[0]
                continue
            if fields[0] == '*END':
                # A coupling counts as ground at whichever of its nodes is this net's.
                own = set(net['loads']) | {net['driver']}
                for first, second, _ in net['res']:
                    own.update((first, second))
                for first, second, value in net['couplings']:
                    net['cap'][first if first in own else second] += value
                net = None
                continue

            def node(text):
                head, _, tail = text.partition(':')
                head = names.get(head, head)
                return head + (':' + tail if tail else '')

            if section == '*CONN' and fields[0] in ('*I', '*P'):
                pin = node(fields[1])
                drives = (fields[0] == '*I' and fields[2] == 'O') or (fields[0] == '*P' and fields[2] == 'I')
                if drives:
                    net['driver'] = pin
                else:
                    net['loads'].append(pin)
            elif section == '*CAP':
                if len(fields) == 3:
                    net['cap'][node(fields[1])] += float(fields[2])
                else:
                    net['couplings'].append((node(fields[1]), node(fields[2]), float(fields[3])))
            elif section == '*RES':
                net['res'].append((node(fields[1]), node(fields[2]), float(fields[3])))
    return nets


def elmore(net):
    edges = collections.defaultdict(list)
    for first, second, ohms in net['res']:
        edges[first].append((second, ohms))
        edges[second].append((first, ohms))
    root = net['driver']
    if root is None or root not in edges:
        return {}
    parent = {root: (None, 0.0)}
    order = [root]
    stack = [root]
    while stack:
        here = stack.pop()
        for there, ohms in edges[here]:
            if there not in parent:
                parent[there] = (here, ohms)
                order.append(there)
                stack.append(there)
    downstream = collections.defaultdict(float)
    for here in reversed(order):
        downstream[here] += net['cap'].get(here, 0.0)
        up = parent[here][0]
        if up is not None:
            downstream[up] += downstream[here]
    delay = {root: 0.0}
    for here in order[1:]:
        up, ohms = parent[here]
        delay[here] = delay[up] + ohms * downstream[here]
    return {load: delay.get(load) for load in net['loads']}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--flow', required=True, help="router's SPEF")
    parser.add_argument('--reference', required=True, help='reference SPEF')
    parser.add_argument('--early', type=float, required=True, help="design's early derate")
    parser.add_argument('--late', type=float, required=True, help="design's late derate")
    parser.add_argument('--floor', type=float, default=0.05, help='least summed delay, ps')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    flow = read_spef(args.flow)
    reference = read_spef(args.reference)
    if not flow or not reference:
        sys.exit('net_derate: no nets read')

    ratios = {}
    missing = 0
    for name, net in flow.items():
        if name not in reference:
            missing += 1
            continue
        ours = elmore(net)
        theirs = elmore(reference[name])
        loads = [load for load in ours if ours[load] is not None and theirs.get(load) is not None]
        ours_sum = sum(ours[load] for load in loads)
        if ours_sum < args.floor:
            continue
        ratios[name] = sum(theirs[load] for load in loads) / ours_sum

    if not ratios:
        sys.exit('net_derate: no net has wire delay in both files')
    with open(args.output, 'w') as out:
        out.write('# Generated by scripts/net_derate.py from %s and %s\n' % (args.flow, args.reference))
        for name in sorted(ratios):
            net = name.replace('\\', '')
            out.write('set_timing_derate -net_delay -early %.4f [get_nets {%s}]\n' % (args.early * ratios[name], net))
            out.write('set_timing_derate -net_delay -late %.4f [get_nets {%s}]\n' % (args.late * ratios[name], net))

    values = sorted(ratios.values())
    print('net_derate: %d nets derated, %d not in the reference; ratio min %.3f, median %.3f, max %.3f'
          % (len(values), missing, values[0], values[len(values) // 2], values[-1]))


if __name__ == '__main__':
    main()
