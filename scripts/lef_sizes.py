"""Cell sizes from LEF files."""

import re


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                macro = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes
