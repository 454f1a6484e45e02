#!/usr/bin/env python3
import re
import sys


def strip(text, ports):
    head_end = text.index(");", re.search(r"\bmodule\b", text).start())
    head = text[:head_end]
    for port in ports:
        head, count = re.subn(r",\s*\\?%s\b(?=\s*[,)]|\s*$)" % re.escape(port), "", head)
        if not count:
            head, count = re.subn(r"\b%s\s*,\s*" % re.escape(port), "", head, count=1)
        if not count:
            sys.exit("no port %s in the module header" % port)
    body = text[head_end:]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body, count=1)
        if not count:
            sys.exit("no output declaration of %s" % port)
    return head + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eq_strip_ports.py NETLIST COPY PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as copy:
        copy.write(strip(text, sys.argv[3:]))


if __name__ == "__main__":
    main()
