#!/usr/bin/env python3
"""Targets that neither sign-off nor the floorplan check measures"""

import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/asap7"
WORK = Path(os.environ.get("CHECK_TARGETS_WORK", PROJECT / "build/checks/targets"))
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
STAGES = ["6_final", "5_route", "4_cts", "3_place"]

PERIOD_PS = 1111.0
SLVT_SHARE = 0.35
CHANNEL_UM = 10.0
INSERTION_PS = 250.0
IR_TOTAL_PCT = 3.0

# A mismatch between the levels' trees shows up as skew between the port
# registers on either side of a partition pin, so it is held to the bar that
# sign-off sets for port registers on ASAP7: 5% of the period, or 30 ps.
SKEW_PS = max(0.05 * PERIOD_PS, 30.0)

failures = []
estimated = []


def item(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")
    if not ok:
        failures.append(name)


def stop(message):
    print(f"FAIL  {message}")
    print("CHECK TARGETS FAIL")
    sys.exit(1)


def latest_database(level):
    """Return the latest database of a level and its stage, or an override."""
    override = os.environ.get(f"CHECK_TARGETS_{'BANK' if level == 'mshr_bank' else 'TOP'}_DB")
    if override:
        path = Path(override)
        if not path.exists():
            stop(f"no database {path}")
        match = re.match(r"(\d_\w+?)(\.odb|_)", path.name)
        return path, match.group(1) if match else path.stem
    # The top's final layout is the closure round's, where it has finished
    closed = (RESULTS / level / "closure" / "6_final.odb").exists()
    variants = ["closure", "base"] if level == "purchasel_mshr" and closed else ["base"]
    for variant in variants:
        for stage in STAGES:
            path = RESULTS / level / variant / f"{stage}.odb"
            if path.exists():
                return path, stage
    stop(f"no placed database of {level} in {RESULTS / level / 'base'}")


def measure(level, extra):
    """Run the openroad step on one level and return its RESULT lines."""
    database, stage = latest_database(level)
    tree = stage >= "4_cts"
    environment = dict(os.environ, TARGETS_LEVEL=level, TARGETS_DB=str(database), TARGETS_TREE=str(int(tree)), **extra)
    spef = database.with_suffix(".spef")
    if stage == "6_final" and spef.exists():
        environment["TARGETS_SPEF"] = str(spef)
    threads = os.environ.get("CHECKS_THREADS", "4")
    log = WORK / f"{level}.log"
    print(f"targets: {level} from {database.relative_to(PROJECT) if database.is_relative_to(PROJECT) else database}")
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit",
                                 str(PROJECT / "scripts/check_targets.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if status or errors or "targets: done" not in text:
        stop(f"the openroad step on {level} stopped: {errors[0] if errors else f'status {status}'}, see {log}")
    results = {}
    for line in text.splitlines():
        if not line.startswith("RESULT "):
            continue
        words = line.split()[1:]
        if words[0] == "cells" and len(words) == 3:
            results["cells"] = (int(words[1]), int(words[2]))
        elif words[0] == "channel" and len(words) == 3:
            results[f"channel {words[1]}"] = float(words[2])
        elif words[0] == "parasitics" and len(words) == 2:
            results["parasitics"] = words[1]
        elif words[0] == "tree" and len(words) == 2:
            results["tree"] = words[1]
        elif words[0] == "latency" and len(words) in (3, 6):
            results[f"latency {words[1]}"] = [float(word) for word in words[2:]]
        else:
            stop(f"unparsed line in {log}: {line}")
    results["stage"] = stage
    return results


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    views = Path(os.environ.get("CHECK_TARGETS_BANK_VIEWS", PROJECT / "build/flow/mshr_bank/views")) / "mshr_bank_slow.lib"
    if not views.exists():
        stop(f"no partition timing view {views}")
    bank = measure("mshr_bank", {})
    top = measure("purchasel_mshr", {"TARGETS_BANKS": " ".join(BANKS), "TARGETS_BLOCK_LIB": str(views)})
    print()

    # SLVT share per level and for the chip, four copies of the partition
    for name, results in (("mshr_bank", bank), ("purchasel_mshr", top)):
        cells, slvt = results["cells"]
        item(f"SLVT share {name}", slvt <= SLVT_SHARE * cells,
             f"{slvt} of {cells} cells, {100.0 * slvt / cells:.1f}% (at most 35%, {results['stage']})")
    cells = top["cells"][0] + len(BANKS) * bank["cells"][0]
    slvt = top["cells"][1] + len(BANKS) * bank["cells"][1]
    item("SLVT share chip", slvt <= SLVT_SHARE * cells, f"{slvt} of {cells} cells, {100.0 * slvt / cells:.1f}% (at most 35%)")

    # Channels between the partitions of a row
    for row in ("north", "south"):
        width = top[f"channel {row}"]
        item(f"channel {row}", 0.0 <= width <= CHANNEL_UM, f"{width:.3f} um between the row's partitions (at most 10)")

    # Partition insertion delay at the slow corner
    if bank.get("tree") == "none":
        item("partition insertion", False, f"the partition has no clock tree yet ({bank['stage']})")
    else:
        mean, low, high, count = bank["latency all"]
        if bank["parasitics"] == "estimated":
            estimated.append("partition insertion")
        item("partition insertion", abs(mean - INSERTION_PS) <= SKEW_PS,
             f"{mean:.1f} ps mean over {count:.0f} registers at SS ({low:.1f} to {high:.1f}), "
             f"planned {INSERTION_PS:.0f} within {SKEW_PS:.1f} ({bank['parasitics']} parasitics)")
        mean, low, high, count = bank["latency ports"]
        print(f"INFO  {'partition port registers':<28} {mean:.1f} ps mean over {count:.0f} ({low:.1f} to {high:.1f})")

    # Skew across each partition's pins: the top's arrival at the partition
    # clock pin plus the partition's latency to its port registers, against
    # the top's registers on the other side of those pins
    if top.get("tree") == "none" or bank.get("tree") == "none":
        item("skew across partition pins", False,
             f"needs both levels after the clock tree (partition {bank['stage']}, top {top['stage']})")
    else:
        if "estimated" in (bank["parasitics"], top["parasitics"]):
            estimated.append("skew across partition pins")
        bank_ports = bank["latency ports"][0]
        mean, low, high, count = top["latency ports"]
        print(f"INFO  {'top port registers':<28} {mean:.1f} ps mean over {count:.0f} ({low:.1f} to {high:.1f})")
        for name in BANKS:
            pin = top[f"latency {name}/clk"][0]
            facing, low, high, count = top[f"latency facing_{name}"]
            skew = pin + bank_ports - facing
            item(f"skew across {name} pins", abs(skew) <= SKEW_PS,
                 f"{skew:+.1f} ps: clock pin {pin:.1f} + port registers {bank_ports:.1f} against "
                 f"{count:.0f} top registers at {facing:.1f} (within {SKEW_PS:.1f})")
            print(f"INFO  {name + ' clock pin lead':<28} {facing - pin:.1f} ps before the top's facing registers, "
                  f"planned {INSERTION_PS:.0f}")

    # IR drop shares from sign-off's reports; the levels' drops add up
    drops = {}
    for level, share in (("mshr_bank", 1.0), ("purchasel_mshr", 2.0)):
        report = Path(os.environ.get("CHECK_TARGETS_SIGNOFF_DIR", PROJECT / "build/signoff")) / level / "report.json"
        if not report.exists():
            item(f"IR drop {level}", False, f"no sign-off report {report.relative_to(PROJECT)}")
            continue
        figures = json.loads(report.read_text()).get("figures", {})
        if "ir_drop_pct" not in figures:
            item(f"IR drop {level}", False, f"{report.relative_to(PROJECT)} has no ir_drop_pct; sign-off has not run ir")
            continue
        drops[level] = float(figures["ir_drop_pct"])
        print(f"INFO  {'IR drop ' + level:<28} {drops[level]:.2f}% (share {share:.0f}%)")
    limits = {}
    for level in ("mshr_bank", "purchasel_mshr"):
        with open(PROJECT / "signoff" / f"{level}.limits.toml", "rb") as handle:
            limits[level] = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        if limits[level] is None:
            stop(f"signoff/{level}.limits.toml sets no ir_drop_pct")
    item("IR drop shares", sum(limits.values()) <= IR_TOTAL_PCT,
         f"partition {limits['mshr_bank']}% and top {limits['purchasel_mshr']}% in the limits, 3% in all")
    if len(drops) == 2:
        total = sum(drops.values())
        item("IR drop total", total <= IR_TOTAL_PCT, f"{total:.2f}% from the bumps to the partition's cells (at most 3%)")

    print()
    if estimated:
        print("FAIL  estimate only: " + ", ".join(estimated) + " rest on placed databases with estimated parasitics")
        failures.append("estimate")
    print("CHECK TARGETS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
