import collections
import re
import sys


# CLASSES
def classes(path):
    c=collections.Counter()
    for m in re.finditer(r'^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\(',open(path).read(),re.M):
        master,name=m.group(1),m.group(2).lstrip('\\')
        if master.startswith(('sg13g2_fill','sg13g2_decap')): k='fill and decap'
        elif master.startswith('sg13g2_antenna'): k='antenna diodes'
        elif master=='sg13g2_slgcp_1': k='clock gates and copies'
        elif re.search(r'_pad\d+$',name): k='skew padding buffers'
        elif '_tree_level' in name: k='clock tree buffers'
        elif name.startswith('reset_'): k='reset tree buffers'
        elif 'dfrbp' in master: k='flip-flops'
        elif master.startswith('sg13g2_mux2'): k='2-input multiplexers'
        elif master.startswith('sg13g2_dlygate'): k='delay cells'
        elif master.startswith(('sg13g2_buf','sg13g2_inv')): k='other buffers and inverters'
        elif master.startswith('sg13g2_tie'): k='tie cells'
        else: k='other logic'
        c[k]+=1
    return c


# TABLE
if len(sys.argv) != 3:
    sys.exit("usage: cell_classes.py BEFORE.v AFTER.v")
a = classes(sys.argv[1])
b = classes(sys.argv[2])
if not a or not b:
    sys.exit("cell_classes: no kit cell instance found")
for k in sorted(set(a)|set(b)):
    print(f"{k:32s} {a[k]:7d} {b[k]:7d} {b[k]-a[k]:+7d}")
print(f"{'total':32s} {sum(a.values()):7d} {sum(b.values()):7d}")
print(f"{'total without fill':32s} {sum(v for k,v in a.items() if k!='fill and decap'):7d} {sum(v for k,v in b.items() if k!='fill and decap'):7d}")
