#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import cell_models  # noqa: E402
import netlist  # noqa: E402

TOP = "bac_top"
SLICE = "bac_slice"
CHAINS = 8
TOP_CHAINS = 4
PERIOD_NS = 10


class Design:
    def __init__(self, top_path, slice_path, directions):
        self.modules = {}
        for path in (top_path, slice_path):
            self.modules.update(netlist.read_netlist(path))
        for name in (TOP, SLICE):
            if name not in self.modules:
                raise SystemExit(f"FAIL netlists: no module {name}")
        self.directions = directions
        self.top = self.modules[TOP]
        self.slices = [instance for instance in self.top.instances if instance.cell == SLICE]
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        for module in (self.top, self.modules[SLICE]):
            self.index(module)

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        model = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        return self.directions.get(model, {}).get(pin)

    def index(self, module):
        loads = self.loads.setdefault(module.name, {})
        drivers = self.drivers.setdefault(module.name, {})
        aliases = self.aliases.setdefault(module.name, {})
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if instance.cell in self.modules:
                    pin_bits = self.modules[instance.cell].port_bits(pin)
                else:
                    pin_bits = [(pin, None)]
                direction = self.pin_direction(instance.cell, pin)
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit[0] == "'const":
                        continue
                    if direction == "output":
                        drivers.setdefault(bit, []).append((instance, pin_bit))
                    elif direction == "input":
                        loads.setdefault(bit, []).append((instance, pin_bit))
        for left, right in module.assigns:
            drivers.setdefault(left, []).append(("assign", right))
            aliases.setdefault(right, []).append(left)
        for name, direction in module.directions.items():
            if direction == "input":
                for bit in module.port_bits(name):
                    drivers.setdefault(bit, []).append(("port", bit))


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def chain_sinks(design, module_name, path, bit, parity, nets):
    """Scan inputs, slice scan ports and top scan outputs reached from a net through buffers."""
    found = []
    module = design.modules[module_name]
    nets.append((path, bit))
    for instance, pin_bit in design.loads[module_name].get(bit, []):
        cell = instance.cell
        if cell.startswith("SDFH") and pin_bit[0] == "SI":
            found.append(("flop", (path, instance.name), parity, list(nets)))
        elif cell == SLICE and pin_bit[0] == "scan_in":
            found += chain_sinks(design, SLICE, instance.name, pin_bit, parity, list(nets))
        elif netlist.BUFFER.match(cell) or netlist.INVERTER.match(cell):
            inverting = 1 if netlist.INVERTER.match(cell) else 0
            output = instance.pins.get("Y", [])
            if output:
                found += chain_sinks(design, module_name, path, output[0], parity ^ inverting, list(nets))
    for target in design.aliases[module_name].get(bit, []):
        found += chain_sinks(design, module_name, path, target, parity, list(nets))
    if module.directions.get(bit[0]) == "output" and bit[0] == "scan_out":
        if module_name == TOP:
            found.append(("output", bit[1], parity, list(nets)))
        else:
            slice_instance = next(instance for instance in design.slices if instance.name == path)
            bits = slice_instance.pins.get("scan_out", [])
            position = design.modules[SLICE].port_bits("scan_out").index(bit)
            if position < len(bits) and bits[position][0] != "'const":
                found += chain_sinks(design, TOP, "", bits[position], parity, list(nets))
    return found


