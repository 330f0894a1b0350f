#!/usr/bin/env python3
# Output port removal for equivalence
import re
import sys


def drop_ports(text, top, ports):
    """Turn the named outputs of the top module into internal wires."""
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"drop_ports: no module {top}")
    header_end = text.index(";", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.start():header_end]
    body = text[header_end:body_end]

    for port in ports:
        header, count = re.subn(r"\s*,\s*" + re.escape(port) + r"\b(?=\s*[,)])|\b" + re.escape(port) + r"\s*,\s*", "", header, count=1)
        if not count:
            sys.exit(f"drop_ports: {top} has no port {port}")
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";", body, count=1)
        if not count:
            sys.exit(f"drop_ports: no output declaration of {port}")

    return text[:start.start()] + header + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN OUT TOP PORT..")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))
    print(f"drop_ports: {', '.join(ports)} taken off {top} in {target}")


if __name__ == "__main__":
    main()
