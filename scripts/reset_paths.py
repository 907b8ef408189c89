# paths from the reset inputs to SRAM synchronous inputs: reset_paths.py NETLIST.json TOP RESET [RESET ...]
#
# The netlist is Yosys's flattened word-level netlist of the RTL in the functional mode (test_mode and scan_en
# tied low). A reset reaches a net through combinational cells, through a flip-flop's asynchronous set or clear,
# through a latch, and through a clock gate and the flip-flops that its clock drives, since a gate enable that a
# reset changes between edges can cut a clock pulse short. A flip-flop's data and enable inputs end a path, except
# at a register that drives an SRAM input through combinational cells alone: a reset that reaches its data, enable
# or synchronous reset inputs between edges can make it load a request that mixes values from before and after the
# clear, so such an input is an end of a path too.

import json
import re
import sys

# Request registers of the engine's units load while their phase of a command runs, and a core or front-end reset
# ends that command with no record. A request that they load mixed at the edge after a reset's assertion can write
# only a memory that the ended phase was rewriting (the sample banks in a capture, the work array in a transform
# pass or the fit's first reread, the surface in pass 19), or it reads. Their paths are listed, not counted as
# misses, unless the register reaches a write input of a table that only the register port writes.
COMMAND_UNITS = [
    ("cap_", "capture: writes u_smp0 and u_smp1 only while a search captures"),
    ("u_bank_xbar.", "lane crossbar: writes the work array in a transform pass"),
    ("u_fft_ctrl.", "transform: writes the work array in its passes; reads u_smp0, u_smp1, u_csp and u_twd"),
    ("mg_srf_", "magnitude: read-modify-write of u_srf in pass 19"),
    ("pk_srf_", "peak tracker: reads u_srf"),
    ("u_wipe.", "fit: writes the work array in its first reread; reads u_smp0, u_smp1, u_chp and u_twd"),
]
HOST_TABLES = ("u_csp", "u_chp", "u_twd")
WRITE_PINS = re.compile(r"^[AB]_(WEN|BM|DIN)\[")


def table_write(pin):
    """true for a write input of a table that only the register port writes: u_csp.<...>.u_macro/A_WEN[0]"""
    instance, port = pin.rsplit("/", 1)
    return instance.split(".")[0] in HOST_TABLES and WRITE_PINS.match(port) is not None

MACRO = re.compile(r"RM_IHPSG13_[12]P_\w+_bist$")
MACRO_CLOCK = re.compile(r"^[AB]_(BIST_)?CLK$")
CLOCK_GATE = "sg13g2_slgcp_1"

