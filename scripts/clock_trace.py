#!/usr/bin/env python3
"""Summarize a clock net trace written by scripts/clock_trace.tcl."""
import csv
import statistics
import sys

ESTIMATE_PF_PER_UM = 1.58e-4 * 1.12


def main(path, top=20):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"{path}: no clock nets")
    for row in rows:
        for key in ("estimate_cap_pf", "route_cap_pf"):
            row[key] = float(row[key].split("-")[0])
    # route capacitance per um, from the nets whose global-route length was reported
    measured = [r["route_cap_pf"] / float(r["route_um"]) for r in rows if r["route_um"] and float(r["route_um"]) > 100]
    if len(measured) < 50:
        sys.exit(f"{path}: only {len(measured)} nets with a reported route length")
    route_pf_per_um = statistics.median(measured)
    for row in rows:
        row["estimate_um"] = row["estimate_cap_pf"] / ESTIMATE_PF_PER_UM
        row["route_length"] = float(row["route_um"]) if row["route_um"] else row["route_cap_pf"] / route_pf_per_um
        row["ratio"] = row["route_length"] / row["estimate_um"] if row["estimate_um"] > 0 else 0.0
        row["repairs"] = sum(int(row[k]) for k in ("grt_clock_repairs", "grt_repairs", "eco_repairs"))
        regions = {part.split(":")[0] for part in row["sink_regions"].split()} | {row["driver_region"]}
        row["bands"] = len(regions & {"channel_a", "channel_b", "north_band"})

    print(f"clock nets {len(rows)}, route capacitance {route_pf_per_um * 1e6:.1f} aF/um from {len(measured)} nets")
    print(f"nets with pins on both sides of a macro row {sum(r['bands'] > 1 for r in rows)}, routed over a macro {sum(int(r['over_macro_row']) for r in rows)}, "
          f"through the column gap {sum(int(r['through_gap']) for r in rows)}")
    for stage in ("grt_clock", "grt", "eco"):
        column = f"{stage}_repairs"
        nets = [r for r in rows if int(r[column])]
        print(f"{stage} repair buffers {sum(int(r[column]) for r in nets)} on {len(nets)} nets, "
              f"{sum(int(r[column]) for r in nets if r['bands'] > 1)} of them on nets with pins on both sides of a macro row")

    print(f"\n{top} nets over 100 um with the largest ratio of route to estimate")
    header = f"{'net':44s} {'driver':15s} {'sinks':34s} {'estimate':>8s} {'route':>7s} {'ratio':>5s} {'row':>3s} {'gap':>3s} {'repairs':>7s}"
    print(header)
    ranked = sorted((r for r in rows if r["estimate_um"] > 100), key=lambda r: -r["ratio"])
    for row in ranked[:top]:
        print(f"{row['net']:44s} {row['driver']:15s} {row['sink_regions']:34s} {row['estimate_um']:8.0f} {row['route_length']:7.0f} "
              f"{row['ratio']:5.2f} {'yes' if row['bands'] > 1 else '-':>3s} {'yes' if row['through_gap'] == '1' else '-':>3s} {row['repairs']:7d}")

    print("\nnets with repair buffers")
    print(header)
    for row in sorted((r for r in rows if r["repairs"]), key=lambda r: -r["repairs"]):
        print(f"{row['net']:44s} {row['driver']:15s} {row['sink_regions']:34s} {row['estimate_um']:8.0f} {row['route_length']:7.0f} "
              f"{row['ratio']:5.2f} {'yes' if row['bands'] > 1 else '-':>3s} {'yes' if row['through_gap'] == '1' else '-':>3s} {row['repairs']:7d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_trace.py nets.csv")
    main(sys.argv[1])
