#!/usr/bin/env python3
"""Worst register-to-register paths of each clock in a placed, unrouted nextpnr-ecp5 design.

nextpnr prints no critical path before routing. This walks the placed netlist with a routing
delay that grows with the distance between the cells (0.076 ns per tile step, each of the
first five steps counted twice) and fixed cell delays. Its figures are rough and only rank
the paths.

Usage: placed_paths.py placed.json [paths per clock]"""
import json, re, sys, collections, heapq
if len(sys.argv) < 2:
    sys.exit(__doc__)
path = sys.argv[1]
d = json.load(open(path))
m = list(d['modules'].values())[0]
cells = m['cells']
UNIT = 0.076  # ns per tile step
def wire(a, b):
    if a is None or b is None: return 0.5
    dx, dy = abs(a[0]-b[0]), abs(a[1]-b[1])
    return UNIT * (3 + 2*min(dx,5) + 2*min(dy,5) + max(dx-5,0) + max(dy-5,0))
loc = {}
for n, c in cells.items():
    mm = re.match(r'X(\d+)/Y(\d+)/', c['attributes'].get('NEXTPNR_BEL', ''))
    loc[n] = (int(mm.group(1)), int(mm.group(2))) if mm else None
drv = {}; users = collections.defaultdict(list)
for n, c in cells.items():
    pd = c.get('port_directions', {})
    for p, bits in c['connections'].items():
        for b in bits:
            if not isinstance(b, int): continue
            if pd.get(p) == 'output': drv[b] = (n, p)
            else: users[b].append((n, p))
netname = {}
for name, nn in m['netnames'].items():
    for b in nn['bits']:
        if isinstance(b, int) and b not in netname: netname[b] = name
clkname = {}
def clock_of(c, port):
    b = (c['connections'].get(port) or [None])[0]
    return netname.get(b, str(b)) if isinstance(b, int) else None
# timing nodes: (cell, port); arrival at output pins
arr = {}; prev = {}; dom = {}
start = []
for n, c in cells.items():
    t = c['type']
    if t == 'TRELLIS_FF':
        key = (n, 'Q'); arr[key] = 0.40; dom[key] = clock_of(c, 'CLK'); prev[key] = None
    elif t == 'DP16KD':
        ck = clock_of(c, 'CLKB') or clock_of(c, 'CLKA')
        for p in c['connections']:
            if p.startswith('DO'):
                arr[(n, p)] = 2.9; dom[(n, p)] = ck; prev[(n, p)] = None
    elif t == 'TRELLIS_RAMW':
        pass
def comb_arcs(c):
    t = c['type']
    if t == 'TRELLIS_COMB':
        mode = c['parameters'].get('MODE', 'LOGIC')
        if mode == 'CCU2':
            return {'F': [('A',.30),('B',.30),('C',.30),('D',.30),('FCI',.18)],
                    'FCO': [('A',.30),('B',.30),('C',.30),('D',.30),('FCI',.04)]}
        if mode == 'DPRAM':
            return {'F': [('A',.35),('B',.35),('C',.35),('D',.35)]}
        return {'F': [('A',.22),('B',.22),('C',.22),('D',.22)], 'OFX': [('A',.35),('B',.35),('C',.35),('D',.35),('M',.2)]}
    if t == 'MULT18X18D':
        ins = [p for p in c['connections'] if re.match(r'[AB]\d+$', p)]
        return {p: [(i, 3.8) for i in ins] for p in c['connections'] if re.match(r'P\d+$', p)}
    return {}
# build comb graph: output pin -> list of dependent output pins
arcs = {}
for n, c in cells.items():
    a = comb_arcs(c)
    if a: arcs[n] = a
# propagate by repeated topological relaxation (kahn over output pins)
indeg = collections.Counter(); fanin = collections.defaultdict(list)
pin_src = {}
for n, a in arcs.items():
    c = cells[n]
    for o, ins in a.items():
        if o not in c['connections'] or not c['connections'][o] or not isinstance(c['connections'][o][0], int): continue
        for i, dl in ins:
            bits = c['connections'].get(i, [])
            if not bits or not isinstance(bits[0], int): continue
            src = drv.get(bits[0])
            if src is None: continue
            fanin[(n, o)].append((src, i, dl))
order_nodes = list(fanin.keys())
# depth-first memoized evaluation
sys.setrecursionlimit(100000)
done = {}
def ev(node):
    if node in done: return done[node]
    best = None
    if node in arr:
        best = (arr[node], None, dom[node])
    for src, i, dl in fanin.get(node, []):
        r = ev(src)
        if r is None or r[0] is None: continue
        t = r[0] + wire(loc[src[0]], loc[node[0]]) * (0 if (src[1]=='FCO' and i=='FCI') else 1) + dl
        if best is None or t > best[0]:
            best = (t, src, r[2])
    done[node] = best
    return best
import threading
threading.stack_size(512*1024*1024)
def main():
    ends = collections.defaultdict(list)
    for n, c in cells.items():
        t = c['type']
        if t == 'TRELLIS_FF':
            ck = clock_of(c, 'CLK')
            for p, su in (('DI', .1), ('M', .1), ('CE', .25), ('LSR', .3)):
                bits = c['connections'].get(p, [])
                if not bits or not isinstance(bits[0], int): continue
                src = drv.get(bits[0])
                if src is None: continue
                r = ev(src)
                if r is None: continue
                t_ = r[0] + wire(loc[src[0]], loc[n]) + su
                ends[(r[2], ck)].append((t_, n, p, src))
        elif t == 'DP16KD':
            ck = clock_of(c, 'CLKA') or clock_of(c, 'CLKB')
            for p, bits in c['connections'].items():
                if p.startswith('DO') or not bits or not isinstance(bits[0], int) or p.startswith('CLK'): continue
                src = drv.get(bits[0])
                if src is None: continue
                r = ev(src)
                if r is None: continue
                ends[(r[2], ck)].append((r[0] + wire(loc[src[0]], loc[n]) + .2, n, p, src))
    for (s, e), lst in sorted(ends.items(), key=lambda kv: str(kv[0])):
        if s != e: continue
        lst.sort(reverse=True)
        print(f"== clock {s}: worst {lst[0][0]:.2f} ns -> {1000/lst[0][0]:.1f} MHz, endpoints {len(lst)}")
        shown = 0; seen = set()
        for t_, n, p, src in lst:
            key = re.sub(r'\[\d+\]', '[]', n)[:60]
            if key in seen: continue
            seen.add(key); shown += 1
            print(f"  {t_:6.2f} ns  {n[:110]}.{p}")
            node = src; hops = []
            while node is not None:
                r = done.get(node)
                hops.append((node, r[0] if r else None))
                node = r[1] if r else None
            for (cn, cp), at in reversed(hops):
                print(f"        {at:6.2f}  {str(loc[cn]):10s} {cells[cn]['type'][:8]:8s} {cn[:100]}.{cp}")
            if shown >= int(sys.argv[2] if len(sys.argv) > 2 else 3): break
t = threading.Thread(target=main); t.start(); t.join()
