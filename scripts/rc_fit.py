#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to a routed layout's extraction.

Reads a routed DEF and the SPEF extracted from the same database, takes every signal net with at least
MIN_LENGTH um of routing, and fits by least squares each net's extracted capacitance and resistance to its
routed length on each layer (and its via count). Writes Tcl with set_layer_rc for the layers that carry enough
of the routing, in the units of the cell libraries (kohm/um, fF/um). Run T38's global route took the values
fitted to run T35 and lost more to extraction than T37's, so the flow no longer reads them
(runs/top_closure_t37.rst); the script stays for that comparison.

usage: rc_fit.py DEF SPEF OUT.tcl RUN_NAME

Stops with an error when a file gives no nets, when too few nets match between the two files, or when a fitted
value is not positive.
"""
import re
import sys

import numpy as np

MIN_LENGTH = 5.0        # um of routing for a net to count
MIN_NETS = 1000         # nets that must match between DEF and SPEF
MIN_LAYER_LENGTH = 20000.0  # um on a layer for its value to be written
LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']


def read_def(path):
    """{net name: (use, {layer: um}, vias)} from the NETS section."""
    nets = {}
    dbu = None
    with open(path) as f:
        for line in f:
            m = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
            if m:
                dbu = float(m.group(1))
            if line.startswith('NETS '):
                break
        if dbu is None:
            sys.exit(f'rc_fit: no UNITS DISTANCE MICRONS before NETS in {path}')
        name = None
        for line in f:
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1]
                nets[name] = ['SIGNAL', dict.fromkeys(LAYERS, 0.0), 0]
            if name is None:
                continue
            if '+ USE' in text:
                nets[name][0] = text.split('+ USE')[1].split()[0]
            m = re.search(r'(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)\s*(.*)', text)
            if not m:
                continue
            layer, x, y, rest = m.groups()
            end = re.match(r'\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)', rest)
            if end:
                x2 = x if end.group(1) == '*' else end.group(1)
                y2 = y if end.group(2) == '*' else end.group(2)
                if layer in nets[name][1]:
                    nets[name][1][layer] += (abs(int(x2) - int(x)) + abs(int(y2) - int(y))) / dbu
            elif rest.strip():
                nets[name][2] += 1
    if not nets:
        sys.exit(f'rc_fit: no nets in {path}')
    return nets


def read_spef(path):
    """{net name: (capacitance in pF, resistance in ohm)}; the file must give pF and ohm."""
    names, caps, res = {}, {}, {}
    units = {}
    section = None
    net = None
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT') or line.startswith('*R_UNIT'):
                units[line.split()[0]] = ' '.join(line.split()[1:])
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*D_NET'):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace('\\', '')
                caps[net] = float(fields[2])
                res[net] = 0.0
                section = 'net'
                continue
            if section == 'map':
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith('*'):
                    names[fields[0]] = fields[1]
                continue
            if line.startswith('*RES'):
                section = 'res'
                continue
            if line.startswith('*END') or line.startswith('*CAP') or line.startswith('*CONN'):
                section = 'net' if section in ('res', 'net') else section
                continue
            if section == 'res':
                fields = line.split()
                if len(fields) == 4:
                    res[net] += float(fields[3])
    if units.get('*C_UNIT') != '1 PF' or units.get('*R_UNIT') != '1 OHM':
        sys.exit(f'rc_fit: {path} gives units {units}, not 1 PF and 1 OHM')
    if not caps:
        sys.exit(f'rc_fit: no nets in {path}')
    return caps, res


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_path, spef_path, out_path, run = sys.argv[1:]
    nets = read_def(def_path)
    caps, res = read_spef(spef_path)
    rows, cap_y, res_y = [], [], []
    for name, (use, lengths, vias) in nets.items():
        key = name.replace('\\', '')
        if use != 'SIGNAL' or key not in caps or sum(lengths.values()) < MIN_LENGTH:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        cap_y.append(caps[key] * 1000.0)
        res_y.append(res[key])
    if len(rows) < MIN_NETS:
        sys.exit(f'rc_fit: only {len(rows)} signal nets match between {def_path} and {spef_path}')
    a = np.array(rows)
    cap, *_ = np.linalg.lstsq(a, np.array(cap_y), rcond=None)
    ohm, *_ = np.linalg.lstsq(a, np.array(res_y), rcond=None)
    totals = a[:, :len(LAYERS)].sum(axis=0)
    lines = [
        f'# Generated by scripts/rc_fit.py from run {run}: per-layer wire resistance and capacitance fitted by least',
        f'# squares to the extraction of {len(rows)} signal nets (routed length by layer and via count against each',
        '# net\'s extracted capacitance and resistance), for the global route\'s estimates. Do not edit; run the script.',
    ]
    for layer, total, c, r in zip(LAYERS, totals, cap, ohm):
        if total < MIN_LAYER_LENGTH:
            lines.append(f'# {layer}: {total:.0f} um of routing, too little to fit; the platform value stands')
            continue
        if c <= 0 or r <= 0:
            sys.exit(f'rc_fit: {layer} fitted to {c} fF/um and {r} ohm/um')
        lines.append(f'# {layer}: {total:.0f} um of signal routing')
        lines.append(f'set_layer_rc -layer {layer} -resistance {r / 1000.0:.5E} -capacitance {c:.5E}')
    lines.append(f'# per via: {cap[-1]:.4f} fF and {ohm[-1]:.2f} ohm fitted; the platform\'s via resistances stand')
    with open(out_path, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
