#!/usr/bin/env python3
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = ""
    scaled = 0
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                section = "*D_NET"
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            writing.write(line)
    if scaled == 0:
        print(f"scale_spef: no capacitance found in {source}", file=sys.stderr)
        return 1
    print(f"scale_spef: {scaled} capacitances times {factor} written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
