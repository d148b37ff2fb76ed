#!/usr/bin/env python3
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
# The synchronizers' second stages, and the register that takes the core reset again on aclk
SYNCHRONIZERS = ["u_sync_rst.second_reg", "u_sync_arst.second_reg", "rst_entry_reg"]
RESET_PINS = ["rst_n", "aresetn"]


def fail(message):
    print(f"reset flops: {message}", file=sys.stderr)
    sys.exit(2)


def read_flops(netlist):
    text = open(netlist).read()
    flops = {}
    for cell, name, pins in INSTANCE.findall(text):
        if not SEQUENTIAL.match(cell):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        output = "QN" if "QN" in connections else "Q"
        if output not in connections or "D" not in connections or "CLK" not in connections:
            fail(f"cannot read the pins of {name}")
        flops[name.lstrip("\\")] = (cell, connections, output)
    if not flops:
        fail(f"no flops found in {netlist}")
    for name in SYNCHRONIZERS:
        if name not in flops:
            fail(f"{name} is not in {netlist}")
    return text, flops


def path(name):
    return f"reset_x_tb.dut.\\{name} "


def known(signal):
    return f"((^{signal}) !== 1'bx)"


# CHECKER
# Every flop output is sampled at the first clk edge after the reset pins are released, before
# that edge updates it, together with the synchronizer outputs that hold the core in reset.
def write_checker(flops, out):
    lines = ["`timescale 1ns/10ps", "module reset_x_flops;", "", "  initial begin",
             "    @(posedge reset_x_tb.rst_n);", "    @(posedge reset_x_tb.clk);"]
    for name in SYNCHRONIZERS:
        cell, connections, output = flops[name]
        lines.append(f'    $display("SYNC {name} {output} %b", {path(name)}.{output});')
    for name, (cell, connections, output) in sorted(flops.items()):
        signal = f"{path(name)}.{output}"
        lines.append(f'    if (!{known(signal)}) $display("FLOP X {name}");')
    lines += ['    $display("FLOP CHECK DONE");', "  end", "", "endmodule"]
    open(out, "w").write("\n".join(lines) + "\n")


def read_checker(log):
    synchronizers = {}
    unknown = []
    done = False
    for line in open(log):
        words = line.split()
        if line.startswith("SYNC "):
            synchronizers[words[1]] = (words[2], words[3])
        elif line.startswith("FLOP X "):
            unknown.append(words[2])
        elif line.startswith("FLOP CHECK DONE"):
            done = True
    if not done:
        fail(f"{log} has no flop check")
    for name in SYNCHRONIZERS:
        if name not in synchronizers or synchronizers[name][1] not in ("0", "1"):
            fail(f"{name} is not known at the end of reset")
    return synchronizers, unknown


# PROOF SCRIPT
# Each flop's D cone is copied into a module of its own, cut at flop, latch, clock gate and
# macro outputs, which become free inputs along with the flop's own output. The synchronizer
# outputs and the reset pins are held at their reset values, since test_mode is free and
# passes the pins around the synchronizers. A cone that no reset net reaches is not proven,
# because a netlist flop without reset is as unknown as its RTL register.
OUTPUTS = {"Y", "H", "L", "Q", "QN", "GCLK", "CON", "SN"}
COMBINATIONAL_STOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG|fakeram|fakeregfile)")


def read_drivers(text):
    drivers = {}
    for cell, name, pins in INSTANCE.findall(text):
        if cell in ("module", "wire", "input", "output") or COMBINATIONAL_STOP.match(cell):
            continue
        connections = [(pin, net.strip()) for pin, net in PIN.findall(pins)]
        for pin, net in connections:
            if pin in OUTPUTS and net:
                drivers[net] = (cell, name, connections)
    return drivers


def cone(drivers, net):
    cells = {}
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in drivers:
            continue
        cell, name, connections = drivers[current]
        cells[name] = (cell, connections)
        for pin, source in connections:
            if pin not in OUTPUTS:
                stack.append(source)
    return cells, seen


