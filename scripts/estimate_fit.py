#!/usr/bin/env python3
"""Placement estimate against extraction, net by net, for the wire values that an ECO's repair estimates with.

Reads the SPEF that flow/scripts/estimate_spef.tcl writes from a routed database (the placement estimate on the
platform's wire values) and the SPEF extracted from the same database, matches nets by name, and prints for each band
of estimated wire capacitance the ratio of extracted to estimated capacitance and resistance (sums over the band, and
the median of the nets' own ratios). The last line gives the ratios over every net of at least MIN_FF estimated,
which the top's eco_setup.tcl multiplies into the platform's values (runs/top_closure_t39.rst).

usage: estimate_fit.py ESTIMATE.spef EXTRACTED.spef [MIN_FF]

Stops with an error when a file has no unit line or no nets, when a unit is not known, or when fewer than
MIN_NETS nets match.
"""
import statistics
import sys

MIN_NETS = 1000
BANDS = [(0, 2), (2, 5), (5, 10), (10, 20), (20, 40), (40, float('inf'))]
C_SCALE = {'FF': 1.0, 'PF': 1e3}      # to fF
R_SCALE = {'OHM': 1e-3, 'KOHM': 1.0}  # to kohm


def read_spef(path):
    """{net: [total capacitance fF, summed resistance kohm]}"""
    names, nets = {}, {}
    c_unit = r_unit = None
    net, section = None, None
    with open(path) as f:
        for line in f:
            word = line.split(None, 1)[0] if line.strip() else ''
            if word == '*C_UNIT':
                value, unit = line.split()[1:3]
                if unit.upper() not in C_SCALE:
                    sys.exit(f'estimate_fit: unknown capacitance unit {unit} in {path}')
                c_unit = float(value) * C_SCALE[unit.upper()]
            elif word == '*R_UNIT':
                value, unit = line.split()[1:3]
                if unit.upper() not in R_SCALE:
                    sys.exit(f'estimate_fit: unknown resistance unit {unit} in {path}')
                r_unit = float(value) * R_SCALE[unit.upper()]
            elif word == '*NAME_MAP':
                section = 'map'
            elif section == 'map' and word.startswith('*') and word[1:].isdigit():
                names[word] = line.split(None, 1)[1].strip()
            elif word == '*D_NET':
                if c_unit is None or r_unit is None:
                    sys.exit(f'estimate_fit: no *C_UNIT or *R_UNIT before the nets in {path}')
                _, key, cap = line.split()[:3]
                net = [float(cap) * c_unit, 0.0]
                nets[names.get(key, key)] = net
                section = None
            elif word == '*RES':
                section = 'res'
            elif word in ('*CONN', '*CAP'):
                section = None
            elif word == '*END':
                net, section = None, None
            elif section == 'res' and net is not None:
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f'estimate_fit: unparsed resistor line in {path}: {line.strip()}')
                net[1] += float(fields[3]) * r_unit
    if not nets:
        sys.exit(f'estimate_fit: no nets in {path}')
    return nets


def ratios(rows):
    cap = sum(r[2] for r in rows) / sum(r[0] for r in rows)
    res = sum(r[3] for r in rows) / sum(r[1] for r in rows)
    cap_median = statistics.median(r[2] / r[0] for r in rows)
    res_median = statistics.median(r[3] / r[1] for r in rows)
    return cap, res, cap_median, res_median


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    min_ff = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    estimate, extracted = read_spef(sys.argv[1]), read_spef(sys.argv[2])
    rows = [estimate[n] + extracted[n] for n in estimate
            if n in extracted and estimate[n][0] > 0 and estimate[n][1] > 0]
    if len(rows) < MIN_NETS:
        sys.exit(f'estimate_fit: only {len(rows)} nets with wire in both files (at least {MIN_NETS})')
    print(f'{len(rows)} nets with wire in both files')
    print('estimated fF     nets  capacitance x (median)  resistance x (median)')
    for low, high in BANDS:
        band = [r for r in rows if low <= r[0] < high]
        if band:
            cap, res, cap_median, res_median = ratios(band)
            print(f'{low:>4} to {high:<6} {len(band):6d}  {cap:5.3f} ({cap_median:5.3f})'
                  f'        {res:5.3f} ({res_median:5.3f})')
    fit = [r for r in rows if r[0] >= min_ff]
    if not fit:
        sys.exit(f'estimate_fit: no net of {min_ff} fF or more')
    cap, res, _, _ = ratios(fit)
    print(f'fit over {len(fit)} nets of {min_ff:g} fF and more: capacitance x{cap:.3f}, resistance x{res:.3f}')


if __name__ == '__main__':
    main()
