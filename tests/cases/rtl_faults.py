"""One-line RTL faults that the top-level testbench must catch.

Usage: python3 tests/cases/rtl_faults.py [--harmless] [OUTPUT_DIR]

Each fault below is written into a copy of rtl/ (the line must read exactly
as given, or the script fails), the testbench is built on that copy with
lme_top's file list and the models in tb/models, as the sign-off bench is,
and the named run must fail with every message listed. rtl/ itself is never
changed. The script fails if a fault's line does not match, if Verilator is
missing or the build fails, if a run passes, or if a run fails without its
messages.

--harmless replaces the list with one change that leaves the design as it
is (a comment after the same line), which no run can catch, so the script
must then fail with "passed on the faulty RTL". It is the script's own bad
input.
"""
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

FAULTS = [
    {
        "name": "queue_room_at_five",
        "file": "rtl/lme_command.sv",
        "line": 355,
        "old": "  assign queue_room = queue_count != 3'd4;",
        "new": "  assign queue_room = queue_count != 3'd5;",
        "run": "+test=packets",
        "messages": [
            "sixth READ_CFG behind a full queue taken at cycle",
            "READ_CFG 2 of 6 behind a full queue",
        ],
    },
]

HARMLESS = [dict(FAULTS[0], name="harmless_comment", new=FAULTS[0]["old"] + "  // harmless")]

PERIOD = "+period_ns=0.94117"
BUILD_SECONDS = 900
RUN_SECONDS = 120


def fail(message):
    print(f"rtl_faults: {message}")
    sys.exit(1)


def main():
    arguments = sys.argv[1:]
    faults = FAULTS
    if arguments and arguments[0] == "--harmless":
        faults = HARMLESS
        arguments = arguments[1:]
    output = os.path.abspath(arguments[0] if arguments else os.path.join(ROOT, "build", "tests", "rtl_faults"))
    verilator = shutil.which("verilator")
    if verilator is None:
        fail("verilator not found")
    with open(os.path.join(ROOT, "designs", "lme_top.json")) as source:
        design = json.load(source)
    models = sorted(os.path.join(ROOT, "tb", "models", name) for name in os.listdir(os.path.join(ROOT, "tb", "models"))
                    if name.endswith(".v"))
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    caught = 0
    for fault in faults:
        work = os.path.join(output, fault["name"])
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
        target = os.path.join(work, fault["file"])
        with open(target) as source:
            lines = source.read().split("\n")
        index = fault["line"] - 1
        if index >= len(lines) or lines[index] != fault["old"]:
            fail(f"{fault['name']}: {fault['file']} line {fault['line']} does not read {fault['old']!r}")
        lines[index] = fault["new"]
        with open(target, "w") as sink:
            sink.write("\n".join(lines))
        files = [os.path.join(work, name) if name.startswith("rtl/") else os.path.join(ROOT, name)
                 for name in design["files"]]
        command = [verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale",
                   design["bench"].get("timescale", "1ns/1ps"), "--top-module", design["bench"]["top"], "-j", "4",
                   "--Mdir", os.path.join(work, "obj"), "-o", os.path.join(work, "lme_tb")] + files + models + bench
        with open(os.path.join(work, "build.log"), "w") as log:
            try:
                built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
            except subprocess.TimeoutExpired:
                fail(f"{fault['name']}: build timed out after {BUILD_SECONDS} s")
        if built.returncode != 0:
            fail(f"{fault['name']}: build failed, see {work}/build.log")
        run_log = os.path.join(work, "run.log")
        with open(run_log, "w") as log:
            try:
                ran = subprocess.run([os.path.join(work, "lme_tb")] + fault["run"].split() + [PERIOD], cwd=ROOT,
                                     stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            except subprocess.TimeoutExpired:
                fail(f"{fault['name']}: run {fault['run']} timed out after {RUN_SECONDS} s")
        text = open(run_log).read()
        if ran.returncode == 0 and "BENCH FAIL" not in text and "BENCH PASS" in text:
            fail(f"{fault['name']}: run {fault['run']} passed on the faulty RTL")
        if "BENCH FAIL" not in text:
            fail(f"{fault['name']}: run {fault['run']} ended without BENCH FAIL (exit {ran.returncode}), see {run_log}")
        missing = [message for message in fault["messages"] if message not in text]
        if missing:
            fail(f"{fault['name']}: run {fault['run']} failed without {missing}, see {run_log}")
        first = next(line for line in text.split("\n") if "BENCH FAIL" in line)
        print(f"{fault['name']}: {fault['file']} line {fault['line']} caught by {fault['run']}: {first}")
        caught += 1
    print(f"rtl_faults: {caught} of {len(faults)} faults caught")
    return 0 if caught == len(faults) else 1


if __name__ == "__main__":
    sys.exit(main())
