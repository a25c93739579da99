import sys


def read_registers(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            source, fate, instance, pin, polarity = line.rstrip("\n").split("\t")[:5]
            registers[source] = (fate, instance, pin, polarity)
    return registers


base = read_registers(sys.argv[1])
eco = read_registers(sys.argv[2])
missing = sorted(set(base) - set(eco))
differing = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
new = sorted(set(eco) - set(base))
print(f"registers: {len(base)} in the base, {len(eco)} in the late change, {len(new)} new, "
      f"{len(missing)} missing, {len(differing)} with another name, fate or polarity")
for name in new:
    print(f"  new {name} {eco[name][1]}")
for name in missing:
    print(f"  missing {name}")
for name in differing:
    print(f"  differs {name}: {base[name]} against {eco[name]}")
sys.exit(1 if missing or differing else 0)
