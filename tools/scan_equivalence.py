#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys

golden_path, candidate_path, work = sys.argv[1:4]
work = os.path.realpath(work)
inputs = os.path.join(work, "in")
os.makedirs(inputs, exist_ok=True)

# The scan outputs differ by design, so both copies lose them.
top = "attn_part"
golden = open(golden_path).read()
golden = golden.replace("output [7:0] scan_out;", "wire [7:0] scan_out;")
golden = re.sub(r",\s*scan_out\);", ");", golden, count=1)
open(os.path.join(inputs, "golden.v"), "w").write(golden)

candidate = open(candidate_path).read()
candidate = candidate.replace("output [7:0] scan_out;", "wire [7:0] scan_out;")
candidate = re.sub(r",\s*scan_out\);", ");", candidate, count=1)
candidate = re.sub(r"\n\s*TAPCELL_ASAP7_75t_\w+ \S+ \(\);", "", candidate)
# A spare flop holds a tie on D and feeds only the next flop's scan input, so
# with scan_en at 0 it carries nothing. It has no partner in the golden, so it
# leaves the copy and its output is held at 0.
spare_flop = re.compile(r"\n\s*SDFH\w+\s+spare_\w+\s*\((.*?)\);", re.S)
spare_outputs = [re.search(r"\.QN\(\s*([^()\s]*)\s*\)", body).group(1) for body in spare_flop.findall(candidate)]
candidate = spare_flop.sub("", candidate)
for net in filter(None, spare_outputs):
    candidate = re.sub(r"\.(\w+)\(\s*%s\s*\)" % re.escape(net), r".\1(1'b0)", candidate)
open(os.path.join(inputs, "candidate.v"), "w").write(candidate)

lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
libs = []
for flavor in ("LVT", "RVT", "SLVT"):
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        libs += sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, flavor))))
libs += [os.path.join(lib_dir, name + ".lib") for name in ("fakeram_256x128", "fakeregfile_64x64")]

# The chains give flops readers that the synthesized netlist lacks, which the
# pulse rule takes for a hazard, so it is off. There is one clock.
job = [
    "input_paths: [in/golden.v, in/candidate.v]",
    "verilog_design1_top: %s" % top,
    "verilog_design2_top: %s" % top,
    "liberty_files: [%s]" % ", ".join(libs),
    "registers: paired",
    "clock: [clk]",
    "constants: {scan_en: 0}",
    "control_rule: off",
    "threads: 4",
    "budget_wall_s: 1800",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")
result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
sys.exit(result.returncode)
