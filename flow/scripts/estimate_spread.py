"""Spread of the flow's wire estimate against extraction, net by net.

usage: estimate_spread.py EXTRACTED.spef ESTIMATE.tsv [ESTIMATE.tsv ...]
The estimates come from estimate_dump.tcl.
"""

import statistics
import sys


def read_spef(path):
    names = {}
    loads = {}
    scale = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                scale = float(value) * {'PF': 1e3, 'FF': 1.0}[unit.upper()]
            elif line.startswith('*D_NET'):
                _, net, total = line.split()
                net = names.get(net, net).replace('\\', '')
                loads[net] = float(total) * scale
            elif line[0] == '*' and line[1].isdigit() and ' ' in line:
                index, name = line.split(None, 1)
                names[index] = name.strip()
    return loads


def read_estimate(path):
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            net, wire, pins, span, guides = fields[:5]
            layers = dict(zip(fields[5].split()[::2], map(int, fields[5].split()[1::2]))) \
                if len(fields) > 5 and fields[5] else {}
            rows[net.replace('\\', '')] = dict(wire=float(wire), pins=int(pins), span=float(span),
                                               guides=int(guides), layers=layers)
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def summary(label, extracted, estimate):
    ratios = []
    short = []
    for net, row in estimate.items():
        load = extracted.get(net)
        if load is None or load < 5.0:
            continue
        ratio = row['wire'] / load
        ratios.append(ratio)
        if ratio < 0.5:
            short.append((load - row['wire'], net, row, load))
    print(f'{label}: {len(ratios)} nets with 5 fF or more extracted')
    print('  ratio percentiles  ' + '  '.join(
        f'p{int(p * 100)} {percentile(ratios, p):.2f}' for p in (0.01, 0.05, 0.25, 0.5, 0.75, 0.95)))
    print(f'  median {statistics.median(ratios):.3f}, under 50%: {len(short)},'
          f' zero: {sum(1 for r in ratios if r == 0.0)}')
    for low, high in ((5, 20), (20, 50), (50, 100), (100, 200), (200, 1e9)):
        sized = [row['wire'] / extracted[net] for net, row in estimate.items()
                 if net in extracted and low <= extracted[net] < high]
        if sized:
            print(f'  {low:>4}-{high if high < 1e9 else "":<4} fF  nets {len(sized):6d}'
                  f'  median {statistics.median(sized):.2f}  under 50% {sum(1 for r in sized if r < 0.5)}')
    print('  largest shortfalls (net, estimate fF, extracted fF, span um, guides, guide um by layer)')
    for _, net, row, load in sorted(short, reverse=True)[:12]:
        print(f'    {net:60s} {row["wire"]:7.1f} {load:7.1f} {row["span"]:7.1f} {row["guides"]:4d} {row["layers"]}')
    return ratios


def main():
    extracted = read_spef(sys.argv[1])
    for path in sys.argv[2:]:
        summary(path, extracted, read_estimate(path))


if __name__ == '__main__':
    main()
