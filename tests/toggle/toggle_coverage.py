#!/usr/bin/env python3
# ============================================================================
# toggle_coverage.py
# Toggle coverage of the RTL from the bench runs' activity
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

SCRIPT = "toggle_coverage"

# Times of a net that add up to the duration of its run
TIME_FIELDS = ("T0", "T1", "TX", "TZ")

CLASSES = [
    ("both", "toggled both ways"),
    ("tied", "tied to a constant in the RTL, or at the DUT ports by the bench"),
    ("one way", "made one transition only, in every run that moved it"),
    ("held 0", "held 0 in every run, apart from unknown time"),
    ("held 1", "held 1 in every run, apart from unknown time"),
    ("through X", "took both values, but only through an unknown value"),
    ("never known", "unknown in every run"),
]


def fail(message):
    print(f"{SCRIPT}: FAILED {message}")
    sys.exit(1)


# ============================================================================
# RTL hierarchy
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def module_bodies(path):
    text = strip_comments(Path(path).read_text())
    return re.findall(r"\bmodule\s+([A-Za-z_]\w*)(.*?)\bendmodule\b", text, flags=re.DOTALL)


def closing(body, index):
    """Position behind the parenthesis that closes the one at index."""
    depth = 0
    for position in range(index, len(body)):
        depth += {"(": 1, ")": -1}.get(body[position], 0)
        if depth == 0:
            return position + 1
    fail("unbalanced parentheses in the RTL")


