"""Hand-off power reports of mctf for the bench runs workload, idle and haar, from the power-ratio run."""

import argparse
import hashlib
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ("workload", "idle", "haar")
GROUPS = ("total", "sequential", "combinational", "clock", "macro")


class ViewError(Exception):
    pass


def file_sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stated_macro_mw():
    limits = tomllib.loads((ROOT / "signoff" / "mctf.limits.toml").read_text())
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise ViewError("the limits file states no power.macro_mw")
    return {master: float(value) for master, value in figures.items()}


def check_inputs(summary, args):
    if summary.get("clocks") != "propagated":
        raise ViewError(f"the power-ratio run used {summary.get('clocks')} clocks, not propagated")
    if not summary.get("parasitics_sha256"):
        raise ViewError("the power-ratio run used placement estimates, not extracted parasitics")
    for key, path in (("netlist_sha256", args.netlist), ("database_sha256", args.odb),
                      ("parasitics_sha256", args.spef)):
        if not Path(path).is_file():
            raise ViewError(f"no file {path}")
        if summary.get(key) != file_sha256(path):
            raise ViewError(f"the power-ratio run was made from another {key.split('_')[0]} than {path}")


def session(log_path, spef):
    if not log_path.is_file():
        raise ViewError(f"no power session log {log_path}")
    text = log_path.read_text()
    lines = [line.split() for line in text.splitlines() if line.startswith("POWER ")]
    if not lines or lines[-1] != ["POWER", "done"]:
        raise ViewError(f"{log_path} does not end with POWER done")
    result = {"groups": {}, "macros": []}
    for fields in lines:
        if fields[1] == "parasitics":
            # The summary's checksum ties its parasitics file to --spef
            if fields[2] != "extracted" or Path(fields[3]).resolve() != Path(spef).resolve():
                raise ViewError(f"{log_path} read parasitics {' '.join(fields[2:])}, not {spef}")
            result["parasitics"] = True
        elif fields[1] == "clocks":
            result["clocks"] = fields[2]
        elif fields[1] == "group":
            result["groups"][fields[2]] = [float(value) * 1e3 for value in fields[3:7]]
        elif fields[1] == "macro":
            result["macros"].append((fields[2], fields[3], float(fields[7]) * 1e3))
    missing = [group for group in GROUPS if group not in result["groups"]]
    if missing or "parasitics" not in result or result.get("clocks") != "propagated":
        raise ViewError(f"{log_path} lacks {', '.join(missing) or 'parasitics or clocks'} lines")

    # OpenSTA's own table, kept as it was printed
    table = re.search(r"^Group\s+Internal.*?^\s+[\d.]+%\s+[\d.]+%\s+[\d.]+%\s*$", text, re.M | re.S)
    if not table:
        raise ViewError(f"no report_power table in {log_path}")
    result["table"] = table.group(0)
    return result


def activity(folder, run, netlist_sha):
    saif = folder / f"{run}.saif"
    record_path = folder / f"{run}.json"
    if not saif.is_file() or not record_path.is_file():
        raise ViewError(f"run {run} needs {saif} and {record_path}")
    record = json.loads(record_path.read_text())
    if record.get("run") != run:
        raise ViewError(f"{record_path} is the record of run {record.get('run')}")
    if record.get("netlist_sha256") != netlist_sha:
        raise ViewError(f"{saif} was simulated on another netlist")
    sha = file_sha256(saif)
    if record.get("saif_sha256") != sha:
        raise ViewError(f"{saif} is not the file that run {run} wrote")
    return saif, record, sha


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power-work", required=True, help="build folder of power_ratios.py")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", help="hand-off folder for the reports and activity files")
    parser.add_argument("--check", action="store_true",
                        help="only say whether the power-ratio run matches these inputs")
    args = parser.parse_args()
    try:
        build(args)
    except ViewError as error:
        print(f"power views: {error}", flush=True)
        return 1
    return 0


