#!/usr/bin/env python3
"""Hand-off manifest of one revision"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
LEVELS = ["mshr_bank", "purchasel_mshr"]
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", "-C", str(PROJECT), *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"HANDOFF FAIL: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def views(level, results, bank_views):
    """Return each view of a level as (file, view, corner or mode, source)."""
    written = "written by the hand-off from 6_final.odb with"
    if level == "mshr_bank":
        abstract = f"{bank_views}/mshr_bank.lef, the partition's build"
        timing = {corner: f"{bank_views}/mshr_bank_{corner}.lib, the partition's build" for corner in CORNERS}
    else:
        abstract = f"{written} flow/common/abstract.tcl"
        timing = {corner: f"{written} flow/common/abstract.tcl" for corner in CORNERS}
    rows = [
        (f"{level}.gds", "gds", "", f"{results}/6_final.gds"),
        (f"{level}.lef", "lef", "", abstract),
        (f"{level}.v", "netlist", "", f"{results}/6_final.v"),
    ]
    rows += [(f"{level}_{corner}.lib", "liberty", corner, timing[corner]) for corner in CORNERS]
    rows += [(f"{level}_{corner}.spef", "spef", corner, f"{written} scripts/write_spef.tcl") for corner in CORNERS]
    rows += [(f"{level}_{mode}.sdc", "sdc", mode,
              f"{written} scripts/write_sdc.tcl from constraints/{level}.sdc") for mode in MODES]
    return rows


def quoted(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, int):
        return str(value)
    return '"' + str(value).replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True, choices=["base", "eco", "ready", "ready_eco"])
    parser.add_argument("--flow-work", required=True, type=Path)
    parser.add_argument("--bank-views", required=True, type=Path)
    parser.add_argument("--top-variant", help="ORFS variant of the top's final layout (default: the revision)")
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    revision = arguments.revision
    folder = arguments.folder

    # Record the commit
    commit = git("rev-parse", "HEAD").strip()
    clean = git("status", "--porcelain") == ""
    print(f"handoff: revision {revision}, commit {commit}, tree {'clean' if clean else 'not clean'}")

    # Check and hash every view
    failures = []
    runs = []
    files = []
    named = set()
    for level in LEVELS:
        # The base top's final layout is its closure round's variant
        variant = arguments.top_variant if level == "purchasel_mshr" and arguments.top_variant else revision
        results = arguments.flow_work / "results/asap7" / level / variant
        database = results / "6_final.odb"
        if not database.is_file():
            failures.append(f"{level}: no final database {database}")
            continue
        database_sha256 = sha256(database)
        runs.append({"level": level, "variant": variant, "database": str(database),
                     "database_sha256": database_sha256})
        print(f"handoff: {level} from variant {variant}, 6_final.odb {database_sha256[:12]}")
        for name, view, case, source in views(level, results, arguments.bank_views):
            path = folder / level / name
            named.add(path)
            if not path.is_file():
                failures.append(f"{level}: missing {path}")
                continue
            size = path.stat().st_size
            if size == 0:
                failures.append(f"{level}: empty {path}")
                continue
            digest = sha256(path)
            row = {"path": f"{level}/{name}", "revision": revision, "level": level, "view": view}
            if view in ("liberty", "spef"):
                row["corner"] = case
            if view == "sdc":
                row["mode"] = case
            row.update({"source": source, "commit": commit, "tree_clean": clean, "variant": variant,
                        "database_sha256": database_sha256, "bytes": size, "sha256": digest})
            files.append(row)
            print(f"  {name:<28} {size:>12,} bytes  {digest[:12]}")

    # Refuse files that the manifest would not name
    for level in LEVELS:
        for path in sorted((folder / level).glob("*")):
            if path not in named:
                failures.append(f"{level}: {path} is no hand-off view")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"HANDOFF FAIL: revision {revision}")
        return 1

    # Write the manifest
    lines = [
        f"# Hand-off manifest of revision {revision}",
        "# Generated by scripts/handoff_manifest.py (make handoff). Do not edit.",
        "",
        f"revision = {quoted(revision)}",
        f"commit = {quoted(commit)}",
        f"tree_clean = {quoted(clean)}",
    ]
    for table, rows in (("run", runs), ("file", files)):
        for row in rows:
            lines += ["", f"[[{table}]]"]
            lines += [f"{key} = {quoted(value)}" for key, value in row.items()]
    manifest = folder / "manifest.toml"
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff: wrote {manifest}")
    print(f"HANDOFF PASS: revision {revision}, {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
