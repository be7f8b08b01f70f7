import re


class CannotCheck(Exception):
    pass


# READER
def read_text(path):
    try:
        with open(path, errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotCheck(f"cannot read {path}: {error}")


def statements_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Escaped names may hold any printing character, so they are swapped for plain tokens first.
    escaped = {}

    def hide(match):
        key = f"__escaped_{len(escaped)}__"
        escaped[key] = match[0].rstrip()
        return key + " "

    text = re.sub(r"\\\S+\s", hide, text)
    return [statement.strip() for statement in text.split(";")], escaped


def read_netlist(path):
    """Modules of a flat gate-level netlist: ports, instances with their pin bits, and assigns."""
    statements, escaped = statements_of(read_text(path))
    modules = {}
    module = None
    for statement in statements:
        if not statement:
            continue
        statement = statement.replace("\n", " ")
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        match = re.match(r"module\s+(\S+)\s*\(", statement)
        if match:
            module = {"name": match[1], "ports": {}, "widths": {}, "instances": {}, "assigns": []}
            modules[match[1]] = module
            continue
        if module is None:
            raise CannotCheck(f"{path}: statement outside a module: {statement[:60]}")
        match = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if match:
            for name in re.split(r"\s*,\s*", match[4].strip()):
                name = escaped.get(name, name)
                width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else None
                module["widths"][name] = width
                if match[1] != "wire":
                    module["ports"][name] = match[1]
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
        if match:
            left, right = bits(match[1], module, escaped), bits(match[2], module, escaped)
            if len(left) != len(right):
                raise CannotCheck(f"{path}: assign of unequal widths: {statement[:60]}")
            module["assigns"] += list(zip(left, right))
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, flags=re.S)
        if match:
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match[3]):
                pins[pin] = bits(connection, module, escaped)
            name = escaped.get(match[2], match[2])
            module["instances"][name] = {"master": escaped.get(match[1], match[1]), "pins": pins}
            continue
        raise CannotCheck(f"{path}: statement not understood: {statement[:60]}")
    if not modules:
        raise CannotCheck(f"{path}: no module")
    return modules


def bits(connection, module, escaped):
    """The nets of a connection, most significant first."""
    connection = connection.strip()
    if not connection:
        return []
    if connection.startswith("{"):
        items = [item.strip() for item in connection.strip("{}").split(",")]
    else:
        items = [connection]
    result = []
    for item in items:
        item = escaped.get(item, item)
        constant = re.fullmatch(r"(\d+)'b([01xz]+)", item)
        if constant:
            result += [f"1'b{digit}" for digit in constant[2].rjust(int(constant[1]), "0")]
        elif module["widths"].get(item):
            result += [f"{item}[{index}]" for index in reversed(range(module["widths"][item]))]
        else:
            result.append(item)
    return result


def pin_bit(instance, pin, index, width):
    """The net on bit index of a bus pin of width bits."""
    nets = instance["pins"].get(pin, [])
    if len(nets) != width:
        raise CannotCheck(f"pin {pin} has {len(nets)} bits, {width} expected")
    return nets[width - 1 - index]


def drivers(module, outputs):
    """The driver of every net: an input port, an output pin of an instance, or another net."""
    driven = {}

    def add(net, source):
        if net in driven:
            raise CannotCheck(f"net {net} has two drivers")
        driven[net] = source

    for name, direction in module["ports"].items():
        if direction == "input":
            width = module["widths"][name]
            for net in ([f"{name}[{index}]" for index in range(width)] if width else [name]):
                add(net, ("port", net))
    for name, instance in module["instances"].items():
        pins = outputs.get(instance["master"])
        if pins is None:
            raise CannotCheck(f"no model for {instance['master']}")
        for pin, nets in instance["pins"].items():
            if pin in pins:
                for position, net in enumerate(nets):
                    add(net, ("cell", name, pin, len(nets) - 1 - position))
    for left, right in module["assigns"]:
        add(left, ("net", right))
    return driven
