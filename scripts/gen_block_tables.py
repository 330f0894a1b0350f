#!/usr/bin/env python3
"""Print the case lines of the block stage's window-count reciprocal table.

R[n] = floor(2^17 / n + 1/2) for n = 1 to 64, indexed by n - 1.
Paste the output into rtl/block_stage.sv when the table changes.
"""

import sys


def reciprocal(count):
    # Round half up in exact integers
    return (2 * (1 << 17) + count) // (2 * count)


def main():
    for count in range(1, 65):
        value = reciprocal(count)
        sys.stdout.write(f"      6'd{count - 1}: recip = 18'd{value};\n")


if __name__ == "__main__":
    main()
