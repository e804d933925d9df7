#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_RTL = ROOT / "rtl" / "truckee_ddc.v"
BOUNDARY_RTL = ROOT / "rtl" / "boundary_register.v"
TAP_RTL = ROOT / "rtl" / "tap_controller.v"
PINOUT = ROOT / "doc" / "pinout.rst"

ENTITY = "truckee_ddc"
PIN_MAP_NAME = "PADS72"
TCK_MAX = "20.0e6"                 # Hz

# Instruction flags of the TAP's update stage and their BSDL names
INSTRUCTION_FLAGS = {
    "extest": "EXTEST",
    "select_idcode": "IDCODE",
    "select_sample": "SAMPLE",
    "select_mbist": "MBIST",
}

# test_mode puts the scan outputs on egr_data[9:0] and bypasses the reset
# synchronizers, so boundary scan is defined only with both test pins low.
COMPLIANCE = (("test_mode", "0"), ("scan_en", "0"))

SUPPLY_NETS = ("VDD", "VSS", "IOVDD", "IOVSS")


class ParseError(Exception):
    pass


# VERILOG READING
def source(path):
    if not path.exists():
        raise ParseError(f"missing {path}")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def declarations(text):
    widths = {}
    pattern = r"\b(?:input|output|inout|wire|reg)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*[,;)]"
    for msb, lsb, name in re.findall(pattern, text):
        if msb:
            widths[name] = (int(msb), int(lsb))
        else:
            widths[name] = None
    return widths


def ports(text):
    found = []
    pattern = r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)"
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ParseError("no module header")
    for direction, msb, lsb, name in re.findall(pattern, header.group(1)):
        found.append((name, direction, (int(msb), int(lsb)) if msb else None))
    return found


def bits(name, widths):
    if name not in widths:
        raise ParseError(f"undeclared signal {name}")
    width = widths[name]
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Bits of a concatenation or a single reference, least significant first.
def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ParseError(f"unreadable concatenation {expression}")
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    most_first = []
    for item in items:
        single = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]", item)
        part = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", item)
        constant = re.fullmatch(r"(\d+)'b([01]+)", item)
        if single:
            most_first.append(f"{single.group(1)}[{single.group(2)}]")
        elif part:
            msb, lsb = int(part.group(2)), int(part.group(3))
            step = -1 if msb >= lsb else 1
            most_first += [f"{part.group(1)}[{index}]" for index in range(msb, lsb + step, step)]
        elif constant:
            most_first += [f"1'b{bit}" for bit in constant.group(2).rjust(int(constant.group(1)), "0")]
        elif re.fullmatch(r"\w+", item):
            most_first += bits(item, widths)
        else:
            raise ParseError(f"unreadable item {item}")
    return list(reversed(most_first))


def connections(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}


def instances(text, master_pattern):
    pattern = rf"\b({master_pattern})\s+(\w+)\s*\((.*?)\)\s*;"
    return [(master, name, connections(body)) for master, name, body in re.findall(pattern, text, re.S)]


def loops(text):
    pattern = r"for\s*\(\s*(\w+)\s*=\s*(\d+)\s*;\s*\1\s*<\s*(\d+)\s*;[^)]*\)\s*begin(?:\s*:\s*\w+)?(.*?)\bend\b"
    return [(variable, int(first), int(limit), body) for variable, first, limit, body in re.findall(pattern, text, re.S)]


def evaluate(expression, variable, value):
    expression = expression.strip()
    if not re.fullmatch(rf"[\d\s+*\-]*(?:\b{variable}\b[\d\s+*\-]*)*", expression):
        raise ParseError(f"unreadable index {expression}")
    return int(eval(re.sub(rf"\b{variable}\b", str(value), expression), {"__builtins__": {}}))


def indexed(reference, variable, value):
    match = re.fullmatch(r"(\w+)\s*\[([^\]]+)\]", reference.strip())
    if not match:
        return reference.strip()
    return f"{match.group(1)}[{evaluate(match.group(2), variable, value)}]"


# PADS
def read_pads():
    text = source(TOP_RTL)
    widths = declarations(text)
    pads = {}
    for master, name, pins in instances(text, r"sg13g2_IOPad\w+"):
        pads[name] = {"master": master, "pins": pins}

    # Scan multiplexers between the boundary register and some output pads
    through = {}
    for variable, first, limit, body in loops(text):
        for master, name, pins in instances(body, r"scan_output_mux"):
            for value in range(first, limit):
                through[indexed(pins["pad_data"], variable, value)] = indexed(pins["functional"], variable, value)
    return text, widths, pads, through


