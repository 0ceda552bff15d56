import csv
import hashlib
import json
import sys
import tomllib
from pathlib import Path


class InputError(Exception):
    pass


def fail(tool, text):
    print(f"{tool}: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path, needed, delimiter=","):
    if not path.is_file():
        raise InputError(f"no file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter=delimiter)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in needed if name not in header]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)} (header {header})")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise InputError(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            rows.append((number, dict(zip(header, (value.strip() for value in row)))))
    if not rows:
        raise InputError(f"{path} holds no row")
    return rows


def number(path, line, row, name):
    try:
        return float(row[name])
    except ValueError:
        raise InputError(f"{path}:{line}: '{row[name]}' in column {name} is not a number")


def rails(folder):
    nets = sorted(path.name[:-len(".voltage.csv")] for path in (folder / "ir").glob("*.voltage.csv"))
    if not nets:
        raise InputError(f"no NET.voltage.csv in {folder / 'ir'}")
    return nets


def pin_drops(folder, net, supply):
    path = folder / "ir" / f"{net}.voltage.csv"
    rows = read_table(path, ["Instance", "Terminal", "X location", "Y location", "Voltage"])
    volts = [number(path, line, row, "Voltage") for line, row in rows]
    ground = sum(volts) / len(volts) < supply / 2
    if (min(volts) < -1e-3) if ground else (max(volts) > supply + 1e-3):
        raise InputError(f"{path} holds voltages outside 0 to {supply:g} V; check the supply")
    pins = []
    for (line, row), value in zip(rows, volts):
        pins.append((plain(row["Instance"]), row["Terminal"], number(path, line, row, "X location"),
                     number(path, line, row, "Y location"), value if ground else supply - value))
    return pins, ground


def instance_power(folder):
    path = folder / "power" / "instances.tsv"
    rows = read_table(path, ["instance", "cell", "total_w"], delimiter="\t")
    return {plain(row["instance"]): (row["cell"], number(path, line, row, "total_w")) for line, row in rows}


def report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"no file {path}")
    try:
        data = json.loads(path.read_text())
        return data, data["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path} has no power_mw figure ({error})")


def macro_power(config):
    path = Path(config)
    if not path.is_file():
        raise InputError(f"no file {path}")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    table = dict(data.get("power", {}).get("macro_mw", {}))
    include = data.get("include")
    for name in ([include] if isinstance(include, str) else include or []):
        table.update(macro_power(name))
    return table


def read_cells(path):
    rows = read_table(path, ["instance", "master", "class", "x0_um", "y0_um", "x1_um", "y1_um", "nets"],
                      delimiter="\t")
    cells = {}
    for line, row in rows:
        box = tuple(number(path, line, row, name) for name in ("x0_um", "y0_um", "x1_um", "y1_um"))
        cells[plain(row["instance"])] = {"master": row["master"], "class": row["class"], "box": box,
                                         "nets": [plain(net) for net in row["nets"].split()]}
    return cells


def read_pins(path):
    rows = read_table(path, ["net", "layer", "x0_um", "y0_um", "x1_um", "y1_um"], delimiter="\t")
    return [(row["net"], row["layer"], tuple(number(path, line, row, name)
                                             for name in ("x0_um", "y0_um", "x1_um", "y1_um")))
            for line, row in rows]


def same_database(odb, data, folder):
    path = Path(odb)
    if not path.is_file():
        raise InputError(f"no file {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    recorded = [value for name, value in data.get("inputs", {}).items() if name.endswith("final.odb")]
    if recorded and digest.hexdigest() not in recorded:
        raise InputError(f"{path} is not the database of the sign-off run in {folder}")
    return digest.hexdigest()
