"""Hand-off set of the engine and its partitions, frozen and ECO, with a manifest.

The layout files come from each level's build folder, the parasitics of each corner from the level's whole sign-off
run, and the constraints from constraints/ (with the ECO's own exceptions after them). Every file is copied into
build/handoff/VARIANT/LEVEL/, and build/handoff/manifest.csv names its source, SHA-256 sum, the commit and the sign-off
run of the level, and whether that run, or for a partition's file the top's run of the same variant, read the same
file. A missing file fails the target.

usage: handoff.py OUT
"""

import csv
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")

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


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    out = sys.argv[1]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                           check=True).stdout.strip()
    source_commit = commit + (" with uncommitted changes" if dirty else "")
    if os.path.exists(out):
        shutil.rmtree(out)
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
            for mode in ("func", "shift"):
                sources = [f"constraints/{level}.{mode}.sdc"] + (extra_sdc if mode == "func" else [])
                name = f"{level}.{mode}.sdc"
                with open(os.path.join(target, name), "w") as combined:
                    for source in sources:
                        if not os.path.exists(source):
                            missing.append(source)
                            continue
                        combined.write(open(source).read())
                judged = "yes" if all(inputs.get(source) == digest(source) for source in sources) else "no"
                rows.append([variant, level, name, " + ".join(sources), digest(os.path.join(target, name)),
                             source_commit, verdict, judged])
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))
    with open(os.path.join(out, "manifest.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["variant", "level", "file", "source", "sha256", "commit", "sign-off run", "read by that run"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files in {out}, commit {source_commit}")


if __name__ == "__main__":
    main()
