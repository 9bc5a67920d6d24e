#!/usr/bin/env python3
"""Per-interface summary of make check-models' logs.

Usage: model_summary.py DIR, where DIR holds the comparison's logs named
LEVEL_MODE_CORNER.log (build/checks2/models). For each level, interface and
check it prints the range of model slack less reference slack over the
corners and modes, and how many port checks were optimistic. The tables of
runs/liberty-compare-4.rst were printed by it.
"""
import glob, os, re, sys

rows={}
for log in sorted(glob.glob(os.path.join(sys.argv[1],'*.log'))):
    name=os.path.basename(log)[:-4]
    m=re.match(r'(?:.*?)(dmap_channel|dmap_top|ch|top)_(func|shift|slow|typ|fast)_(func|shift|slow|typ|fast)$',name)
    if not m: continue
    lvl=m.group(1); a,b=m.group(2),m.group(3)
    mode,corner=(a,b) if a in('func','shift') else (b,a)
    for line in open(log):
        mm=re.match(r'(\S.*?)\s{2,}(setup|hold)\s+(\d+)\s+(\d+)\s+([-+]\d+\.\d+)\s+([-+]\d+\.\d+)\s+(\d+)',line)
        if mm:
            key=(lvl,mm.group(1).strip(),mm.group(2))
            r=rows.setdefault(key,[9,-9,0,0,int(mm.group(3))])
            r[0]=min(r[0],float(mm.group(5))); r[1]=max(r[1],float(mm.group(6))); r[2]+=int(mm.group(7)); r[3]+=1
for (lvl,iface,chk),(lo,hi,opt,n,ports) in rows.items():
    print(f"  {lvl:12} {iface:22} {chk:5} {ports:4} ports  {lo:+7.3f} to {hi:+7.3f} ns  optimistic in {opt} port checks of {ports*n} ({n} corner-modes)")
if not rows:
    sys.exit(f"model_summary: no comparison lines in {sys.argv[1]}")
