#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import CannotCheck, read_netlist  # noqa: E402

VECTORS = 4096
MASK = (1 << VECTORS) - 1
STATE_EXECUTE = 1


# CELL FUNCTIONS
def cell_functions(platform):
    functions = {}
    paths = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
    if not paths:
        raise CannotCheck(f"no Liberty files in {platform}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n  \}', text, flags=re.S):
            pins = {}
            for pin, pin_body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, flags=re.S):
                match = re.search(r'(?<![_a-z])function\s*:\s*"([^"]+)"', pin_body)
                if match and "direction : output" in pin_body:
                    pins[pin] = match[1]
            functions[re.sub(r"_ASAP7_75t_R$", "", cell)] = pins
    return functions


def python_of(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", text)


def vector(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


# SIMULATION
# Registers take random values. The address, the state and the error count are drawn near the
# conditions that the patch depends on, so that each of them holds in a good share of the
# vectors.
def simulate(top, functions, seed):
    generator = random.Random(seed)
    instances = {name.lstrip("\\"): inst for name, inst in top["instances"].items()}

    def register(name):
        found = [inst for inst in instances if inst.split("$")[0] == name]
        if len(found) != 1:
            raise CannotCheck(f"register {name}: {len(found)} instances")
        return found[0]

    addresses = []
    for index in range(VECTORS):
        address = generator.choice([0x025, 0x026, 0x028, 0x029]) if generator.random() < 0.6 else generator.randrange(1024)
        if generator.random() < 0.3:
            address ^= 1 << generator.randrange(10)
        addresses.append(address)
    states = [STATE_EXECUTE if generator.random() < 0.5 else generator.randrange(16) for index in range(VECTORS)]
    state_values = {}
    for bit in range(10):
        state_values[register(f"u_reg_core.command_address[{bit}]")] = vector((address >> bit) & 1 for address in addresses)
    for bit in range(4):
        state_values[register(f"u_reg_core.state[{bit}]")] = vector((state >> bit) & 1 for state in states)
    # A saturated AXI_ERRORS count stops the count of errors, which a uniform draw never shows.
    saturated = [generator.random() < 0.25 for index in range(VECTORS)]
    for bit in range(16):
        state_values[register(f"u_reg_core.axi_errors[{bit}]")] = vector(full or generator.random() < 0.5 for full in saturated)

    def base(master):
        return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)

    nets = {}
    pending = []
    for name, inst in instances.items():
        function = functions.get(base(inst["master"]))
        sequential = function is None or any("IQ" in expression for expression in function.values()) or not function
        if not sequential:
            pending.append(name)
            continue
        value = state_values.setdefault(name, generator.getrandbits(VECTORS))
        for pin, bits in inst["pins"].items():
            if function and pin in function:
                nets[bits[0]] = (~value & MASK) if pin == "QN" else value
    for port, direction in top["ports"].items():
        if direction == "input":
            nets[port] = generator.getrandbits(VECTORS)
    for left, right in top["assigns"]:
        nets.setdefault(left, None)

    constants = {"1'b0": 0, "1'b1": MASK}
    while pending:
        progress = []
        for name in pending:
            inst = instances[name]
            function = functions[base(inst["master"])]
            values = {}
            for pin, bits in inst["pins"].items():
                if pin in function:
                    continue
                value = constants.get(bits[0], nets.get(bits[0]))
                if value is None:
                    break
                values[pin] = value
            else:
                for pin, expression in function.items():
                    if pin in inst["pins"]:
                        nets[inst["pins"][pin][0]] = eval(python_of(expression), {}, {"v": values}) & MASK
                progress.append(name)
        if not progress:
            # Inputs that nothing drives in the netlist, such as macro outputs, take random values.
            for name in pending:
                for pin, bits in instances[name]["pins"].items():
                    if bits[0] not in nets and bits[0] not in constants:
                        nets[bits[0]] = generator.getrandbits(VECTORS)
            continue
        pending = [name for name in pending if name not in set(progress)]

    def q(name):
        return state_values.get(register(name)) if register(name) in state_values else None

    registers = {name.split("$")[0]: state_values[name] for name in state_values}
    return nets, addresses, states, registers, instances


# TERMS
# The functions that the patch reads, over the registers of u_reg_core and u_axi.
def terms_of(nets, addresses, states, registers, instances):
    def address(test):
        return vector(test(value) for value in addresses)

    def output_of(instance, pin):
        return nets[instances[instance]["pins"][pin][0]]

    execute = vector(state == STATE_EXECUTE for state in states)
    write = registers["u_reg_core.command_write"]
    status = address(lambda value: value == 0x025)
    run = output_of("u_core_reset.u_bypass_select", "Y")
    return {
        "status_read_n": ~(execute & ~write & status) & MASK,
        "status_write": execute & write & status,
        "wdata5": registers["u_reg_core.command_wdata[5]"],
        "run": run,
        "reset": ~run & MASK,
        "response_error_n": ~registers["u_axi.response_error"] & MASK,
        "read_n": ~(execute & ~write) & MASK,
        "page_2": address(lambda value: value >> 4 == 0x02),
        "address0": address(lambda value: value & 1),
        "address1": address(lambda value: (value >> 1) & 1),
        "address2": address(lambda value: (value >> 2) & 1),
        "address3": address(lambda value: (value >> 3) & 1),
    }


def patch_terms(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotCheck(f"cannot read {path}: {error}")
    match = re.search(r"set eco_terms \{(.*?)\n\}", text, flags=re.S)
    if not match:
        raise CannotCheck(f"{path}: no eco_terms")
    terms = {}
    for line in match[1].strip().splitlines():
        words = line.split()
        if len(words) < 3:
            raise CannotCheck(f"{path}: term line not understood: {line.strip()}")
        terms[words[0]] = words[1]
    return terms


def main():
    parser = argparse.ArgumentParser(description="Nets of a gate-level netlist that carry the terms of the metal revision 1 patch.")
    parser.add_argument("netlist")
    parser.add_argument("--check", metavar="PATCH", help="fail unless every term of the patch names a net with its function")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    try:
        modules = read_netlist(arguments.netlist)
        if "atsugi_fmc" not in modules:
            raise CannotCheck(f"{arguments.netlist}: no module atsugi_fmc")
        nets, addresses, states, registers, instances = simulate(modules["atsugi_fmc"], cell_functions(platform), arguments.seed)
        terms = terms_of(nets, addresses, states, registers, instances)
        named = patch_terms(arguments.check) if arguments.check else {}
    except CannotCheck as error:
        print(f"FAIL  {error}")
        return 2
    failures = []
    for term, value in terms.items():
        found = sorted(net.lstrip("\\") for net, other in nets.items() if other == value)
        print(f"{term:16s} {' '.join(found) if found else '(none)'}")
        if arguments.check:
            if term not in named:
                failures.append(f"{term} is not in the patch")
            elif named[term] not in found:
                failures.append(f"{term}: net {named[term]} does not carry it")
    if arguments.check:
        unknown = sorted(set(named) - set(terms))
        if unknown:
            failures.append(f"terms without a function here: {', '.join(unknown)}")
        if failures:
            print("FAIL  " + "; ".join(failures))
            return 1
        print(f"PASS  all {len(terms)} terms of {arguments.check} name nets with their functions in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
