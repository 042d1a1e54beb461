#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drop_ports.py
# Netlist copy without the named output ports
# ----------------------------------------------------------------------

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(args.top), text)
    if not start:
        raise SystemExit("drop_ports: no module %s in %s" % (args.top, args.netlist))
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    ports = [port.strip() for port in header.split(",")]
    kept = [port for port in ports if port not in args.port]
    if len(kept) + len(args.port) != len(ports):
        raise SystemExit("drop_ports: %s lacks some of %s" % (args.top, args.port))
    # Each port becomes a plain wire, so the cells that drive it stay
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in args.port:
        body, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda match: "wire%s %s;" % (match.group(1) or "", port), body, count=1)
        if count != 1:
            raise SystemExit("drop_ports: no output declaration of %s" % port)
    text = text[:start.end()] + ", ".join(kept) + body + text[body_end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