# flip-flop ports through which a change passes to Q between clock edges
ASYNC_PORTS = {"ARST", "SET", "CLR", "AD", "ALOAD", "CLK"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
         "$sdffce"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def fail(message):
    print(f"FAIL check_reset_paths: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        fail("usage: reset_paths.py NETLIST.json TOP RESET [RESET ...]")
    netlist, top, resets = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        design = json.load(open(netlist))
        module = design["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {top} from {netlist}: {error}")

    # bit -> list of (bits reached)
    fanout = {}
    endpoints = {}
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)

    macros = 0
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell.get("port_directions", {})
        if MACRO.match(kind):
            macros += 1
            for port, bits in connections.items():
                if directions.get(port) != "input" or MACRO_CLOCK.match(port):
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        endpoints.setdefault(bit, []).append(f"{name}/{port}[{index}]")
            continue
        if kind.startswith("$") and kind in FLOPS:
            sources = [port for port in connections if port in ASYNC_PORTS]
        elif kind in LATCHES or kind == CLOCK_GATE or kind.startswith("$"):
            sources = [port for port in connections if directions.get(port) == "input"]
        else:
            fail(f"cell {name} of type {kind} is not known to this check")
        outputs = [bit for port in connections if directions.get(port) == "output"
                   for bit in connections[port] if isinstance(bit, int)]
        for port in sources:
            for bit in connections[port]:
                if isinstance(bit, int):
                    fanout.setdefault(bit, []).extend(outputs)
    if macros == 0:
        fail(f"no SRAM macro in {top}")

    # registers whose outputs reach a pin through combinational cells alone
    driver = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if MACRO.match(kind):
            continue
        directions = cell.get("port_directions", {})
        inputs = [bit for port, bits in cell["connections"].items() if directions.get(port) == "input"
                  for bit in bits if isinstance(bit, int)]
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, kind, inputs)
    last_register = {}
    request_inputs = {}
    register_pins = {}
    for pin_bit in endpoints:
        stack = [pin_bit]
        seen = {pin_bit}
        while stack:
            bit = stack.pop()
            if bit not in driver:
                continue
            name, kind, inputs = driver[bit]
            if kind in FLOPS or kind in LATCHES:
                last_register.setdefault(bit, name)
                cell = module["cells"][name]
                register = names.get(bit, name)
                register_pins.setdefault(register, set()).update(endpoints[pin_bit])
                for port, bits in cell["connections"].items():
                    if port in ASYNC_PORTS or cell["port_directions"].get(port) != "input":
                        continue
                    for index, source in enumerate(bits):
                        if isinstance(source, int):
                            request_inputs.setdefault(source, set()).add(f"{register}/{port}")
                continue
            for source in inputs:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)

    # forward search from every reset input
    found = 0
    for reset in resets:
        port = module["ports"].get(reset)
        if port is None or port["direction"] != "input":
            fail(f"{reset} is not an input of {top}")
        parent = {bit: None for bit in port["bits"] if isinstance(bit, int)}
        frontier = list(parent)
        while frontier:
            bit = frontier.pop()
            for reached in fanout.get(bit, []):
                if reached not in parent:
                    parent[reached] = bit
                    frontier.append(reached)
        reached_pins = sorted({pin for bit in parent for pin in endpoints.get(bit, [])})
        print(f"{reset}: {len(parent)} bits reached, {len(reached_pins)} SRAM synchronous input pins")
        registers = sorted({names.get(bit, last_register[bit]).split("[")[0] for bit in parent
                            if bit in last_register})
        if registers:
            print(f"  registers beside the pins on these paths: {' '.join(registers)}")
        reached_inputs = sorted({pin for bit in parent for pin in request_inputs.get(bit, [])})
        print(f"{reset}: {len(reached_inputs)} data inputs of SRAM request registers")
        allowed = {}
        for pin in reached_inputs:
            register = pin.rsplit("/", 1)[0]
            unit = next((reason for prefix, reason in COMMAND_UNITS if register.startswith(prefix)), None)
            tables = sorted(p for p in register_pins.get(register, ()) if table_write(p))
            if unit is not None and not tables:
                allowed.setdefault(unit, []).append(pin)
        for unit, pins in allowed.items():
            print(f"  listed, not a miss: {len(pins)} request register inputs of the {unit}, e.g. {pins[0]}")
        allowed_pins = {pin for pins in allowed.values() for pin in pins}
        for bit in parent:
            ends = endpoints.get(bit, []) + sorted(set(request_inputs.get(bit, [])) - allowed_pins)
            for pin in ends:
                found += 1
                if found > int(__import__("os").environ.get("RESET_PATHS_SHOW", "40")):
                    continue
                chain = []
                step = bit
                while step is not None:
                    chain.append(names.get(step, f"bit {step}"))
                    step = parent[step]
                print(f"  {pin}: " + " <- ".join(chain[:12]) + (" <- ..." if len(chain) > 12 else ""))

    print(f"{macros} SRAM macros, {found} reset paths to synchronous inputs and to request register inputs")
    if found:
        fail(f"{found} paths from a reset input to an SRAM synchronous input or a request register input")
    print("PASS check_reset_paths")


main()
