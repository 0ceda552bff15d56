import argparse
import json
import os
import re
import shlex

parser = argparse.ArgumentParser(description="design.json of the patched copy, for signoff run from the project's root")
parser.add_argument("--source", required=True, help="the patched copy of the project")
parser.add_argument("--out", required=True)
args = parser.parse_args()

prefix = os.path.relpath(args.source)
with open(os.path.join(args.source, "designs", "fdec.json")) as stream:
    design = json.load(stream)


def in_copy(value):
    if isinstance(value, list):
        return [os.path.join(prefix, name) for name in value]
    return os.path.join(prefix, value)


for key in ("files", "inc", "spec", "model"):
    if key in design:
        design[key] = in_copy(design[key])

bench = design["bench"]
for key in ("files", "inc", "data"):
    if key in bench:
        bench[key] = in_copy(bench[key])

# Each run keeps the name that signoff gives the release 1.0 run, so that power.workload and the
# record still find it; signoff would otherwise add the cases folder to the name.
runs = bench.get("plusargs") or [""]
if isinstance(runs, dict):
    runs = [{"name": name, "plusargs": words} for name, words in runs.items()]
named = []
for run in runs:
    if isinstance(run, str):
        words = shlex.split(run)
        run = {"name": ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in words) or "default", "plusargs": words}
    words = run.get("plusargs", run.get("args", []))
    words = shlex.split(words) if isinstance(words, str) else list(words)
    folder = next((word.split("=", 1)[1] for word in words if word.startswith("+cases=")), "tests/cases/")
    words = [word for word in words if not word.startswith("+cases=")]
    words.append("+cases=" + os.path.join(prefix, folder))
    named.append({"name": run["name"], "plusargs": shlex.join(words)})
bench["plusargs"] = named

with open(args.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