def trace(design):
    chains = []
    problems = []
    seen = {}
    for chain in range(CHAINS):
        start = ("scan_in", chain)
        flops = []
        parity = 0
        nets = []
        bit = start
        module_name = TOP
        path = ""
        end = None
        while True:
            sinks = chain_sinks(design, module_name, path, bit, parity, [])
            if len(sinks) != 1:
                where = bit_name(bit) if not path else f"{path}/{bit_name(bit)}"
                problems.append(f"chain/{chain}: {len(sinks)} scan sinks on {where} after {len(flops)} flops")
                break
            kind, target, parity, visited = sinks[0]
            nets += visited
            if kind == "output":
                end = target
                break
            flop_path, flop_name = target
            flop = design.modules[SLICE if flop_path else TOP]
            instance = next(item for item in flop.instances if item.name == flop_name)
            key = f"{flop_path}/{flop_name}" if flop_path else flop_name
            if key in seen:
                problems.append(f"chain/{chain}: {key} already on chain {seen[key]}")
                break
            seen[key] = chain
            flops.append(key)
            parity ^= 1
            module_name = SLICE if flop_path else TOP
            path = flop_path
            bit = instance.pins["QN"][0]
        if end is not None and end != chain:
            problems.append(f"chain/{chain}: ends on scan_out[{end}]")
            end = None
        for net_path, net_bit in nets:
            module_name = SLICE if net_path else TOP
            drivers = design.drivers[module_name].get(net_bit, [])
            if len(drivers) > 1:
                where = bit_name(net_bit) if not net_path else f"{net_path}/{bit_name(net_bit)}"
                problems.append(f"chain/{chain}: {where} has {len(drivers)} drivers")
        chains.append({"flops": flops, "parity": parity, "complete": end == chain})

    total = sum(1 for instance in design.top.instances if instance.cell.startswith("SDFH"))
    total += len(design.slices) * sum(1 for instance in design.modules[SLICE].instances if instance.cell.startswith("SDFH"))
    return chains, problems, total, len(seen)


