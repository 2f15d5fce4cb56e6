import re


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]./\\])", r"\\\1", name)


def convert(source, target, modules, scopes):
    """net activity of the simulation to the pins of the cells on each net

    The power analysis reads activity by cell pin, and the simulator writes it by
    net. scopes maps each instance path under the bench's design scope to the
    module that it holds, "" being the design itself.
    """
    with open(source) as handle:
        text = handle.read()
    start = text.find("(INSTANCE")
    if start < 0 or "(DURATION" not in text[:start]:
        raise ValueError(f"{source}: no duration or instances")
    header = text[:start]

    stack = []
    outer = []
    pins = {}
    nets = 0
    for line in text[start:].splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            if len(stack) < 2:
                outer.append(line.split()[1])
            stack.append(unescape(line.split()[1]))
            continue
        if line == "(NET":
            stack.append(None)
            continue
        if line and set(line) == {")"}:
            del stack[len(stack) - len(line):]
            continue
        match = re.match(r"\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$", line)
        if not match:
            raise ValueError(f"{source}: unparsed line: {line[:80]}")
        path = "/".join(name for name in stack[2:] if name is not None)
        if path not in scopes:
            continue
        module = modules[scopes[path]]
        net = unescape(match.group(1))
        nets += 1
        connected = ([module.drivers[net]] if net in module.drivers else []) + module.readers.get(net, [])
        for instance, pin in connected:
            if module.instances[instance][0] not in modules:
                pins.setdefault(path, {}).setdefault(instance, {})[pin] = match.group(2)
    if stack:
        raise ValueError(f"{source}: cut short")

    if len(outer) != 2:
        raise ValueError(f"{source}: no bench and design scopes")
    out = [header] + [f"(INSTANCE {name}\n" for name in outer]
    cells = 0
    for path, instances in sorted(pins.items()):
        levels = [name for name in path.split("/") if name]
        out.extend(f"(INSTANCE {escape(name)}\n" for name in levels)
        for instance, ports in instances.items():
            cells += 1
            out.append(f"(INSTANCE {escape(instance)}\n(NET\n")
            out.extend(f"({escape(pin)} {value})\n" for pin, value in ports.items())
            out.append(")\n)\n")
        out.append(")\n" * len(levels))
    out.append(")\n)\n)\n")
    with open(target, "w") as handle:
        handle.write("".join(out))
    return nets, cells
