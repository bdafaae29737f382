#!/usr/bin/env python3
"""Timing views against flat timing, pin by pin.

The level above times a level by its Liberty view: the top times each engine copy by
cone_engine_CORNER.lib, and the chip team times btag_top by btag_top_CORNER.lib. For each mode and
corner this check runs three sta sessions (scripts/view_timing.tcl):

  flat         both levels from their netlists and SPEFs, the reference;
  engine_view  the top from its netlist and SPEF, the engine copies by their view;
  top_view     btag_top by its view alone, in a wrapper with the same ports;

with the same port budgets, clocks, uncertainty and derates (the top's SDC of the mode), and
compares setup and hold slack at every engine pin of every copy (target model_edges) and at every
port of the top (target top_views). A view may read a pin at most MAX_OPTIMISM ps better than flat
timing. In func mode a functional pin may read at most MAX_PESSIMISM ps worse; the pessimism of
the other pins is reported. A target that misses is OPEN while its key heads a line of the pending
list, and FAIL otherwise. Anything that can't be read or run fails.

Environment: WORK, MODES, CORNERS, PENDING, TOP_NETLIST, ENGINE_NETLIST, TOP_VIEWS (the folder of
btag_top_CORNER.lib and .spef), ENGINE_VIEWS (of cone_engine_CORNER.lib and .spef), PLATFORM_DIR,
STA_JOBS, STA_SECONDS, and RUN (a list of the kinds to run; the others' reports are read from
WORK as they are).
"""

import os
import re
import shutil
import subprocess
import sys
import time

MAX_OPTIMISM = 5.0
MAX_PESSIMISM = 30.0
KINDS = ("flat", "engine_view", "top_view")
FUNCTIONAL = {
    "top": ("trk_", "seed_", "score_", "clu_", "ctl_"),
    "engine": ("bc_", "seed_", "score_", "cfg_"),
}
NOT_FUNCTIONAL = {"top": ("ctl_rst_n", "ctl_clk"), "engine": ()}
TARGETS = {"engine": "model_edges", "top": "top_views"}

