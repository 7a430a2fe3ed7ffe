#!/usr/bin/env python3
"""Copy of a flat netlist in which an output port becomes an inner wire."""

import re
import sys


def main():
    port, netlist = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    header_end = text.index(");")
    header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", text[:header_end])
    header = re.sub(r",\s*$", "", header)
    body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text[header_end:], count=1)
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
