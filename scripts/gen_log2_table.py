#!/usr/bin/env python3
"""Print the case items of the window unit's log2 mantissa table."""


def log2_fraction(mantissa):
    # Largest t with 2^(t/256) <= 1 + m/256, in exact integers
    power = (256 + mantissa) ** 256
    value = 0
    while (2 ** (value + 1)) * (256 ** 256) <= power:
        value += 1
    return value


def main():
    for mantissa in range(256):
        print(f"      8'd{mantissa}: log2_fraction = 8'd{log2_fraction(mantissa)};")


if __name__ == "__main__":
    main()
