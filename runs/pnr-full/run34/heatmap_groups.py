#!/usr/bin/env python3
# overused wire uses of a router2 heatmap by unit, net group, row and 8 x 8 block
# usage: heatmap_groups.py HEATMAP_DIRECTORY [ITERATION]
import csv, re, sys, collections, glob
d = sys.argv[1]
it = int(sys.argv[2]) if len(sys.argv) > 2 else max(int(re.search(r'_(\d+)\.csv', f).group(1)) for f in glob.glob(d + '/heat_congestion_by_net_*.csv'))
nets = [(r[0], int(r[1])) for r in csv.reader(open('%s/heat_congestion_by_net_%d.csv' % (d, it))) if r]
total = sum(v for n, v in nets)
def unit(n):
    parts = n.split('.')
    kept = []
    for p in parts:
        kept.append(p)
        if p.startswith('u_') and p not in ('u_core', 'u_lane', 'u_port'):
            break
    u = '.'.join(kept[:5])
    return re.sub(r'\[\d+\]', '[*]', u) if '.' not in u else re.sub(r'(ports|lanes)\[\d+\]', r'\1[*]', u)
def group(n):
    n = re.sub(r'\[\d+\]$', '', n)
    n = re.sub(r'_TRELLIS.*|_LUT4.*|_CCU2C.*|_DPRAM.*', '', n)
    return re.sub(r'(ports|lanes|unit|slot)\[\d+\]', r'\1[*]', n)
by_u = collections.Counter(); by_g = collections.Counter()
for n, v in nets:
    by_u[unit(n)] += v; by_g[group(n)] += v
print('iteration %d: %d overused wire uses on %d nets' % (it, total, len(nets)))
for u, v in by_u.most_common(15): print('%7d %s' % (v, u))
print()
for g, v in by_g.most_common(25): print('%7d %s' % (v, g))
rows = [[int(x) for x in r if x != ''] for r in csv.reader(open('%s/heat_congestion_by_coordinate_%d.csv' % (d, it)))]
W, H = len(rows), len(rows[0])
print('\nrows with most overuse (y: sum)')
ys = collections.Counter()
for x in range(W):
    for y in range(H): ys[y] += rows[x][y]
print(' '.join('%d:%d' % (y, v) for y, v in sorted(ys.items(), key=lambda p: -p[1])[:15]))
print('\nblocks of 8 x 8 tiles')
for by in range(0, H, 8):
    print(' '.join('%4d' % sum(rows[x][y] for x in range(bx, min(bx+8, W)) for y in range(by, min(by+8, H))) for bx in range(0, W, 8)))
