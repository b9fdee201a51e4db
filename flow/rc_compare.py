#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys


def read(prefix):
    with open(f"{prefix}_endpoints.csv") as handle:
        endpoints = {row["endpoint"]: row for row in csv.DictReader(handle)}
    with open(f"{prefix}_sinks.csv") as handle:
        sinks = list(csv.DictReader(handle))
    if not endpoints or not sinks:
        raise SystemExit(f"{prefix}: no endpoints or no sinks")
    return endpoints, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="prefix of the sign-off extraction's tables")
    parser.add_argument("others", nargs="+", help="prefixes of the tables to compare")
    parser.add_argument("--worst", type=int, default=100)
    args = parser.parse_args()

    tables = {prefix: read(prefix) for prefix in [args.reference] + args.others}
    reference = tables[args.reference][0]
    worst = sorted((key for key, row in reference.items() if row["setup_slack"]),
                   key=lambda key: float(reference[key]["setup_slack"]))[:args.worst]

    print(f"setup slack against {args.reference} on its {len(worst)} worst endpoints")
    print("source,endpoints,mean_ns,median_ns,min_ns,max_ns")
    for prefix in args.others:
        endpoints = tables[prefix][0]
        differences = [float(endpoints[key]["setup_slack"]) - float(reference[key]["setup_slack"])
                       for key in worst if key in endpoints and endpoints[key]["setup_slack"]]
        if not differences:
            raise SystemExit(f"{prefix}: none of the worst endpoints has a slack")
        print(f"{prefix},{len(differences)},{statistics.mean(differences):+.3f},{statistics.median(differences):+.3f},"
              f"{min(differences):+.3f},{max(differences):+.3f}")

    print("mean clock arrival at the sinks, slow corner")
    print("source," + ",".join(f"{kind}_{clock}" for kind, clock in CLASSES))
    for prefix in [args.reference] + args.others:
        values = []
        for kind, clock in CLASSES:
            arrivals = [float(row["arrival"]) for row in tables[prefix][1] if row["class"] == kind and row["clock"] == clock]
            if not arrivals:
                raise SystemExit(f"{prefix}: no {kind} sinks on {clock}")
            values.append(f"{statistics.mean(arrivals):.3f}")
        print(f"{prefix}," + ",".join(values))
    return 0


CLASSES = [("partition", "clk"), ("sram", "clk"), ("register", "clk"), ("register", "link_clk"),
           ("register", "s_axi_aclk")]

if __name__ == "__main__":
    sys.exit(main())
