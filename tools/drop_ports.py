"""Copy a gate netlist with some output ports of the top turned into wires."""
import argparse
import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_ports: module {top} not found")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    body = text[header_end:end]

    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)

    for port in ports:
        body, count = re.subn(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;)", r"wire\1", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")

    return text[:start.end()] + kept + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.out, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
