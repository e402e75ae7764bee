import argparse
import glob
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/checks/requests")
parser.add_argument("--patch", help="RTL patch applied to a copy of rtl/ before the build")
parser.add_argument("--tests", default="gaps,short,lead_small,rst_core,res_stall")
parser.add_argument("--jobs", default="3")
arguments = parser.parse_args()


def fail(reason):
    print(f"FAIL  requests: {reason}")
    sys.exit(1)


for tool in ["verilator"] + (["patch"] if arguments.patch else []):
    if not shutil.which(tool):
        fail(f"{tool} is not installed")

# SOURCES
rtl = "rtl"
os.makedirs(arguments.out, exist_ok=True)
if arguments.patch:
    rtl = os.path.join(arguments.out, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree("rtl", rtl)
    with open(arguments.patch) as stream:
        applied = subprocess.run(["patch", "-p1", "-d", arguments.out], stdin=stream, capture_output=True, text=True)
    if applied.returncode:
        fail(f"{arguments.patch} does not apply: {applied.stdout.strip()}")

design = [os.path.join(rtl, "vsa_pkg.sv")] + sorted(set(glob.glob(os.path.join(rtl, "*.sv"))) - {os.path.join(rtl, "vsa_pkg.sv")})
bench = sorted(glob.glob("tb/models/*.v")) + sorted(glob.glob("tb/vsa_tb_*.sv")) + ["tb/vsa_tb.sv"]
monitor = ["tests/requests/vsa_request_monitor.sv", "tests/requests/vsa_request_bind.sv"]

# BUILD
objects = os.path.join(arguments.out, "obj")
with open(os.path.join(arguments.out, "build.log"), "w") as log:
    built = subprocess.run(["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
                            "-Wno-lint", "-Wno-style", "-j", arguments.jobs, "--top-module", "vsa_tb", "-Mdir", objects]
                           + design + bench + monitor, stdout=log, stderr=subprocess.STDOUT)
if built.returncode:
    fail(f"the testbench did not build, see {arguments.out}/build.log")

# SIMULATION
# Every run must end with the bench's pass and the monitor's.
failed = []
for test in arguments.tests.split(","):
    try:
        run = subprocess.run([os.path.join(objects, "Vvsa_tb"), f"+test={test}", "+period_ns=0.941"],
                             capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"+test={test} ran past 15 minutes")
    with open(os.path.join(arguments.out, f"{test}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    verdict = [line for line in lines if line.startswith("BENCH ")]
    figure = [line for line in lines if line.startswith(("PASS  requests", "FAIL  requests"))]
    print(f"note  +test={test}: {verdict[-1] if verdict else 'no verdict'}; {figure[-1] if figure else 'no figure'}")
    for line in [line for line in lines if line.startswith("REQUEST ERROR")][:5]:
        print(f"note  {line}")
    if not verdict or verdict[-1] != "BENCH PASS" or not figure or not figure[-1].startswith("PASS"):
        failed.append(test)

if failed:
    fail(f"{len(failed)} of {len(arguments.tests.split(','))} runs failed ({', '.join(failed)})")
print(f"PASS  requests: every request of the walk left the port once and in order, at most LEAD outstanding, in {arguments.tests}")
