#!/usr/bin/env python3
import argparse
import json
import sys


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FRAME cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the frame and idle runs")
    parser.add_argument("--interval-us", type=float, default=4000.0)
    args = parser.parse_args()

    interval_ns = args.interval_us * 1000.0
    frame_report = load(f"{args.dir}/frame/report.json")["figures"]
    idle_report = load(f"{args.dir}/idle/report.json")["figures"]
    for figures in (frame_report, idle_report):
        for key in ("power_mw", "workload_ns", "workload_energy_nj"):
            if key not in figures:
                sys.exit(f"FRAME no {key} in a power report")
    frame_ns = frame_report["workload_ns"]
    if not 0 < frame_ns < interval_ns:
        sys.exit(f"FRAME frame window of {frame_ns} ns does not fit the interval")

    print(f"FRAME window {frame_ns / 1000:.1f} us of every {args.interval_us:.0f} us")
    print(f"{'count':36s} {'frame uJ':>9s} {'idle mW':>9s} {'average mW':>11s}")

    # As sign-off counts: each macro's active estimate in every cycle.
    energy_nj = frame_report["workload_energy_nj"]
    idle_mw = idle_report["power_mw"]
    average = (energy_nj + idle_mw * (interval_ns - frame_ns) * 1e-3) / interval_ns * 1e3
    print(f"{'SS, estimates always (sign-off)':36s} {energy_nj / 1000:9.3f} {idle_mw:9.3f} {average:11.3f}")

    # Estimates only while each macro is selected.
    for corner in ("ss", "tt"):
        frame = load(f"{args.dir}/frame.{corner}.json")
        idle = load(f"{args.dir}/idle.{corner}.json")
        energy_nj = frame["total_mw"] * frame_ns * 1e-3
        idle_mw = idle["total_mw"]
        average = (energy_nj + idle_mw * (interval_ns - frame_ns) * 1e-3) / interval_ns * 1e3
        label = f"{corner.upper()}, estimates while selected"
        print(f"{label:36s} {energy_nj / 1000:9.3f} {idle_mw:9.3f} {average:11.3f}")


if __name__ == "__main__":
    main()