def read_ports():
    return ports(source(TOP_RTL))


# BOUNDARY REGISTER
# Each cell: number, port bit, function, cell type, control cell and disable
# value (outputs), and the pad instance.
def boundary_cells():
    top, top_widths, pads, through = read_pads()
    text = source(BOUNDARY_RTL)
    widths = declarations(text)

    found = instances(top, r"boundary_register")
    if len(found) != 1:
        raise ParseError(f"{TOP_RTL.name}: expected one boundary_register, found {len(found)}")
    hookup = found[0][2]

    # Shift direction: cell 0 must be the one next to tdo
    if not re.search(r"assign\s+tdo\s*=\s*chain\s*\[\s*0\s*\]\s*;", text):
        raise ParseError(f"{BOUNDARY_RTL.name}: tdo is not chain[0]")
    if not re.search(r"chain\s*<=\s*\{\s*tdi\s*,\s*chain\s*\[\s*\d+\s*:\s*1\s*\]\s*\}\s*;", text):
        raise ParseError(f"{BOUNDARY_RTL.name}: the chain does not shift toward bit 0")

    capture = re.search(r"if\s*\(\s*capture\s*\)\s*begin\s*chain\s*<=\s*(\{[^}]*\})\s*;", text)
    if not capture:
        raise ParseError(f"{BOUNDARY_RTL.name}: no capture load of chain")
    chain = expand(capture.group(1), widths)
    if len(chain) != len(bits("chain", widths)):
        raise ParseError(f"{BOUNDARY_RTL.name}: capture loads {len(chain)} bits into a chain of {len(bits('chain', widths))}")

    update = re.search(r"update_stage\s*<=\s*(chain\s*\[\s*\d+\s*:\s*\d+\s*\])\s*;", text)
    if not update:
        raise ParseError(f"{BOUNDARY_RTL.name}: no update load")
    update_cells = [int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in expand(update.group(1), widths)]

    # Per-output assignments in the generate loop
    assigns = {}
    for variable, first, limit, body in loops(text):
        for target, expression in re.findall(r"assign\s+(\w+\s*\[[^\]]+\])\s*=\s*(.+?)\s*;", body):
            for value in range(first, limit):
                choice = re.fullmatch(r"extest\s*\?\s*(.+?)\s*:\s*(.+)", expression)
                if choice:
                    resolved = ("mux", indexed(choice.group(1), variable, value),
                                indexed(choice.group(2), variable, value))
                else:
                    resolved = ("wire", indexed(expression, variable, value))
                assigns[indexed(target, variable, value)] = resolved

    pad_in = expand(hookup["pad_in"], top_widths)
    core_out = expand(hookup["core_out"], top_widths)
    if len(pad_in) != len(bits("pad_in", widths)) or len(core_out) != len(bits("core_out", widths)):
        raise ParseError(f"{TOP_RTL.name}: pad_in or core_out does not match the boundary register's width")

    def pad_driving(net):
        for name, pad in pads.items():
            if pad["pins"].get("p2c") == net:
                return name
        raise ParseError(f"no input pad drives {net}")

    def pad_enabled_by(net):
        for name, pad in pads.items():
            if pad["pins"].get("c2p_en") == net:
                return name
        raise ParseError(f"no output pad is enabled by {net}")

    def stage_cell(reference):
        match = re.fullmatch(r"update_stage\[(\d+)\]", reference)
        if not match or int(match.group(1)) >= len(update_cells):
            raise ParseError(f"{BOUNDARY_RTL.name}: {reference} is not an update-stage bit")
        return update_cells[int(match.group(1))]

    cells = []
    for number, bit in enumerate(chain):
        if bit.startswith("pad_in["):
            index = int(bit[7:-1])
            pad = pad_driving(pad_in[index])
            cells.append({"cell": number, "port": pads[pad]["pins"]["pad"], "function": "input",
                          "type": "BC_1" if number in update_cells else "BC_4", "safe": "X",
                          "control": None, "disable": None, "pad": pad})
        elif bit.startswith("output_capture["):
            cells.append(None)
        else:
            raise ParseError(f"{BOUNDARY_RTL.name}: chain bit {number} captures {bit}")

    for output in range(len(core_out)):
        data = assigns.get(f"pad_out[{output}]")
        enable = assigns.get(f"pad_en[{output}]")
        if not data or not enable or data[0] != "mux" or enable[0] != "mux":
            raise ParseError(f"{BOUNDARY_RTL.name}: pad_out[{output}] or pad_en[{output}] is not selected by extest")
        data_cell = stage_cell(data[1])
        control_cell = stage_cell(enable[1])
        if enable[2] not in ("1'b1", "1'b0"):
            raise ParseError(f"{BOUNDARY_RTL.name}: pad_en[{output}] is not constant outside EXTEST")
        # The core drives every pad, so the constant enable outside EXTEST is the active level.
        disable = "0" if enable[2] == "1'b1" else "1"

        # Both cells must capture what the core presents on them.
        data_capture = assigns.get(chain[data_cell])
        control_capture = assigns.get(chain[control_cell])
        if data_capture != ("wire", f"core_out[{output}]"):
            raise ParseError(f"cell {data_cell} does not capture core_out[{output}]")
        if control_capture != ("wire", enable[2]):
            raise ParseError(f"cell {control_cell} does not capture the functional enable")

        pad = pad_enabled_by(f"pad_en[{output}]")
        driven = pads[pad]["pins"].get("c2p")
        if through.get(driven, driven) != f"pad_out[{output}]":
            raise ParseError(f"{pad} takes {driven}, not pad_out[{output}]")
        port = pads[pad]["pins"]["pad"]
        expected = re.sub(r"^(\w+?)_core\b", r"\1", core_out[output])
        if expected != port:
            raise ParseError(f"core_out[{output}] is {core_out[output]}, but its cells drive {port}")

        cells[data_cell] = {"cell": data_cell, "port": port, "function": "output3", "type": "BC_1",
                            "safe": "X", "control": control_cell, "disable": disable, "pad": pad}
        cells[control_cell] = {"cell": control_cell, "port": None, "function": "control", "type": "BC_1",
                               "safe": disable, "control": None, "disable": None, "pad": pad}

    missing = [number for number, cell in enumerate(cells) if cell is None]
    if missing:
        raise ParseError(f"cells {missing} belong to no output")
    return cells


