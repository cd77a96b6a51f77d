#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist in Icarus Verilog."""
import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", nargs="+", required=True)
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--simulate-traced", action="store_true",
                    help="simulate the traced chains even where the trace found faults")
parser.add_argument("--extra", type=int, default=200, help="pattern bits beyond the longest chain")
parser.add_argument("--only", type=int, nargs="+", help="trace and judge only these chains")
parser.add_argument("--stub", nargs="*", default=[],
                    help="modules without a netlist, simulated as empty shells; chains through them fail")
parser.add_argument("--jobs", type=int, default=1,
                    help="simulations run at once, each on the whole netlist with its own share of the chains")
args = parser.parse_args()
judged = args.only if args.only else list(range(args.chains))
started = time.time()


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


for path in args.netlist + args.models:
    if not os.path.isfile(path):
        fail(f"missing {path}")
try:
    modules = netlist.read(args.netlist)
except ValueError as error:
    fail(str(error))
if args.top not in modules:
    fail(f"no module {args.top} in {' '.join(args.netlist)}")
top = modules[args.top]

# SHELLS
# A stubbed module gets the ports that its instances connect, all of them inputs, so that its
# outputs float in the simulation. Only chains that never enter it can be judged.
shells = []
for name in args.stub:
    if name in modules:
        fail(f"{name} has a netlist and is also stubbed")
    ports = {}
    for cell, pins in top.instances.values():
        if cell != name:
            continue
        for pin in pins:
            bus = re.match(r"^(.+)\[(\d+)\]$", pin)
            if bus:
                ports[bus.group(1)] = max(ports.get(bus.group(1), 0), int(bus.group(2)) + 1)
            else:
                ports.setdefault(pin, 0)
    if not ports:
        fail(f"no instance of the stubbed module {name}")
    declarations = "".join(f"  input {f'[{width - 1}:0] ' if width else ''}{port};\n" for port, width in sorted(ports.items()))
    shells.append(f"module {name} ({', '.join(sorted(ports))});\n{declarations}endmodule\n")

# CHAIN TRACE
# A step goes from a net to the scan inputs that it reaches through buffers, inverters, assigns
# and partition ports, counting the inverters. A chain continues only where exactly one scan
# input is reached.
BUFFERS = re.compile(r"^(BUF|HB|CKINV|INV)")


def reach(stack, net, inverters, depth=0):
    module = stack[-1][0]
    found = []
    if depth > 64:
        return found
    for inst, pin in module.loads.get(net, []):
        cell, pins = module.instances[inst]
        if cell in modules and modules[cell].ports.get(pin) == "input":
            found += reach(stack + [(modules[cell], inst)], pin, inverters, depth + 1)
        elif cell in args.stub:
            found.append(("shell", stack, inst, inverters))
        elif cell.startswith("SDFH") and pin == "SI":
            found.append(("flop", stack, inst, inverters))
        elif BUFFERS.match(cell) and pin == "A" and "Y" in pins:
            found += reach(stack, pins["Y"], inverters + cell.startswith(("INV", "CKINV")), depth + 1)
    for left, right in module.assigns:
        if right == net:
            found += reach(stack, left, inverters, depth + 1)
    if module.ports.get(net) == "output":
        if len(stack) == 1:
            if net.startswith("scan_out"):
                found.append(("port", stack, net, inverters))
        else:
            parent, inst = stack[-2][0], stack[-1][1]
            outer = parent.instances[inst][1].get(net)
            if outer is not None:
                found += reach(stack[:-1], outer, inverters, depth + 1)
    return found


def place(stack, name):
    return ".".join([inst for _, inst in stack[1:]] + [name])


# A traced chain is (flops, inverters between flops, first flop, last flop, partition instance
# of the first flop). Every SDFH flop inverts, since it has only QN.
chains = []
problems = []
seen = set()
for chain in range(args.chains):
    if chain not in judged:
        chains.append(None)
        continue
    start = f"scan_in[{chain}]" if args.chains > 1 or "scan_in[0]" in top.ports else "scan_in"
    if top.ports.get(start) != "input":
        problems.append(f"no port {start}")
        chains.append(None)
        continue
    stack, net, inverters, length, first, last, instance = [(top, None)], start, 0, 0, None, None, ""
    while True:
        found = reach(stack, net, inverters)
        flops = [item for item in found if item[0] == "flop"]
        ports = [item for item in found if item[0] == "port"]
        if len(flops) == 1 and not ports:
            _, stack, inst, inverters = flops[0]
            name = place(stack, inst)
            if name in seen:
                problems.append(f"chain {chain} meets {name} twice")
                break
            seen.add(name)
            if not first:
                first = name
                instance = stack[1][1] if len(stack) > 1 else ""
            last = name
            length += 1
            net = stack[-1][0].instances[inst][1].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {name} has no QN net")
                break
        elif not flops and len(ports) == 1:
            end = ports[0][2]
            inverters = ports[0][3]
            if end != f"scan_out[{chain}]" and end != "scan_out":
                problems.append(f"chain {chain} ends on {end}")
            chains.append((length, inverters, first, last, instance))
            break
        elif any(item[0] == "shell" for item in found):
            problems.append(f"chain {chain} enters a stubbed module after {length} flops")
            break
        else:
            problems.append(f"chain {chain} forks or ends after {length} flops "
                            f"({len(flops)} scan inputs, {len(ports)} ports reached)")
            break
    if len(chains) <= chain:
        chains.append(None)


