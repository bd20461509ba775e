#!/usr/bin/env python3
"""Design file of the changed sources: the copy's paths, and the bench reading the copy's cases."""

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return "%s/%s" % (prefix, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = ["%s +cases=%s/tests/cases/" % (plusarg, prefix) for plusarg in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
