#!/usr/bin/env python3
"""Split routed DEF paths at a point with an explicit extension, so that the GDS keeps every shape.

Usage: def_split_tails.py IN.def OUT.def

OpenDB computes each segment of a wire with its own extension at both ends. When a wire is written to
DEF as one path of several points, KLayout's DEF reader joins a first or last segment that is shorter
than half the wire's width into its neighbour ("Joining path ... because of short-edged begin or end
segments") and so drops the extension at the point between them: on the fifth pass's ECO database
nine wire ends came out 6 nm shorter in the GDS than in the database, and sign-off's gds/wires item
failed on them. Here every run of points on one layer that begins or ends with a point carrying an
explicit extension is split there with NEW, so that such a point stands in a path of two points; the
union of the shapes that OpenDB computes is unchanged, and KLayout then draws it in full.

Prints the number of splits; exits non-zero if the NETS section is missing or a route is not parsed.
"""
import re
import sys

VIA_NAME = re.compile(r"^VIA(\d)(\d)")


def via_layers(name, block_vias):
    if name in block_vias:
        return block_vias[name]
    match = VIA_NAME.match(name)
    if match:
        return ("M" + match.group(1), "M" + match.group(2))
    if name.startswith("VIA9Pad"):
        return ("M9", "Pad")
    return None


def read_block_vias(lines):
    """Layers of the vias that the DEF's VIAS section defines, from their + RECT or + LAYERS."""
    vias = {}
    inside = False
    name = None
    layers = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "VIAS":
            inside = True
            continue
        if inside and words[0] == "END" and len(words) > 1 and words[1] == "VIAS":
            break
        if not inside:
            continue
        if words[0] == "-":
            name = words[1]
            layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers = [words[index + 1], words[index + 3]]
            elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                if words[index + 1].startswith("M") and words[index + 1] not in layers:
                    layers.append(words[index + 1])
        if name and words[-1] == ";":
            metals = [layer for layer in layers if re.match(r"^M\d$|^Pad$", layer)]
            if len(metals) >= 2:
                vias[name] = (metals[0], metals[-1])
            name = None
    return vias


def split_route(tokens, block_vias, counter):
    """tokens of one net's routing; returns the new token list"""
    out = []
    index = 0
    layer = None
    run = []  # points of the current run: (x, y, has_ext, output position after the point)
    previous = None
    expect_layer = False
    while index < len(tokens):
        token = tokens[index]
        if expect_layer:
            out.append(token)
            layer = token
            run = []
            expect_layer = False
            index += 1
            continue
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            out.append(token)
            expect_layer = True
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError("point with %d values" % len(values))
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            has_ext = len(values) == 3
            # a run that ended with two or more points before a point with an extension
            if has_ext and len(run) >= 2 and layer is not None:
                px, py = run[-1][0], run[-1][1]
                out.extend(["NEW", layer, "(", str(px), str(py), ")"])
                run = [(px, py, False)]
                counter[0] += 1
            out.extend(tokens[index:end + 1])
            if len(run) == 1 and (x, y) == run[0][:2]:
                # the point of the via again, which gives the run's start its extension
                run[0] = (x, y, has_ext or run[0][2])
            else:
                run.append((x, y, has_ext))
            # a run that began with a point with an extension and goes on past its second point
            if len(run) == 3 and run[0][2] and layer is not None:
                # already written: P0 P1 P2; rewrite as P0 P1 NEW layer P1 P2
                point = out[-(len(values) + 2):]
                del out[-(len(values) + 2):]
                out.extend(["NEW", layer, "(", str(run[1][0]), str(run[1][1]), ")"])
                out.extend(point)
                run = [run[1], run[2]]
                counter[0] += 1
            previous = (x, y)
            index = end + 1
            continue
        if token == "RECT" or token == "VIRTUAL":
            end = tokens.index(")", index)
            out.extend(tokens[index:end + 1])
            index = end + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            out.extend(tokens[index:index + 2])
            index += 2
            continue
        if token == "TAPER":
            out.append(token)
            index += 1
            continue
        # a via at the previous point: the run goes on from there on the via's other layer
        layers = via_layers(token, block_vias)
        out.append(token)
        if layers is None or previous is None:
            layer = None
        elif layer == layers[0]:
            layer = layers[1]
        elif layer == layers[1]:
            layer = layers[0]
        else:
            layer = None
        run = [(previous[0], previous[1], False)] if previous is not None else []
        index += 1
    return out


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        lines = handle.read().split("\n")
    block_vias = read_block_vias(lines)
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        sys.exit("def_split_tails: no NETS section in " + sys.argv[1])
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    counter = [0]
    result = lines[:start + 1]
    statement = []
    for line in lines[start + 1:end]:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        marker = text.find("+ ROUTED")
        if marker < 0:
            result.append(text)
            continue
        head = text[:marker]
        # the routing runs to the next net attribute (" + ") or the closing semicolon
        tail = text[marker + 1:].rstrip()
        assert tail.endswith(";")
        tail = tail[:-1]
        attributes = ""
        match = re.search(r"\s\+\s", tail)
        if match:
            attributes = tail[match.start():]
            tail = tail[:match.start()]
        tokens = tail.replace("(", " ( ").replace(")", " ) ").split()
        try:
            tokens = split_route(tokens, block_vias, counter)
        except (ValueError, IndexError) as error:
            sys.exit("def_split_tails: cannot parse the route of %s: %s" % (head.split()[1], error))
        result.append(head + "+ " + " ".join(tokens) + attributes + " ;")
    if statement:
        sys.exit("def_split_tails: an unterminated statement in NETS")
    result.extend(lines[end:])
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(result))
    print("def_split_tails: %d paths split" % counter[0])


if __name__ == "__main__":
    main()
