#!/usr/bin/env python3
# ==============================================================================
# strip_ports.py   Netlist copy without some output ports
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        print(f"strip_ports: no module {args.top} in {args.source}", file=sys.stderr)
        return 2
    ports = [port.strip() for port in match.group(2).split(",")]
    kept = [port for port in ports if port not in args.port]
    if len(ports) - len(kept) != len(args.port):
        print(f"strip_ports: {args.source}: not every port of {args.port} is in the header", file=sys.stderr)
        return 2
    start, end = match.span()
    body_end = text.index("endmodule", end)
    body = text[end:body_end]

    # The port becomes a plain wire, so that its drivers stay connected.
    for port in args.port:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body)
        if count != 1:
            print(f"strip_ports: no output declaration of {port}", file=sys.stderr)
            return 2

    text = text[:start] + match.group(1) + ", ".join(kept) + match.group(3) + body + text[body_end:]
    open(args.target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