def build(args):
    work = Path(args.power_work)
    summary_path = work / "summary.json"
    if not summary_path.is_file():
        raise ViewError(f"no power-ratio summary {summary_path}")
    summary = json.loads(summary_path.read_text())
    check_inputs(summary, args)
    if args.check:
        print(f"power views: {summary_path} matches the netlist, database and parasitics")
        return
    if not args.out:
        raise ViewError("give --out")

    stated = stated_macro_mw()
    netlist_sha = summary["netlist_sha256"]
    out = Path(args.out)
    (out / "activity").mkdir(parents=True, exist_ok=True)

    runs = {}
    for run in RUNS:
        result = session(work / "power" / f"{run}.log", summary["parasitics"])
        saif, record, saif_sha = activity(work / "activity", run, netlist_sha)
        unknown = sorted({master for master, _, _ in result["macros"]} - set(stated))
        if unknown or not result["macros"]:
            raise ViewError(f"no stated power for SRAM {', '.join(unknown) or '(none in the session)'}")
        groups = result["groups"]
        sram_liberty = groups["macro"][3]
        sram_stated = sum(stated[master] for master, _, _ in result["macros"])
        std_cell = groups["total"][3] - sram_liberty
        runs[run] = {"result": result, "record": record, "saif": saif, "saif_sha256": saif_sha, "figures": {
            "total_mw": std_cell + sram_stated,
            "std_cell_mw": std_cell,
            "sequential_mw": groups["sequential"][3],
            "combinational_mw": groups["combinational"][3],
            "clock_mw": groups["clock"][3],
            "sram_stated_mw": sram_stated,
            "sram_liberty_mw": sram_liberty,
        }}

    # Activity files and manifest
    manifest = {
        "corner": "TT",
        "parasitics": "extracted",
        "clocks": "propagated",
        "netlist_sha256": netlist_sha,
        "database_sha256": summary["database_sha256"],
        "parasitics_sha256": summary["parasitics_sha256"],
        "sram_power": "stated figures, estimates: " + ", ".join(f"{m} {v:g} mW" for m, v in stated.items()),
        "runs": [],
    }
    for run, entry in runs.items():
        target = out / "activity" / f"{run}.saif"
        shutil.copyfile(entry["saif"], target)
        if file_sha256(target) != entry["saif_sha256"]:
            raise ViewError(f"the copy {target} differs from {entry['saif']}")
        manifest["runs"].append({
            "bench_run": f"+test={run}",
            "saif": f"activity/{run}.saif",
            "saif_sha256": entry["saif_sha256"],
            "cycles": entry["record"]["cycles"],
            "window_ns": entry["record"]["duration_ps"] / 1000,
            "report": f"{run}.power.rpt",
            "figures_mw": {key[:-3]: round(value, 3) for key, value in entry["figures"].items()},
        })
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")

    # Reports
    header = [
        "Power of mctf at TT (0.7 V, 25 C), routed, extracted parasitics, propagated clocks",
        f"netlist sha256 {netlist_sha}",
        f"parasitics sha256 {summary['parasitics_sha256']}",
        "",
    ]
    for run, entry in runs.items():
        figures = entry["figures"]
        record = entry["record"]
        lines = header + [
            f"Bench run +test={run}, {record['cycles']} cycles, {record['duration_ps'] / 1000:.2f} ns, "
            f"activity activity/{run}.saif (sha256 {entry['saif_sha256']})",
            "",
            "Standard cells, OpenSTA report_power:",
            "",
            entry["result"]["table"],
            "",
            "The Macro row above is the fakeram Liberty views' own power and is not used. The SRAMs are",
            "counted at the specification's stated power for each macro, the same in every run (estimates):",
            "",
        ]
        for master, instance, _ in entry["result"]["macros"]:
            lines.append(f"  {instance:48} {master:18} {stated[master]:6.1f} mW (estimate)")
        lines += [
            "",
            f"  standard cells   {figures['std_cell_mw']:8.3f} mW",
            f"  SRAMs, stated    {figures['sram_stated_mw']:8.3f} mW (estimate)",
            f"  total            {figures['total_mw']:8.3f} mW",
            "",
        ]
        (out / f"{run}.power.rpt").write_text("\n".join(lines))

    lines = header + [
        f"{'run':10} {'total mW':>9} {'seq mW':>8} {'comb mW':>8} {'clock mW':>9} {'cells mW':>9} {'SRAM mW':>8}",
    ]
    for run, entry in runs.items():
        figures = entry["figures"]
        lines.append(f"{run:10} {figures['total_mw']:9.2f} {figures['sequential_mw']:8.2f} "
                     f"{figures['combinational_mw']:8.2f} {figures['clock_mw']:9.2f} "
                     f"{figures['std_cell_mw']:9.2f} {figures['sram_stated_mw']:8.2f}")
    lines += [
        "",
        "SRAM mW is the stated power of the seven macros (estimates), and total is cells plus SRAMs.",
        "Activity is that of a zero-delay run from reset to the end of the test, so glitches are not counted.",
        "",
    ]
    (out / "power.rpt").write_text("\n".join(lines))
    print("\n".join(lines), flush=True)


if __name__ == "__main__":
    sys.exit(main())
