#!/usr/bin/env python3
# Netlist copy without some output ports
"""Copy a flat gate netlist, turning the named output ports of the top into
plain wires, so that an equivalence check can leave out what scan adds.
With no port named, the netlist is copied as it is."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if not arguments.port:
        with open(arguments.copy, "w") as handle:
            handle.write(text)
        print(f"remove_ports: copied {arguments.netlist}", file=sys.stderr)
        return 0

    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*(#\s*\(.*?\))?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        print(f"remove_ports: FAIL, module {arguments.top} not found", file=sys.stderr)
        return 1
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    ports = header.group(2)
    for port in arguments.port:
        declaration = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
        if not declaration.search(body) and not re.search(r"\boutput\b[^;,)]*\b" + re.escape(port) + r"\b", ports):
            print(f"remove_ports: FAIL, no output {port} in {arguments.top}", file=sys.stderr)
            return 1
        body = declaration.sub(lambda match: "wire " + (match.group(2) or "") + port + ";", body)
        # Drop the port from an ANSI or plain port list
        pattern = re.compile(r"(,\s*)?\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\b")
        found = pattern.search(ports)
        if found:
            body = "\n  wire " + (found.group(3) or "") + port + ";" + body
            ports = pattern.sub("", ports, count=1)
        else:
            ports = re.sub(r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?", lambda match: "," if match.group(1) and match.group(2) else "", ports, count=1)
        ports = re.sub(r"^\s*,", "", ports)
        print(f"remove_ports: {port} removed from {arguments.top}", file=sys.stderr)

    start = header.start()
    copy = text[:start] + f"module {arguments.top}{header.group(1) or ''}({ports});" + body + text[end:]
    with open(arguments.copy, "w") as handle:
        handle.write(copy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
