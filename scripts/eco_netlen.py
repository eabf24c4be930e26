# Routed length of the ECO's nets against the half-perimeter of their cells,
# from a routed DEF: every net whose name or one of whose cells carries "eco".
# A net routed over four times its half-perimeter plus 50 um counts as a detour.
#   python3 scripts/eco_netlen.py build/flow/results/ihp-sg13g2/oystercatcher/eco/6_final.def
import re
import sys
def parse(path):
    comps={}; nets={}
    sec=None; cur=None; buf=''
    units=1000
    with open(path) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'): units=int(line.split()[3])
            if line.startswith('COMPONENTS'): sec='C'; continue
            if line.startswith('END COMPONENTS'): sec=None; continue
            if line.startswith('NETS') or line.startswith('SPECIALNETS'): sec='N' if line.startswith('NETS') else 'S'; continue
            if line.startswith('END NETS'): sec=None; continue
            if sec=='C':
                m=re.match(r'\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)',line)
                if m: comps[m.group(1)]=(int(m.group(2)),int(m.group(3)))
            elif sec=='N':
                buf+=line
                if line.rstrip().endswith(';'):
                    m=re.match(r'\s*-\s+(\S+)',buf)
                    if m: nets[m.group(1)]=buf
                    buf=''
    return comps,nets,units
comps,nets,units=parse(sys.argv[1])
rows=[]
for name,txt in nets.items():
    pins=re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)',txt.split('+')[0])
    insts=[p[0] for p in pins if p[0]!='PIN']
    if 'eco' not in name and not any('eco' in i for i in insts): continue
    pts=[comps[i] for i in insts if i in comps]
    if len(pts)<2: continue
    hp=(max(p[0] for p in pts)-min(p[0] for p in pts)+max(p[1] for p in pts)-min(p[1] for p in pts))/units
    length=0
    for seg in re.split(r'\bNEW\b|\+ ROUTED',txt)[1:]:
        coords=re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)',seg)
        px=py=None
        for x,y in coords:
            x=px if x=='*' else int(x); y=py if y=='*' else int(y)
            if px is not None: length+=abs(x-px)+abs(y-py)
            px,py=x,y
    rows.append((name,len(insts),hp,length/units))
if not nets or not rows:
    sys.exit(f'eco_netlen: no routed nets with ECO cells in {sys.argv[1]}')
rows.sort(key=lambda r:-r[3])
over=[r for r in rows if r[3]>4*r[2]+50]
print('nets with eco cells or names: %d, routed total %.0f um, over 4x HPWL + 50 um: %d'%(len(rows),sum(r[3] for r in rows),len(over)))
for r in rows[:12]: print('%-55s %3d hpwl %8.1f routed %8.1f'%r)
print('-- worst ratio')
for r in sorted(over,key=lambda r:-(r[3]-r[2]))[:8]: print('%-55s %3d hpwl %8.1f routed %8.1f'%r)
