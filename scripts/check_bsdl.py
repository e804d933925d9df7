#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

COLUMNS = ("cell", "port", "function", "control_cell", "safe")
NO_VALUE = ("", "-", "x", "?", "*")


class CheckError(Exception):
    pass


def port_name(text):
    return re.sub(r"\[(\d+)\]$", r"(\1)", text.strip())


def safe_value(text):
    text = text.strip().lower()
    return "X" if text in NO_VALUE else text


# BSDL TEXT
# The register as written, with its function names, which UrJTAG's dump leaves out.
def written_cells(path):
    text = re.sub(r"--[^\n]*", "", path.read_text())
    length = re.search(r"attribute\s+BOUNDARY_LENGTH\s+of\s+\w+\s*:\s*entity\s+is\s+(\d+)\s*;", text, re.I)
    register = re.search(r"attribute\s+BOUNDARY_REGISTER\s+of\s+\w+\s*:\s*entity\s+is\s+(.*?);", text, re.I | re.S)
    if not length or not register:
        raise CheckError(f"{path}: no BOUNDARY_LENGTH or BOUNDARY_REGISTER")
    strings = re.findall(r'"([^"]*)"', register.group(1))
    leftover = re.sub(r'"[^"]*"', "", register.group(1)).replace("&", "").strip()
    if leftover:
        raise CheckError(f"{path}: unreadable BOUNDARY_REGISTER text {leftover[:40]}")
    body = "".join(strings)
    entry = (r"\s*(\d+)\s*\(\s*(\w+)\s*,\s*([\w*]+(?:\s*\(\s*\d+\s*\))?)\s*,\s*(\w+)\s*,\s*([01Xx])"
             r"(?:\s*,\s*(\d+)\s*,\s*([01])\s*,\s*(\w+))?\s*\)\s*(?:,|$)")
    cells = {}
    position = 0
    while position < len(body.rstrip()):
        match = re.compile(entry).match(body, position)
        if not match:
            raise CheckError(f"{path}: unreadable boundary cell at '{body[position:position + 40].strip()}'")
        number = int(match.group(1))
        if number in cells:
            raise CheckError(f"{path}: cell {number} is listed twice")
        cells[number] = {"port": re.sub(r"\s+", "", match.group(3)), "function": match.group(4).lower(),
                         "safe": safe_value(match.group(5)),
                         "control": int(match.group(6)) if match.group(6) else None,
                         "disable": match.group(7)}
        position = match.end()
    if sorted(cells) != list(range(int(length.group(1)))):
        raise CheckError(f"{path}: BOUNDARY_LENGTH is {length.group(1)}, cells are {min(cells)} to {max(cells)}")
    return cells


# URJTAG
def urjtag(path, command):
    if shutil.which("jtag") is None:
        raise CheckError("UrJTAG's jtag command is not installed (apt package urjtag)")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "commands"
        script.write_text(f"bsdl {command} {path.resolve()}\n")
        try:
            result = subprocess.run(["jtag", "-n", "-q", str(script)], capture_output=True, text=True, timeout=60,
                                    cwd=folder)
        except subprocess.TimeoutExpired:
            raise CheckError("UrJTAG did not finish in 60 s")
    return result.returncode, result.stdout + result.stderr


def parsed_cells(path):
    status, output = urjtag(path, "test")
    errors = [line for line in output.splitlines() if "-E-" in line or "error" in line.lower()]
    if status != 0 or errors or "passed BSDL stage correctly" not in output:
        raise CheckError(f"UrJTAG rejects {path}: " + "; ".join(errors[:3] or output.splitlines()[-3:]))

    status, output = urjtag(path, "dump")
    if status != 0:
        raise CheckError(f"UrJTAG cannot dump {path}")
    length = re.search(r"^register BSR (\d+)$", output, re.M)
    if not length:
        raise CheckError(f"UrJTAG's dump of {path} has no boundary register")
    cells = {}
    for line in output.splitlines():
        if not line.startswith("bit "):
            continue
        fields = line.split()
        if len(fields) not in (5, 8):
            raise CheckError(f"unparsed UrJTAG line: {line}")
        cells[int(fields[1])] = {"kind": fields[2], "port": fields[4],
                                 "control": int(fields[5]) if len(fields) == 8 else None,
                                 "disable": fields[6] if len(fields) == 8 else None}
    if sorted(cells) != list(range(int(length.group(1)))):
        raise CheckError(f"UrJTAG's dump of {path} does not list cells 0 to {int(length.group(1)) - 1}")
    return cells


