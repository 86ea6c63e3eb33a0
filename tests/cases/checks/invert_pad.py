#!/usr/bin/env python3
# ============================================================================
# invert_pad.py   Netlist copy with one output pad's signal inverted
# ============================================================================

import argparse
import pathlib
import re
import sys

NET = r"(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)"


def fail(text):
    print(f"FAIL  invert_pad: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Put an inverter between the core and one output pad.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True, help="output port whose pad is driven inverted")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not pathlib.Path(args.netlist).is_file():
        fail(f"no netlist {args.netlist}")
    text = pathlib.Path(args.netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(args.top)}\b[^;]*;", text, re.M)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {args.top} in {args.netlist} has no endmodule")
    body = text[header.end():end]

    # The pad instance whose pad pin is the port
    pads = list(re.finditer(rf"^\s*sg13g2_IOPadOut\w*\s+(\S+)\s*\(\s*\.c2p\(\s*{NET}\s*\)\s*,"
                            rf"\s*\.pad\(\s*{re.escape(args.port)}\s*\)\s*\);", body, re.M))
    if len(pads) != 1:
        fail(f"{len(pads)} output pads on port {args.port} in {args.top}, expected one")
    pad = pads[0]
    core_net = pad.group(2)
    inverted = f"inverted_{re.sub(r'[^A-Za-z0-9_]', '_', args.port)}"
    if re.search(rf"\b{inverted}\b", text):
        fail(f"{args.netlist} already holds {inverted}")

    # The new net is declared ahead of its use, the inverter after every
    # declaration of the core's nets
    body = body[:pad.start(2)] + inverted + body[pad.end(2):]
    body = f"\n wire {inverted};" + body + f" {args.inverter} {inverted}_cell (.A({core_net}), .Y({inverted}));\n"
    pathlib.Path(args.out).write_text(text[:header.end()] + body + text[end:])
    print(f"invert_pad: {pad.group(1)} now driven by {args.inverter} {inverted}_cell from {core_net.strip()}")


if __name__ == "__main__":
    main()
