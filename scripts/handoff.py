#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

import check_flat
import standalone_sdc

ROLES = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
CREATE_CLOCK = re.compile(r"^\s*create_clock\s.*-name\s+(\w+).*\[get_ports\s+\{?(\w+)\}?\]")


class Failure(Exception):
    pass


# FILES
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(root, *args, check=True):
    result = subprocess.run(["git", *args], cwd=root, capture_output=True)
    if check and result.returncode:
        raise Failure(f"git {' '.join(args)}: {result.stderr.decode().strip()}")
    return result


class Paths:
    """Shows a path as the manifests do: from build/ for the build, from the
    repository for its files, whole otherwise."""

    def __init__(self, root, build_root):
        self.root = os.path.abspath(root)
        self.build_root = os.path.abspath(build_root)

    def show(self, path):
        path = os.path.abspath(path)
        if path == self.build_root or path.startswith(self.build_root + os.sep):
            return os.path.join("build", os.path.relpath(path, self.build_root)).rstrip("/.")
        if path.startswith(self.root + os.sep):
            return os.path.relpath(path, self.root)
        return path

    def in_build(self, path):
        return os.path.abspath(path).startswith(self.build_root + os.sep)

    def in_repository(self, path):
        return os.path.abspath(path).startswith(self.root + os.sep) and not self.in_build(path)


# SIGN-OFF CONFIGURATION
def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        extra = load_config(name)
        config.setdefault("mode", []).extend(extra.get("mode", []))
        config["files"] = {**extra.get("files", {}), **config.get("files", {})}
    return config


def read_report(path):
    with open(path) as handle:
        return json.load(handle)


