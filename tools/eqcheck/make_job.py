#!/usr/bin/env python3
# Equivalence job from its template
import argparse
from pathlib import Path


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def held(names, value):
    return ", ".join(f"{name}: {value}" for name in names)


def main():
    parser = argparse.ArgumentParser(description="Fill the equivalence job template.")
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True, help="active-low reset inputs")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--low", nargs="*", default=[], help="inputs held at 0")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    fields = {
        "@TOP@": args.top,
        "@LIBS@": quoted(args.libs),
        "@CLOCKS@": quoted(args.clocks),
        "@RESETS@": held(args.resets, 0),
        "@RESET_CYCLES@": str(args.reset_cycles),
        "@CONSTANTS@": held(args.low, 0),
        "@THREADS@": str(args.threads),
        "@WALL@": str(args.wall),
    }
    text = Path(args.template).read_text()
    for key, value in fields.items():
        text = text.replace(key, value)
    if "@" in text:
        raise SystemExit("make_job: a field of the template was left unfilled")
    print(text, end="")


if __name__ == "__main__":
    main()
