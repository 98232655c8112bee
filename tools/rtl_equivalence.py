#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

# Exit code when the check could not be set up, apart from eqcheck's own 1 to 5.
SETUP_FAILED = 6


def fail(message):
    print("rtl equivalence: %s" % message)
    sys.exit(SETUP_FAILED)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--blackbox", action="append", default=[])
parser.add_argument("--box-liberty", action="append", default=[], help="NAME=PATH, a box with a view of its own")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
parser.add_argument("--budget", type=int, default=600, help="wall seconds")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--control-rule", choices=["on", "off"])
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

# eqcheck refuses a path through a symbolic link and inputs in its own folder.
work = os.path.realpath(args.work)
inputs = os.path.join(work, "in")
if os.path.isdir(work):
    shutil.rmtree(work)
os.makedirs(inputs)
for path in [args.netlist, os.path.join(args.stages, "hints.lec")] + args.rtl:
    if not os.path.isfile(path):
        fail("%s is missing" % path)

# LIBRARIES
lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
cell_libs = []
for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
    for flavor in ("LVT", "RVT", "SLVT"):
        cell_libs += sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, flavor))))
macro_libs = [os.path.join(lib_dir, name + ".lib") for name in args.blackbox]
for path in macro_libs:
    if not os.path.isfile(path):
        fail("no Liberty for the black box %s" % path)
if len(cell_libs) != 15:
    fail("found %d of the 15 slow-corner cell libraries in %s" % (len(cell_libs), lib_dir))

# A hardened block of the project is a box through its own timing view,
# which holds its pins.
for item in args.box_liberty:
    name, _, path = item.partition("=")
    if not name or not os.path.isfile(path):
        fail("no Liberty for the box %s" % item)
    args.blackbox.append(name)
    macro_libs.append(os.path.realpath(path))

# REFERENCE
# The RTL instantiates the kit's clock gate, which the reference takes from
# its Liberty; the macros stay boxes.
seq_lib = [path for path in cell_libs if "_SEQ_RVT_" in path]
command = ["gatesyn", "ref", "--top", args.top, "--threads", str(args.threads),
           "--findings", "in/ref.findings", "-o", "in/ref.v"]
for path in seq_lib + macro_libs:
    command += ["--lib", path]
for name in args.blackbox:
    command += ["--blackbox", name]
for name in args.remove_port:
    command += ["--remove-port", name]
command += [os.path.abspath(path) for path in args.rtl]
with open(os.path.join(work, "ref.log"), "w") as log:
    if subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode:
        fail("the reference was not written, see %s/ref.log" % work)
findings = [line.split()[0] for line in open(os.path.join(inputs, "ref.findings")) if line.strip()]
if "stop" in findings or "z" in findings:
    fail("the reference findings hold %s, see in/ref.findings" % ("stop" if "stop" in findings else "z"))

# NETLIST COPY
text = open(args.netlist).read()
for name in args.remove_port:
    text, listed = re.subn(r",\s*%s\s*\)\s*;" % re.escape(name), ");", text, count=1)
    text, declared = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(name),
                             lambda match: "wire %s%s;" % (match.group(1) or "", name), text, count=1)
    if listed != 1 or declared != 1:
        fail("the port %s is not the last port of %s" % (name, args.netlist))
open(os.path.join(inputs, "net.v"), "w").write(text)
shutil.copytree(args.stages, os.path.join(inputs, "stages"))

# JOB
# The x of the reference is a part select past the end of a word, which no
# index reaches. golden_x stays free, the stricter setting, so that a new x
# that is reached fails the check.
def listing(items):
    return "[%s]" % ", ".join("'%s'" % item for item in items)


constants = dict(item.split("=", 1) for item in args.constant)
job = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: %s" % args.top,
    "verilog_design2_top: %s" % args.top,
    "liberty_files: %s" % listing(cell_libs + macro_libs),
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: %s" % listing(args.clock),
    "hints: ['in/stages']",
    "threads: %d" % args.threads,
    "budget_wall_s: %d" % args.budget,
    "report_json: report.json",
    "log_file: eqcheck.log",
]
if constants:
    job.append("constants: {%s}" % ", ".join("%s: %s" % item for item in constants.items()))
# The pulse rule is on unless the call turns it off.
if args.control_rule:
    job.append("control_rule: %s" % args.control_rule)
open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

# CHECK
result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
sys.exit(result.returncode)