# TAP
def tap_description():
    text = source(TAP_RTL)
    widths = declarations(text)
    if widths.get("ir_shift") is None:
        raise ParseError(f"{TAP_RTL.name}: no ir_shift register")
    length = widths["ir_shift"][0] - widths["ir_shift"][1] + 1

    capture = re.search(r"state\s*==\s*CAPTURE_IR\s*\)\s*begin\s*ir_shift\s*<=\s*(\d+)'b([01]+)\s*;", text)
    if not capture:
        raise ParseError(f"{TAP_RTL.name}: no Capture-IR value")

    opcodes = {}
    for flag, _, code in re.findall(r"(\w+)\s*<=\s*\(\s*ir_shift\s*==\s*(\d+)'b([01]+)\s*\)\s*;", text):
        if flag not in INSTRUCTION_FLAGS:
            raise ParseError(f"{TAP_RTL.name}: unknown instruction flag {flag}")
        opcodes[INSTRUCTION_FLAGS[flag]] = code.rjust(length, "0")
    if set(opcodes) != set(INSTRUCTION_FLAGS.values()):
        raise ParseError(f"{TAP_RTL.name}: found instructions {sorted(opcodes)}")
    if not re.search(r"else\s+begin\s*dr_out\s*=\s*bypass\s*;", text):
        raise ParseError(f"{TAP_RTL.name}: undecoded instructions do not select the bypass register")
    decoded = set(opcodes.values())
    opcodes["BYPASS"] = [code for code in (format(value, f"0{length}b") for value in range(2 ** length - 1, -1, -1))
                         if code not in decoded]

    idcode = re.search(r"IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    if not idcode:
        raise ParseError(f"{TAP_RTL.name}: no IDCODE_VALUE")
    value = int(idcode.group(1).replace("_", ""), 16)
    if value & 1 != 1:
        raise ParseError(f"{TAP_RTL.name}: IDCODE bit 0 must be 1")

    if widths.get("bist_shift") is None:
        raise ParseError(f"{TAP_RTL.name}: no bist_shift register")
    bist_length = widths["bist_shift"][0] - widths["bist_shift"][1] + 1
    return {"length": length, "capture": capture.group(2).rjust(length, "0"), "opcodes": opcodes,
            "idcode": value, "bist_length": bist_length}


# PINOUT
def read_pinout(path):
    if not path.exists():
        raise ParseError(f"missing {path}")
    lines = path.read_text().splitlines()
    run = re.match(r"\.\. .*\brun (\S+?)[ ,.)]", lines[0]) if lines else None
    if not run:
        raise ParseError(f"{path}: the first line does not name the run")
    rows = []
    row = None
    for line in lines:
        start = re.match(r"   \* - (.*)$", line)
        more = re.match(r"     - (.*)$", line)
        if start:
            row = [start.group(1).strip()]
            rows.append(row)
        elif more and row is not None:
            row.append(more.group(1).strip())
        elif line.strip() and row is not None and not line.startswith("   "):
            row = None
    if not rows:
        raise ParseError(f"{path}: no table")
    header, body = rows[0], rows[1:]
    for column in ("Pin", "Signal", "Direction"):
        if column not in header:
            raise ParseError(f"{path}: no column {column}")
    table = []
    for row in body:
        if len(row) != len(header):
            raise ParseError(f"{path}: row {row[0]} has {len(row)} fields, not {len(header)}")
        table.append(dict(zip(header, row)))
    return run.group(1), table


# BSDL WRITING
def vhdl_bit(port):
    return re.sub(r"\[(\d+)\]$", r"(\1)", port)


def bsdl_text(cells, tap, pinout_run, pinout, top_ports):
    pins = {}
    directions = {}
    for row in pinout:
        pins.setdefault(row["Signal"], []).append(int(row["Pin"]))
        directions[row["Signal"]] = row["Direction"]

    # Ports in RTL order, then the supplies
    entries = []
    for name, direction, width in top_ports:
        kind = {"input": "in", "output": "out", "inout": "inout"}[direction]
        listed = {directions.get(signal) for signal in pins if re.fullmatch(rf"{name}(\[\d+\])?", signal)}
        if listed != {kind}:
            raise ParseError(f"port {name} is {kind} in the RTL and {sorted(map(str, listed))} in the pinout")
        if width is None:
            numbers = pins.get(name)
            if not numbers or len(numbers) != 1:
                raise ParseError(f"port {name} has pins {numbers} in the pinout")
            entries.append((name, kind, "bit", [numbers[0]]))
        else:
            msb, lsb = width
            low, high = min(msb, lsb), max(msb, lsb)
            numbers = []
            for index in range(low, high + 1):
                found = pins.get(f"{name}[{index}]")
                if not found or len(found) != 1:
                    raise ParseError(f"port {name}[{index}] has pins {found} in the pinout")
                numbers.append(found[0])
            entries.append((name, kind, f"bit_vector ({low} to {high})", numbers))
    for net in SUPPLY_NETS:
        numbers = sorted(pins.get(net, []))
        if not numbers:
            raise ParseError(f"no {net} pad in the pinout")
        if directions[net] not in ("power", "ground"):
            raise ParseError(f"{net} is {directions[net]} in the pinout")
        entries.append((net, "linkage", f"bit_vector (1 to {len(numbers)})", numbers))

    mapped = sum(len(numbers) for _, _, _, numbers in entries)
    if mapped != len(pinout):
        raise ParseError(f"{mapped} pins mapped, but the pinout has {len(pinout)}")

    name_width = max(len(name) for name, _, _, _ in entries)
    out = []
    out.append(f"-- Generated by scripts/write_bsdl.py from rtl/{TOP_RTL.name}, rtl/{BOUNDARY_RTL.name},")
    out.append(f"-- rtl/{TAP_RTL.name} and doc/pinout.rst (run {pinout_run}). make bsdl rewrites it.")
    out.append("")
    out.append(f"entity {ENTITY} is")
    out.append("")
    out.append(f'  generic (PHYSICAL_PIN_MAP : string := "{PIN_MAP_NAME}");')
    out.append("")
    out.append("  port (")
    for position, (name, kind, shape, _) in enumerate(entries):
        end = ";" if position < len(entries) - 1 else ""
        out.append(f"    {name.ljust(name_width)} : {kind.ljust(7)} {shape}{end}")
    out.append("  );")
    out.append("")
    out.append("  use STD_1149_1_2001.all;")
    out.append("")
    out.append(f'  attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "STD_1149_1_2001";')
    out.append(f"  attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;")
    out.append("")

    # PIN MAP
    out.append(f"  constant {PIN_MAP_NAME} : PIN_MAP_STRING :=")
    for position, (name, _, shape, numbers) in enumerate(entries):
        end = ", " if position < len(entries) - 1 else ""
        listed = str(numbers[0]) if shape == "bit" else "(" + ", ".join(str(number) for number in numbers) + ")"
        out.append(f'    "{name.ljust(name_width)} : {listed}{end}" &')
    out[-1] = out[-1][:-2] + ";"
    out.append("")

    # TAP
    out.append("  attribute TAP_SCAN_IN    of tdi    : signal is true;")
    out.append("  attribute TAP_SCAN_MODE  of tms    : signal is true;")
    out.append("  attribute TAP_SCAN_OUT   of tdo    : signal is true;")
    out.append("  attribute TAP_SCAN_RESET of trst_n : signal is true;")
    out.append(f"  attribute TAP_SCAN_CLOCK of tck    : signal is ({TCK_MAX}, BOTH);")
    out.append("")
    names = ", ".join(name for name, _ in COMPLIANCE)
    values = "".join(value for _, value in COMPLIANCE)
    out.append(f'  attribute COMPLIANCE_PATTERNS of {ENTITY} : entity is "({names}) ({values})";')
    out.append("")

    # INSTRUCTIONS
    opcodes = tap["opcodes"]
    out.append(f"  attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {tap['length']};")
    out.append(f"  attribute INSTRUCTION_OPCODE of {ENTITY} : entity is")
    decoded = sorted((code, name) for name, code in opcodes.items() if name != "BYPASS")
    listed = [(name, [code]) for code, name in decoded]
    listed.append(("BYPASS", opcodes["BYPASS"]))
    for position, (name, codes) in enumerate(listed):
        end = ", " if position < len(listed) - 1 else ""
        out.append(f'    "{name} ({", ".join(codes)}){end}"' + (" &" if end else ";"))
    out.append(f'  attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{tap["capture"]}";')
    out.append("")

    # IDCODE AND REGISTERS
    idcode = format(tap["idcode"], "032b")
    out.append(f"  attribute IDCODE_REGISTER of {ENTITY} : entity is")
    out.append(f'    "{idcode[0:4]}" &             -- version')
    out.append(f'    "{idcode[4:20]}" & -- part number')
    out.append(f'    "{idcode[20:31]}" &      -- manufacturer, not yet assigned')
    out.append(f'    "{idcode[31]}";')
    out.append("")
    out.append(f"  attribute REGISTER_ACCESS of {ENTITY} : entity is")
    out.append(f'    "BIST[{tap["bist_length"]}] (MBIST)";')
    out.append("")

    # BOUNDARY REGISTER
    out.append(f"  attribute BOUNDARY_LENGTH of {ENTITY} : entity is {len(cells)};")
    out.append(f"  attribute BOUNDARY_REGISTER of {ENTITY} : entity is")
    port_width = max(len(vhdl_bit(cell["port"])) for cell in cells if cell["port"]) + 1
    out.append(f"    --num cell  {'port'.ljust(port_width)} {'function'.ljust(9)} safe, control, disable, result")
    for cell in cells:
        end = ", " if cell["cell"] < len(cells) - 1 else ""
        port = vhdl_bit(cell["port"]) if cell["port"] else "*"
        fields = f'{cell["type"]}, {(port + ",").ljust(port_width)} {(cell["function"] + ",").ljust(9)} {cell["safe"]}'
        if cell["control"] is not None:
            fields += f', {cell["control"]}, {cell["disable"]}, Z'
        out.append(f'    "{str(cell["cell"]).rjust(3)} ({fields}){end}"' + (" &" if end else ";"))
    out.append("")
    out.append(f"end {ENTITY};")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the chip's BSDL from the RTL and the pinout.")
    parser.add_argument("--pinout", type=Path, default=PINOUT)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        cells = boundary_cells()
        tap = tap_description()
        run, pinout = read_pinout(arguments.pinout)
        text = bsdl_text(cells, tap, run, pinout, read_ports())
    except ParseError as error:
        print(f"FAIL write_bsdl: {error}")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"write_bsdl: {len(cells)} boundary cells, {len(pinout)} pins, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