root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
os.chdir(root)
env = os.environ
work = env.get("WORK", "build/checks/views")
modes = env.get("MODES", "func shift").split()
corners = env.get("CORNERS", "SS TT FF").split()
pending_file = env.get("PENDING", "signoff/pending")
top_netlist = env.get("TOP_NETLIST", "build/btag_top/views/btag_top.v")
engine_netlist = env.get("ENGINE_NETLIST", "build/cone_engine/views/cone_engine.v")
top_views = env.get("TOP_VIEWS", "build/btag_top/views")
engine_views = env.get("ENGINE_VIEWS", "build/cone_engine/views")
platform = env.get("PLATFORM_DIR", os.path.join(env.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
sta_jobs = int(env.get("STA_JOBS", "6"))
sta_seconds = int(env.get("STA_SECONDS", "1800"))
run_kinds = env.get("RUN", " ".join(KINDS)).split()

os.makedirs(work, exist_ok=True)
summary_path = os.path.join(work, "summary.txt")
if os.path.exists(summary_path):
    os.remove(summary_path)
counts = {"PASS": 0, "OPEN": 0, "FAIL": 0}


def judge(verdict, name, text):
    counts[verdict] += 1
    line = "%s %s: %s" % (verdict, name, text)
    print(line, flush=True)
    with open(summary_path, "a") as summary:
        summary.write(line + "\n")


def finish():
    judge_line = "%d passed, %d open, %d failed" % (counts["PASS"], counts["OPEN"], counts["FAIL"])
    print(judge_line)
    with open(summary_path, "a") as summary:
        summary.write(judge_line + "\n")
    sys.exit(0 if counts["FAIL"] == 0 and counts["PASS"] + counts["OPEN"] > 0 else 1)


def pending(key):
    if not os.path.isfile(pending_file):
        return False
    with open(pending_file) as lines:
        return any(line.split()[:1] == [key] for line in lines)


def target(key, name, ok, text):
    if ok:
        judge("PASS", "%s %s" % (name, key), text)
    elif pending(key):
        judge("OPEN", "%s %s" % (name, key), "%s, listed in %s" % (text, pending_file))
    else:
        judge("FAIL", "%s %s" % (name, key), text)


def engine_count():
    with open("rtl/btag_pkg.sv") as package:
        found = re.search(r"localparam int ENGINES = (\d+);", package.read())
    return found.group(1) if found else None


def write_wrapper(path):
    """A module that holds btag_top as one cell, with btag_top's ports of the netlist's header."""
    with open(top_netlist) as netlist:
        text = netlist.read()
    header = re.search(r"^module btag_top\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise RuntimeError("no module btag_top header in %s" % top_netlist)
    ports = []
    declarations = []
    for match in re.finditer(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z_0-9]*)\s*;", header.group(2), re.M):
        direction, width, name = match.groups()
        ports.append(name)
        declarations.append("  %s %s%s;" % (direction, width + " " if width else "", name))
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    if sorted(listed) != sorted(ports):
        raise RuntimeError("the btag_top header lists %d ports and declares %d" % (len(listed), len(ports)))
    with open(path, "w") as wrapper:
        wrapper.write("// Generated by scripts/view_check.py from %s.\n" % top_netlist)
        wrapper.write("module btag_view_wrapper (%s);\n" % ", ".join(ports))
        wrapper.write("\n".join(declarations) + "\n")
        wrapper.write("  btag_top u_top (%s);\n" % ", ".join(".%s(%s)" % (name, name) for name in ports))
        wrapper.write("endmodule\n")
    return len(ports)


def report_path(kind, mode, corner):
    return os.path.join(work, "%s_%s_%s.txt" % (kind, mode, corner))


def run_sessions(kinds, engines):
    jobs = []
    for mode in modes:
        for corner in corners:
            low = corner.lower()
            for kind in kinds:
                report = report_path(kind, mode, corner)
                if os.path.exists(report):
                    os.remove(report)
                session = dict(env)
                session.update({
                    "KIND": kind, "MODE": mode, "CORNER": corner, "REPORT": report,
                    "REFERENCE": os.path.join(work, "reference_%s_%s.txt" % (mode, corner)),
                    "PLATFORM_DIR": platform, "ENGINES": engines,
                    "TOP_NETLIST": top_netlist, "ENGINE_NETLIST": engine_netlist,
                    "TOP_SPEF": os.path.join(top_views, "btag_top_%s.spef" % low),
                    "ENGINE_SPEF": os.path.join(engine_views, "cone_engine_%s.spef" % low),
                    "ENGINE_LIBERTY": os.path.join(engine_views, "cone_engine_%s.lib" % low),
                    "TOP_LIBERTY": os.path.join(top_views, "btag_top_%s.lib" % low),
                    "WRAPPER": os.path.join(work, "wrapper.v"),
                })
                jobs.append((kind, mode, corner, session))
    running = []
    while jobs or running:
        while jobs and len(running) < sta_jobs:
            kind, mode, corner, session = jobs.pop(0)
            log = open(report_path(kind, mode, corner)[:-4] + ".log", "w")
            process = subprocess.Popen(
                ["timeout", str(sta_seconds), "sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                 "scripts/view_timing.tcl"], env=session, stdout=log, stderr=subprocess.STDOUT)
            running.append((kind, mode, corner, process, log))
        time.sleep(2)
        for entry in list(running):
            kind, mode, corner, process, log = entry
            status = process.poll()
            if status is None:
                continue
            running.remove(entry)
            log.close()
            name = "%s %s %s sta" % (kind, mode, corner)
            with open(log.name) as text:
                errors = [line.strip() for line in text if line.startswith("Error")]
            if status == 124:
                judge("FAIL", name, "no end after %d s, see %s" % (sta_seconds, log.name))
            elif status != 0:
                judge("FAIL", name, "exit %d, see %s" % (status, log.name))
            elif errors:
                judge("FAIL", name, errors[0])


def read_report(kind, mode, corner):
    """{(scope, pin): (setup, hold)} with None for "none", or None where the report is unusable."""
    path = report_path(kind, mode, corner)
    name = "%s %s %s report" % (kind, mode, corner)
    if not os.path.isfile(path):
        judge("FAIL", name, "%s is missing" % path)
        return None
    pins = {}
    ended = False
    with open(path) as lines:
        first = lines.readline().rstrip("\n")
        if first != "view_timing %s %s %s" % (kind, mode, corner):
            judge("FAIL", name, "first line is '%s'" % first)
            return None
        number = r"(-?\d+\.\d|none)"
        for line in lines:
            line = line.rstrip("\n")
            match = re.fullmatch(r"pin ([A-Za-z_0-9]+) ([A-Za-z_0-9\[\]]+) %s %s" % (number, number), line)
            if match and not ended:
                scope, pin, setup, hold = match.groups()
                pins[(scope, pin)] = tuple(None if value == "none" else float(value) for value in (setup, hold))
            elif line == "end" and not ended:
                ended = True
            else:
                judge("FAIL", name, "unparsed line: %s" % line)
                return None
    if not ended:
        judge("FAIL", name, "%s has no end" % path)
        return None
    return pins


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def functional(level, pin):
    return pin not in NOT_FUNCTIONAL[level] and pin.startswith(FUNCTIONAL[level])


def compare(level, mode, corner, flat, view):
    name = "%s %s" % (mode, corner)
    key = TARGETS[level]
    flat_pins = {entry: slacks for entry, slacks in flat.items() if (entry[0] == "top") == (level == "top")}
    view_pins = {entry: slacks for entry, slacks in view.items() if (entry[0] == "top") == (level == "top")}
    if not flat_pins:
        judge("FAIL", "%s %s" % (name, key), "no %s pins in the flat report" % level)
        return
    missing = sorted(set(flat_pins) ^ set(view_pins))
    if missing:
        judge("FAIL", "%s %s" % (name, key), "%d pins are in one report only, first %s" % (len(missing), "/".join(missing[0])))
        return
    rows = []
    one_sided = []
    for entry in sorted(flat_pins):
        scope, pin = entry
        for index, check in enumerate(("setup", "hold")):
            a, b = view_pins[entry][index], flat_pins[entry][index]
            if a is None and b is None:
                continue
            if a is None or b is None:
                one_sided.append("%s %s %s (view %s, flat %s)" % (scope, pin, check, a, b))
                continue
            difference = round(a - b, 1)
            bound = None
            if difference > MAX_OPTIMISM:
                bound = "optimistic"
            elif mode == "func" and functional(level, pin) and difference < -MAX_PESSIMISM:
                bound = "pessimistic"
            rows.append((difference, scope, pin, check, a, b, bound))
    table = os.path.join(work, "compare_%s_%s_%s.txt" % (level, mode, corner))
    with open(table, "w") as out:
        out.write("# view minus flat slack in ps, the most optimistic first; bound %.0f ps better%s\n"
                  % (MAX_OPTIMISM, ", %.0f ps worse on functional pins" % MAX_PESSIMISM if mode == "func" else ""))
        out.write("# difference scope pin check view flat verdict\n")
        for difference, scope, pin, check, a, b, bound in sorted(rows, key=lambda row: (-row[0], row[1], row[2], row[3])):
            out.write("%.1f %s %s %s %.1f %.1f %s\n" % (difference, scope, pin, check, a, b, bound or "within"))
    if one_sided:
        judge("FAIL", "%s %s" % (name, key), "%d checks timed in one session only, first %s" % (len(one_sided), one_sided[0]))
    if not rows:
        judge("FAIL", "%s %s" % (name, key), "no pin is timed in both sessions")
        return
    worst = max(rows, key=lambda row: row[0])
    over = [row for row in rows if row[6] == "optimistic"]
    text = "%d checks at %d pins; the view reads at most %.1f ps better (%s %s %s: %.1f ps by the view, %.1f flat)" % (
        len(rows), len({row[1:3] for row in rows}), worst[0], worst[1], worst[2], worst[3], worst[4], worst[5])
    if over:
        groups = sorted({"%s %s %s" % (row[1], group_of(row[2]), row[3]) for row in over})
        text += "; %d over %.0f ps, in %s" % (len(over), MAX_OPTIMISM, ", ".join(groups[:8]) + (" and more" if len(groups) > 8 else ""))
    target(key, name, not over, text + "; pins in " + table)
    for kind_of_pin in ("functional", "other"):
        subset = [row for row in rows if functional(level, row[2]) == (kind_of_pin == "functional")]
        if not subset:
            continue
        least = min(subset, key=lambda row: row[0])
        text = "%s pins: at most %.1f ps worse by the view (%s %s %s: %.1f ps by the view, %.1f flat)" % (
            kind_of_pin, -least[0], least[1], least[2], least[3], least[4], least[5])
        if kind_of_pin == "functional" and mode == "func":
            worse = [row for row in subset if row[6] == "pessimistic"]
            if worse:
                text += "; %d over %.0f ps" % (len(worse), MAX_PESSIMISM)
            target(key + "_pessimism", name, not worse, text)
        else:
            print("NOTE %s %s: %s" % (name, key, text))
            with open(summary_path, "a") as summary:
                summary.write("NOTE %s %s: %s\n" % (name, key, text))


def main():
    engines = engine_count()
    if engines is None:
        judge("FAIL", "inputs", "rtl/btag_pkg.sv gives no ENGINES")
        finish()
    needed = ["constraints/btag_top.%s.sdc" % mode for mode in modes] + ["/opt/signoff/sdc.tcl"]
    for corner in corners:
        low = corner.lower()
        if "flat" in run_kinds:
            needed += [top_netlist, engine_netlist, os.path.join(top_views, "btag_top_%s.spef" % low),
                       os.path.join(engine_views, "cone_engine_%s.spef" % low)]
        if "engine_view" in run_kinds:
            needed += [top_netlist, os.path.join(top_views, "btag_top_%s.spef" % low),
                       os.path.join(engine_views, "cone_engine_%s.lib" % low)]
        if "top_view" in run_kinds:
            needed += [top_netlist, os.path.join(top_views, "btag_top_%s.lib" % low),
                       os.path.join(engine_views, "cone_engine_%s.lib" % low)]
    missing = False
    for path in sorted(set(needed)):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            judge("FAIL", "inputs", "%s is missing or empty" % path)
            missing = True
    if [kind for kind in run_kinds if kind not in KINDS]:
        judge("FAIL", "inputs", "RUN names a kind other than %s" % ", ".join(KINDS))
        missing = True
    if run_kinds and not shutil.which("sta"):
        judge("FAIL", "inputs", "no sta on the path")
        missing = True
    if missing:
        finish()
    if "top_view" in run_kinds:
        try:
            write_wrapper(os.path.join(work, "wrapper.v"))
        except RuntimeError as error:
            judge("FAIL", "inputs", str(error))
            finish()
    # The flat sessions write the reference arrivals that the others read.
    if "flat" in run_kinds:
        run_sessions(["flat"], engines)
    run_sessions([kind for kind in run_kinds if kind != "flat"], engines)

    for mode in modes:
        for corner in corners:
            reports = {kind: read_report(kind, mode, corner) for kind in KINDS}
            if reports["flat"] is None:
                continue
            for level, kind in (("engine", "engine_view"), ("top", "top_view")):
                if reports[kind] is not None:
                    compare(level, mode, corner, reports["flat"], reports[kind])
    finish()


main()