def connections(text):
    """(port, expression) of each named connection of an instance."""
    found = []
    port = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(")
    match = port.search(text)
    while match:
        end = closing(text, match.end() - 1)
        found.append((match.group(1), " ".join(text[match.end():end - 1].split())))
        match = port.search(text, end)
    return found


def read_instances(body, known):
    """{instance: (module, connections)} of a module body."""
    instances = {}
    header = re.compile(r"\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\])?\s*\(")
    for match in re.finditer(r"\b([A-Za-z_]\w*)\b", body):
        if match.group(1) not in known:
            continue
        position = match.end()
        parameters = re.compile(r"\s*#\s*\(").match(body, position)
        if parameters:
            position = closing(body, parameters.end() - 1)
        found = header.match(body, position)
        if found:
            end = closing(body, found.end() - 1)
            instances[found.group(1)] = (match.group(1), connections(body[found.end():end - 1]))
    return instances


def read_hierarchy(rtl_files, model_files):
    """Instances, generate labels and literal assigns of each RTL module, and the model module names."""
    models = set()
    for path in model_files:
        models.update(name for name, _ in module_bodies(path))
    bodies = {}
    for path in rtl_files:
        for name, body in module_bodies(path):
            if name in bodies or name in models:
                fail(f"module {name} is declared twice ({path})")
            bodies[name] = body
    known = set(bodies) | models
    modules = {}
    for name, body in bodies.items():
        wired = read_instances(body, known)
        modules[name] = {
            "instances": {instance: child for instance, (child, _) in wired.items()},
            "connections": {instance: ports for instance, (_, ports) in wired.items()},
            "labels": set(re.findall(r"\bbegin\s*:\s*([A-Za-z_]\w*)", body)),
            "assigns": [(target, " ".join(value.split())) for target, value in
                        re.findall(r"\bassign\s+([A-Za-z_]\w*)\s*=\s*([^;]*);", body)],
        }
    return modules, models


def resolver(modules, models, top):
    cache = {}

    def resolve(path):
        """(module, is model, instance path) of the instance that holds a scope below the top."""
        if path in cache:
            return cache[path]
        if not path:
            return top, False, ()
        module, is_model, instance = resolve(path[:-1])
        if not is_model:
            name = path[-1]
            base = re.sub(r"\[\d+\]$", "", name)
            scope = modules[module]
            if name in scope["instances"] or base in scope["instances"]:
                module = scope["instances"].get(name, scope["instances"].get(base))
                is_model = module in models
                instance = path
            elif base not in scope["labels"]:
                fail(f"scope {'/'.join(path)} is neither an instance nor a generate block of {module}")
        cache[path] = (module, is_model, instance)
        return cache[path]

    return resolve


def reachable(modules, top):
    found = {top}
    waiting = [top]
    while waiting:
        for child in modules[waiting.pop()]["instances"].values():
            if child in modules and child not in found:
                found.add(child)
                waiting.append(child)
    return found


# ============================================================================
# Activity
# ============================================================================

HEADER = re.compile(r'^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|DIVIDER|DATE|VENDOR)\b.*\)$')
TIMESCALE = re.compile(r"^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$")
DURATION = re.compile(r"^\(DURATION\s+(\S+)\)$")
PLAIN_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
NET = re.compile(r"^\((\S+)\s+((?:\(\w+\s+[^()]*\)\s*)+)\)$")
FIELD = re.compile(r"\((\w+)\s+([^()]*)\)")
UNITS_PS = {"s": 10 ** 12, "ms": 10 ** 9, "us": 10 ** 6, "ns": 10 ** 3, "ps": 1, "fs": 10 ** -3}


def unescape(name):
    if "\\" not in name:
        return name
    name = name.replace("\\[", "[").replace("\\]", "]")
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def read_activity(path, scope):
    """Duration in ps and {(scope path, net bit): (T0, T1, TX, TC)} below the DUT scope."""
    if not Path(path).is_file():
        fail(f"missing activity {path}")
    nets = {}
    stack = []
    scale = None
    duration = None
    closed = False
    path_names = None
    with open(path) as lines:
        for number, line in enumerate(lines, start=1):
            text = line.strip()
            if not text:
                continue
            if closed:
                fail(f"{path}:{number}: text after the end of the activity")

            # Most lines are nets in the usual four fields, so they are taken first.
            plain = PLAIN_NET.match(text)
            if plain and stack and stack[-1][0] == "net" and duration is not None:
                time_0, time_1, time_x, toggles = (int(value) for value in plain.groups()[1:])
                if time_0 + time_1 + time_x != duration:
                    fail(f"{path}:{number}: times do not add up to the duration {duration}: {text}")
                if path_names is None:
                    path_names = tuple(name for kind, name in stack if kind == "instance")
                    if path_names[:len(scope)] != scope:
                        fail(f"{path}:{number}: net outside the DUT scope {'/'.join(scope)}")
                    path_names = path_names[len(scope):]
                key = (path_names, unescape(plain.group(1)))
                if key in nets:
                    fail(f"{path}:{number}: net {key[1]} listed twice")
                nets[key] = (time_0, time_1, time_x, toggles)
                continue
            path_names = None
            if text == "(SAIFILE" and not stack and number == 1:
                stack.append(("file", None))
            elif not stack:
                fail(f"{path}:{number}: not an activity file (no SAIFILE header)")
            elif text == ")":
                stack.pop()
                closed = not stack
            elif text.startswith("(INSTANCE "):
                stack.append(("instance", unescape(text.split(None, 1)[1].strip())))
            elif text == "(NET":
                if stack[-1][0] != "instance":
                    fail(f"{path}:{number}: NET outside an instance")
                stack.append(("net", None))
            elif HEADER.match(text):
                pass
            elif TIMESCALE.match(text):
                value, unit = TIMESCALE.match(text).groups()
                scale = int(value) * UNITS_PS[unit]
            elif DURATION.match(text):
                try:
                    duration = int(DURATION.match(text).group(1))
                except ValueError:
                    fail(f"{path}:{number}: duration is not a number: {text}")
            elif stack[-1][0] == "net" and NET.match(text):
                if duration is None:
                    fail(f"{path}:{number}: net ahead of the duration")
                name, body = NET.match(text).groups()
                values = dict(FIELD.findall(body))
                if FIELD.sub("", body).strip():
                    fail(f"{path}:{number}: unparsed net entry: {text}")
                try:
                    values = {key: int(value) for key, value in values.items()}
                except ValueError:
                    fail(f"{path}:{number}: a value is not a number: {text}")
                if "TC" not in values or "T0" not in values or "T1" not in values:
                    fail(f"{path}:{number}: net entry without T0, T1 and TC: {text}")
                if sum(values.get(key, 0) for key in TIME_FIELDS) != duration:
                    fail(f"{path}:{number}: times do not add up to the duration {duration}: {text}")
                names = tuple(name for kind, name in stack if kind == "instance")
                if names[:len(scope)] != scope:
                    fail(f"{path}:{number}: net outside the DUT scope {'/'.join(scope)}")
                key = (names[len(scope):], unescape(name))
                if key in nets:
                    fail(f"{path}:{number}: net {key[1]} listed twice")
                nets[key] = (values["T0"], values["T1"], values.get("TX", 0) + values.get("TZ", 0), values["TC"])
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    if not closed:
        fail(f"{path} ends inside an open section, so it was cut off")
    if scale is None or duration is None:
        fail(f"{path} has no timescale or no duration")
    if not nets:
        fail(f"{path} holds no net of the DUT scope {'/'.join(scope)}")
    return duration * scale, nets


# ============================================================================
# Constant ties
# ============================================================================

LITERAL = re.compile(r"^(?:(\d+)\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+$|^'[01xXzZ]$|^\d+$")


def literal_width(text):
    match = LITERAL.match(text.strip())
    if not match:
        return None
    return int(match.group(1)) if match.group(1) else 0


def concatenation_ends(value):
    """Widths of sized literals that open and close a concatenation (0 where none)."""
    if not (value.startswith("{") and value.endswith("}")) or value.startswith("{{"):
        return 0, 0
    parts = []
    depth = 0
    current = ""
    for character in value[1:-1]:
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    if len(parts) < 2:
        return 0, 0
    return literal_width(parts[0]) or 0, literal_width(parts[-1]) or 0


def one_dimensional(bits):
    indices = {}
    for suffix in bits:
        match = re.fullmatch(r"\[(\d+)\]", suffix)
        if not match:
            return None
        indices[int(match.group(1))] = suffix
    return [indices[index] for index in sorted(indices)]


def find_ties(modules, resolve, keys, top_ports):
    """Bits driven by a literal in the RTL, or by the bench at the DUT ports, and all bits wired to them."""
    signals = defaultdict(dict)
    for key in keys:
        base = key[1].split("[", 1)[0]
        signals[(key[0], base)][key[1][len(base):]] = key
    parent = {}

    def root(key):
        while parent.get(key, key) != key:
            parent[key] = parent.get(parent[key], parent[key])
            key = parent[key]
        return key

    sources = set()
    for port in top_ports:
        if ((), port) not in signals:
            fail(f"the bench ties DUT port {port}, which the activity does not list")
        sources.update(signals[((), port)].values())

    scopes = {key[0][:length] for key in keys for length in range(1, len(key[0]) + 1)}
    for path in sorted(scopes):
        module, is_model, instance = resolve(path)
        if instance != path:
            continue
        outer, _, outer_instance = resolve(path[:-1])
        name = path[-1]
        ports = modules[outer]["connections"].get(name) or modules[outer]["connections"].get(
            re.sub(r"\[\d+\]$", "", name), [])
        for port, expression in ports:
            inner = signals.get((path, port))
            if not inner or is_model:
                continue
            if literal_width(expression) is not None:
                sources.update(inner.values())
                continue
            if not re.fullmatch(r"[A-Za-z_]\w*", expression):
                continue
            scope = path[:-1]
            while (scope, expression) not in signals and len(scope) > len(outer_instance):
                scope = scope[:-1]
            wired = signals.get((scope, expression))
            if wired and set(wired) == set(inner):
                for suffix, key in inner.items():
                    parent[root(key)] = root(wired[suffix])

        if not is_model:
            for target, value in modules[module]["assigns"]:
                bits = signals.get((path, target))
                if bits:
                    tie_assign(bits, value, sources)
    for target, value in modules[resolve(())[0]]["assigns"]:
        bits = signals.get(((), target))
        if bits:
            tie_assign(bits, value, sources)

    tied_roots = {root(key) for key in sources}
    return {key for key in keys if root(key) in tied_roots}


def tie_assign(bits, value, sources):
    if literal_width(value) is not None:
        sources.update(bits.values())
        return
    high, low = concatenation_ends(value)
    ordered = one_dimensional(bits)
    if ordered and (high or low):
        sources.update(bits[suffix] for suffix in ordered[:low])
        sources.update(bits[suffix] for suffix in ordered[len(ordered) - high:])


def bench_ties(bench_files, top, instance):
    """DUT ports that the bench ties to a literal."""
    for path in bench_files:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(rf"\b{top}\s+{instance}\s*\(", text):
            end = closing(text, match.end() - 1)
            return [port for port, value in connections(text[match.end():end - 1])
                    if literal_width(value) is not None]
    fail(f"no bench file instantiates {top} as {instance}")


# ============================================================================
# Merge and classes
# ============================================================================

def classify(records):
    """Class of one bit from its (T0, T1, TX, TC) in every run."""
    most = max(record[3] for record in records)
    if most >= 2:
        return "both"
    if most == 1:
        return "one way"
    seen_0 = any(record[0] for record in records)
    seen_1 = any(record[1] for record in records)
    if seen_0 and seen_1:
        return "through X"
    if seen_0:
        return "held 0"
    if seen_1:
        return "held 1"
    return "never known"


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "-"


# ============================================================================
# Waveform cross-check
# ============================================================================

def read_waveform(path, scope, duration_ps):
    """{(scope path, net bit): (rises, falls)} below the DUT scope of a VCD dump."""
    if not Path(path).is_file():
        fail(f"missing waveform {path}")
    codes = defaultdict(list)
    names = []
    unit_ps = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                names.append(words[2])
            elif words[0] == "$upscope":
                names.pop()
            elif words[0] == "$timescale":
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:]))
                unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)] if match else None
            elif words[0] == "$var":
                if words[1] == "parameter" or tuple(names[:len(scope)]) != scope:
                    continue
                width = int(words[2])
                bits = []
                if len(words) > 6 and re.fullmatch(r"\[(\d+):(\d+)\]", words[5]):
                    high, low = (int(value) for value in re.fullmatch(r"\[(\d+):(\d+)\]", words[5]).groups())
                    step = 1 if high >= low else -1
                    bits = [f"{words[4]}[{low + step * index}]" for index in range(width)]
                elif width == 1:
                    bits = [words[4]]
                else:
                    fail(f"{path}: unparsed variable: {line.strip()}")
                codes[words[3]].append((tuple(names[len(scope):]), bits))
            elif words[0] == "$enddefinitions":
                break
        else:
            fail(f"{path} has no end of definitions, so it was cut off")
        if unit_ps is None:
            fail(f"{path} has no timescale")

        values = {}
        rises = Counter()
        falls = Counter()
        time = 0
        for line in lines:
            first = line[:1]
            if first == "#":
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f"{path}: unparsed time: {line.strip()}")
                continue
            if first in "01xzXZ" and len(line) > 2:
                value, code = first, line[1:].strip()
            elif first in "bB":
                words = line[1:].split()
                if len(words) != 2:
                    fail(f"{path}: unparsed value change: {line.strip()}")
                value, code = words
            elif first == "$" or first == "\n" or first in "rR":
                continue
            else:
                fail(f"{path}: unparsed value change: {line.strip()}")
            if code not in codes:
                continue
            width = len(codes[code][0][1])
            value = value.lower()
            if len(value) < width:
                value = ("0" if value[0] == "1" else value[0]) * (width - len(value)) + value
            old = values.get(code)
            if old is not None and old != value:
                for index in range(width):
                    before, after = old[width - 1 - index], value[width - 1 - index]
                    if before == "0" and after == "1":
                        rises[(code, index)] += 1
                    elif before == "1" and after == "0":
                        falls[(code, index)] += 1
            values[code] = value
    if time * unit_ps != duration_ps:
        fail(f"{path} ends at {time * unit_ps} ps, not at the {duration_ps} ps of its activity, so it was cut off")
    counts = {}
    for code, places in codes.items():
        for path_names, bits in places:
            for index, bit in enumerate(bits):
                counts[(path_names, bit)] = (rises[(code, index)], falls[(code, index)])
    return counts


