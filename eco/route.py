#!/usr/bin/env python3
"""Route of ECO 1's changed nets, by one of two methods, with a record of each session."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def session(orfs, script, stem, log_dir, settings):
    """One OpenROAD session through the flow's run target; its time, peak memory and log text."""
    command = ["/usr/bin/time", "-v"] + orfs + ["run", f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM={stem}"]
    # make expands $ in command-line values
    command += [f"{key}={str(value).replace('$', '$$')}" for key, value in settings.items()]
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    minutes = (time.time() - start) / 60
    match = re.search(r"Maximum resident set size \(kbytes\): (\d+)", result.stdout)
    memory = int(match.group(1)) / 1024 / 1024 if match else float("nan")
    log_path = os.path.join(log_dir, f"{stem}.log")
    text = open(log_path).read() if os.path.exists(log_path) else result.stdout
    return result.returncode, minutes, memory, text


def violations(text):
    """Violation counts after each pass of the detailed router."""
    return [int(item) for item in re.findall(r"Number of violations = (\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--method", choices=("incremental", "special", "full"), required=True)
    parser.add_argument("--results", required=True, help="ECO results folder")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--attempts", type=int, default=3, help="route sessions at most")
    parser.add_argument("--record", required=True, help="text record of the sessions")
    parser.add_argument("orfs", nargs=argparse.REMAINDER, help="-- and the flow's make command")
    args = parser.parse_args()
    orfs = args.orfs[1:] if args.orfs[:1] == ["--"] else args.orfs

    results = os.path.abspath(args.results)
    placed = os.path.join(results, "5_eco_placed.odb")
    nets = os.path.join(results, "5_eco_nets.txt")
    out = os.path.join(results, "5_eco.odb")
    work_placed = os.path.join(results, "5_eco_route_in.odb")
    work_nets = os.path.join(results, "5_eco_route_nets.txt")
    work_keep = os.path.join(results, "5_eco_route_kept.txt")
    shutil.copyfile(placed, work_placed)
    shutil.copyfile(nets, work_nets)
    open(work_keep, "w").close()
    if os.path.exists(out):
        os.remove(out)
    record = open(args.record, "w")
    record.write(f"method {args.method}, {args.threads} threads\n")
    common = {"MCTF_ECO1_PLACED": work_placed, "MCTF_ECO1_NETS": work_nets, "MCTF_ECO1_OUT": out,
              "MCTF_ECO1_THREADS": args.threads}

    if args.method == "special":
        status, minutes, memory, text = session(orfs, os.path.join(HERE, "write_def.tcl"), "5_eco1_def",
                                                args.log_dir, common)
        record.write(f"DEF written: {minutes:.1f} min, {memory:.1f} GB, exit {status}\n")
        if status:
            sys.exit(f"eco1 route: the DEF session failed (see 5_eco1_def.log)")
        settings = dict(common, MCTF_ECO1_PLACED_DEF=os.path.splitext(work_placed)[0] + ".def",
                        MCTF_ECO1_KEEP=work_keep)
        # A held net that the router leaves in a violation, or that has a
        # corner too close to a routed shape, is released in the next session:
        # it keeps its wire as a normal net, which the router mends.
        for attempt in range(1, args.attempts + 1):
            stem = f"5_eco1_route_special_{attempt}"
            status, minutes, memory, text = session(orfs, os.path.join(HERE, "route_special.py"), stem,
                                                    args.log_dir, settings)
            record.write(f"scratch route {attempt}: {minutes:.1f} min, {memory:.1f} GB, exit {status}, "
                         f"violations after each pass {violations(text)}\n")
            for line in re.findall(r"^eco1: .*$", text, flags=re.M):
                record.write(line + "\n")
            record.flush()
            if status == 0 and os.path.exists(out):
                record.close()
                return
            names = sorted({name for found in re.findall(r"^eco1: \d+ violations, held nets (?:in them|within the "
                                                         r"corner spacing of a routed shape): (.*), \d+ s$",
                                                         text, flags=re.M) for name in found.split()})
            if not names or attempt == args.attempts:
                record.close()
                sys.exit(f"eco1 route: the scratch route failed (see {stem}.log)")
            with open(work_keep, "a") as handle:
                handle.write("\n".join(names) + "\n")
            record.write(f"released with their wires: {' '.join(names)}\n")
        return

    if args.method == "full":
        status, minutes, memory, text = session(orfs, os.path.join(HERE, "route_full.tcl"), "5_eco1_route_full",
                                                args.log_dir, common)
        record.write(f"full reroute: {minutes:.1f} min, {memory:.1f} GB, exit {status}, "
                     f"violations after each pass {violations(text)}\n")
        record.close()
        if status or not os.path.exists(out):
            sys.exit("eco1 route: the full reroute failed (see 5_eco1_route_full.log)")
        return

    for attempt in range(1, args.attempts + 1):
        stem = f"5_eco1_route_{attempt}"
        status, minutes, memory, text = session(orfs, os.path.join(HERE, "route_incremental.tcl"), stem,
                                                args.log_dir, common)
        passes = violations(text)
        pins = sorted(set(re.findall(r"DRT-1231\] Pin (\S+) does not have access point", text)))
        record.write(f"attempt {attempt}: {minutes:.1f} min, {memory:.1f} GB, exit {status}, "
                     f"violations after each pass {passes}, DRT-1231 pins {pins}\n")
        record.flush()
        if status == 0 and os.path.exists(out):
            record.close()
            return
        if not pins or attempt == args.attempts:
            record.close()
            sys.exit(f"eco1 route: attempt {attempt} failed (see {stem}.log)")
        settings = dict(common, MCTF_ECO1_PINS=" ".join(pins))
        status, minutes, memory, text = session(orfs, os.path.join(HERE, "destroy_wires.tcl"),
                                                f"5_eco1_destroy_{attempt}", args.log_dir, settings)
        if status:
            sys.exit(f"eco1 route: destroying the wires of {pins} failed")


if __name__ == "__main__":
    main()
