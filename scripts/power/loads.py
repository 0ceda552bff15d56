#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

LOADS = {"workload": "test=workload", "bursts": "test=bursts", "idle": "test=idle"}
IDLE_WINDOW = ("idle_start_ns", "idle_end_ns")
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
COLUMNS = ["total", "internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "window ns"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"configuration {path}: {error}")


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{what} {path}: {error}")


class Level:
    def __init__(self, path, root):
        self.path = path
        self.data = load_toml(path)
        self.name = self.data.get("name") or os.path.splitext(os.path.basename(path))[0]
        if "design" not in self.data:
            fail(f"configuration {path} names no design")
        self.design_path = self.data["design"]
        self.design = load_json(os.path.join(root, self.design_path), "design")
        self.top = self.design.get("top")
        self.blocks = [macro["name"] for macro in self.data.get("macro", []) if "lib" in macro]


# a copy of the level's configuration with the load's workload, and the blocks at their own figure

def write_config(level, target, load, design, macro_mw):
    with open(level.path) as handle:
        text = handle.read()
    lines = text.split("\n")
    heading = [index for index, line in enumerate(lines) if re.match(r"\s*\[power\]\s*(#.*)?$", line)]
    if not heading:
        lines += ["", "[power]"]
        heading = [len(lines) - 1]
    start = heading[0]
    end = next((index for index in range(start + 1, len(lines)) if re.match(r"\s*\[", lines[index])), len(lines))
    macros = dict(level.data.get("power", {}).get("macro_mw", {}))
    macros.update(macro_mw)
    body = [line for line in lines[start + 1:end] if not re.match(r"\s*(workload|from_ns|to_ns|macro_mw)\b", line)]
    while body and not body[-1].strip():
        body.pop()
    body.append(f'workload = "{LOADS[load]}"')
    if load == "idle":
        body += [f'from_ns = "{IDLE_WINDOW[0]}"', f'to_ns = "{IDLE_WINDOW[1]}"']
    body += [f"macro_mw.{name} = {value}" for name, value in sorted(macros.items())]
    lines = lines[:start + 1] + body + ([""] if end < len(lines) else []) + lines[end:]
    if design != level.design_path:
        first_table = next((index for index, line in enumerate(lines) if re.match(r"\s*\[", line)), len(lines))
        found = [index for index in range(first_table) if re.match(r"\s*design\s*=", lines[index])]
        if len(found) != 1:
            fail(f"configuration {level.path}: no single design line to replace")
        lines[found[0]] = f'design = "{design}"'
    written = f"# {load} load of {level.path}, written by scripts/power/loads.py\n" + "\n".join(lines).rstrip("\n") + "\n"

    # the copy must differ from its source in [power] and design alone
    copy = tomllib.loads(written)
    power = copy.get("power", {})
    if power.get("workload") != LOADS[load] or power.get("macro_mw", {}) != macros or copy.get("design") != design:
        fail(f"could not set the load in a copy of {level.path}")
    if {key: value for key, value in copy.items() if key not in ("power", "design")} != \
            {key: value for key, value in level.data.items() if key not in ("power", "design")}:
        fail(f"the copy of {level.path} differs from it outside [power] and design")
    with open(target, "w") as handle:
        handle.write(written)


# the level's design with the idle testbench as its only run

def write_idle_design(level, bench, target):
    with open(bench) as handle:
        modules = re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
    if len(modules) != 1:
        fail(f"{bench}: expected one module, found {len(modules)}")
    design = json.loads(json.dumps(level.design))
    runs = design["bench"]["plusargs"]
    workload = [run for run in runs if "test=workload" in (run["plusargs"] if isinstance(run, dict) else run)]
    if not workload:
        fail(f"design {level.design_path} has no test=workload run to take the idle run's arguments from")
    run = workload[0]
    if isinstance(run, dict):
        run = {"name": run["name"].replace("test=workload", "test=idle"),
               "plusargs": run["plusargs"].replace("test=workload", "test=idle")}
    else:
        run = run.replace("test=workload", "test=idle")
    design["bench"]["top"] = modules[0]
    design["bench"]["files"] = list(design["bench"]["files"]) + [bench]
    design["bench"]["plusargs"] = [run]
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def run_signoff(command, config, folder, log, cores, timeout, root):
    if shutil.which(command) is None:
        fail(f"{command} is not on PATH")
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run([command, "run", config, "--only", "power", "--out", folder, "-j", str(cores)],
                                    cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{config}: the power check timed out after {timeout} s, see {log}")
    with open(log) as handle:
        lines = handle.read().strip().split("\n")
    if result.returncode != 0:
        fail(f"{config}: signoff exited {result.returncode} ({lines[-1]}), see {log}")
    return time.time() - started


def read_run(folder, run):
    path = os.path.join(folder, "report.json")
    report = load_json(path, f"report of {run}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path}: no power check in the report of {run}")
    if check.get("status") != "pass":
        items = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        fail(f"{path}: the power check of {run} is {check.get('status')} ({items})")
    figures = report.get("figures", {})
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path}: the report of {run} has no {', '.join(missing)}")
    return {key: float(figures[key]) for key in FIGURES}


def text_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) if index < 2 or index == len(header) - 1 else str(value).rjust(width)
                       for index, (value, width) in enumerate(zip(row, widths))).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="power of each level at several loads, by the sign-off's power check")
    parser.add_argument("configs", nargs="+", help="sign-off configurations of the levels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--loads", default="workload,bursts,idle")
    parser.add_argument("--idle-bench", default="tests/cases/power/fdec_idle_tb.sv")
    parser.add_argument("--signoff", default=os.environ.get("SIGNOFF", "signoff"))
    parser.add_argument("-j", dest="cores", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--collect", action="store_true", help="read the runs already in OUT, run nothing")
    args = parser.parse_args()
    root = os.getcwd()

    loads = args.loads.split(",")
    unknown = [load for load in loads if load not in LOADS]
    if unknown:
        fail(f"unknown load {', '.join(unknown)}; known: {', '.join(LOADS)}")
    if "idle" in loads and not os.path.isfile(args.idle_bench):
        fail(f"idle testbench {args.idle_bench} is missing")
    levels = [Level(path, root) for path in args.configs]

    # blocks run before the levels that hold them
    tops = {level.top: level for level in levels}
    order = sorted(levels, key=lambda level: -sum(level.top in other.blocks for other in levels))
    out = os.path.abspath(args.out)
    for folder in ("configs", "designs", "runs"):
        if not args.collect:
            os.makedirs(os.path.join(out, folder), exist_ok=True)

    rows = []
    notes = []
    for load in loads:
        figures = {}
        for level in order:
            run = f"{level.name}-{load}"
            folder = os.path.join(out, "runs", run)
            macro_mw = {}
            for block in level.blocks:
                if block in figures:
                    # kept to 0.01 mW, as the configuration states the lane's sign-off figure
                    macro_mw[block] = round(figures[block], 2)
                    notes.append(f"{run}: macro_mw.{block} = {macro_mw[block]} from {tops[block].name}-{load}")
                else:
                    notes.append(f"{run}: {block} counts as its configuration or its own sign-off run says, "
                                 f"which is not the {load} load")
            seconds = 0.0
            if not args.collect:
                design = level.design_path
                if load == "idle":
                    design = os.path.join(out, "designs", f"{level.name}-idle.json")
                    write_idle_design(level, args.idle_bench, design)
                config = os.path.join(out, "configs", f"{run}.toml")
                write_config(level, config, load, design, macro_mw)
                print(f"{run}: signoff run {config} --only power --out {folder}", flush=True)
                seconds = run_signoff(args.signoff, config, folder, os.path.join(out, "runs", f"{run}.log"),
                                      args.cores, args.timeout, root)
            result = read_run(folder, run)
            figures[level.top] = result["power_mw"]
            rows.append([level.name, load] + [f"{result[key]:.3f}" for key in FIGURES[:-1]]
                        + [f"{result['workload_ns']:.0f}", folder] + ([f"{seconds:.0f}"] if seconds else []))

    header = ["level", "load"] + COLUMNS + ["run"]
    table = text_table(header, [row[:len(header)] for row in rows])
    text = [f"Power in mW by the sign-off's power check (signoff run CONFIG --only power) at each load; "
            f"window ns is the simulated time that the figures average over.", "", table, ""]
    text += notes
    text.append("")
    text.append("run times: " + ", ".join(f"{row[0]}-{row[1]} {row[-1]} s" for row in rows if len(row) > len(header)))
    print("\n".join(text))
    if not args.collect:
        with open(os.path.join(out, "loads.txt"), "w") as handle:
            handle.write("\n".join(text) + "\n")
        with open(os.path.join(out, "loads.csv"), "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "load"] + FIGURES + ["run"])
            for row in rows:
                writer.writerow(row[:len(header)])


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"loads: FAIL {error}", file=sys.stderr)
        sys.exit(1)