def count(module, kind):
    total = 0
    for cell, _ in module.instances.values():
        if cell.startswith(kind):
            total += 1
        elif cell in modules:
            total += count(modules[cell], kind)
    return total


def inverted(item):
    return (item[0] + item[1]) % 2 == 1


scan_flops = count(top, "SDFH")
plain_flops = count(top, "DFF")
traced = sum(item[0] for item in chains if item)
for chain, item in enumerate(chains):
    if item:
        print(f"chain {chain}: {item[0]} flops, {item[1]} inverters, {item[0] + item[1]} inversions, "
              f"{'inverting' if inverted(item) else 'not inverting'}, from {item[2]} to {item[3]}")
print(f"traced {traced} of {scan_flops} scan flops on {sum(1 for item in chains if item)} of {len(judged)} chains")
if traced != scan_flops:
    problems.append(f"{scan_flops - traced} scan flops on no chain")
if plain_flops:
    problems.append(f"{plain_flops} flops without scan")
if problems:
    for problem in problems[:10]:
        print(f"  {problem}")
if problems and not args.simulate_traced:
    fail(f"{len(problems)} faults in the trace, no simulation")
if not any(chains):
    fail("no chain to simulate")

# SIMULATION NETLIST
# Cells whose model has no port (filler, tap and decap cells) are left out of the copy that
# Icarus reads. The top's routed netlist holds 1.7 million of them, which only cost build time
# and memory.
os.makedirs(args.out, exist_ok=True)
empty_cells = set()
for path in args.models:
    empty_cells.update(re.findall(r"^\s*module\s+(\w+)\s*;", open(path).read(), re.M))
empty_instance = re.compile(r"^\s*(\S+)\s+\S+\s*\(\s*\)\s*;\s*$")
simulated = os.path.join(args.out, "netlist.v")
dropped = 0
with open(simulated, "w") as out:
    out.write(f"// Written by scripts/scan_shift.py from {' '.join(args.netlist)}, without function-less cells\n")
    for path in args.netlist:
        for line in open(path):
            match = empty_instance.match(line)
            if match and match.group(1) in empty_cells:
                dropped += 1
                continue
            out.write(line)
print(f"{dropped} filler, tap and decap instances left out of the simulation")

# GROUPS
# Each simulation shifts random bits into its own chains and holds the others' scan_in low.
# The chains of one partition differ in simulation cost, so the chains of each partition
# instance are dealt in turn, each instance starting at the next simulation.
traced_chains = [chain for chain in judged if chains[chain]]
jobs = max(1, min(args.jobs, len(traced_chains)))
groups = [[] for _ in range(jobs)]
instances = {}
for chain in traced_chains:
    instances.setdefault(chains[chain][4], []).append(chain)
for offset, members in enumerate(instances.values()):
    for position, chain in enumerate(members):
        groups[(offset + position) % jobs].append(chain)
groups = [sorted(group) for group in groups if group]

generator = random.Random(1)
patterns = []
for index, group in enumerate(groups):
    cycles = max(chains[chain][0] for chain in group) + args.extra
    pattern = [[generator.getrandbits(1) if chain in group else 0 for chain in range(args.chains)]
               for _ in range(cycles)]
    patterns.append(pattern)
    with open(os.path.join(args.out, f"pattern_{index}.mem"), "w") as mem:
        for row in pattern:
            mem.write("".join(str(bit) for bit in reversed(row)) + "\n")
longest = max(len(pattern) for pattern in patterns)

# BENCH
clocks = [name for name in ("clk", "pclk") if top.ports.get(name) == "input"]
held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
connections = []
for bit, kind in sorted(top.ports.items()):
    base = re.sub(r"\[\d+\]$", "", bit)
    if base in top.buses:
        if bit != top.buses[base][0]:
            continue
        width = len(top.buses[base])
        if base in ("scan_in", "scan_out"):
            connections.append(f".{base}({base})")
        elif kind == "input":
            connections.append(f".{base}({{{width}{{1'b{held.get(base, 0)}}}}})")
        continue
    port = f"\\{bit} " if "[" in bit else bit
    if base in ("scan_in", "scan_out"):
        connections.append(f".{port}({bit})")
    elif bit in clocks:
        connections.append(f".{port}({bit})")
    elif kind == "input":
        connections.append(f".{port}(1'b{held.get(bit, 0)})")

if shells:
    with open(os.path.join(args.out, "shells.v"), "w") as out:
        out.write("".join(shells))
    args.models.append(os.path.join(args.out, "shells.v"))

