import re
import sys

netlist_path = sys.argv[1]
liberty_path = sys.argv[2]

# CELL FUNCTIONS
funcs = {}
cell = None
pin = None
for line in open(liberty_path):
    m = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
    if m: cell = m.group(1); funcs[cell] = {}; continue
    m = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
    if m: pin = m.group(1); continue
    m = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
    if m and cell: funcs[cell][pin] = m.group(1)

def to_py(f):
    f = f.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ').replace('+', ' or ').replace('|', ' or ').replace('^', ' != ')
    return f

# INSTANCES
text = open(netlist_path).read()
insts = []
for m in re.finditer(r'^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
    master, name, body = m.groups()
    conns = dict((p, n.strip()) for p, n in re.findall(r'\.(\w+)\(([^()]*)\)', body))
    insts.append((master, name, conns))

drivers = {}
for master, name, conns in insts:
    for p, n in conns.items():
        if p in funcs.get(master, {}):
            drivers[n] = (master, name, conns, p)

# ADDRESS CONE
# Both polarities of each address bit: the bit's net and the input of the inverter that drives it.
addr = ['\\reg_addr[%d]' % k for k in range(8)]
known = {}
for k, n in enumerate(addr):
    known[n] = ('a', k, 1)
    d = drivers.get(n)
    if d and d[0].startswith('sg13g2_inv'):
        known[d[2]['A']] = ('a', k, 0)

tables = {}
for n, (_, k, pol) in known.items():
    tables[n] = tuple(((a >> k) & 1) ^ (1 - pol) for a in range(256))

changed = True
while changed:
    changed = False
    for master, name, conns in insts:
        for p, f in funcs.get(master, {}).items():
            out = conns.get(p)
            if out is None or out in tables: continue
            ins = [q for q in conns if q != p and q in re.findall(r'\w+', f)]
            if not ins or not all(conns[q] in tables for q in ins): continue
            expr = to_py(f)
            tt = []
            for a in range(256):
                env = {q: bool(tables[conns[q]][a]) for q in ins}
                tt.append(int(bool(eval(expr, {}, env))))
            tables[out] = tuple(tt)
            changed = True

# DECODES
targets = {
 'status_dec': tuple(int(a == 2) for a in range(256)),
 'id_dec': tuple(int(a == 0) for a in range(256)),
 'z_7to2': tuple(int((a >> 2) == 0) for a in range(256)),
 'hi_7to4_zero': tuple(int((a >> 4) == 0) for a in range(256)),
 'a1_not_a0': tuple(int((a & 3) == 2) for a in range(256)),
 'a1a0_zero': tuple(int((a & 3) == 0) for a in range(256)),
 'a32_zero': tuple(int((a & 12) == 0) for a in range(256)),
}
print(len(tables), 'address-only nets')
for t, tt in targets.items():
    inv = tuple(1 - x for x in tt)
    hits = [n for n, v in tables.items() if v == tt]
    ihits = [n for n, v in tables.items() if v == inv]
    print(t, 'equal:', hits, 'inverse:', ihits)
