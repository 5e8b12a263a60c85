#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""

import re
import sys


def main():
    source, target, port = sys.argv[1:4]
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of {source}")
    names.remove(port)
    header = header[:header.index("(") + 1] + ",\n    ".join(names)
    body = text[header_end:]
    body, count = re.subn(rf"^(\s*)output(\s+\[[^]]*\])?\s+{re.escape(port)};",
                          rf"\1wire\2 {port};", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port} in {source}")
    open(target, "w").write(header + body)
    print(f"drop_port: {port} is an inner wire in {target}")


if __name__ == "__main__":
    main()
