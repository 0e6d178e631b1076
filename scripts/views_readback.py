#!/usr/bin/env python3
import argparse
import concurrent.futures
import difflib
import os
import re
import shlex
import subprocess
import sys
import textwrap
from collections import Counter, defaultdict

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
CORNER_LIBRARIES = {"slow": "_SS_", "typ": "_TT_", "fast": "_FF_"}
CASE_VALUES = {"func": "0", "shift": "1"}
SESSION_TIME_OUT = 3600  # s
SLACK_TOLERANCE = 0.001  # ps

# Words that tie a constraints file to the project or to a Tcl session
NOT_STANDALONE = [
    (re.compile(r"^\s*source\b", re.M), "sources another file"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the sign-off helper"),
    (re.compile(r"::env\b|\benv\(|\bTIMING_MODE\b"), "reads the environment"),
    (re.compile(r"^\s*(if|proc|foreach|for|while|set)\s", re.M), "holds Tcl control flow or variables"),
    (re.compile(r"\$"), "uses a Tcl variable"),
    (re.compile(r"/opt/|/work/"), "names a path"),
]
WARNING = re.compile(r"^(Warning|Error|\[WARNING|\[ERROR)")


class Summary:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def section(self, title):
        self.lines += ["", title, "-" * len(title)]

    def check(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed

    def info(self, name, detail):
        self.lines.append(f"INFO {name}: {detail}")

    def text(self):
        return "\n".join(self.lines).strip() + "\n"


# CONSTRAINTS TEXT
def standalone_problems(text):
    """What keeps a constraints file from being read on its own. Object names
    in braces may hold a dollar sign, as the synthesized register names do."""
    bare = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    bare = re.sub(r"\[get_\w+ \{[^{}]*\}\]", "[]", bare)
    return [reason for pattern, reason in NOT_STANDALONE if pattern.search(bare)]


def mode_problems(text, mode):
    """Case analysis of a mode's constraints, which the mode switch sets."""
    cases = re.findall(r"^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", text, re.M)
    if cases != [CASE_VALUES[mode]]:
        return [f"scan_en is held at {', '.join(cases) or 'no value'}, not {CASE_VALUES[mode]}"]
    return []


def period_problems(text, clock, period):
    """Whether the constraints give the clock exactly the period, in ps."""
    found = re.findall(rf"^create_clock -name {re.escape(clock)} -period (\S+) ", text, re.M)
    if len(found) != 1:
        return [f"{clock} is created {len(found)} times, not once"]
    try:
        written = float(found[0])
    except ValueError:
        return [f"{clock}'s period {found[0]} is not a number"]
    if abs(written - period) > 1e-6:
        return [f"{clock}'s period is {written:g} ps, not {period:g} ps"]
    return []


def clock_lines(text):
    return sorted(line for line in text.splitlines() if line.startswith("create_clock "))


# LOGS
def read_log(path):
    """Lines of a session's log, by the phase that the session announced."""
    phases = defaultdict(list)
    phase = "libraries"
    try:
        with open(path, errors="replace") as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("VIEWS phase "):
                    phase = line.split()[2]
                phases[phase].append(line)
    except OSError:
        return None
    return phases


def warning_key(line):
    """A warning without its file and line, so repeats count as one."""
    match = re.match(r"^(Warning|Error) (\d+): \S+ line \d+, (.*)$", line)
    if match:
        return f"{match.group(1)} {match.group(2)}: {match.group(3)}"
    return line.strip()


def warnings(lines):
    """Warnings and errors among the lines, each with the names listed below it."""
    found = []
    for line in lines:
        if WARNING.match(line):
            found.append((warning_key(line), []))
        elif found and line.startswith("  "):
            found[-1][1].append(line.strip())
    return found


def counted(found):
    counts = Counter(message for message, _ in found)
    return "; ".join(f"{message} ({count}x)" if count > 1 else message for message, count in counts.items())


def views_values(phases, kind):
    return [line.split()[2:] for lines in phases.values() for line in lines if line.startswith(f"VIEWS {kind} ")]


def slacks(phases):
    return {(corner, check): (float(worst), float(total))
            for corner, check, worst, total in views_values(phases, "slack") if corner in CORNERS}


def compare_slacks(written, read):
    problems = []
    for key in sorted(set(written) | set(read)):
        if key not in written or key not in read:
            problems.append(f"{' '.join(key)} is missing from the {'writing' if key not in written else 'reading'} session")
        elif any(abs(a - b) > SLACK_TOLERANCE for a, b in zip(written[key], read[key])):
            problems.append(f"{' '.join(key)} is {read[key][0]:.3f} ps against {written[key][0]:.3f} ps")
    return problems


def compressed(names):
    """Bus bits as ranges: pixel_data[12:15] for four bits in a row."""
    buses = defaultdict(list)
    single = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            single.append(name)
    parts = list(single)
    for bus, bits in sorted(buses.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return ", ".join(sorted(parts))


# SESSIONS
def run(command, log, environment, work):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=work, timeout=SESSION_TIME_OUT)
        return result.returncode
    except subprocess.TimeoutExpired:
        return "time-out"
    except OSError as error:
        return str(error)


def session_environment(**values):
    environment = {name: value for name, value in os.environ.items() if name != "TIMING_MODE"}
    environment.update({name: str(value) for name, value in values.items()})
    return environment


def timing_session(arguments, mode):
    views = arguments.views
    environment = session_environment(
        DESIGN=arguments.design, MODE=mode,
        VIEW_NETLIST=os.path.join(views, f"{arguments.design}.v"),
        VIEW_SPEF=os.path.join(views, f"{arguments.design}.spef"),
        VIEW_SDC=os.path.join(views, f"{arguments.design}_{mode}.sdc"),
        ROUNDTRIP_SDC=os.path.join(arguments.work, f"roundtrip_{mode}.sdc"),
        SLOW_LIBS=" ".join(arguments.slow_libs), TYPICAL_LIBS=" ".join(arguments.typical_libs),
        FAST_LIBS=" ".join(arguments.fast_libs))
    threads = max(1, arguments.threads // len(MODES))
    command = shlex.split(arguments.timer) + ["-threads", str(threads),
                                              os.path.join(arguments.scripts, "views_timing.tcl")]
    return run(command, os.path.join(arguments.work, f"timing_{mode}.log"), environment, arguments.work)


def model_session(arguments, corner):
    environment = session_environment(
        DESIGN=arguments.design, HOST=arguments.host_top, HOST_NETLIST=arguments.host,
        TECH_LEF=arguments.tech_lef, VIEW_LEF=os.path.join(arguments.views, f"{arguments.design}.lef"),
        VIEW_LIBERTY=os.path.join(arguments.views, f"{arguments.design}_{corner}.lib"),
        FUNC_SDC=os.path.join(arguments.views, f"{arguments.design}_func.sdc"))
    command = shlex.split(arguments.layout_timer) + [os.path.join(arguments.scripts, "views_model.tcl")]
    return run(command, os.path.join(arguments.work, f"model_{corner}.log"), environment, arguments.work)


def abstract_check(arguments, layout=None, log="abstract.log"):
    command = [sys.executable, os.path.join(arguments.scripts, "check_abstract.py"),
               "--lef", os.path.join(arguments.views, f"{arguments.design}.lef"),
               "--def", layout or arguments.layout, "--design", arguments.design, "--tech-lef", arguments.tech_lef,
               "--cell-lefs", *arguments.cell_lefs]
    return run(command, os.path.join(arguments.work, log), dict(os.environ), arguments.work)


# JUDGEMENTS
def judge_files(summary, arguments):
    summary.section("Files")
    expected = [f"{arguments.design}.{kind}" for kind in ("gds", "lef", "v", "spef")]
    expected += [f"{arguments.design}_{corner}.lib" for corner in CORNERS]
    expected += [f"{arguments.design}_{mode}.sdc" for mode in MODES]
    present = set(os.listdir(arguments.views)) if os.path.isdir(arguments.views) else set()
    for name in expected:
        path = os.path.join(arguments.views, name)
        size = os.path.getsize(path) if name in present else 0
        summary.check(name, size > 0, f"{size:,} bytes" if size else "missing or empty")
    extra = sorted(present - set(expected) - {"readback.txt"})
    if extra:
        summary.info("other files", ", ".join(extra))
    return all(name in present for name in expected)


def judge_constraints_text(summary, arguments):
    summary.section("Constraints as written")
    texts = {}
    for mode in MODES:
        path = os.path.join(arguments.views, f"{arguments.design}_{mode}.sdc")
        with open(path, errors="replace") as handle:
            texts[mode] = handle.read()
        problems = standalone_problems(texts[mode]) + mode_problems(texts[mode], mode)
        references = Counter(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", texts[mode]))
        summary.check(f"{mode} stands alone", not problems, "; ".join(problems) or
                      f"{len(texts[mode].splitlines())} lines, scan_en held at {CASE_VALUES[mode]}, "
                      f"port delays against " + ", ".join(f"{pin} ({count})" for pin, count in sorted(references.items())))
        for line in clock_lines(texts[mode]):
            summary.info(f"{mode} clock", line)
    for mode, clock, period in arguments.period:
        problems = period_problems(texts[mode], clock, period)
        summary.check(f"{mode} {clock} period", not problems, "; ".join(problems) or f"{period:g} ps, as required")
    summary.check("modes differ", clock_lines(texts["func"]) != clock_lines(texts["shift"]),
                  "the two modes define their clocks differently")


def judge_timing(summary, arguments, mode, status):
    summary.section(f"Mode {mode} read back on the routed netlist and its parasitics")
    phases = read_log(os.path.join(arguments.work, f"timing_{mode}.log"))
    written = read_log(os.path.join(arguments.logs, f"sdc_{mode}.log"))
    summary.check("session", status == 0 and phases is not None and "rewrite" in phases,
                  f"the timer exited with {status}" + ("" if phases and "rewrite" in phases else
                                                       ", before writing the constraints again"))
    if phases is None:
        return
    library_warnings = warnings(phases.get("libraries", []))
    summary.info("libraries", f"{len(library_warnings)} warnings: {counted(library_warnings)}")
    netlist_warnings = warnings(phases.get("netlist", []) + phases.get("parasitics", []))
    summary.check("netlist and parasitics", not netlist_warnings, counted(netlist_warnings) or "read without warnings")
    annotation = views_values(phases, "unannotated")
    if annotation:
        drivers, loaded, *names = annotation[0]
        summary.check("parasitics", loaded == "0",
                      f"{drivers} drivers have no parasitics, and {loaded} of them drive a load" +
                      (f", such as {', '.join(names)}" if names else ""))
    else:
        summary.check("parasitics", False, "the annotation was not reported")
    scan = views_values(phases, "scan")
    summary.check("scan flops", bool(scan) and int(scan[0][-1]) > 0,
                  f"{scan[0][-1]} in the netlist" if scan else "not counted")

    read_warnings = warnings(phases.get("constraints", []))
    summary.check("constraints read", "constraints" in phases and not read_warnings,
                  counted(read_warnings) or "no warning while reading")

    setup = warnings(phases.get("setup", []))
    written_setup = warnings(written.get("setup", [])) if written else None
    summary.check("setup check", written_setup is not None and setup == written_setup,
                  (counted(setup) or "clean") + (", as with the project's constraints" if setup == written_setup else
                                                 f", against {counted(written_setup or []) or 'clean'} with the project's constraints"))

    read_slacks = slacks(phases)
    written_slacks = slacks(written) if written else {}
    problems = compare_slacks(written_slacks, read_slacks) if written_slacks else ["the writing session has no slacks"]
    summary.check("same slack as the project's constraints", not problems and len(read_slacks) == 2 * len(CORNERS),
                  "; ".join(problems) or ", ".join(f"{corner} {check} {value[0]:.1f} ps"
                                                   for (corner, check), value in sorted(read_slacks.items())))
    negative = [f"{corner} {check}" for (corner, check), value in read_slacks.items() if value[0] < 0]
    if negative:
        summary.info("negative slack", ", ".join(negative))
    timing_warnings = warnings(phases.get("timing", []))
    if timing_warnings:
        summary.info("timing", counted(timing_warnings))

    roundtrip = os.path.join(arguments.work, f"roundtrip_{mode}.sdc")
    original = os.path.join(arguments.views, f"{arguments.design}_{mode}.sdc")
    if os.path.exists(roundtrip):
        with open(original) as first, open(roundtrip) as second:
            difference = list(difflib.unified_diff(first.readlines(), second.readlines(), n=0))
        summary.check("written again", not difference,
                      "the timer writes back the same file" if not difference else
                      f"{len(difference)} lines differ, such as {difference[3].strip() if len(difference) > 3 else ''}")
    else:
        summary.check("written again", False, "no file was written")


def judge_models(summary, arguments, statuses):
    summary.section("Abstract and timing models in a host netlist")
    summary.lines += textwrap.wrap(
        "The host's ports have no delay outside the block, so a setup slack is the part of the cycle that the "
        "block leaves to its neighbor, and a negative hold slack is the delay after the clock edge at the "
        "block's pin that the neighbor must add.", 100)
    structures = {}
    for corner in CORNERS:
        phases = read_log(os.path.join(arguments.work, f"model_{corner}.log"))
        status = statuses[corner]
        summary.check(f"{corner} session", status == 0 and phases is not None and "timing" in phases,
                      f"the timer exited with {status}")
        if phases is None:
            continue
        read_warnings = warnings(phases.get("libraries", []) + phases.get("liberty", []) + phases.get("netlist", []))
        mismatches = [(" ".join(values), []) for values in views_values(phases, "mismatch")]
        summary.check(f"{corner} read and linked", not read_warnings and not mismatches,
                      counted(read_warnings + mismatches) or
                      " ".join(" ".join(values) for values in views_values(phases, "pins")))
        pins = defaultdict(list)
        for name, direction, kind, *clocks in views_values(phases, "pin"):
            pins[(direction, kind, " ".join(clocks))].append(name)
        structures[corner] = {key: sorted(names) for key, names in pins.items()}
        arcs = ", ".join(f"{values[0]} {values[1].replace('_', ' ')}" for values in views_values(phases, "arcs"))
        summary.info(f"{corner} arcs", arcs)
        for check, direction, *values in views_values(phases, "worst"):
            summary.info(f"{corner} {check} slack {'from inputs' if direction == 'from' else 'to outputs'}",
                         f"{float(values[0]):.1f} ps at {values[1]}" if len(values) == 2 else "no path")
        timing_warnings = warnings(phases.get("timing", []))
        if timing_warnings:
            summary.info(f"{corner} timing", counted(timing_warnings))
    if not structures:
        return
    first = structures[next(iter(structures))]
    summary.check("same pins and arcs at every corner", all(structure == first for structure in structures.values()),
                  "each model gives every pin the same kind of arc and clock")
    for (direction, kind, clocks), names in sorted(first.items()):
        if kind == "setup":
            label = f"inputs with setup and hold checks against {clocks}"
        elif kind == "clock_to_output":
            label = f"outputs with clock-to-output arcs from {clocks}"
        elif kind == "none":
            label = f"{direction}s without any arc"
        else:
            roles = ", ".join(role.strip("{}").replace("_", " ") for role in clocks.split())
            label = f"{direction}s with only {roles} arcs"
        many = kind in ("setup", "clock_to_output") and len(names) > 40
        summary.info(label, f"{len(names)}" + ("" if many else f": {compressed(names)}"))


def liberty_header(path):
    """Library name and nominal conditions from the head of a Liberty file."""
    found = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*(library|nom_voltage|nom_temperature|time_unit)\s*[(:]\s*\"?([^\")\s;]+)", line)
            if match:
                found.setdefault(match.group(1), match.group(2))
            if len(found) == 4 or line.lstrip().startswith("cell"):
                break
    return found


def judge_generation(summary, arguments):
    summary.section("Timing model sessions")
    try:
        with open(arguments.model_sdc, errors="replace") as handle:
            model_constraints = handle.read()
    except OSError:
        model_constraints = None
    if model_constraints is None:
        summary.check("model constraints", False, f"no file {arguments.model_sdc}")
    else:
        cases = re.findall(r"^set_case_analysis .*$", model_constraints, re.M)
        derates = sorted(set(re.findall(r"^set_timing_derate .*$", model_constraints, re.M)))
        exceptions = len(re.findall(r"^set_(false_path|max_delay|multicycle_path)\b", model_constraints, re.M))
        summary.info("model constraints", f"{os.path.basename(arguments.model_sdc)}, with " +
                     (f"case analysis {'; '.join(cases)}" if cases else "no case analysis") +
                     f", {exceptions} path exceptions and the derates {'; '.join(derates) or 'none'}")
    conditions = set()
    for corner in CORNERS:
        path = os.path.join(arguments.logs, f"abstract_{corner}.log")
        phases = read_log(path)
        if phases is None:
            summary.check(f"{corner} libraries", False, f"no log {path}")
            continue
        lines = [line for lines in phases.values() for line in lines]
        libraries = [line.split()[-1] for line in lines if line.startswith("read_liberty ")]
        foreign = [os.path.basename(library) for library in libraries
                   if CORNER_LIBRARIES[corner] not in library and
                   any(token in library for token in CORNER_LIBRARIES.values())]
        written = any(line.startswith(f"write_timing_model -scene {corner} ") for line in lines)
        summary.check(f"{corner} libraries", libraries and not foreign and written,
                      f"{len(foreign)} libraries of another corner, such as {foreign[0]}" if foreign else
                      f"{len(libraries)} libraries, all of this corner or of every corner" +
                      ("" if written else ", but no model was written"))
        session_warnings = warnings(lines)
        if session_warnings:
            summary.info(f"{corner} warnings", counted(session_warnings))
        header = liberty_header(os.path.join(arguments.views, f"{arguments.design}_{corner}.lib"))
        conditions.add((header.get("nom_voltage"), header.get("nom_temperature")))
        summary.info(f"{corner} model", f"library {header.get('library')}, {header.get('nom_voltage')} V, "
                                        f"{header.get('nom_temperature')} C, time unit {header.get('time_unit')}")
    summary.check("distinct corners", len(conditions) == len(CORNERS),
                  f"{len(conditions)} different nominal conditions in {len(CORNERS)} models")


def judge_abstract(summary, arguments, status, log="abstract.log", title="Abstract against the routed layout"):
    summary.section(title)
    try:
        with open(os.path.join(arguments.work, log)) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError:
        lines = []
    for line in lines:
        match = re.match(r"^(PASS|FAIL|INFO) (.*?): (.*)$", line)
        if match and match.group(1) == "INFO":
            summary.info(match.group(2), match.group(3))
        elif match:
            summary.check(match.group(2), match.group(1) == "PASS", match.group(3))
    summary.check("abstract check", status == 0 and lines, f"the check exited with {status}")


def judge_layout(summary, arguments):
    summary.section("Layout")
    try:
        import klayout.db as database
        layout = database.Layout()
        layout.read(os.path.join(arguments.views, f"{arguments.design}.gds"))
    except Exception as error:  # a missing module or an unreadable file both end the check
        summary.check("read", False, f"the layout could not be read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    summary.check("top cell", tops == [arguments.design], f"top cells: {', '.join(tops)}")
    if arguments.design not in tops:
        return
    top = layout.cell(arguments.design)
    box = top.dbbox()
    summary.info("extent", f"{box.left:g} {box.bottom:g} to {box.right:g} {box.top:g} um")
    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    summary.info("instances", f"{sum(placed.values()):,} of {len(placed)} cells in the top cell")
    for name in sorted(placed):
        cell = layout.cell(name)
        if cell.is_empty():
            summary.info("empty cell", f"{name} ({placed[name]} instances) has no shapes")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back as an integrator would.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--logs", required=True, help="folder of the sessions that wrote the views")
    parser.add_argument("--work", required=True, help="folder for the read-back sessions")
    parser.add_argument("--layout", required=True, help="routed DEF that the abstract is compared with")
    parser.add_argument("--model-sdc", required=True, help="constraints that the timing models were written from")
    parser.add_argument("--host", required=True, help="netlist that instantiates the block")
    parser.add_argument("--host-top", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEF files of the cells and macros inside")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--typical-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command that runs an OpenSTA script")
    parser.add_argument("--layout-timer", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period", action="append", default=[], metavar="MODE:CLOCK=PS",
                        help="a clock period that a mode's constraints must give, in ps")
    parser.add_argument("--footprint", help="routed DEF of a layout whose footprint the abstract must match too")
    arguments = parser.parse_args()
    periods = []
    for value in arguments.period:
        match = re.fullmatch(r"(\w+):(\w+)=([0-9]+(?:\.[0-9]+)?)", value)
        if not match or match.group(1) not in MODES:
            parser.error(f"--period {value} is not MODE:CLOCK=PS with a mode of {', '.join(MODES)}")
        periods.append((match.group(1), match.group(2), float(match.group(3))))
    arguments.period = periods
    if arguments.footprint:
        arguments.footprint = os.path.abspath(arguments.footprint)
    arguments.scripts = os.path.dirname(os.path.abspath(__file__))
    for name in ("views", "logs", "work", "layout", "model_sdc", "host", "tech_lef"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    arguments.cell_lefs = [os.path.abspath(path) for path in arguments.cell_lefs]
    os.makedirs(arguments.work, exist_ok=True)

    summary = Summary()
    title = f"Read-back of the {arguments.design} views"
    summary.lines += [title, "=" * len(title), ""] + textwrap.wrap(
                      f"The constraints of each mode are read with the routed netlist and its parasitics at the "
                      f"{', '.join(CORNERS)} corners, in one session of {shlex.split(arguments.timer)[0]} for each mode. "
                      f"The abstract and each corner's timing model are read with a host netlist "
                      f"({os.path.basename(arguments.host)}), in one session of {shlex.split(arguments.layout_timer)[0]} "
                      f"for each corner, with the func clocks and no delay outside the block. Logs are in {arguments.work}.", 100)
    if judge_files(summary, arguments):
        judge_constraints_text(summary, arguments)
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(MODES) + 1) as pool:
            timing = {mode: pool.submit(timing_session, arguments, mode) for mode in MODES}
            abstract = pool.submit(abstract_check, arguments)
            footprint = pool.submit(abstract_check, arguments, arguments.footprint, "footprint.log") \
                if arguments.footprint else None
            models = {corner: model_session(arguments, corner) for corner in CORNERS}
            for mode in MODES:
                judge_timing(summary, arguments, mode, timing[mode].result())
            judge_models(summary, arguments, models)
            judge_abstract(summary, arguments, abstract.result())
            if footprint:
                judge_abstract(summary, arguments, footprint.result(), "footprint.log",
                               f"Abstract against the footprint's layout ({os.path.basename(os.path.dirname(arguments.footprint))}"
                               f"/{os.path.basename(arguments.footprint)})")
        judge_generation(summary, arguments)
        judge_layout(summary, arguments)

    summary.section("Not read")
    summary.lines += NOT_READ
    summary.lines += ["", f"views read-back: {summary.failed} failed"]
    text = summary.text()
    with open(os.path.join(arguments.views, "readback.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if summary.failed else 0


NOT_READ = [
    "- The layout is opened for its top cell, extent and cells only. Its shapes are not compared with the",
    "  abstract, and no DRC or LVS is run on it here.",
    "- The timing models are not compared with the routed netlist's own timing, in the host or at a top level.",
    "- The parasitics are read only through the timer, which reports the drivers that they leave out.",
    "- The netlist is not simulated here, and its scan chains are counted only as scan flops.",
    "- The reference pins of the port budgets are chosen with the three corners loaded together, where",
    "  sign-off chooses them one corner at a time, so slacks here can differ from sign-off's by a few ps.",
]


if __name__ == "__main__":
    sys.exit(main())
