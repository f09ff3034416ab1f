import re


def settings(paths):
    """Make's reading of the files in order: a later plain assignment overrides, ?= sets only what is still unset."""
    found = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*?)\s*$", line)
            if match and not (match[2] == "?" and match[1] in found):
                found[match[1]] = match[3]
    return found
