import sys

chains, registers, target = sys.argv[1:]
names = dict(line.split() for line in open(registers) if line.strip())
found = set()
lines = []
for line in open(chains):
    words = line.split()
    if len(words) == 3 and words[0] in names:
        found.add(words[0])
        # The chain files write names as the database holds them, with brackets escaped.
        escaped = names[words[0]].replace("[", "\\[").replace("]", "\\]")
        line = line.replace(words[0], escaped, 1)
    lines.append(line)
missing = sorted(set(names) - found)
if missing:
    sys.exit(f"rename_chains: FAIL {len(missing)} used spare flops are on no chain of {chains}, such as {missing[0]}")
open(target, "w").write("".join(lines))
print(f"rename_chains: {len(found)} used spare flops renamed on the chains")
