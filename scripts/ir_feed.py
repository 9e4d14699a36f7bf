#!/usr/bin/env python3
"""Feed points of each supply rail from the top's bump settings, a line of layer, x and y (um) each."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="TOML with [power] sources.RAIL = [[layer, x, y], ...]")
    parser.add_argument("--rail", action="append", required=True, nargs=2, metavar=("NET", "FILE"))
    args = parser.parse_args()

    try:
        with open(args.bumps, "rb") as settings:
            sources = tomllib.load(settings)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        print(f"ir feed: {args.bumps}: {error}", file=sys.stderr)
        return 1

    for net, path in args.rail:
        points = sources.get(net)
        if not isinstance(points, list) or not points:
            print(f"ir feed: {args.bumps}: no sources for {net}", file=sys.stderr)
            return 1
        lines = []
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                print(f"ir feed: {args.bumps}: unparsed source {point} of {net}", file=sys.stderr)
                return 1
            lines.append(f"{point[0]} {point[1]:.3f} {point[2]:.3f}\n")
        if len(set(lines)) != len(lines):
            print(f"ir feed: {args.bumps}: a source of {net} is listed twice", file=sys.stderr)
            return 1
        with open(path, "w") as output:
            output.writelines(lines)
        print(f"ir feed: {net} at {len(lines)} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
