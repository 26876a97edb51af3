#!/usr/bin/env python3
"""Copy of a flat netlist for eqcheck, with the named output ports made inner wires."""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, found = re.subn(r"\s*,?\s*\b%s\b(?=\s*[,)])" % re.escape(port), "", header, count=1)
        body, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body,
                                 count=1)
        if not found or not declared:
            sys.exit("eqcheck_netlist: no output port %s in %s" % (port, source))
    header = re.sub(r"\(\s*,", "(", header)
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
