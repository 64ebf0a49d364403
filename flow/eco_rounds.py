#!/usr/bin/env python3
"""Round control of the hold ECO on the routed database."""

import argparse
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import stage  # noqa: E402

CORNERS = ("slow", "fast", "typ")


def place(source, target):
    """target gets source's content (a hard link where the folder allows)."""
    if os.path.exists(target):
        os.remove(target)
    try:
        os.link(source, target)
    except OSError:
        shutil.copyfile(source, target)


def run(command, log):
    print("eco: %s" % " ".join(command[-6:]), flush=True)
    start = time.time()
    status = subprocess.call(command)
    log.append("%s: exit %d, %.0f s" % (command[-1] if command else "", status, time.time() - start))
    return status == 0


def read_checks(reports):
    """The check reports' texts and their result lines, or None if one is missing."""
    texts = []
    for report in reports:
        try:
            with open(report) as handle:
                texts.append(handle.read())
        except FileNotFoundError:
            texts.append("")
    results_lines = [line for text in texts for line in text.splitlines() if line.startswith("result: ")]
    if len(results_lines) != len(CORNERS):
        return None
    return texts, results_lines


def vt_can_mend(texts):
    """True when only slew or setup is short, or setup is reported under its
    margin, at the slow corner, and hold, load and the port registers keep
    their margins at every corner: the short items that a threshold-voltage
    swap can mend without a wire."""
    checks = ("hold", "setup", "port", "slew", "load")
    rows = {}
    for corner, text in zip(CORNERS, texts):
        for line in text.splitlines():
            fields = line.split()
            if len(fields) == 5 and fields[0] in checks:
                rows[(corner, fields[0])] = fields[4]
    if len(rows) != len(checks) * len(CORNERS):
        return False
    if any(rows[(corner, check)] == "SHORT" for corner in CORNERS for check in ("hold", "load", "port")):
        return False
    if any(rows[(corner, check)] == "SHORT" for corner in CORNERS if corner != "slow" for check in ("slew", "setup")):
        return False
    return rows[("slow", "slew")] == "SHORT" or rows[("slow", "setup")] in ("reported", "SHORT")


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    if "--" not in argv:
        print("eco_rounds.py: no ORFS command after --", file=sys.stderr)
        return 2
    split = argv.index("--")
    parser = argparse.ArgumentParser(description="hold ECO rounds")
    parser.add_argument("--results", required=True)
    parser.add_argument("--rounds", type=int, default=0)
    parser.add_argument("--max-rounds", type=int, default=3)
    parser.add_argument("--input", action="append", default=[])
    args = parser.parse_args(argv[:split])
    orfs = argv[split + 1:]
    results = args.results

    def path(name):
        return os.path.join(results, name)

    settings = sorted("%s=%s" % (name, value) for name, value in os.environ.items()
                      if name.startswith("MCTF_ECO_"))
    settings.append("rounds=%d max_rounds=%d" % (args.rounds, args.max_rounds))
    try:
        key, key_text = stage.stage_key(args.input, settings)
    except FileNotFoundError as error:
        print("eco: input %s is missing" % error, file=sys.stderr)
        return 2

    if stage.read_stamp(path("5_eco.done")) == key and os.path.exists(path("5_eco.odb")):
        print("eco: inputs unchanged (key %s), not run" % key[:12])
        return 0
    for name in ("5_eco.done", "5_eco.failed"):
        if os.path.exists(path(name)):
            os.remove(path(name))

    log = []
    failure = None
    flow_dir = os.path.dirname(os.path.abspath(__file__))

    def script(name):
        return "RUN_SCRIPT=%s" % os.path.join(flow_dir, name)

    def check(label, stem, log_stem):
        """Runs the check at every corner on stem.odb and returns its report
        files; a corner whose session fails leaves no report."""
        reports = [path("5_eco_check%s_%s.rpt" % (label, corner)) for corner in CORNERS]
        for corner, report in zip(CORNERS, reports):
            ok = run(orfs + ["run", script("eco_check.tcl"),
                             "RUN_LOG_NAME_STEM=%s_check_%s" % (log_stem, corner), "MCTF_CORNER=%s" % corner,
                             "MCTF_ECO_ROUND=%s" % label, "MCTF_ECO_CHECK_ODB=%s" % path(stem + ".odb")], log)
            if not ok and os.path.exists(report):
                os.remove(report)
        return reports

    def checked_before(done, stem, reports):
        return (stage.read_stamp(done) == key and os.path.exists(path(stem + ".odb"))
                and all(os.path.exists(report) for report in reports))

    def clear(names):
        for name in names:
            if os.path.exists(name):
                os.remove(name)

    def vt_step(label, stem):
        """Threshold-voltage step on stem.odb: (its stem, its checks) or None."""
        vt_stem = "5_eco_%sv" % label
        vt_done = path("5_eco_round%sv.done" % label)
        vt_reports = [path("5_eco_check%sv_%s.rpt" % (label, corner)) for corner in CORNERS]
        vt_log = "5_4_eco%sv" % label
        if checked_before(vt_done, vt_stem, vt_reports):
            print("eco: threshold-voltage step of round %s already done with these inputs" % label)
        else:
            clear([vt_done, path(vt_stem + ".odb"), path(vt_stem + ".sdc")] + vt_reports)
            swapped = all(run(orfs + ["run", script("eco_vt.tcl"), "RUN_LOG_NAME_STEM=%s_%s" % (vt_log, vt_step),
                                      "MCTF_ECO_VT_STEP=%s" % vt_step,
                                      "MCTF_ECO_IN=%s" % path(stem + ".odb"),
                                      "MCTF_ECO_OUT=%s" % path(vt_stem + ".odb"),
                                      "MCTF_ECO_VT_LIST=%s" % path(vt_stem + ".tsv")], log)
                          for vt_step in ("choose", "apply"))
            if swapped and os.path.exists(path(vt_stem + ".odb")):
                shutil.copyfile(path(stem + ".sdc"), path(vt_stem + ".sdc"))
                check("%sv" % label, vt_stem, vt_log)
                stage.write_stamp(vt_done, key, key_text)
        vt_checked = read_checks(vt_reports) if os.path.exists(path(vt_stem + ".odb")) else None
        if vt_checked is None:
            print("eco: the threshold-voltage step of round %s or its check FAILED (logs %s*); "
                  "the round's database goes on" % (label, vt_log))
            log.append("threshold-voltage step of round %s FAILED" % label)
            return None
        return vt_stem, vt_checked

    def is_short(results_lines):
        return any(line == "result: below margin" for line in results_lines)

    # Round 0: the detailed route's database as it is. Its check holds setup
    # at SS and the port registers' spread as well (eco_check.tcl), since no
    # round has sized or balanced it. When it keeps every margin, or the
    # threshold-voltage step alone brings it there, no round runs and no wire
    # is routed again; otherwise round 1 starts from the detailed route's
    # database. --rounds 1 or more runs that many rounds whatever round 0
    # finds.
    last_good = "5_route"
    round_number = 1
    if args.rounds < 1:
        done0 = path("5_eco_round0.done")
        reports0 = [path("5_eco_check0_%s.rpt" % corner) for corner in CORNERS]
        if checked_before(done0, "5_route", reports0):
            print("eco: round 0 check already done with these inputs")
        else:
            clear([done0] + reports0)
            check("0", "5_route", "5_4_eco0")
            stage.write_stamp(done0, key, key_text)
        checked0 = read_checks(reports0)
        if checked0 is None:
            failure = "the check of round 0 FAILED to run (logs 5_4_eco0_check_*)"
            clear([done0])
        else:
            texts, results_lines = checked0
            if not is_short(results_lines):
                round_number = 0
            elif vt_can_mend(texts):
                stepped = vt_step("0", "5_route")
                if stepped is not None and not is_short(stepped[1][1]):
                    last_good = stepped[0]
                    round_number = 0
        if round_number == 0:
            print("eco: round 0 keeps every margin with %s.odb; no round runs" % last_good)

    while failure is None and round_number > 0:
        stem = "5_eco_%d" % round_number
        source = last_good
        done = path("5_eco_round%d.done" % round_number)
        reports = [path("5_eco_check%d_%s.rpt" % (round_number, corner)) for corner in CORNERS]
        if checked_before(done, stem, reports):
            print("eco: round %d already done with these inputs" % round_number)
        else:
            clear([done, path(stem + ".odb"), path(stem + ".sdc")] + reports)
            log_stem = "5_4_eco%s" % ("" if round_number == 1 else round_number)
            common = ["MCTF_ECO_ROUND=%d" % round_number,
                      "MCTF_ECO_IN=%s" % path(source + ".odb"),
                      "MCTF_ECO_OUT=%s" % path(stem + ".odb")]
            edited = all(run(orfs + ["run", script("eco_hold.tcl"),
                "RUN_LOG_NAME_STEM=%s_%s" % (log_stem, step), "MCTF_ECO_STEP=%s" % step] + common, log)
                for step in ("setup", "hold"))
            if not edited or not os.path.exists(path(stem + ".odb")):
                failure = "round %d FAILED (logs %s_*); the database goes on without it" % (
                    round_number, log_stem)
                break
            check(str(round_number), stem, log_stem)
            stage.write_stamp(done, key, key_text)
        last_good = stem
        checked = read_checks(reports)
        if checked is None:
            failure = "the check of round %d FAILED to run (logs 5_4_eco*_check_*)" % round_number
            clear([done])
            break
        texts, results_lines = checked
        short = is_short(results_lines)

        # Threshold-voltage step: mends slew and setup at SS without a wire
        if vt_can_mend(texts):
            stepped = vt_step(str(round_number), stem)
            if stepped is not None:
                last_good = stepped[0]
                texts, results_lines = stepped[1]
                short = is_short(results_lines)
        if not short and round_number >= args.rounds:
            break
        if short and round_number >= args.max_rounds:
            shorts = [line for text in texts for line in text.splitlines() if "SHORT" in line]
            failure = "still below margin after round %d of %d:\n%s" % (
                round_number, args.max_rounds, "\n".join(shorts))
            break
        round_number += 1

    place(path(last_good + ".odb"), path("5_eco.odb"))
    place(path(last_good + ".sdc"), path("5_eco.sdc"))
    for line in log:
        print("eco: " + line)
    if failure:
        with open(path("5_eco.failed"), "w") as handle:
            handle.write("eco: %s\n" % failure)
        print("eco: " + failure)
    else:
        print("eco: 5_eco.odb is %s.odb" % last_good)
    # Done, failed or not: the stage runs again only for new inputs.
    stage.write_stamp(path("5_eco.done"), key, key_text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