def write_proof(text, flops, unknown, synchronizers, libraries, macros, out_script, out_cones):
    drivers = read_drivers(text)
    held = {flops[name][1][flops[name][2]]: synchronizers[name][1] for name in SYNCHRONIZERS}
    held.update({pin: "0" for pin in RESET_PINS})
    lines = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    lines += [f"read_verilog {out_cones}", "hierarchy", "flatten"]
    modules = []
    for index, name in enumerate(unknown):
        d = flops[name][1]["D"]
        cells, nets = cone(drivers, d)
        alias = {}
        for net in sorted(nets):
            if not re.match(r"^\d+'[bh][0-9a-fA-F]+$", net):
                alias[net] = f"n{len(alias)}"
        driven = {net for cell, connections in cells.values() for pin, net in connections if pin in OUTPUTS}
        inputs = [alias[net] for net in alias if net not in driven]
        body = [f"module reset_cone_{index} ({', '.join(inputs + ['d'])});"]
        body += [f"  input {port};" for port in inputs]
        body.append("  output d;")
        body += [f"  wire {alias[net]};" for net in alias if net in driven]
        for number, (cell, connections) in enumerate(cells.values()):
            pins = ", ".join(f".{pin}({alias.get(net, net)})" for pin, net in connections)
            body.append(f"  {cell} c{number} ({pins});")
        body += [f"  assign d = {alias.get(d, d)};", "endmodule", ""]
        settings = " ".join(f"-set {alias[net]} {value}" for net, value in held.items() if net in alias and net not in driven)
        if not settings:
            continue
        modules += body
        for value in (0, 1):
            lines.append(f"log PROOF {name} {value}")
            lines.append(f"sat {settings} -prove d {value} reset_cone_{index}")
    lines.append("log PROOF END")
    open(out_cones, "w").write("\n".join(modules) + "\n")
    open(out_script, "w").write("\n".join(lines) + "\n")


def read_proof(log, flops, unknown):
    constants = {}
    attempted = set()
    current = None
    ended = False
    for line in open(log):
        if line.startswith("PROOF END"):
            ended = True
        elif line.startswith("PROOF "):
            words = line.split()
            current = (words[1], int(words[2]))
            attempted.add(words[1])
        elif "SAT proof finished - no model found: SUCCESS!" in line and current:
            constants[current[0]] = current[1]
            current = None
    if not ended:
        fail(f"{log} ended before the last proof")
    return constants, attempted


# FORCE MODULE
# A proven flop is forced to its constant from the first edge of its own clock at which the
# synchronizers hold reset, and released just after the next edge has loaded the same value.
def write_force(flops, constants, synchronizers, out):
    condition = " && ".join([f"{path(name)}.{synchronizers[name][0]} === 1'b{synchronizers[name][1]}"
                             for name in SYNCHRONIZERS] +
                            [f"reset_x_tb.{pin} === 1'b0" for pin in RESET_PINS])
    lines = ["`timescale 1ns/10ps", "module reset_x_force;", ""]
    for index, (name, constant) in enumerate(sorted(constants.items())):
        cell, connections, output = flops[name]
        value = constant if output == "Q" else 1 - constant
        signal = f"{path(name)}.{output}"
        clock = f"{path(name)}.CLK"
        lines += [f"  initial begin : force_{index}",
                  f"    @(posedge {clock});",
                  f"    while (!({condition})) @(posedge {clock});",
                  f"    #0.02 force {signal} = 1'b{value};",
                  f"    @(posedge {clock});",
                  f"    #0.05 release {signal};",
                  "  end", ""]
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")


# HOLDING COPY
# The named flop loses its reset: its D is driven by its own output through an inverter, so it
# holds whatever it powered up with.
def write_holding(text, flops, name, out):
    if name not in flops:
        fail(f"{name} is not a flop of the netlist")
    cell, connections, output = flops[name]
    escaped = re.escape("\\" + name + " ") if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else re.escape(name)
    match = re.search(r"^\s*" + re.escape(cell) + r"\s+" + escaped + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"cannot find {name} in the netlist")
    pins = re.sub(r"\.D\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".D(reset_hold_d)", match.group(1), count=1)
    if output == "QN":
        inverter = f"  INVx1_ASAP7_75t_R reset_hold_inverter (.A({connections['QN']} ), .Y(reset_hold_d));\n"
    else:
        inverter = f"  BUFx2_ASAP7_75t_R reset_hold_buffer (.A({connections['Q']} ), .Y(reset_hold_d));\n"
    instance = match.group(0).replace(match.group(1), pins)
    text = text[:match.start()] + "  wire reset_hold_d;\n" + inverter + instance + text[match.end():]
    open(out, "w").write(text)


def main():
    command = sys.argv[1]
    netlist = sys.argv[2]
    text, flops = read_flops(netlist)
    if command == "checker":
        write_checker(flops, sys.argv[3])
    elif command == "proof":
        synchronizers, unknown = read_checker(sys.argv[3])
        write_proof(text, flops, unknown, synchronizers, sys.argv[5].split(), [], sys.argv[4], sys.argv[6])
        print(len(unknown))
    elif command == "force":
        synchronizers, unknown = read_checker(sys.argv[3])
        constants, attempted = read_proof(sys.argv[4], flops, unknown)
        write_force(flops, constants, synchronizers, sys.argv[5])
        for name in unknown:
            if name in constants:
                print(f"proven {name} D = {constants[name]}")
            elif name in attempted:
                print(f"not proven {name}")
            else:
                print(f"no reset {name}")
    elif command == "hold":
        write_holding(text, flops, sys.argv[3], sys.argv[4])
    else:
        fail(f"unknown command {command}")


main()
