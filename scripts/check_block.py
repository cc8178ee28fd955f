#!/usr/bin/env python3
# ==============================================================================
# check_block.py : block share from the slice and top counts
# ==============================================================================
import argparse
import sys


def counts(log, check):
    found = {}
    try:
        with open(log) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 4 and fields[0] == "COUNT" and fields[1] == check:
                    found[fields[2]] = [int(value) for value in fields[3:]]
                elif len(fields) >= 5 and fields[0] == "COUNT" and fields[1] == "instances":
                    found[("instances", fields[3])] = int(fields[4])
    except OSError:
        return None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check")
    parser.add_argument("--slice-log", required=True)
    parser.add_argument("--top-log", required=True)
    parser.add_argument("--most", type=float, help="upper limit in percent")
    parser.add_argument("--least", type=float, help="lower limit in percent")
    args = parser.parse_args()
    name = f"{args.check}/block"
    limit = f"at most {args.most}%" if args.most is not None else f"at least {args.least}%"

    slice_counts = counts(args.slice_log, args.check)
    top_counts = counts(args.top_log, args.check)
    if not slice_counts or "amo_slice" not in slice_counts:
        print(f"CHECK {name}: FAIL no slice count in {args.slice_log} ({limit})")
        return 1
    if not top_counts or "amo_top" not in top_counts or ("instances", "amo_slice") not in top_counts:
        print(f"CHECK {name}: FAIL no top count in {args.top_log} ({limit})")
        return 1

    slices = top_counts[("instances", "amo_slice")]
    part_slice, whole_slice = slice_counts["amo_slice"][:2]
    part_top, whole_top = top_counts["amo_top"][:2]
    part = slices * part_slice + part_top
    whole = slices * whole_slice + whole_top
    if slices == 0 or whole == 0:
        print(f"CHECK {name}: FAIL {slices} slices, {whole} counted ({limit})")
        return 1
    share = 100.0 * part / whole
    passed = share <= args.most if args.most is not None else share >= args.least
    print(f"CHECK {name}: {'PASS' if passed else 'FAIL'} {share:.1f}% ({part} of {whole}, "
          f"{slices} slices and the top) ({limit})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
