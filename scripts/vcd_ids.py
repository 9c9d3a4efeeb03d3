#!/usr/bin/env python3
"""Rewrite a VCD file's identifier codes so that none holds '#' or '$'.

OpenSTA's read_vcd takes a value change whose identifier begins with '#'
(such as 'b0101 #K.' or 'r2.5 #w1') for a time stamp and stops with
"Error: stoll". Verilator draws its codes from every printable character,
so whether a dump has such a code depends on how many signals come before.
This script gives each code a new one from the printable characters other
than '#' and '$', and copies everything else unchanged.

Usage: vcd_ids.py INPUT OUTPUT
"""
import sys

ALPHABET = "".join(chr(c) for c in range(33, 127) if chr(c) not in "#$")


def new_code(index):
    digits = []
    while True:
        digits.append(ALPHABET[index % len(ALPHABET)])
        index //= len(ALPHABET)
        if index == 0:
            return "".join(digits)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    codes = {}
    changes = 0
    with open(source, encoding="ascii") as vcd, open(target, "w", encoding="ascii") as out:
        # header: every $var gets its code
        for line in vcd:
            tokens = line.split()
            if tokens[:1] == ["$var"]:
                if len(tokens) < 6 or tokens[-1] != "$end":
                    sys.exit(f"vcd_ids: cannot read the declaration: {line.strip()}")
                code = tokens[3]
                if code not in codes:
                    codes[code] = new_code(len(codes))
                tokens[3] = codes[code]
                out.write(" " * (len(line) - len(line.lstrip())) + " ".join(tokens) + "\n")
                continue
            out.write(line)
            if tokens[:1] == ["$enddefinitions"]:
                break
        else:
            sys.exit("vcd_ids: no $enddefinitions")
        # value changes
        for line in vcd:
            first = line[:1]
            if first in "01xzXZ" and first:
                code = line[1:].strip()
                if code not in codes:
                    sys.exit(f"vcd_ids: undeclared code in: {line.strip()}")
                out.write(first + codes[code] + "\n")
                changes += 1
            elif first in "bBrR" and first:
                parts = line.split()
                if len(parts) != 2 or parts[1] not in codes:
                    sys.exit(f"vcd_ids: cannot read the value change: {line.strip()}")
                out.write(parts[0] + " " + codes[parts[1]] + "\n")
                changes += 1
            elif first in "#$\n " or not first:
                out.write(line)
            else:
                sys.exit(f"vcd_ids: cannot read the line: {line.strip()}")
    print(f"vcd_ids: {len(codes)} codes, {changes} value changes, {target}")


if __name__ == "__main__":
    main()
