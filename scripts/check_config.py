import argparse
import glob
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/checks/config")
parser.add_argument("--patch", help="RTL patch applied to a copy of rtl/ before the build")
parser.add_argument("--tests", default="gaps,short,lead_small,rst_core,res_stall")
parser.add_argument("--jobs", default="3")
arguments = parser.parse_args()


def fail(reason):
    print(f"FAIL  config: {reason}")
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
monitor = ["tests/config/vsa_config_monitor.sv", "tests/config/vsa_config_bind.sv"]
# One verdict per bound copy: two in the gather unit, two in each of its two
# walks and one in the probe reduction.
VERDICTS = 7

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
    figures = [line for line in lines if line.startswith(("PASS  config", "FAIL  config"))]
    passed = [line for line in figures if line.startswith("PASS")]
    print(f"note  +test={test}: {verdict[-1] if verdict else 'no verdict'}; {len(passed)} of {len(figures)} copies pass")
    for line in [line for line in figures if not line.startswith("PASS")][:5]:
        print(f"note  {line}")
    for line in [line for line in lines if line.startswith("CONFIG ERROR")][:5]:
        print(f"note  {line}")
    if not verdict or verdict[-1] != "BENCH PASS" or len(figures) != VERDICTS or len(passed) != VERDICTS:
        failed.append(test)

if failed:
    fail(f"{len(failed)} of {len(arguments.tests.split(','))} runs failed ({', '.join(failed)})")
print(f"PASS  config: every registered copy of a cfg_n term equal to the term in each cycle of use, and no step in a job_start cycle, in {arguments.tests}")