# PACKAGE
class Package:
    def __init__(self, args):
        self.args = args
        self.name = args.name
        self.design = args.design
        self.paths = Paths(args.root, args.build_root)
        self.final = os.path.join(args.handoff, self.name)
        self.new = self.final + ".new"
        self.work = os.path.join(args.work, self.name)
        self.notes = []
        self.entries = []
        self.made = []

    def say(self, text):
        print(f"handoff {self.name}: {text}")

    def fail(self, text):
        raise Failure(f"handoff {self.name}: FAIL, {text}")

    def note(self, key, text):
        self.notes.append(f"{key:<11} {text}")

    def entry(self, source, file, what):
        self.entries.append((source, file, what))

    def run_path(self, *parts):
        return os.path.join(self.args.run, *parts)

    def build_file(self, suffix):
        return os.path.join(self.args.build, "final", f"{self.design}.{suffix}")

    def run(self):
        for path in (self.final, self.new, self.work):
            shutil.rmtree(path, ignore_errors=True)
        manifest = os.path.join(self.args.handoff, "MANIFEST.txt")
        if os.path.exists(manifest):
            os.remove(manifest)
        os.makedirs(self.new)
        os.makedirs(self.work)
        self.note("packaged", datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"))
        self.note("build", self.paths.show(self.args.build))

        self.views()
        modes = self.constraints()
        judged, verdict = self.parasitics()
        self.view_count = len(self.entries)
        self.reports(modes, judged)
        files = self.copy()
        self.check_stamps(files)
        commit = self.commit()
        self.generate(modes)
        for sdc in sorted(name for name in os.listdir(self.new) if name.endswith(".sdc")):
            with open(os.path.join(self.new, sdc)) as handle:
                for line in handle:
                    if re.match(r"^ *source ", line):
                        self.note("note", f"{sdc} sources {line.split(None, 1)[1].strip()}, which is not in this folder")
        self.later_notes(verdict)
        self.write_manifest(files, commit)
        os.rename(self.new, self.final)
        self.say(f"{len(files) + len(self.made)} files in {self.final}")

    # LAYOUT, NETLIST AND VIEWS
    def views(self):
        self.entry(self.build_file("gds"), f"{self.design}.gds", "layout (GDSII)")
        self.entry(self.build_file("odb"), f"{self.design}.odb", "final database (OpenDB)")
        self.entry(self.build_file("def"), f"{self.design}.def", "final database (DEF)")
        self.entry(self.build_file("v"), f"{self.design}.v", "final netlist of the layout (Verilog)")
        self.entry(os.path.join(self.args.views, f"{self.design}.lef"), f"{self.design}.lef", "abstract (LEF)")
        for role, corner in ROLES:
            self.entry(os.path.join(self.args.views, f"{self.design}_{role}.lib"), f"{self.design}_{role}.lib",
                       f"timing model (Liberty) at the {role} corner ({corner})")

    # CONSTRAINTS BY MODE
    def constraints(self):
        if not os.path.isfile(self.args.config):
            self.fail(f"no sign-off configuration {self.args.config}")
        self.config = load_config(self.args.config)
        modes = {}
        for mode in self.config.get("mode", []):
            modes.setdefault(mode["name"], []).extend(mode.get("sdc", []))
        for mode in MODES:
            if not modes.get(mode):
                self.fail(f"{self.args.config} gives no constraints for mode {mode}")
        for mode, files in modes.items():
            for sdc in files:
                if git(self.args.root, "ls-files", "--error-unmatch", sdc, check=False).returncode:
                    self.fail(f"{sdc} of mode {mode} is not committed")
                file = f"{self.design}_{mode}.sdc" if len(files) == 1 else f"{self.design}_{mode}_{os.path.basename(sdc)}"
                self.entry(os.path.join(self.paths.root, sdc), file, f"constraints of mode {mode} (copy of {sdc})")
        return modes

    # PARASITICS
    # Sign-off extracts each corner afresh, and its files are taken where its
    # run judged this very DEF. Otherwise the flow's own extraction stands at
    # every corner, because the kit has one set of extraction rules.
    def parasitics(self):
        layout = self.build_file("def")
        run_name = self.paths.show(self.args.run)
        if not (os.path.isfile(layout) and os.path.getsize(layout)):
            self.fail(f"no {layout}")
        judged, verdict = "none", "none"
        report = self.run_path("report.json")
        if os.path.isfile(report):
            content = read_report(report)
            judged = content.get("inputs", {}).get(self.config.get("files", {}).get("def", "none"), "none")
            verdict = content.get("verdict", "none")
        digest = sha256(layout)
        complete = all(os.path.isfile(self.run_path("parasitics", f"{corner}.spef")) and
                       os.path.getsize(self.run_path("parasitics", f"{corner}.spef")) for _, corner in ROLES)
        if not os.path.isfile(report):
            self.note("sign-off", f"none, because there is no finished run in {run_name}")
        elif judged == digest:
            self.note("sign-off", f"verdict {verdict} in {run_name} on this DEF")
        else:
            self.note("sign-off", f"none of this DEF, because the run in {run_name} (verdict {verdict}) "
                                  f"judged another one ({judged[:12]})")
        if judged == digest and complete:
            self.note("parasitics", "extracted at each corner by that sign-off run")
            for role, corner in ROLES:
                self.entry(self.run_path("parasitics", f"{corner}.spef"), f"{self.design}_{role}.spef",
                           f"parasitics at the {role} corner ({corner}) from sign-off")
        else:
            why = "the sign-off run lacks the SPEF of a corner" if judged == digest else "no sign-off run of this DEF"
            self.note("parasitics", f"the flow's own extraction at every corner ({why})")
            for role, _ in ROLES:
                self.entry(self.build_file("spef"), f"{self.design}_{role}.spef",
                           f"parasitics at the {role} corner from the flow (one rule set)")
        self.layout_digest = digest
        return judged, verdict

    # REPORTS
    # Timing, clocks and drop are the sign-off run's, so that run must have
    # judged this DEF. The engines add the flat timing of both levels.
    def reports(self, modes, judged):
        if judged != self.layout_digest:
            self.fail(f"no sign-off run of this DEF in {self.paths.show(self.args.run)}, "
                      "so its timing and IR reports are missing")
        self.report = read_report(self.run_path("report.json"))
        self.entry(self.run_path("report.json"), "reports/signoff_report.json", "sign-off's report of this DEF (JSON)")
        for mode in modes:
            for role, corner in ROLES:
                for kind in ("setup", "hold"):
                    self.entry(self.run_path("timing", mode, corner, f"{kind}.rpt"), f"reports/{kind}_{mode}_{role}.rpt",
                               f"worst {kind} paths of mode {mode} at the {role} corner ({corner}) from sign-off")
        for rail in self.rails():
            self.entry(self.run_path("ir", f"{rail}.log"), f"reports/ir_{rail}.rpt", f"static IR drop of {rail} from sign-off")
        for folder in self.args.flat_run:
            corner, mode = os.path.basename(folder.rstrip("/")).split("_", 1)
            for kind, suffix, what in (("summary", "txt", "summary"), ("setup", "rpt", "worst setup paths"),
                                       ("hold", "rpt", "worst hold paths"), ("skew", "rpt", "worst clock skew"),
                                       ("insertion", "txt", "clock insertion of every sink"),
                                       ("budgets", "txt", "the top's side of every partition pin")):
                self.entry(os.path.join(folder, f"{kind}.txt"), f"reports/flat_{kind}_{mode}_{corner}.{suffix}",
                           f"flat timing of mode {mode} at the {corner} corner, {what}")

    def check(self, name):
        check = self.report.get("checks", {}).get(name)
        if not check or not check.get("items") or check.get("status") not in ("pass", "fail"):
            self.fail(f"the sign-off report in {self.paths.show(self.args.run)} has no finished {name} check")
        return check

    def rails(self):
        rails = [item["name"][len("drop/"):] for item in self.check("ir")["items"] if item["name"].startswith("drop/")]
        if not rails:
            self.fail("the sign-off report gives the drop of no rail")
        return rails

    # COPY
    def copy(self):
        missing = 0
        for source, _, _ in self.entries:
            if not (os.path.isfile(source) and os.path.getsize(source)):
                self.say(f"missing {source}")
                missing += 1
        if missing:
            self.fail(f"{missing} of its files are missing or empty")
        watched = [source for source, _, _ in self.entries]
        before = [(os.stat(path).st_size, int(os.stat(path).st_mtime)) for path in watched]
        files = []
        for source, file, what in self.entries:
            target = os.path.join(self.new, file)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(source, target)
            files.append((file, os.path.getsize(target), sha256(target), source, what))
        after = [(os.stat(path).st_size, int(os.stat(path).st_mtime)) for path in watched]
        if before != after:
            self.fail("a source changed while it was copied (a rebuild in progress?)")
        return files

    # FILES THAT BELONG TOGETHER
    # The input stamp of a handed-off file lists the digests of the build
    # files that it was made from, and each of them must still be current.
    def check_stamps(self, files):
        digests = {os.path.abspath(source): digest for _, _, digest, source, _ in files}
        ties, broken = 0, []
        for file, _, _, source, _ in files:
            stamp = source + ".inputs"
            if not os.path.isfile(stamp):
                continue
            with open(stamp) as handle:
                for line in handle:
                    stamped, path = line.split(None, 1)
                    path = path.strip()
                    if not path.startswith("build/"):
                        continue
                    full = os.path.join(self.paths.build_root, path[len("build/"):])
                    if full not in digests:
                        digests[full] = sha256(full) if os.path.isfile(full) else ""
                    ties += 1
                    if digests[full] != stamped:
                        broken.append(f"{file}<-{path}")
        if broken:
            self.fail(f"files not made from the build files now beside them: {' '.join(broken)}")
        if ties:
            self.note("stamps", f"every build file that the input stamps of the handed-off files name is current ({ties})")
        else:
            self.note("stamps", "no input stamp ties the handed-off files to each other, so that is unchecked")

    # COMMIT
    # The build was made from the committed sources where every source named
    # in its input stamps matches that commit.
    def commit(self):
        root = self.args.root
        self.revision = git(root, "rev-parse", "--short", self.args.commit).stdout.decode().strip()
        lines = set()
        for folder, _, names in os.walk(self.args.build):
            for name in names:
                if name.endswith(".inputs"):
                    with open(os.path.join(folder, name)) as handle:
                        lines.update(line.rstrip("\n") for line in handle if "  build/" not in line and line.strip())
        differ = []
        for line in sorted(lines):
            stamped, path = line.split(None, 1)
            shown = git(root, "show", f"{self.args.commit}:{path}", check=False).stdout
            if hashlib.sha256(shown).hexdigest() != stamped:
                differ.append(path)
        if not lines:
            self.note("commit", f"unknown, because the build has no input stamps ({self.args.commit} is {self.revision})")
            return self.revision + "?"
        if not differ:
            self.note("commit", f"{self.revision}, which holds every source named in the build's input stamps ({len(lines)})")
            return self.revision
        self.note("commit", f"{self.revision} with other contents of {' '.join(differ)}")
        return self.revision + "*"

    # GENERATED FILES
    def generated(self, file, what, generator):
        path = os.path.join(self.new, file)
        self.made.append((file, os.path.getsize(path), sha256(path), generator, what))

    def generate(self, modes):
        for mode, files in modes.items():
            if len(files) != 1:
                self.fail(f"mode {mode} has {len(files)} SDC files, and a stand-alone SDC is made from one")
        self.standalone(modes)
        if self.args.budgets:
            self.budgets(modes)
        self.timing_summary(modes)
        self.clocks()
        self.drop()
        if self.args.flat_check:
            self.flat()
        if self.args.change_report:
            self.change()

    # The project's SDC with this layout's clock arrival in place of the
    # sign-off helper, one file for each mode and corner.
    def standalone(self, modes):
        self.arrivals = {}
        for mode, (sdc,) in modes.items():
            for role, corner in ROLES:
                file = f"{self.design}_{mode}_{role}.sdc"
                design = {"top": self.design, "netlist": os.path.join(self.new, f"{self.design}.v"),
                          "spef": os.path.join(self.new, f"{self.design}_{role}.spef"),
                          "blocks": [os.path.abspath(pattern.replace("ROLE", role)) for pattern in self.args.block_lib]}
                heading = f"{self.design}, mode {mode} at the {role} corner ({corner}), stand-alone, from {sdc}"
                try:
                    arrivals = standalone_sdc.generate(
                        os.path.join(self.paths.root, sdc), mode, corner, design, self.work,
                        os.path.join(self.new, file), heading, self.run_path("report.json"), root=self.paths.root)
                except standalone_sdc.Failure as error:
                    self.fail(f"no stand-alone SDC of mode {mode} at {corner}: {error}")
                shown = ", ".join(f"{clock} {record['early']:.1f} to {record['late']:.1f} ps"
                                  for clock, record in sorted(arrivals.items()))
                self.say(f"{file}: {shown}")
                self.arrivals[(mode, corner)] = arrivals
                self.generated(file, f"constraints of mode {mode} at the {role} corner ({corner}), stand-alone",
                               "scripts/standalone_sdc.py")

    # PORT BUDGETS
    # Every pin's window from the budgets, counted from the clock arrival of
    # the stand-alone SDC of the same mode and corner, so that the budgets
    # time the partition as sign-off does.
    def budgets(self, modes):
        pins = lef_pins(os.path.join(self.new, f"{self.design}.lef"), self.design)
        for mode, (sdc,) in modes.items():
            with open(os.path.join(self.paths.root, sdc)) as handle:
                clocks = [CREATE_CLOCK.match(line).groups() for line in handle if CREATE_CLOCK.match(line)]
            if len(clocks) != 1:
                self.fail(f"{sdc} creates {len(clocks)} clocks on ports, and the budgets name one")
            clock, clock_port = clocks[0]
            try:
                table = check_flat.budget_table(self.args.budgets, mode)
            except check_flat.Failure as error:
                self.fail(str(error))
            lines = []
            for pin, direction in pins:
                if pin == clock_port:
                    continue
                early, late = check_flat.pin_budget(table, pin, direction)
                if late is None:
                    self.fail(f"{pin} has no budget in mode {mode} in {self.args.budgets}")
                command, sign = ("set_input_delay", "+") if direction == "input" else ("set_output_delay", "-")
                for side, value, edge in (("-max", late, "late"), ("-min", early, "early")):
                    lines.append(f"{command} -clock {clock} {side} [expr {{{round(value, 3):g} {sign} $arrival_{edge}}}] "
                                 f"[get_ports {{{pin}}}]")
            for role, corner in ROLES:
                record = self.arrivals[(mode, corner)].get(clock)
                if record is None:
                    self.fail(f"no clock arrival of {clock} in mode {mode} at {corner}")
                file = f"{self.design}_budgets_{mode}_{role}.sdc"
                with open(os.path.join(self.new, file), "w") as handle:
                    handle.write(f"# Port budgets of {self.design}, mode {mode} at the {role} corner ({corner}), "
                                 f"from {self.paths.show(self.args.budgets)}\n")
                    handle.write(f"# Each budget counts from the arrival of {clock} at {record['pin']}, the register "
                                 "nearest the mean arrival,\n# its late arrival for -max and its early one for -min. "
                                 "Read after the clocks, for example after\n# the stand-alone constraints of the same "
                                 "mode and corner, whose port delays these restate pin by pin.\n")
                    handle.write(f"set arrival_early {record['early']:.4f}\n")
                    handle.write(f"set arrival_late {record['late']:.4f}\n")
                    handle.write("\n".join(lines) + "\n")
                self.generated(file, f"port budgets of mode {mode} at the {role} corner ({corner}), per pin",
                               "scripts/handoff.py")

    # EXCERPTS
    def excerpt(self, name):
        check = self.check(name)
        lines = [f"{name}: {check['status']}"]
        width = max(len(item["name"]) for item in check["items"])
        lines += [f"  {item['name']:<{width}}  {item['status']:<4}  {item['text']}" for item in check["items"]]
        lines += [f"  note: {note}" for note in check.get("notes", [])]
        figures = check.get("figures", {})
        lines += [f"  {key} = {figures[key].get('value')}" for key in sorted(figures)]
        return lines

    def write_report(self, file, what, lines):
        path = os.path.join(self.new, file)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        self.generated(file, what, "scripts/handoff.py")

    def heading(self, what):
        return [f"{self.design} {what}, from {self.paths.show(self.args.run)} (verdict {self.report.get('verdict')})", ""]

    def timing_summary(self, modes):
        items = {item["name"]: item["text"] for item in self.check("slack")["items"]}
        lines = self.heading("worst slack by mode and corner")
        lines.append(f"{'mode':<6} {'corner':<7} {'setup ns':>10} {'output setup ns':>16} {'hold ns':>10} {'output hold ns':>15}")
        for mode in modes:
            for role, corner in ROLES:
                cells = []
                for kind in ("setup", "output_setup", "hold", "output_hold"):
                    text = items.get(f"{kind}/{mode}/{corner}")
                    if text is None and not kind.startswith("output"):
                        self.fail(f"the sign-off report gives no {kind} slack of mode {mode} at {corner}")
                    cells.append(text.split()[0] if text else "-")
                lines.append(f"{mode:<6} {corner:<7} {cells[0]:>10} {cells[1]:>16} {cells[2]:>10} {cells[3]:>15}")
        lines.append("")
        lines += self.excerpt("slack")
        self.write_report("reports/timing.txt", "worst slack by mode and corner, with their paths, from sign-off", lines)

    def clocks(self):
        lines = self.heading("clock insertion and skew") + self.excerpt("clocks")
        self.write_report("reports/clocks.txt", "clock insertion, skew and slew from sign-off", lines)

    def drop(self):
        lines = self.heading("static IR drop per rail") + self.excerpt("ir")
        if self.args.ir_check:
            output = self.judge(self.args.ir_check, r"^rail\s", "the IR drop of both levels")
            lines += ["", "Both levels, by the project's check:", ""] + output
            self.ir_verdict = output[-1]
        self.write_report("reports/ir.txt", "static IR drop per rail from sign-off", lines)

    def flat(self):
        output = self.judge(self.args.flat_check, r"^corner\s+mode\s", "the flat timing of both levels")
        self.flat_verdict = output[-1]
        self.write_report("reports/flat.txt", "flat timing of both levels, judged by the project's check",
                          [f"{self.design} flat timing of both levels, from {self.paths.show(os.path.dirname(self.args.flat_run[0]))}", ""] + output)

    def judge(self, command, table, what):
        """Runs one of the project's checks. Its verdict stands in the
        report, but a check that stopped before its table is no report."""
        result = subprocess.run(shlex.split(command), cwd=self.paths.root, capture_output=True, text=True)
        output = (result.stdout + result.stderr).rstrip("\n").splitlines()
        if not any(re.match(table, line) for line in output):
            for line in output[-5:]:
                print(f"  {line}")
            self.fail(f"no report of {what}")
        return output

    # NOTE OF THE CHANGE
    # The report of a metal-only change, with its verdict in the manifest.
    def change(self):
        source = self.paths.show(self.args.change_report)
        if not (os.path.isfile(self.args.change_report) and os.path.getsize(self.args.change_report)):
            self.fail(f"no change report {source}")
        with open(self.args.change_report) as handle:
            report = handle.read().rstrip("\n").split("\n")
        if not re.match(r"^metal report: (PASS|FAIL)", report[-1]):
            self.fail(f"{source} ends without the report's verdict")
        self.change_verdict = report[-1]
        # The note opens with the three answers that an integrator looks
        # for, and the whole report follows.
        summary = []
        for label, pattern in (("masks cut again", r"^masks cut again: (.+)$"),
                               ("spares placed, used and left", r"^all\s+(\d+)\s+(\d+)\s+(\d+)\s*$"),
                               ("nets changed", r"^(\d+ nets: .+)$")):
            found = [match for match in (re.match(pattern, line) for line in report) if match]
            if len(found) != 1:
                self.fail(f"{source} has {len(found)} lines for the {label}")
            summary.append(f"{label}: {' '.join(found[0].groups())}")
        self.write_report("change.txt", "note of the change: layers changed, spares used and nets changed",
                          [f"{self.name} change, from {source}", ""] + summary + [""] + report)

    def later_notes(self, verdict):
        self.note("reports", f"timing, clocks and IR drop of {self.paths.show(self.args.run)} (verdict {verdict})")
        if self.args.flat_check:
            self.note("flat", f"{self.paths.show(os.path.dirname(self.args.flat_run[0]))}, {self.flat_verdict}")
        if self.args.ir_check:
            self.note("ir levels", self.ir_verdict)
        if self.args.change_report:
            self.note("change", f"{self.paths.show(self.args.change_report)}, {self.change_verdict}")

    # MANIFEST
    def made_by(self, path, commit):
        if self.paths.in_build(path):
            return commit
        if self.paths.in_repository(path):
            relative = os.path.relpath(path, self.paths.root)
            shown = git(self.paths.root, "show", f"{self.args.commit}:{relative}", check=False).stdout
            with open(path, "rb") as handle:
                return self.revision + ("" if handle.read() == shown else "*")
        return commit

    # The views keep the table of the first release. The stand-alone
    # constraints, the budgets and the reports follow in a table of their own.
    def write_manifest(self, files, commit):
        views = [(file, size, digest, self.paths.show(os.path.dirname(source)), self.made_by(source, commit), what)
                 for file, size, digest, source, what in files[:self.view_count]]
        added = [(file, size, digest, self.paths.show(os.path.dirname(source)), self.made_by(source, commit), what)
                 for file, size, digest, source, what in files[self.view_count:]]
        added += [(file, size, digest, generator, self.made_by(os.path.join(self.paths.root, generator), commit), what)
                  for file, size, digest, generator, what in self.made]
        added.sort(key=lambda row: added_rank(row[0], self.design))
        lines = [self.name, "=" * len(self.name), ""] + self.notes + [""]
        row = "{:<26} {:>10}  {:<64}  {:<46} {:<9} {}"
        lines += [row.format("file", "bytes", "sha256", "made by", "commit", "what")]
        lines += [row.format(*cells) for cells in views]
        width = max(len(cells[0]) for cells in added)
        row = "{:<%d} {:>10}  {:<64}  {:<46} {:<9} {}" % width
        lines += ["", row.format("added file", "bytes", "sha256", "made by", "commit", "what")]
        lines += [row.format(*cells) for cells in added]
        with open(os.path.join(self.new, "MANIFEST.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


ADDED_ORDER = (r"change\.txt", r"{design}_(?!budgets_)\w+\.sdc", r"{design}_budgets_\w+\.sdc",
               r"reports/signoff_report\.json", r"reports/timing\.txt", r"reports/(setup|hold)_.*",
               r"reports/clocks\.txt", r"reports/ir\.txt", r"reports/ir_.*", r"reports/flat\.txt", r"reports/flat_.*")


def added_rank(file, design):
    for rank, pattern in enumerate(ADDED_ORDER):
        if re.fullmatch(pattern.format(design=re.escape(design)), file):
            return rank
    return len(ADDED_ORDER)


def lef_pins(path, macro):
    """The signal pins of a macro in its LEF, with their directions."""
    pins, pin, inside = [], None, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["PIN"]:
                pin = {"name": words[1]}
            elif inside and pin and words[:1] == ["DIRECTION"]:
                pin["direction"] = words[1].lower()
            elif inside and pin and words[:1] == ["USE"]:
                pin["use"] = words[1]
            elif inside and pin and words[:2] == ["END", pin["name"]]:
                if pin.get("use", "SIGNAL") == "SIGNAL":
                    if pin.get("direction") not in ("input", "output"):
                        raise Failure(f"{path}: pin {pin['name']} is {pin.get('direction')}, and budgets time inputs and outputs")
                    pins.append((pin["name"], pin["direction"]))
                pin = None
            elif inside and words[:2] == ["END", macro]:
                break
    if not pins:
        raise Failure(f"{path} gives no signal pin of {macro}")
    return pins


# WHOLE HAND-OFF
def manifest(args):
    lines = ["Snohomish-ATTN hand-off", "=======================", "",
             "Each folder holds the views of one configuration, as its own MANIFEST.txt lists them.",
             "A commit marked * does not hold every source of the build, as the commit line of its folder says.",
             "One marked ? could not be told, because the build has no input stamps."]
    for name in args.names:
        path = os.path.join(args.handoff, name, "MANIFEST.txt")
        if os.path.isfile(path):
            with open(path) as handle:
                lines += [""] + handle.read().rstrip("\n").split("\n")
    target = os.path.join(args.handoff, "MANIFEST.txt")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: manifest in {target}")


def require(args):
    paths = Paths(".", args.build_root)
    missing = [path for path in args.files if not (os.path.isfile(path) and os.path.getsize(path))]
    for path in missing:
        print(f"{args.label}: missing {paths.show(path)}")
    if missing:
        print(f"{args.label}: FAIL, {len(missing)} {args.what} are missing; {args.hint}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Packages the hand-off views of each configuration with a manifest.")
    commands = parser.add_subparsers(dest="command", required=True)

    package = commands.add_parser("package", help="one configuration's folder")
    package.add_argument("name")
    package.add_argument("--design", required=True)
    package.add_argument("--build", required=True, help="the configuration's build folder")
    package.add_argument("--views", required=True, help="the folder of its LEF and Liberty")
    package.add_argument("--config", required=True, help="its sign-off configuration")
    package.add_argument("--run", required=True, help="its sign-off run folder")
    package.add_argument("--handoff", required=True)
    package.add_argument("--work", required=True)
    package.add_argument("--build-root", required=True, help="the folder that build/ names in stamps and manifests")
    package.add_argument("--root", default=".", help="the repository")
    package.add_argument("--commit", default="HEAD", help="the commit that the build is set against")
    package.add_argument("--budgets", help="the port budgets, which a partition hands off per pin")
    package.add_argument("--block-lib", action="append", default=[],
                         help="Liberty of a hardened block inside, with ROLE in place of the corner's role")
    package.add_argument("--flat-run", action="append", default=[], help="a flat timing run folder (CORNER_MODE)")
    package.add_argument("--flat-check", help="the command that judges the flat timing runs")
    package.add_argument("--ir-check", help="the command that adds the drop of both levels")
    package.add_argument("--change-report", help="the report of a metal-only change, which becomes the folder's note")

    whole = commands.add_parser("manifest", help="the manifest of the whole hand-off")
    whole.add_argument("--handoff", required=True)
    whole.add_argument("names", nargs="+")

    needed = commands.add_parser("require", help="fails while one of the files is missing or empty")
    needed.add_argument("--label", required=True)
    needed.add_argument("--what", required=True)
    needed.add_argument("--hint", required=True)
    needed.add_argument("--build-root", required=True)
    needed.add_argument("files", nargs="+")

    args = parser.parse_args()
    if args.command == "manifest":
        manifest(args)
    elif args.command == "require":
        require(args)
    else:
        if bool(args.flat_run) != bool(args.flat_check):
            parser.error("--flat-run and --flat-check go together")
        try:
            Package(args).run()
        except Failure as error:
            print(error)
            sys.exit(1)


if __name__ == "__main__":
    main()
