import collections, re, sys
# markers by type and layer, all and at least 2 um inside the window
path, x1, y1, x2, y2 = sys.argv[1], *map(float, sys.argv[2:6])
every = collections.Counter(); inner = collections.Counter()
kind = None
for line in open(path):
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    m = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
    if m:
        a, b, c, d = map(float, m.groups()[:4]); layer = m.group(5)
        every[(kind, layer)] += 1
        if a >= x1 + 2 and b >= y1 + 2 and c <= x2 - 2 and d <= y2 - 2:
            inner[(kind, layer)] += 1
print("total %d inner %d" % (sum(every.values()), sum(inner.values())))
for key, value in every.most_common():
    print("%-16s %-4s %5d %5d" % (key[0], key[1], value, inner[key]))
