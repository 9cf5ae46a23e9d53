#!/usr/bin/env python3
"""Inputs, sign-off summary and manifest of a level's hand-off.

  handoff.py check LEVEL --report R --database ODB --derived FILE... --files FILE...
  handoff.py package LEVEL --report R --database ODB --checks LOG... --out DIR
  handoff.py manifest LEVEL --report R --out DIR
"""
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stop(level, message):
    sys.exit(f"handoff {level}: {message}")


def load_report(level, path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        stop(level, f"cannot read the sign-off report {path}: {error}")
    for key in ("verdict", "not_run", "checks", "inputs"):
        if key not in report:
            stop(level, f"{path} has no '{key}'")
    return report


def changed_inputs(report):
    """Inputs of the run that differ now, build files first."""
    built = []
    other = []
    for name, sha in sorted(report["inputs"].items()):
        path = Path(name)
        if path.is_file() and digest(path) == sha:
            continue
        (built if name.startswith("build/") else other).append(name)
    return built, other


def check(args):
    missing = [name for name in args.files + args.derived + [args.report, args.database] if not Path(name).is_file()]
    if missing:
        stop(args.level, "missing " + ", ".join(missing))

    # Files written from the final database must not predate it
    database_time = Path(args.database).stat().st_mtime
    stale = [name for name in args.derived if Path(name).stat().st_mtime < database_time]
    if stale:
        stop(args.level, f"older than {args.database}, so made from an earlier layout: " + ", ".join(stale))

    # A check log without its last line is from a run that stopped
    for name in args.derived:
        if name.endswith(".log") and "/checks/" in name:
            lines = Path(name).read_text(errors="replace").split("\n")
            if not any(line.startswith("CHECK ") for line in lines):
                stop(args.level, f"{name} has no CHECK line, the check did not finish")

    report = load_report(args.level, args.report)
    if report["not_run"] or report["verdict"] in ("PARTIAL", "ERROR"):
        stop(args.level, f"{args.report} is from a partial run (verdict {report['verdict']}), "
                         "a hand-off needs a whole sign-off run")
    built, _ = changed_inputs(report)
    if built:
        stop(args.level, f"{args.report} judged other files than the build holds now: " + ", ".join(built))

    # The database handed off must be the one that the run judged, wherever it lies
    if digest(Path(args.database)) not in report["inputs"].values():
        stop(args.level, f"{args.report} did not judge {args.database}")
    print(f"handoff {args.level}: inputs present, sign-off verdict {report['verdict']}")


def summary_lines(level, report_path, report):
    kind = "release run" if report.get("release") else "sign-off run"
    lines = [f"Sign-off of {level}: SIGNOFF {report['verdict']} (signoff {report.get('version', '?')}, {kind}, {report_path})", ""]
    for name, result in report["checks"].items():
        items = result.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{result['status'].upper():6} {name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") != "pass":
                lines.append(f"       {item.get('status', '?')} {item.get('name', '?')}: {item.get('text', '')}")
        for note in result.get("notes", []):
            lines.append(f"       note: {note}")
    _, other = changed_inputs(report)
    if other:
        lines += ["", "Inputs changed since the run (sources, not the layout): " + ", ".join(other)]
    figures = report.get("figures", {})
    if figures:
        lines += ["", "Figures:"]
        lines += [f"  {name} = {value:g}" if isinstance(value, float) else f"  {name} = {value}"
                  for name, value in figures.items()]
    return lines


def package(args):
    out = Path(args.out)
    report = load_report(args.level, args.report)
    (out / f"{args.level}_signoff.json").write_bytes(Path(args.report).read_bytes())
    (out / f"{args.level}_signoff.txt").write_text("\n".join(summary_lines(args.level, args.report, report)) + "\n")

    # Each check's output, and the session logs that the same run wrote
    checks = out / "checks"
    checks.mkdir(exist_ok=True)
    database_time = Path(args.database).stat().st_mtime
    for name in args.checks:
        log = Path(name)
        (checks / log.name).write_bytes(log.read_bytes())
        prefix = log.stem
        for session in sorted(log.parent.glob(f"{prefix}_{args.level}_*.log")):
            if database_time <= session.stat().st_mtime <= log.stat().st_mtime:
                (checks / session.name).write_bytes(session.read_bytes())
    shift = Path(args.checks[0]).parent / "scan" / args.level / "shift.log"
    if shift.is_file() and database_time <= shift.stat().st_mtime:
        (checks / f"scan_shift_{args.level}_chains.log").write_bytes(shift.read_bytes())


# Manifest groups, in order
GROUPS = (
    ("layout", (".gds",)),
    ("abstract", (".lef",)),
    ("timing models, one a corner", (".lib",)),
    ("netlists", (".v",)),
    ("parasitics, one a corner", (".spef",)),
    ("constraints, one a mode", (".sdc",)),
    ("scan chains, flops in shift order", ("_scan_chains.txt",)),
    ("sign-off report and its summary", ("_signoff.json", "_signoff.txt")),
    ("project checks", ("checks/",)),
)


def group_of(name):
    for index, (_, keys) in enumerate(GROUPS):
        if any(name.startswith(key) or name.endswith(key) for key in keys):
            return index
    return len(GROUPS)


def manifest(args):
    out = Path(args.out)
    report = load_report(args.level, args.report)
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        local = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit, local = "unknown", ""
    files = sorted((path.relative_to(out).as_posix() for path in out.rglob("*")
                    if path.is_file() and path.name != "MANIFEST"), key=lambda name: (group_of(name), name))
    lines = [f"# {args.level} hand-off from commit {commit}{' with local changes' if local else ''}, "
             f"sign-off verdict {report['verdict']}",
             "# Check with: sha256sum -c MANIFEST"]
    group = None
    for name in files:
        if group_of(name) != group:
            group = group_of(name)
            lines.append(f"# {GROUPS[group][0] if group < len(GROUPS) else 'other'}")
        lines.append(f"{digest(out / name)}  {name}")
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff {args.level}: {len(files)} files in {out}, listed in {out / 'MANIFEST'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("check", "package", "manifest"))
    parser.add_argument("level")
    parser.add_argument("--report", required=True)
    parser.add_argument("--database")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--derived", nargs="*", default=[])
    parser.add_argument("--checks", nargs="*", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()
    {"check": check, "package": package, "manifest": manifest}[args.step](args)


if __name__ == "__main__":
    main()
