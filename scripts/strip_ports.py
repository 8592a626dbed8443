#!/usr/bin/env python3
# ============================================================================
# strip_ports.py : copy of a netlist without some output ports
# ============================================================================
import re
import sys


def strip(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"strip_ports: no module {top}")
    head_end = text.index(");", start.end())
    head = text[start.end():head_end]
    body = text[head_end:]
    for port in ports:
        names = [n.strip() for n in head.split(",")]
        if port not in names:
            sys.exit(f"strip_ports: {port} is not a port of {top}")
        names.remove(port)
        head = ",\n    ".join(names)
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s+)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
    return text[:start.end()] + head + body


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py IN OUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    text = open(source).read()
    open(target, "w").write(strip(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