# SIMULATION
def simulated_cells(path):
    if not path.exists():
        raise CheckError(f"the EXTEST simulation's cell list {path} is missing")
    header = None
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            header = [field.lower() for field in fields]
            absent = [column for column in COLUMNS if column not in header]
            if absent:
                raise CheckError(f"{path}:{number}: no column {', '.join(absent)} in the header")
            continue
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            cell = int(row["cell"])
            control = None if row["control_cell"] in NO_VALUE else int(row["control_cell"])
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable row {line.strip()}")
        if cell in cells:
            raise CheckError(f"{path}:{number}: cell {cell} is listed twice")
        cells[cell] = {"port": port_name(row["port"]), "function": row["function"].lower(),
                       "control": control, "safe": safe_value(row["safe"])}
    if header is None or not cells:
        raise CheckError(f"{path} lists no cells")
    return cells


# COMPARISON
def compare(written, parsed, simulated):
    misses = []
    kinds = {"input": "I", "clock": "I", "observe_only": "I", "output2": "O", "output3": "O", "control": "C",
             "bidir": "B", "internal": "X"}
    for number, cell in written.items():
        other = parsed.get(number)
        if other is None or kinds.get(cell["function"]) != other["kind"] or cell["port"] != other["port"] \
                or cell["control"] != other["control"] or cell["disable"] != other["disable"]:
            misses.append(f"cell {number}: the BSDL text and UrJTAG's reading of it disagree")

    controlled = {cell["control"]: cell["port"] for cell in written.values() if cell["control"] is not None}
    for number in sorted(set(written) | set(simulated)):
        bsdl = written.get(number)
        simulation = simulated.get(number)
        if bsdl is None or simulation is None:
            misses.append(f"cell {number}: only in the {'simulation' if bsdl is None else 'BSDL'}")
            continue
        port = simulation["port"]
        if bsdl["function"] == "control" and (port in NO_VALUE or port == controlled.get(number)):
            port = "*"
        differences = []
        if port != bsdl["port"]:
            differences.append(f"port {bsdl['port']} in the BSDL, {simulation['port']} simulated")
        if simulation["function"] != bsdl["function"]:
            differences.append(f"function {bsdl['function']} in the BSDL, {simulation['function']} simulated")
        if simulation["control"] != bsdl["control"]:
            differences.append(f"control cell {bsdl['control']} in the BSDL, {simulation['control']} simulated")
        if simulation["safe"] != bsdl["safe"]:
            differences.append(f"safe value {bsdl['safe']} in the BSDL, {simulation['safe']} simulated")
        if differences:
            misses.append(f"cell {number}: " + "; ".join(differences))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Compare the BSDL boundary register with the EXTEST simulation's cells.")
    parser.add_argument("--bsdl", type=Path, required=True)
    parser.add_argument("--cells", type=Path, required=True, help="cell list written by the EXTEST simulation")
    arguments = parser.parse_args()
    try:
        if not arguments.bsdl.exists():
            raise CheckError(f"{arguments.bsdl} is missing")
        written = written_cells(arguments.bsdl)
        parsed = parsed_cells(arguments.bsdl)
        simulated = simulated_cells(arguments.cells)
    except CheckError as error:
        print(f"FAIL bsdl-check: {error}")
        return 1
    misses = compare(written, parsed, simulated)
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL bsdl-check: {len(misses)} differences between {arguments.bsdl} and {arguments.cells}")
        return 1
    print(f"PASS bsdl-check: {len(written)} cells of {arguments.bsdl} agree with {arguments.cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
