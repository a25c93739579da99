#!/usr/bin/env python3
import argparse
import random
import re
import sys

CHAIN_COUNT = 16
EXTRA_CYCLES = 128
SEED = 7


def fail(message):
    print(f"check-scan-shift: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain scan_in\[(\d+)\] scan_out\[(\d+)\] (\w+) (\d+)", line)
        member = re.fullmatch(r"  (\S+) (-?[\d.]+) (-?[\d.]+)", line)
        lockup = re.fullmatch(r"  (\S+) (-?[\d.]+) (-?[\d.]+) lockup", line)
        if header:
            index = int(header.group(1))
            if int(header.group(2)) != index:
                fail(f"{path}:{number}: chain runs from scan_in[{index}] to scan_out[{header.group(2)}]")
            if index in chains:
                fail(f"{path}:{number}: scan_in[{index}] starts two chains")
            current = {"clock": header.group(3), "length": int(header.group(4)), "flops": [], "lockups": []}
            chains[index] = current
        elif member and current is not None:
            current["flops"].append(member.group(1))
        elif lockup and current is not None:
            # A lockup latch passes the bit on within the same shift, so it adds no shift to the chain.
            current["lockups"].append(lockup.group(1))
        else:
            fail(f"{path}:{number}: unreadable line '{line}'")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            fail(f"chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def netlist_cells(path, master):
    # Instance names of one kind of cell, with Verilog escapes removed so they compare with the chain file.
    cells = set()
    instance = re.compile(r"^\s*(" + master + r"\w+)\s+(\\\S+|\S+)\s*\(")
    try:
        with open(path) as netlist:
            for line in netlist:
                found = instance.match(line)
                if found:
                    cells.add(found.group(2).lstrip("\\"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return cells


def write_pattern(arguments):
    chains = read_chains(arguments.chains)
    flops = netlist_cells(arguments.netlist, "SDF")
    latches = netlist_cells(arguments.netlist, "DHL")
    listed = [name.replace("\\", "") for chain in chains.values() for name in chain["flops"]]
    lockups = [name.replace("\\", "") for chain in chains.values() for name in chain["lockups"]]
    stray = [name for name in lockups if name not in latches]
    if stray:
        fail(f"{len(stray)} lockup latches of the chains are not DHL latches of {arguments.netlist}, such as {stray[0]}")
    if len(set(lockups)) != len(lockups) or len(latches) != len(lockups):
        fail(f"{arguments.netlist} has {len(latches)} DHL latches, and the chains list {len(lockups)} lockup places")
    missing = [name for name in listed if name not in flops]
    if missing:
        fail(f"{len(missing)} chain flops are not scan flops of {arguments.netlist}, such as {missing[0]}")
    if len(set(listed)) != len(listed):
        fail("a flop stands in two chain places")
    if len(flops) != len(listed):
        fail(f"{arguments.netlist} has {len(flops)} scan flops, and the chains hold {len(listed)}")

    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    generator = random.Random(SEED)
    with open(arguments.pattern, "w") as out:
        for _ in range(cycles):
            out.write(format(generator.getrandbits(CHAIN_COUNT), f"0{CHAIN_COUNT}b") + "\n")
    with open(arguments.plusargs, "w") as out:
        out.write(f"+pattern={arguments.pattern}\n+cycles={cycles}\n")
    print(f"check-scan-shift: {len(listed)} flops and {len(lockups)} lockup latches in {len(chains)} chains, "
          f"{cycles} shift cycles")


def check_run(arguments):
    chains = read_chains(arguments.chains)
    try:
        pattern = [line.strip() for line in open(arguments.pattern) if line.strip()]
        log = open(arguments.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read the run: {error}")

    # Bit i of a word is chain i, and the words are printed most significant bit first.
    shifted_in = {index: [word[CHAIN_COUNT - 1 - index] for word in pattern] for index in chains}
    seen = {index: [] for index in chains}
    ended = False
    for line in log:
        word = re.fullmatch(r"SCAN (\d+) ([01xXzZ]{16})", line)
        if word:
            if int(word.group(1)) != len(seen[0]):
                fail(f"cycle {word.group(1)} out of order in {arguments.log}")
            for index in chains:
                seen[index].append(word.group(2)[CHAIN_COUNT - 1 - index].lower())
        elif line == "SCAN END":
            ended = True
    if not ended or len(seen[0]) != len(pattern):
        fail(f"the simulation printed {len(seen[0])} of {len(pattern)} cycles (see {arguments.log})")

    # Every scan flop drives QN, so a chain of odd length returns the pattern inverted.
    failures = 0
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        invert = length % 2
        expected = [str(int(bit) ^ invert) for bit in shifted_in[index]]
        window = range(length - 1, len(pattern))
        wrong = [cycle for cycle in window if seen[index][cycle] != expected[cycle - length + 1]]
        if not wrong:
            print(f"check-scan-shift: chain {index:2d} {chain['clock']:8s} {length:5d} flops  pass "
                  f"({len(window)} cycles, {'inverted' if invert else 'true'})")
            continue
        failures += 1
        unknown = sum(seen[index][cycle] not in "01" for cycle in window)
        print(f"check-scan-shift: chain {index:2d} {chain['clock']:8s} {length:5d} flops  FAIL "
              f"{len(wrong)} of {len(window)} cycles wrong, {unknown} unknown, first at cycle {wrong[0]}")
        for delay in range(1, len(pattern) - EXTRA_CYCLES // 2):
            for flip in (0, 1):
                rest = range(delay - 1, len(pattern))
                if all(seen[index][cycle] == str(int(shifted_in[index][cycle - delay + 1]) ^ flip) for cycle in rest):
                    print(f"check-scan-shift: chain {index:2d} returns the pattern after {delay} shifts"
                          f"{', inverted' if flip else ''}")
                    break
            else:
                continue
            break
    if failures:
        fail(f"{failures} of {len(chains)} chains")
    print(f"check-scan-shift: PASS {len(chains)} chains")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    pattern = steps.add_parser("pattern")
    pattern.add_argument("--chains", required=True)
    pattern.add_argument("--netlist", required=True)
    pattern.add_argument("--pattern", required=True)
    pattern.add_argument("--plusargs", required=True)
    check = steps.add_parser("check")
    check.add_argument("--chains", required=True)
    check.add_argument("--pattern", required=True)
    check.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.step == "pattern":
        write_pattern(arguments)
    else:
        check_run(arguments)


if __name__ == "__main__":
    main()
