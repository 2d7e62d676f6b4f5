import argparse
import re
import sys


def fail(message):
    sys.exit(f"netlist_copy: {message}")


def remove_output(text, port):
    header = re.search(r"^module \S+\s*\((.*?)\);", text, re.M | re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        fail(f"{port} is not a port")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output (\[\d+:\d+\] )?{port};", rf"\1wire \2{port};", text, flags=re.M)
    if count != 1:
        fail(f"{port} is declared {count} times as an output")
    return text


# A two-input gate in front of the named register turns into its counterpart of the same size (AND2 and
# OR2, NAND2 and NOR2).
SWAPS = {"AND2x": "OR2x", "OR2x": "AND2x", "NAND2x": "NOR2x", "NOR2x": "NAND2x"}


def swap_gate(text, register):
    cells = re.findall(r"^\s+(\S+) (\S+)\s+\((.*?)\);", text, re.M | re.S)
    driver = {}
    inputs = {}
    for cell_type, name, body in cells:
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for pin, net in pins.items():
            if pin in ("Y", "Q", "QN"):
                driver[net] = (cell_type, name)
        inputs[name] = [net for pin, net in pins.items() if pin not in ("Y", "Q", "QN")]

    for cell_type, name, body in cells:
        if register not in name:
            continue
        data = re.search(r"\.D\(([^()]*)\)", body)
        if not data or data.group(1).strip() not in driver:
            continue
        front_type, front = driver[data.group(1).strip()]
        candidates = [(front_type, front)] + [driver[net] for net in inputs[front] if net in driver]
        for gate_type, gate in candidates:
            prefix = next((p for p in SWAPS if gate_type.startswith(p)), None)
            if prefix:
                line = f" {gate_type} {gate} "
                if text.count(line) != 1:
                    fail(f"{gate} is not found exactly once")
                new_type = SWAPS[prefix] + gate_type[len(prefix):]
                print(f"netlist_copy: {gate} {gate_type} in front of {name} turned into {new_type}")
                return text.replace(line, f" {new_type} {gate} ")
    fail(f"no two-input AND, OR, NAND or NOR gate loads a register named like {register}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--swap-before")
    args = parser.parse_args()

    text = open(args.source).read()
    for port in args.remove_output:
        text = remove_output(text, port)
    if args.swap_before:
        text = swap_gate(text, args.swap_before)
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
