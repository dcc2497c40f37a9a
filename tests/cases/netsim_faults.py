#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (?P<cell>[A-Za-z]\w*) (?P<name>\\\S+ |\w+) \((?P<pins>.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\((?P<net>[^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")

# A copy of the netlist with one of these, for the scan shift or the X check to catch
FAULTS = {
    "scan-open": "one scan flop takes SI from a tie, so its chain is broken",
    "scan-short": "one scan flop takes the SI of the flop before it, so its chain is one flop short",
    "scan-long": "an extra scan flop sits in one link, so its chain is one flop long",
    "lost-reset": "the register behind --port holds its own inverse, so it never leaves X",
}


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin.group("pin"): pin.group("net").strip() for pin in PIN.finditer(match.group("pins"))}
        instances.append({"cell": match.group("cell"), "name": match.group("name").strip(),
                          "pins": pins, "span": match.span()})
    return instances


def set_pin(text, instance, pin, net):
    start, end = instance["span"]
    statement = text[start:end]
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"faults: {instance['name']} has no pin {pin}")
    return text[:start] + statement + text[end:]


def scan_link(instances, flop_name):
    # A flop whose SI comes straight from the QN of another scan flop
    drivers = {}
    for instance in instances:
        if instance["cell"].startswith("SDFH"):
            drivers[instance["pins"].get("QN")] = instance
    for instance in instances:
        if not instance["cell"].startswith("SDFH"):
            continue
        if flop_name and instance["name"] != flop_name:
            continue
        before = drivers.get(instance["pins"].get("SI"))
        if before is not None:
            return instance, before
    sys.exit(f"faults: no scan flop {flop_name or ''} fed straight by another")


def register_behind(instances, port):
    # Back from the port through buffers and inverters to its register
    drivers = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = instance
    net = port
    for _ in range(16):
        driver = drivers.get(net)
        if driver is None:
            sys.exit(f"faults: nothing drives {net}")
        if driver["cell"].startswith("SDFH"):
            return driver
        if not BUFFERS.match(driver["cell"]):
            sys.exit(f"faults: {port} comes from {driver['cell']} {driver['name']}, not from a register")
        net = driver["pins"]["A"]
    sys.exit(f"faults: no register behind {port}")


def main():
    parser = argparse.ArgumentParser(epilog="; ".join(f"{name}: {text}" for name, text in FAULTS.items()))
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", required=True, choices=list(FAULTS))
    parser.add_argument("--flop", help="the scan flop to change (default: the first one fed by another)")
    parser.add_argument("--port", help="the output port whose register loses its reset")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text)

    if args.fault == "lost-reset":
        if not args.port:
            sys.exit("faults: lost-reset needs --port")
        flop = register_behind(instances, args.port)
        text = set_pin(text, flop, "D", flop["pins"]["QN"])
        print(f"faults: {flop['name']} behind {args.port} now holds its own inverse")
    else:
        flop, before = scan_link(instances, args.flop)
        if args.fault == "scan-open":
            text = set_pin(text, flop, "SI", "1'b0")
            print(f"faults: {flop['name']} takes SI from a tie")
        elif args.fault == "scan-short":
            text = set_pin(text, flop, "SI", before["pins"]["SI"])
            print(f"faults: {flop['name']} takes the SI of {before['name']}")
        else:
            pins = flop["pins"]
            extra = (f" SDFHx1_ASAP7_75t_R netsim_extra_flop (.CLK({pins['CLK']}),\n"
                     f"    .QN(netsim_extra_link),\n    .D(1'b0),\n    .SE({pins['SE']}),\n"
                     f"    .SI({pins['SI']}));\n")
            text = set_pin(text, flop, "SI", "netsim_extra_link")
            start = flop["span"][0]
            text = text[:start] + extra + text[start:]
            text = text.replace(" wire ", " wire netsim_extra_link;\n wire ", 1)
            print(f"faults: an extra scan flop sits before {flop['name']}")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
