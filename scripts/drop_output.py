#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_output.py    Turns a netlist's output port into a wire
# ------------------------------------------------------------------

import re
import sys


def drop_output(text, module, port):
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(module), text)
    if not start:
        raise SystemExit("module %s not found" % module)
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(");")
    ports = body[:header_end]
    listed = re.sub(r"(\(\s*|,\s*)%s(\s*,|\s*$)" % re.escape(port),
                    lambda m: m.group(1) if m.group(2).strip() == "," else "", ports)
    listed = re.sub(r",\s*$", "", listed)
    if listed == ports:
        raise SystemExit("port %s not in the port list of %s" % (port, module))

    rest = body[header_end:]
    declared = re.sub(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                      r"wire\1%s;" % port, rest, count=1)
    if declared == rest:
        raise SystemExit("no output declaration of %s in %s" % (port, module))

    return text[:start.start()] + listed + declared + text[end:]


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit("usage: drop_output.py NETLIST MODULE PORT OUT")
    netlist, module, port, out = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()
    with open(out, "w") as target:
        target.write(drop_output(text, module, port))
