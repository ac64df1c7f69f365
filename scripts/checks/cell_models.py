#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
CELL = re.compile(r"^\s*(\\?[A-Za-z0-9_]+_ASAP7_75t_(?:L|SL|R))\s+\S+\s*\(", re.MULTILINE)
HEADER = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.MULTILINE)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.MULTILINE)
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
TIMED = "_timed"


def platform_models():
    folder = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    files = [folder / name for name in MODEL_FILES]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"cell models: missing {', '.join(missing)}")
    return files


def timed_paths(folder, netlists):
    return [pathlib.Path(folder) / f"{index}_{pathlib.Path(netlist).name}" for index, netlist in enumerate(netlists)]


def read_ports(files):
    ports = {}
    for path in files:
        text = path.read_text()
        for match in HEADER.finditer(text):
            name = match.group(1)
            body = text[match.end():text.find("endmodule", match.end())]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            order = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            ports[name] = [(port, directions[port]) for port in order]
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--list", help="file that receives the model files, one a line")
    parser.add_argument("--timed", help="folder that receives copies of the netlists with timed flops")
    parser.add_argument("--clock-to-output", type=float, default=0.01, help="ns")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    files = platform_models()
    ports = read_ports(files)

    used = set()
    for netlist in arguments.netlists:
        used.update(name.lstrip("\\") for name in CELL.findall(pathlib.Path(netlist).read_text()))

    # WRAPPERS
    # The platform has Verilog models of its RVT cells only. An LVT or SLVT
    # cell gets a wrapper around the RVT model of the same function, which is
    # read from the platform at run time and never copied.
    lines = ["`timescale 1ns/10ps"]
    missing = []
    for cell in sorted(used):
        base, flavour = re.match(r"(.+)_ASAP7_75t_(L|SL|R)$", cell).groups()
        model = f"{base}_ASAP7_75t_R"
        if model not in ports:
            missing.append(cell)
            continue
        if flavour == "R":
            continue
        names = [port for port, _ in ports[model]]
        lines.append(f"module {cell} ({', '.join(names)});")
        for port, direction in ports[model]:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port in names)
        lines.append(f"  {model} base ({connections});")
        lines.append("endmodule")
    if missing:
        sys.exit(f"cell models: no platform model for {', '.join(missing)}")

    # TIMED FLOPS
    # The models have no delay, and the clock tree is made of buffers, so in
    # simulation a flop late in the tree would take the new value of a flop
    # early in it. With --timed, every flop and latch of the netlists is
    # renamed to a wrapper whose outputs follow the clock edge by a small
    # delay, and the renamed netlists are written to the folder given.
    if arguments.timed:
        folder = pathlib.Path(arguments.timed)
        folder.mkdir(parents=True, exist_ok=True)
        flops = sorted(cell for cell in used if FLOP.match(cell))
        for cell in flops:
            model = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
            names = [port for port, _ in ports[model]]
            lines.append(f"module {cell}{TIMED} ({', '.join(names)});")
            connections = []
            for port, direction in ports[model]:
                lines.append(f"  {direction} {port};")
                if direction == "output":
                    lines.append(f"  wire {port}_state;")
                    lines.append(f"  assign #{arguments.clock_to_output} {port} = {port}_state;")
                    connections.append(f".{port}({port}_state)")
                else:
                    connections.append(f".{port}({port})")
            lines.append(f"  {model} base ({', '.join(connections)});")
            lines.append("endmodule")
        pattern = re.compile(r"^(\s*)(" + "|".join(map(re.escape, flops)) + r")(\s)", re.MULTILINE) if flops else None
        for netlist, target in zip(arguments.netlists, timed_paths(folder, arguments.netlists)):
            text = pathlib.Path(netlist).read_text()
            if pattern:
                text = pattern.sub(lambda match: match.group(1) + match.group(2) + TIMED + match.group(3), text)
            if not target.is_file() or target.read_text() != text:
                target.write_text(text)

    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    text = "\n".join(lines) + "\n"
    if not output.is_file() or output.read_text() != text:
        output.write_text(text)
    if arguments.list:
        pathlib.Path(arguments.list).write_text("".join(f"{path}\n" for path in files) + f"{output.resolve()}\n")
    wrappers = sum(1 for line in lines if line.startswith("module"))
    print(f"cell models: {len(used)} cell types, {wrappers} wrappers")


if __name__ == "__main__":
    main()
