#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into inner wires."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    head_end = text.index(";", text.index("module ")) + 1
    head = text[:head_end]
    body = text[head_end:]
    for port in ports:
        name = re.escape(port)
        head, count = re.subn(r"\s*,\s*" + name + r"(?=\s*[,)])", "", head)
        if count != 1:
            raise SystemExit(f"strip ports: {port} is not in the port list of {source}")
        body, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + name + r"\s*;", r"\1wire\2 " + port + ";", body,
                              count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"strip ports: {port} has no output declaration in {source}")
    with open(target, "w") as out:
        out.write(head + body)
    print(f"strip ports: {', '.join(ports)} made inner wires in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
