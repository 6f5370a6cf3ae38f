"""Hand-off set of the engine and its partitions, frozen and ECO, with a manifest.

The layout files come from each level's build folder and the parasitics of each corner from the level's whole sign-off
run. The constraints are written for each mode and corner by scripts/handoff_sdc.tcl in a session of that run's database
and parasitics (a source that names an object the session does not find fails), and each port budget then takes the reference pin of the sign-off run's own constraints of that mode
and corner (timing/MODE/CORNER/effective.sdc), so that each file reads on its own. Every budget must equal the run's,
and each file is read back in a session that loads nothing else of the project and must give the run's worst setup
and hold slack of that mode and corner, in a session of the run's netlist. Every file is copied into
build/handoff/VARIANT/LEVEL/, and build/handoff/manifest.csv names its source, SHA-256 sum, the commit and the sign-off
run of the level, and whether that run, or for a partition's file the top's run of the same variant, read the same
file (for the constraints, whether their reference pins match that run's). A missing file fails the target.

usage: HANDOFF_TIMER="TIMER COMMAND" HANDOFF_WRITER="COMMAND THAT READS A DATABASE" handoff.py OUT
"""

import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")

VARIANTS = {
    "frozen": {
        "pme_tile": ("build/pme_tile", "pme_tile", []),
        "pme_collector": ("build/pme_collector", "pme_collector", []),
        "pme_engine": ("build/pme_engine", "pme_engine", []),
    },
    "eco": {
        "pme_tile": ("build/pme_tile_eco", "pme_tile_eco", ["eco/pme_tile_eco.func.sdc"]),
        "pme_collector": ("build/pme_collector", "pme_collector", []),
        "pme_engine": ("build/pme_engine_eco", "pme_engine_eco", []),
    },
}

# partitions that each top's run reads
BLOCK_DIRS = {"frozen": "", "eco": "pme_tile=build/pme_tile_eco"}



def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# what a timer prints when a source names no object that the design holds
UNMATCHED = re.compile(r"not found|no valid objects")


def run_session(command, env, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    return status, lines


BUDGET_LINE = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]*)\}\] (.*?)"
                         r"-reference_pin \[get_pins \{([^}]*)\}\] \[get_ports \{([^}]*)\}\]$")


def budgets_of_line(line, scale=1.0):
    match = BUDGET_LINE.match(line.strip())
    if not match:
        raise ValueError(f"a port budget that cannot be read: {line.strip()}")
    kind, delay, clock, flags, pin, port = match.groups()
    flags = " ".join(flag for flag in flags.split() if flag != "-add_delay")
    return {(kind, clock, flags, port): (round(float(delay) * scale, 3), pin)}


def budgets(path, scale):
    """{(kind, clock, flags, port): (delay in ps, reference pin)} of a written constraints file"""
    found = {}
    for line in open(path):
        if line.startswith(("set_input_delay", "set_output_delay")):
            try:
                found.update(budgets_of_line(line, scale))
            except ValueError as error:
                raise ValueError(f"{path}: {error}") from None
    return found


def constraints_job(job):
    """writes one mode and corner of a level, reads it back alone, and compares its budgets with the sign-off run's"""
    variant, level, build, run_name, mode, corner, sources, out = job
    run = f"build/signoff/{run_name}"
    env = dict(os.environ, LEVEL=level, BUILD_DIR=build, CORNER=corner, HANDOFF_MODE=mode, HANDOFF_RUN=run,
               BLOCKS="pme_tile pme_collector" if level == "pme_engine" else "", BLOCK_DIRS=BLOCK_DIRS[variant])
    env.pop("HANDOFF_READ", None)
    timer = shlex.split(os.environ["HANDOFF_TIMER"]) + ["scripts/handoff_sdc.tcl"]
    writer = shlex.split(os.environ["HANDOFF_WRITER"]) + ["scripts/handoff_sdc.tcl"]
    log = out[:-4] + ".write.log"
    status, lines = run_session(writer, dict(env, HANDOFF_SDC=" ".join(sources), HANDOFF_OUT=out), log)
    if status or not any(" port budgets written to " in line for line in lines):
        return f"{out}: FAIL, not written (see {log})", None
    unmatched = [line for line in lines if UNMATCHED.search(line)]
    if unmatched:
        return f"{out}: FAIL, a source names what the design does not hold: {unmatched[0].strip()}", None
    effective = f"{run}/timing/{mode}/{corner.upper()}/effective.sdc"
    if not os.path.exists(effective):
        return f"{out}: FAIL, {effective} is missing", None
    try:
        take_reference_pins(out, effective)
    except ValueError as error:
        return f"{out}: FAIL, {error}", None
    log = out[:-4] + ".read.log"
    status, lines = run_session(timer, dict(env, HANDOFF_READ=out), log)
    rows = [line for line in lines if line.startswith("handoff read ")]
    if status or len(rows) != 1 or "FAIL" in rows[0]:
        return f"{out}: FAIL, not read back alone (see {log})", None
    try:
        ours = budgets(out, 1.0)
        theirs = budgets(effective, 1000.0)
    except ValueError as error:
        return f"{out}: FAIL, {error}", None
    if ours != theirs:
        differing = sorted(key for key in set(ours) | set(theirs) if ours.get(key) != theirs.get(key))
        first = differing[0]
        return (f"{out}: FAIL, {len(differing)} port budgets differ from the sign-off run's, first {first}: "
                f"{ours.get(first)} against {theirs.get(first)}"), None

    # read alone, the file must give the sign-off run's worst slacks of that mode and corner
    read = re.match(r"handoff read \S+ \S+ \S+ setup (\S+) hold (\S+)", rows[0])
    figures = json.load(open(f"{run}/report.json")).get("figures", {}) if os.path.exists(f"{run}/report.json") else {}
    for check, value in zip(("setup", "hold"), read.groups()):
        name = f"{check}_slack_{mode}_{corner.upper()}_ns"
        if name not in figures:
            return f"{out}: FAIL, the sign-off run has no figure {name}", None
        if abs(float(value) - figures[name] * 1000.0) > 0.15:
            return f"{out}: FAIL, {check} slack {value} ps read alone, {figures[name] * 1000.0:.1f} ps in sign-off", None
    return None, rows[0]


