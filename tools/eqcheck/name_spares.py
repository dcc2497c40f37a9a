"""Rename, in place, each used spare flop of a netlist after the register that it holds."""

import re
import sys

INSTANCE = re.compile(r"^ (?P<cell>[A-Za-z]\w*) (?P<name>\\\S+ |\w+) \((?P<pins>.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\((?P<net>[^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def main():
    path = sys.argv[1]
    text = open(path).read()

    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin["pin"]: pin["net"].strip() for pin in PIN.finditer(match["pins"])}
        instances.append((match, pins))
    names = {match["name"].strip().lstrip("\\") for match, _ in instances}

    readers = {}
    for match, pins in instances:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append((match["cell"], pins.get("Y", "").lstrip("\\")))

    # The respin names the inverter behind each spare flop that it uses, which
    # carries the stored value, after the register of the patched RTL. A flop
    # left without such a name keeps its own, and the proof shows it.
    renames = []
    for match, pins in instances:
        name = match["name"].strip()
        if not (name.startswith("spare_") and match["cell"].startswith(("SDF", "DFF"))):
            continue
        loads = readers.get(pins.get("QN"), [])
        registers = [output for cell, output in loads if cell.startswith("INV") and "$_DFF" in output]
        if not registers:
            continue
        if len(registers) > 1:
            sys.exit(f"name spares: {name} drives {len(registers)} register names")
        if registers[0] in names:
            sys.exit(f"name spares: {registers[0]} is already an instance")
        renames.append((match, name, registers[0]))
        names.add(registers[0])

    for match, name, register in sorted(renames, key=lambda item: item[0].start(), reverse=True):
        start, end = match.span("name")
        text = text[:start] + f"\\{register} " + text[end:]
    open(path, "w").write(text)

    named = ", ".join(f"{name} as {register}" for _, name, register in renames)
    print(f"name spares: {len(renames)} spare flops named after their registers{': ' + named if named else ''}")


main()
