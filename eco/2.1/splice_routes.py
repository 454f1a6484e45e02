#!/usr/bin/env python3
import re
import sys

patched_path, routed_path, list_path, out_path, wires_path = sys.argv[1:6]


def fail(message):
    sys.exit(f"splice: {message}")


def net_entries(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    entries = {}
    for match in re.finditer(r"\n    - (\S+) (.*?;)(?=\n|$)", text[start:end], re.S):
        entries[match.group(1).replace("\\", "")] = (start + match.start(2), start + match.end(2), match.group(2))
    return entries


def routing(entry, name):
    at = entry.find("+ ROUTED ")
    if at < 0:
        fail(f"net {name} has no wires in the scratch session")
    return entry[at:].rstrip().rstrip(";").rstrip()


whole, branch = [], []
for line in open(list_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "whole":
        whole.append(words[1])
    elif words[0] == "branch":
        branch.append(words[1])
    elif words[0] != "open":
        fail(f"unexpected line in the route list: {line.strip()}")

patched = open(patched_path).read()
routed = open(routed_path).read()
old_entries = net_entries(patched, patched_path)
new_entries = net_entries(routed, routed_path)

# JUNCTIONS
# A branch may start inside an old segment, or run along one, since the scratch session sees the
# old wires as the net's own. Such a segment is split where the branch meets it, and a new segment
# that an old one covers is left out, so that every branch starts at a point of the old wiring.
SEGMENT = re.compile(r"^(M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)$")
VIA = re.compile(r"^(M\d) \( (-?\d+) (-?\d+) \) VIA(\d)(\d)$")
PATCH = re.compile(r"^(M\d) \( (-?\d+) (-?\d+) \) RECT \( .* \)$")


def paths(wiring, name):
    result = []
    for text in re.split(r"\s*(?:\+ ROUTED|NEW)\s+", wiring.strip()):
        text = " ".join(text.split())
        if not text:
            continue
        match = SEGMENT.match(text)
        if match:
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            result.append(("segment", layer, int(x0), int(y0), int(x1), int(y1)))
            continue
        match = VIA.match(text)
        if match:
            layer, x, y, low, high = match.groups()
            result.append(("via", layer, int(x), int(y), f"M{low}", f"M{high}", text))
            continue
        if PATCH.match(text):
            result.append(("patch", text))
            continue
        fail(f"net {name}: path '{text}' has a form that the splice does not read")
    return result


def segment_text(layer, x0, y0, x1, y1):
    return f"{layer} ( {x0} {y0} ) ( {'*' if x1 == x0 else x1} {'*' if y1 == y0 else y1} )"


def inside(segment, layer, x, y):
    _, seg_layer, x0, y0, x1, y1 = segment
    if seg_layer != layer:
        return False
    if x0 == x1 == x:
        return min(y0, y1) < y < max(y0, y1)
    if y0 == y1 == y:
        return min(x0, x1) < x < max(x0, x1)
    return False


def covers(segment, other):
    _, layer, x0, y0, x1, y1 = segment
    _, other_layer, a0, b0, a1, b1 = other
    if layer != other_layer:
        return False
    if x0 == x1 == a0 == a1:
        return min(y0, y1) <= min(b0, b1) and max(b0, b1) <= max(y0, y1)
    if y0 == y1 == b0 == b1:
        return min(x0, x1) <= min(a0, a1) and max(a0, a1) <= max(x0, x1)
    return False


def join_branch(old_wiring, branch_wiring, name):
    old = paths(old_wiring, name)
    new = paths(branch_wiring, name)
    points = []
    for path in new:
        if path[0] == "segment":
            points += [(path[1], path[2], path[3]), (path[1], path[4], path[5])]
        elif path[0] == "via":
            points += [(path[4], path[2], path[3]), (path[5], path[2], path[3])]
    old_segments = [path for path in old if path[0] == "segment"]
    split = 0
    for layer, x, y in points:
        for index, segment in enumerate(old_segments):
            if inside(segment, layer, x, y):
                _, seg_layer, x0, y0, x1, y1 = segment
                old_segments[index:index + 1] = [("segment", seg_layer, x0, y0, x, y), ("segment", seg_layer, x, y, x1, y1)]
                split += 1
                break
    kept = [path for path in new if path[0] != "segment" or not any(covers(segment, path) for segment in old_segments)]
    texts = [segment_text(*path[1:]) for path in old_segments]
    texts += [path[-1] if path[0] == "via" else path[1] for path in old if path[0] in ("via", "patch")]
    texts += [segment_text(*path[1:]) if path[0] == "segment" else path[-1] if path[0] == "via" else path[1] for path in kept]
    print(f"splice: {name} branch joins the old wiring, {split} old segments split, "
          f"{len(new) - len(kept)} new segments on old ones left out")
    return "+ ROUTED " + "\n      NEW ".join(texts)


# WHOLE NETS AND BRANCHES
# A whole net had its wires removed, so it takes the new ones as they are. A branch is appended to
# the net's old wires as further paths.
edits = []
for name in sorted(set(whole) | set(branch)):
    if name not in old_entries or name not in new_entries:
        fail(f"net {name} is missing from one of the DEFs")
    begin, end, entry = old_entries[name]
    wires = routing(new_entries[name][2], name)
    if name in whole:
        if "+ ROUTED" in entry:
            fail(f"net {name} should have lost its wires")
        text = entry.rstrip(";").rstrip() + "\n      " + wires + " ;"
    else:
        at = entry.find("+ ROUTED ")
        if at < 0:
            fail(f"net {name} should have kept its wires")
        text = entry[:at] + join_branch(entry[at:].rstrip().rstrip(";"), wires, name) + " ;"
    edits.append((begin, end, text))
    print(f"splice: {name} {'whole' if name in whole else 'branch'}, {wires.count('NEW') + 1} paths")

# The changed nets' paths, one a line, for the database.
with open(wires_path, "w") as handle:
    for begin, end, text in sorted(edits):
        name = patched[:begin].rsplit("\n    - ", 1)[1].split()[0]
        handle.write(f"net {name}\n")
        for path in re.split(r"\s*(?:\+ ROUTED|NEW)\s+", text[text.find("+ ROUTED"):].rstrip().rstrip(";")):
            if path.strip():
                handle.write(" ".join(path.split()) + "\n")

for begin, end, text in sorted(edits, reverse=True):
    patched = patched[:begin] + text + patched[end:]
with open(out_path, "w") as handle:
    handle.write(patched)