def take_reference_pins(path, effective):
    """gives each port budget of a written file the reference pin of the sign-off run's constraints"""
    theirs = budgets(effective, 1000.0)
    lines = []
    for line in open(path):
        if line.startswith(("set_input_delay", "set_output_delay")):
            key = next(iter(budgets_of_line(line)))
            if key not in theirs:
                raise ValueError(f"{path}: the sign-off run has no budget {key}")
            line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]",
                          lambda match: "-reference_pin [get_pins {" + theirs[key][1] + "}]", line)
        lines.append(line)
    with open(path, "w") as handle:
        handle.writelines(lines)


def write_constraints(out):
    """the hand-off constraints of every level, mode and corner; a level that two variants share is written once"""
    jobs = {}
    for variant, levels in VARIANTS.items():
        for level, (build, run_name, extra_sdc) in levels.items():
            for mode in MODES:
                sources = [f"constraints/{level}.{mode}.sdc"] + (extra_sdc if mode == "func" else [])
                for corner in CORNERS:
                    target = os.path.join(out, run_name, f"{level}.{mode}.{corner}.sdc")
                    jobs[target] = (variant, level, build, run_name, mode, corner, sources, target)
    if os.path.exists(out):
        shutil.rmtree(out)
    for target in jobs:
        os.makedirs(os.path.dirname(target), exist_ok=True)
    failures = []
    results = {}
    workers = int(os.environ.get("HANDOFF_SESSIONS", "3"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for target, (failure, row) in zip(jobs, pool.map(constraints_job, jobs.values())):
            if failure:
                failures.append(failure)
            else:
                results[target] = row
                print(row)
    return jobs, results, failures


def main():
    out = sys.argv[1]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                           check=True).stdout.strip()
    source_commit = commit + (" with uncommitted changes" if dirty else "")
    if os.path.exists(out):
        shutil.rmtree(out)
    constraints_dir = out + "_constraints"
    _, written, failures = write_constraints(constraints_dir)
    if failures:
        sys.exit("handoff: constraints\n" + "\n".join(failures))
    rows = []
    missing = []
    for variant, levels in VARIANTS.items():
        # a partition's views are read by the top's run of the same variant, not by the partition's own
        top_run = f"build/signoff/{levels['pme_engine'][1]}/report.json"
        top_inputs = json.load(open(top_run)).get("inputs", {}) if os.path.exists(top_run) else {}
        for level, (build, run_name, extra_sdc) in levels.items():
            run = f"build/signoff/{run_name}"
            report_path = f"{run}/report.json"
            verdict = "no sign-off run"
            inputs = {}
            if os.path.exists(report_path):
                report = json.load(open(report_path))
                verdict = f"{report['name']} {report['verdict']} (signoff {report['version']})"
                inputs = report.get("inputs", {})
            files = [
                (f"{build}/6_final.gds", f"{level}.gds"),
                (f"{build}/views/{level}.lef", f"{level}.lef"),
                (f"{build}/6_final.v", f"{level}.v"),
            ]
            files += [(f"{build}/views/{level}_{corner}.lib", f"{level}_{corner}.lib") for corner in CORNERS]
            files += [(f"{run}/parasitics/{corner.upper()}.spef", f"{level}_{corner}.spef") for corner in CORNERS]
            target = os.path.join(out, variant, level)
            os.makedirs(target, exist_ok=True)
            for source, name in files:
                if not os.path.exists(source):
                    missing.append(source)
                    continue
                shutil.copyfile(source, os.path.join(target, name))
                sha = digest(source)
                if source.startswith(run + "/") or inputs.get(source) == sha:
                    judged = "yes"
                elif level != "pme_engine" and top_inputs.get(source) == sha:
                    judged = "by the top's run"
                else:
                    judged = "no"
                rows.append([variant, level, name, source, sha, source_commit, verdict, judged])
            for mode in MODES:
                for corner in CORNERS:
                    source = os.path.join(constraints_dir, run_name, f"{level}.{mode}.{corner}.sdc")
                    name = f"{level}.{mode}.{corner}.sdc"
                    if source not in written:
                        missing.append(source)
                        continue
                    shutil.copyfile(source, os.path.join(target, name))
                    rows.append([variant, level, name, source, digest(source), source_commit, verdict,
                                 "reference pins taken from that run"])
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))
    with open(os.path.join(out, "manifest.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["variant", "level", "file", "source", "sha256", "commit", "sign-off run", "read by that run"])
        writer.writerows(rows)
    # what each constraints file gave when it was read back alone
    with open(os.path.join(out, "constraints_read.txt"), "w") as handle:
        handle.write("\n".join(written[target] for target in sorted(written)) + "\n")
    print(f"handoff: {len(rows)} files in {out}, commit {source_commit}")


if __name__ == "__main__":
    main()