def write_bench(design, chains, folder):
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 20
    generator = random.Random(1)
    stimulus = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    stim_lines = []
    expect_lines = []
    mask_lines = []
    for cycle in range(cycles):
        value = 0
        expect = 0
        mask = 0
        for chain, info in enumerate(chains):
            value |= stimulus[chain][cycle] << chain
            length = len(info["flops"])
            if info["complete"] and cycle >= length - 1:
                expect |= (stimulus[chain][cycle - length + 1] ^ info["parity"]) << chain
                mask |= 1 << chain
        stim_lines.append(f"{value:02x}")
        expect_lines.append(f"{expect:02x}")
        mask_lines.append(f"{mask:02x}")
    (folder / "stimulus.mem").write_text("\n".join(stim_lines) + "\n")
    (folder / "expected.mem").write_text("\n".join(expect_lines) + "\n")
    (folder / "mask.mem").write_text("\n".join(mask_lines) + "\n")

    # Every input other than the scan ports is held at 0, and the reset is held
    # off, so that only scan_enable decides what the flops load.
    connections = []
    declarations = []
    for port in design.top.port_order:
        direction = design.top.directions[port]
        span = design.top.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if port in ("clk", "scan_enable", "scan_in", "scan_out", "rst_n"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            declarations.append(f"  wire {width}{port};")
            connections.append(f"    .{port}({port})")
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;
  localparam int CYCLES = {cycles};
  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_enable = 1'b1;
  reg [7:0] scan_in = '0;
  wire [7:0] scan_out;
{chr(10).join(declarations)}
  reg [7:0] stimulus [0:CYCLES-1];
  reg [7:0] expected [0:CYCLES-1];
  reg [7:0] mask [0:CYCLES-1];
  integer compared [0:7];
  integer wrong [0:7];
  integer first [0:7];

  bac_top dut (
{("," + chr(10)).join(connections)}
  );

  always #({PERIOD_NS / 2}) clk = ~clk;

  initial begin
    $readmemh("stimulus.mem", stimulus);
    $readmemh("expected.mem", expected);
    $readmemh("mask.mem", mask);
    for (int chain = 0; chain < 8; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge clk);
      #({PERIOD_NS * 0.4});
      for (int chain = 0; chain < 8; chain++) begin
        if (mask[cycle][chain]) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            wrong[chain] = wrong[chain] + 1;
            if (first[chain] < 0)
              first[chain] = cycle;
          end
        end
      end
    end
    for (int chain = 0; chain < 8; chain++)
      $display("SHIFT chain %0d compared %0d wrong %0d first %0d", chain, compared[chain], wrong[chain], first[chain]);
    $finish;
  end
endmodule
"""
    (folder / "scan_shift_bench.sv").write_text(bench)
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    for label, path in (("top netlist", arguments.top), ("slice netlist", arguments.slice)):
        if not path or not pathlib.Path(path).is_file():
            print(f"FAIL inputs: {label} {path or '(not defined)'} does not exist")
            print("0 passed, 1 failed")
            return 1
    folder = pathlib.Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)

    # CHAIN ORDER
    model_files = cell_models.platform_models()
    directions = netlist.model_directions(list(model_files) + arguments.models)
    design = Design(arguments.top, arguments.slice, directions)
    chains, problems, total, covered = trace(design)
    passed = 0
    failed = 0
    for problem in problems:
        print(f"FAIL {problem}")
        failed += 1
    if covered == total:
        print(f"PASS chain_cover: {covered} scan flops on {CHAINS} chains")
        passed += 1
    else:
        print(f"FAIL chain_cover: {covered} of {total} scan flops on a chain")
        failed += 1

    # CHAIN OWNERS
    # Chains 0 to 3 hold the top's flops, and chain 4+k runs through both
    # chains of slice k and holds every one of its flops.
    slice_names = sorted(instance.name for instance in design.slices)
    slice_flops = sum(1 for instance in design.modules[SLICE].instances if instance.cell.startswith("SDFH"))
    if len(slice_names) != CHAINS - TOP_CHAINS:
        print(f"FAIL slices: {len(slice_names)} instances of {SLICE}, wanted {CHAINS - TOP_CHAINS}")
        failed += 1
    for chain, info in enumerate(chains):
        owners = sorted({key.split("/")[0] if "/" in key else TOP for key in info["flops"]})
        if chain < TOP_CHAINS:
            wanted = TOP
            ok = owners == [TOP]
        else:
            position = chain - TOP_CHAINS
            wanted = slice_names[position] if position < len(slice_names) else f"slice {position}"
            ok = owners == [wanted] and len(info["flops"]) == slice_flops
        owner_text = ", ".join(owners) or "no flops"
        if ok:
            print(f"PASS chain_owner/{chain}: {len(info['flops'])} flops of {wanted}")
            passed += 1
        else:
            print(f"FAIL chain_owner/{chain}: {len(info['flops'])} flops of {owner_text}, wanted only {wanted}"
                  + ("" if wanted == TOP else f" with all {slice_flops} of its flops"))
            failed += 1

    # SHIFT SIMULATION
    # The netlists are simulated with timed flops, so that the buffers of the
    # clock tree cannot reorder a shift.
    wrappers = folder / "cell_wrappers.v"
    netlists = [arguments.slice, arguments.top]
    subprocess.run([sys.executable, str(pathlib.Path(__file__).parent / "cell_models.py"),
                    "--output", str(wrappers), "--timed", str(folder / "timed")] + netlists, check=True)
    cycles = write_bench(design, chains, folder)
    sources = [str(path) for path in model_files] + [str(wrappers)] + arguments.models
    sources += [str(path) for path in cell_models.timed_paths(folder / "timed", netlists)]
    sources.append(str(folder / "scan_shift_bench.sv"))
    compile_log = folder / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", str(folder / "scan_shift.vvp"), "-s", "scan_shift_bench"]
                                + [str(pathlib.Path(source).resolve()) for source in sources],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"FAIL simulation: iverilog stopped with status {status}, see {compile_log}")
        print(f"{passed} passed, {failed + 1} failed")
        return 1
    run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=folder, capture_output=True, text=True)
    (folder / "simulation.log").write_text(run.stdout + run.stderr)
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"SHIFT chain (\d+) compared (\d+) wrong (\d+) first (-?\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for chain, info in enumerate(chains):
        length = len(info["flops"])
        if chain not in results:
            print(f"FAIL shift/{chain}: no result from the simulation (status {run.returncode})")
            failed += 1
            continue
        compared, wrong, first = results[chain]
        expected = cycles - length + 1 if info["complete"] else 0
        detail = f"{length} flops, {compared} bits compared over {cycles} cycles"
        if info["complete"] and compared == expected and wrong == 0:
            print(f"PASS shift/{chain}: {detail}")
            passed += 1
        else:
            reason = "chain not traced" if not info["complete"] else f"{wrong} wrong, first at cycle {first}"
            print(f"FAIL shift/{chain}: {detail}, {reason}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
