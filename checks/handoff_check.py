import hashlib
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}


def figures(path, prefix, mode, corner):
    """The numbers of the lines 'PREFIX MODE CORNER NAME VALUE' in one log."""
    found = {}
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) == 5 and words[:3] == [prefix, mode, corner]:
            found[words[3]] = float(words[4])
    return found


def errors(path):
    return [line for line in path.read_text(errors="replace").splitlines() if re.match(r"^\[?(ERROR|Error)", line)]


def main():
    work, report_path, tolerance, database = Path(sys.argv[1]), Path(sys.argv[2]), float(sys.argv[3]), Path(sys.argv[4])
    failed = []

    # LOGS
    logs = {"layout": "HANDOFF LAYOUT PASS", "gds": "HANDOFF GDS PASS"}
    for name, verdict in logs.items():
        path = work / f"{name}.log"
        if not path.exists() or verdict not in path.read_text(errors="replace"):
            failed.append(f"{name}: no '{verdict}' in {path}")
    for path in sorted(work.glob("*.log")):
        failed += [f"{path.name}: {line}" for line in errors(path)]

    # SIGN-OFF FIGURES
    # They count only when the report judged the same database that the views were written from.
    signoff = {}
    if not report_path.exists():
        failed.append(f"sign-off report {report_path} is missing")
    else:
        report = json.loads(report_path.read_text())
        digest = hashlib.sha256(database.read_bytes()).hexdigest()
        if digest not in report.get("inputs", {}).values():
            failed.append(f"{report_path} judged another database than {database}")
        else:
            signoff = report["figures"]

    # TIMING
    print(f"{'mode':6} {'corner':6} {'check':6} {'views ps':>9} {'sign-off ps':>12} {'difference':>11}")
    for mode in MODES:
        for corner, process in CORNERS.items():
            flat = figures(work / f"timing_{mode}_{corner}.log", "readback", mode, corner)
            model = figures(work / f"model_{mode}_{corner}.log", "model", mode, corner)
            for name in ("ports", "setup", "hold", "unannotated_loaded"):
                if name not in flat:
                    failed.append(f"timing {mode} {corner}: no {name} figure")
            for name in ("ports", "setup", "hold"):
                if name not in model:
                    failed.append(f"model {mode} {corner}: no {name} figure")
            if flat.get("unannotated_loaded", 0):
                failed.append(f"timing {mode} {corner}: {flat['unannotated_loaded']:.0f} loaded nets without parasitics")
            if "ports" in flat and "ports" in model and flat["ports"] != model["ports"]:
                failed.append(f"model {mode} {corner}: {model['ports']:.0f} pins against {flat['ports']:.0f} ports")
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{process}_ns"
                if check not in flat or key not in signoff:
                    continue
                reference = signoff[key] * 1000
                difference = flat[check] - reference
                print(f"{mode:6} {process:6} {check:6} {flat[check]:9.1f} {reference:12.1f} {difference:11.1f}")
                if abs(difference) > tolerance:
                    failed.append(f"timing {mode} {process} {check}: {difference:+.1f} ps from sign-off")

    for finding in failed:
        print(f"handoff-check: {finding}")
    print("HANDOFF CHECK FAIL" if failed else "HANDOFF CHECK PASS")
    sys.exit(1 if failed else 0)


main()