def compare_waveform(path, scope, duration_ps, activity, rtl_keys):
    """Exact both-ways bits of one run, and the bits that its activity alone would count wrongly."""
    counts = read_waveform(path, scope, duration_ps)
    exact = set()
    wrong = set()
    for key in rtl_keys:
        if key not in counts:
            fail(f"{path} has no bit {'/'.join(key[0] + (key[1],))}")
        rises, falls = counts[key]
        if rises + falls != activity[key][3]:
            fail(f"{path}: bit {'/'.join(key[0] + (key[1],))} has {rises} rises and {falls} falls, "
                 f"but {activity[key][3]} transitions in its activity")
        if rises and falls:
            exact.add(key)
        if (activity[key][3] >= 2) != bool(rises and falls):
            wrong.add(key)
    return exact, wrong


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Toggle coverage of the RTL from the activity of the bench runs.")
    parser.add_argument("--design", required=True, help="design description with the RTL files and bench runs")
    parser.add_argument("--activity-dir", required=True, help="folder with RUN.saif for each bench run")
    parser.add_argument("--waveform-dir", help="folder with RUN.vcd for each bench run, for the cross-check")
    parser.add_argument("--scope", default="iqe_tb/dut", help="instance path of the DUT in the activity")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro model sources, left out")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--report", required=True)
    parser.add_argument("--untoggled", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        match = re.search(r"\+test=(\w+)", plusargs)
        if not match:
            fail(f"bench run without +test: {plusargs}")
        runs.append((match.group(1), plusargs))
    if not runs:
        fail("the design description lists no bench run")

    modules, models = read_hierarchy(design["files"], arguments.models)
    top = design["top"]
    if top not in modules:
        fail(f"top {top} is not among the RTL modules")
    resolve = resolver(modules, models, top)
    scope = tuple(arguments.scope.split("/"))

    # ---------------------------------------------------------------- runs
    activity = {}
    durations = {}
    keys = None
    paths = [Path(arguments.activity_dir) / f"{name}.saif" for name, _ in runs]
    for path in paths:
        if not path.is_file():
            fail(f"missing activity {path}")
    with ProcessPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        results = list(pool.map(read_activity, paths, [scope] * len(paths)))
    for (name, _), (duration, nets) in zip(runs, results):
        durations[name], activity[name] = duration, nets
        if keys is None:
            keys = set(activity[name])
        elif set(activity[name]) != keys:
            missing = len(keys - set(activity[name]))
            extra = len(set(activity[name]) - keys)
            fail(f"run {name} lists other nets than run {runs[0][0]} ({missing} missing, {extra} more)")

    # ---------------------------------------------------------------- bits
    classes = {}
    owner = {}
    instances = defaultdict(set)
    left_out = Counter()
    for key in keys:
        module, is_model, instance = resolve(key[0])
        if is_model:
            left_out[module] += 1
            continue
        owner[key] = module
        instances[module].add(instance)
        classes[key] = classify([activity[name][key] for name, _ in runs])
    for module in sorted(reachable(modules, top) - set(instances)):
        fail(f"module {module} is instantiated in the RTL but has no net in the activity")

    # A tie that moved means that the RTL was read wrongly, so the report stops.
    tied = find_ties(modules, resolve, set(classes), bench_ties(design["bench"]["files"], top, scope[-1]))
    for key in sorted(tied):
        if classes[key] not in ("held 0", "held 1", "never known"):
            fail(f"bit {'/'.join(key[0] + (key[1],))} is taken as tied but shows '{classes[key]}'")
        classes[key] = "tied"

    # ---------------------------------------------------------------- tables
    total = len(classes)
    toggled = sum(1 for value in classes.values() if value == "both")
    by_module = defaultdict(Counter)
    by_signal = Counter()
    for key, value in classes.items():
        by_module[owner[key]][value] += 1
        if value != "both":
            by_signal[(owner[key], key[1].split("[", 1)[0])] += 1
    by_class = Counter(classes.values())

    lines = [
        f"# Generated by tests/toggle/toggle_coverage.py (make toggle-coverage) at commit {arguments.commit}",
        "",
        f"Toggle coverage of {top} (scope {'/'.join(scope)}) over {len(runs)} bench runs",
        "",
        "A bit is counted as toggled when one run shows at least two transitions between",
        "0 and 1. Every net and variable bit of every RTL instance is counted, unpacked",
        "arrays, ports and constant ties included, and ports in each instance that has",
        "them. Bits that drive nothing are counted as well and are not told apart.",
        "The activity gives the number of transitions but not their direction",
        "(make toggle-coverage-waves checks it against waveform dumps).",
        "",
        "Runs read",
        "",
        f"{'run':<12} {'plusargs':<28} {'simulated ns':>13}",
    ]
    for name, plusargs in runs:
        lines.append(f"{name:<12} {plusargs:<28} {durations[name] / 1000:>13.1f}")
    lines += [
        "",
        f"Overall: {toggled} of {total} bits toggled both ways ({percent(toggled, total)}%)",
        f"Without the {by_class['tied']} tied bits: {toggled} of {total - by_class['tied']} "
        f"({percent(toggled, total - by_class['tied'])}%)",
        "",
        "Bits by class",
        "",
        f"{'class':<12} {'bits':>8} {'share %':>8}  meaning",
    ]
    for value, meaning in CLASSES:
        lines.append(f"{value:<12} {by_class[value]:>8} {percent(by_class[value], total):>8}  {meaning}")
    lines += [
        "",
        "By module (all instances together), lowest coverage first",
        "",
        f"{'module':<22} {'inst':>5} {'bits':>7} {'toggled':>8} {'cover %':>8} {'tied':>6} {'one way':>8} "
        f"{'held':>7} {'X':>6}",
    ]
    ordered = sorted(by_module, key=lambda module: (by_module[module]["both"] / sum(by_module[module].values()), module))
    for module in ordered:
        counts = by_module[module]
        bits = sum(counts.values())
        held = counts["held 0"] + counts["held 1"]
        unknown = counts["through X"] + counts["never known"]
        lines.append(f"{module:<22} {len(instances[module]):>5} {bits:>7} {counts['both']:>8} "
                     f"{percent(counts['both'], bits):>8} {counts['tied']:>6} {counts['one way']:>8} "
                     f"{held:>7} {unknown:>6}")
    lines += [
        "",
        "Signals with the most bits not toggled (all instances together)",
        "",
        f"{'module':<22} {'signal':<24} {'bits':>6}",
    ]
    for (module, signal), count in sorted(by_signal.items(), key=lambda item: (-item[1], item[0]))[:20]:
        lines.append(f"{module:<22} {signal:<24} {count:>6}")
    lines += [
        "",
        "Left out (cell and macro models, not RTL)",
        "",
        f"{'module':<22} {'bits':>7}",
    ]
    for module in sorted(left_out):
        lines.append(f"{module:<22} {left_out[module]:>7}")
    lines.append(f"{'total':<22} {sum(left_out.values()):>7}")

    # ---------------------------------------------------------------- waveform cross-check
    # The activity gives the number of transitions, not their direction, and
    # does not count those into or out of X. Two rises with an unknown value
    # between them therefore look like a rise and a fall.
    if arguments.waveform_dir:
        for name, _ in runs:
            if not (Path(arguments.waveform_dir) / f"{name}.vcd").is_file():
                fail(f"missing waveform {Path(arguments.waveform_dir) / f'{name}.vcd'}")
        rtl_keys = set(classes)
        jobs = [(Path(arguments.waveform_dir) / f"{name}.vcd", scope, durations[name], activity[name], rtl_keys)
                for name, _ in runs]
        with ProcessPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
            checks = list(pool.map(compare_waveform, *zip(*jobs)))
        exact = set().union(*(found for found, _ in checks))
        counted = {key for key, value in classes.items() if value == "both"}
        lines += [
            "",
            "Cross-check with waveform dumps of the same runs",
            "",
            "Rises and falls of every bit in the dumps add up to the transitions of its",
            "activity in every run.",
            "",
            f"{'run':<12} {'bits miscounted by the activity alone':>38}",
        ]
        for (name, _), (_, wrong) in zip(runs, checks):
            lines.append(f"{name:<12} {len(wrong):>38}")
        miscounted = set().union(*(wrong for _, wrong in checks))
        if miscounted:
            lines += ["", "Bits miscounted in one run at least (two transitions, one way, with X between)", ""]
            lines += [f"  {owner[key]} {'/'.join(key[0] + (key[1],))}" for key in sorted(miscounted)[:60]]
        lines += [
            "",
            f"From the dumps: {len(exact)} of {total} bits rose and fell in one run ({percent(len(exact), total)}%)",
            f"Counted from the activity but not from the dumps: {len(counted - exact)}",
            f"Counted from the dumps but not from the activity: {len(exact - counted)}",
        ]
        for key in sorted(counted ^ exact)[:50]:
            lines.append(f"  {owner[key]} {'/'.join(key[0] + (key[1],))}")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")

    # ---------------------------------------------------------------- untoggled bits
    rows = [f"# Generated by tests/toggle/toggle_coverage.py (make toggle-coverage) at commit {arguments.commit}",
            "# module\tclass\tbit\tmost transitions in one run"]
    for key in sorted(classes, key=lambda key: (owner[key], key[0], natural(key[1]))):
        if classes[key] != "both":
            most = max(activity[name][key][3] for name, _ in runs)
            rows.append(f"{owner[key]}\t{classes[key]}\t{'/'.join(key[0] + (key[1],))}\t{most}")
    Path(arguments.untoggled).write_text("\n".join(rows) + "\n")

    print(f"{SCRIPT}: {toggled} of {total} bits toggled both ways ({percent(toggled, total)}%) "
          f"in {len(runs)} runs, {by_class['tied']} bits tied, {sum(left_out.values())} model bits left out")
    for module in ordered[:3]:
        counts = by_module[module]
        print(f"{SCRIPT}: lowest {module} {counts['both']} of {sum(counts.values())} "
              f"({percent(counts['both'], sum(counts.values()))}%)")
    if arguments.waveform_dir:
        print(f"{SCRIPT}: waveform dumps give {len(exact)} bits, {len(counted ^ exact)} differ from the activity")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


if __name__ == "__main__":
    main()