bench = os.path.join(args.out, "scan_shift_tb.v")
with open(bench, "w") as out:
    out.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{args.chains - 1}:0] scan_in = 0;
  wire [{args.chains - 1}:0] scan_out;
  reg [{args.chains - 1}:0] pattern [0:{longest - 1}];
  reg [8*1024-1:0] pattern_file;
  reg [8*1024-1:0] out_file;
  integer cycles;
  integer cycle;
  integer file;
{''.join(f"  wire {name} = clock;{chr(10)}" for name in clocks)}
  {args.top} dut ({', '.join(connections)});

  // Shift at 100 MHz with scan_en and test_mode high
  always #5 clock = ~clock;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("missing plusarg");
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    file = $fopen(out_file, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clock);
      scan_in = pattern[cycle];
      #1 $fdisplay(file, "%b", scan_out);
      if (cycle % 200 == 0) begin
        $display("cycle %0d", cycle);
        $fflush;
      end
    end
    $fclose(file);
    $finish;
  end
endmodule
""")

command = ["iverilog", "-g2012", "-o", os.path.join(args.out, "scan_shift.vvp"), "-s", "scan_shift_tb",
           bench, simulated] + args.models
result = subprocess.run(command, capture_output=True, text=True)
with open(os.path.join(args.out, "build.log"), "w") as log:
    log.write(result.stdout + result.stderr)
if result.returncode:
    print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
    fail(f"iverilog exited with {result.returncode}, see {args.out}/build.log")
built = time.time()

# SIMULATION
running = []
for index, pattern in enumerate(patterns):
    log = open(os.path.join(args.out, f"sim_{index}.log"), "w")
    process = subprocess.Popen(["vvp", "-n", os.path.join(args.out, "scan_shift.vvp"),
                                f"+pattern={args.out}/pattern_{index}.mem", f"+out={args.out}/scan_out_{index}.txt",
                                f"+cycles={len(pattern)}"], stdout=log, stderr=subprocess.STDOUT)
    running.append((process, log))
finished = {}
while len(finished) < len(running):
    for index, (process, log) in enumerate(running):
        if index not in finished and process.poll() is not None:
            finished[index] = (process.returncode, time.time() - built)
            log.close()
    time.sleep(2)
for index, (status, seconds) in sorted(finished.items()):
    print(f"simulation {index}: chains {' '.join(str(chain) for chain in groups[index])}, "
          f"{len(patterns[index])} cycles, {seconds / 60:.1f} min, exit status {status}")
broken = [index for index, (status, _) in finished.items() if status]
if broken:
    fail(f"vvp exited with {finished[broken[0]][0]}, see {args.out}/sim_{broken[0]}.log")

# COMPARISON
# Bit s of scan_out equals bit s - length of scan_in, inverted when the chain inverts
passed = 0
for chain in judged:
    item = chains[chain]
    if not item:
        print(f"FAIL chain {chain}: not traced")
        continue
    index = next(index for index, group in enumerate(groups) if chain in group)
    pattern = patterns[index]
    cycles = len(pattern)
    try:
        rows = [line.strip() for line in open(os.path.join(args.out, f"scan_out_{index}.txt"))]
    except OSError:
        fail(f"no scan_out_{index}.txt written")
    if len(rows) != cycles or any(len(row) != args.chains for row in rows):
        fail(f"scan_out_{index}.txt has {len(rows)} rows, {cycles} expected")
    column = [row[args.chains - 1 - chain] for row in rows]
    length, flip = item[0], int(inverted(item))
    wrong = [s for s in range(length, cycles) if column[s] != str(pattern[s - length][chain] ^ flip)]
    if not wrong:
        passed += 1
        print(f"PASS chain {chain}: {length} flops, {length + item[1]} inversions, "
              f"{cycles - length} bits out as shifted in")
        continue
    delay = None
    for candidate in range(cycles - args.extra // 2):
        for guess in (0, 1):
            if all(column[s] == str(pattern[s - candidate][chain] ^ guess) for s in range(candidate, cycles)):
                delay = (candidate, guess)
                break
        if delay:
            break
    unknown = sum(1 for s in range(length, cycles) if column[s] not in "01")
    seen_as = f"shifts by {delay[0]}{' inverted' if delay[1] else ''}" if delay else "matches no shift"
    print(f"FAIL chain {chain}: {len(wrong)} of {cycles - length} bits wrong, {unknown} unknown, "
          f"first at cycle {wrong[0]}; the output {seen_as}, traced length {length}")

total = len(judged)
verdict = "PASS" if passed == total and not problems else "FAIL"
print(f"{verdict} scan shift: {passed} of {total} chains shift up to {longest} cycles with scan_en high, "
      f"{traced} of {scan_flops} scan flops traced, {len(groups)} simulations, "
      f"{(time.time() - started) / 60:.1f} min in all")
sys.exit(0 if verdict == "PASS" else 1)
