import re
import sys

PATCH = re.compile(r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) (?:-?\d+ )?\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def net_entries(path):
    """The NETS section of a DEF as a dict of net name to the entry's lines."""
    entries = {}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            if line.startswith("NETS "):
                break
        name = None
        for line in lines:
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                name = line.split()[1]
                entries[name] = []
            entries[name].append(line)
    return entries


def read_patches(path):
    """The short patches (RECT) of the regular wiring, by net name without escapes, as absolute boxes.

    The database's wire iterator skips them and their decoder call has no Python binding, so they are
    read from the DEF text."""
    patches = {}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            if line.startswith("NETS "):
                break
        name = None
        for line in lines:
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
            if " RECT " in line:
                match = PATCH.search(line)
                if not match:
                    sys.exit(f"patch not understood: {line.strip()}")
                layer, x, y, x1, y1, x2, y2 = match.groups()
                x, y = int(x), int(y)
                patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return patches
