import argparse
import glob
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/checks/latency")
parser.add_argument("--patch", help="RTL patch applied to a copy of rtl/ before the build")
parser.add_argument("--test", default="gaps")
parser.add_argument("--jobs", default="3")
arguments = parser.parse_args()


def fail(reason):
    print(f"FAIL  K buffer read to score buffer: {reason} (limit 20 cycles)")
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
monitor = ["tests/latency/vsa_latency_monitor.sv", "tests/latency/vsa_latency_bind.sv"]

# BUILD
objects = os.path.join(arguments.out, "obj")
with open(os.path.join(arguments.out, "build.log"), "w") as log:
    built = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "-j", arguments.jobs, "--top-module", "vsa_tb", "-Mdir", objects]
                           + design + bench + monitor, stdout=log, stderr=subprocess.STDOUT)
if built.returncode:
    fail(f"the testbench did not build, see {arguments.out}/build.log")

# SIMULATION
try:
    run = subprocess.run([os.path.join(objects, "Vvsa_tb"), f"+test={arguments.test}", "+period_ns=0.941"],
                         capture_output=True, text=True, timeout=900)
except subprocess.TimeoutExpired:
    fail("the simulation ran past 15 minutes")
with open(os.path.join(arguments.out, "sim.log"), "w") as log:
    log.write(run.stdout + run.stderr)

lines = run.stdout.splitlines()
verdict = [line for line in lines if line.startswith("BENCH ")]
print(f"note  bench +test={arguments.test}: {verdict[-1] if verdict else 'no verdict'}")
for line in [line for line in lines if line.startswith("LATENCY ERROR")][:5]:
    print(f"note  {line}")
figures = [line for line in lines if line.startswith(("PASS  K buffer", "FAIL  K buffer"))]
if not figures:
    fail(f"the monitor printed no figure, see {arguments.out}/sim.log")
print(figures[-1])
sys.exit(0 if figures[-1].startswith("PASS") else 1)
