#!/usr/bin/env python3
"""Abstract comparison"""

import argparse
import hashlib
import os
import re
import sys

TOLERANCE_UM = 1e-4

MACRO_ITEMS = ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE")
PIN_ITEMS = ("DIRECTION", "USE", "SHAPE")
HEADER_ITEMS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")


class LefError(Exception):
    pass


def progress(text):
    print(f"compare_abstract: {text}", flush=True)


class Statements:
    """Statements of a LEF file, each a list of tokens with the line that it starts on."""

    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.split("#", 1)[0]
                for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                    if token not in ("(", ")"):
                        self.tokens.append((token, number))
        self.position = 0

    def error(self, line, text):
        return LefError(f"{self.path} line {line}: {text}")

    def at_end(self):
        return self.position >= len(self.tokens)

    def peek(self):
        if self.at_end():
            raise LefError(f"{self.path}: the file ends inside a statement")
        return self.tokens[self.position]

    def word(self):
        token = self.peek()
        self.position += 1
        return token

    def statement(self):
        """The tokens up to the next semicolon, without it."""
        first = self.peek()[1]
        words = []
        while True:
            token, _ = self.word()
            if token == ";":
                return words, first
            words.append(token)

    def end(self, name):
        """END followed by the given name, or a bare END when name is None."""
        token, line = self.word()
        if token != "END":
            raise self.error(line, f"expected END, found {token}")
        if name is not None:
            found, line = self.word()
            if found != name:
                raise self.error(line, f"END {found} closes {name}")


def number(text, statements, line):
    try:
        return float(text)
    except ValueError:
        raise statements.error(line, f"{text} is not a number") from None


def read_shape(words, statements, line):
    """A RECT or POLYGON as (kind, coordinates), with its corners in a fixed order."""
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        raise statements.error(line, f"{kind} with a MASK is not read")
    values = [number(value, statements, line) for value in values]
    if kind == "RECT":
        if len(values) != 4:
            raise statements.error(line, "RECT needs four coordinates")
        x1, y1, x2, y2 = values
        return kind, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if len(values) < 6 or len(values) % 2:
        raise statements.error(line, "POLYGON needs three or more points")
    points = [tuple(values[index:index + 2]) for index in range(0, len(values), 2)]

    # Start at the lowest point and take the smaller of the two directions, so that a polygon written from
    # another vertex or the other way round is the same shape.
    orders = []
    for sequence in (points, points[::-1]):
        start = sequence.index(min(sequence))
        orders.append(sequence[start:] + sequence[:start])
    return kind, tuple(value for point in min(orders) for value in point)


def read_geometry(statements, owner):
    """LAYER and shape statements up to END, as a list of (layer, kind, coordinates)."""
    shapes = []
    layer = None
    layer_shapes = 0
    while statements.peek()[0] != "END":
        words, line = statements.statement()
        if not words:
            raise statements.error(line, "empty statement")
        if words[0] == "LAYER":
            if layer is not None and layer_shapes == 0:
                raise statements.error(line, f"{owner} has no shape on {layer}")
            if len(words) != 2:
                raise statements.error(line, f"LAYER with options is not read: {' '.join(words)}")
            layer = words[1]
            layer_shapes = 0
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise statements.error(line, f"{owner} gives a shape before any LAYER")
            kind, coordinates = read_shape(words, statements, line)
            shapes.append((layer, kind, coordinates))
            layer_shapes += 1
        else:
            raise statements.error(line, f"{owner}: statement not understood: {' '.join(words)}")
    if not shapes:
        raise statements.error(statements.peek()[1], f"{owner} has no shapes")
    if layer_shapes == 0:
        raise statements.error(statements.peek()[1], f"{owner} has no shape on {layer}")
    statements.end(None)
    return shapes


def read_pin(statements, name):
    pin = {"items": {}, "ports": []}
    while True:
        token, line = statements.peek()
        if token == "END":
            statements.end(name)
            break
        if token == "PORT":
            statements.word()
            pin["ports"].append(read_geometry(statements, f"pin {name} port"))
            continue
        words, line = statements.statement()
        if not words or words[0] not in PIN_ITEMS:
            raise statements.error(line, f"pin {name}: statement not understood: {' '.join(words)}")
        if words[0] in pin["items"]:
            raise statements.error(line, f"pin {name} gives {words[0]} twice")
        pin["items"][words[0]] = words[1:]
    if not pin["ports"]:
        raise statements.error(line, f"pin {name} has no port")
    return pin


def read_macro(statements, name):
    macro = {"items": {}, "pins": {}, "obstructions": None}
    while True:
        token, line = statements.peek()
        if token == "END":
            statements.end(name)
            break
        if token == "PIN":
            statements.word()
            pin_name, line = statements.word()
            if pin_name in macro["pins"]:
                raise statements.error(line, f"pin {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(statements, pin_name)
            continue
        if token == "OBS":
            statements.word()
            if macro["obstructions"] is not None:
                raise statements.error(line, "a second OBS block")
            macro["obstructions"] = read_geometry(statements, "OBS")
            continue
        words, line = statements.statement()
        if not words or words[0] not in MACRO_ITEMS:
            raise statements.error(line, f"macro {name}: statement not understood: {' '.join(words)}")
        if words[0] == "SITE":
            macro["items"].setdefault("SITE", []).extend(words[1:] + [";"])
        elif words[0] in macro["items"]:
            raise statements.error(line, f"macro {name} gives {words[0]} twice")
        else:
            macro["items"][words[0]] = words[1:]
    if not macro["pins"]:
        raise statements.error(line, f"macro {name} has no pins")
    return macro


def read_lef(path, macro_name):
    """The units and the named macro of a LEF file."""
    if not os.path.isfile(path):
        raise LefError(f"{path}: no such file")
    statements = Statements(path)
    units = None
    macro = None
    while not statements.at_end():
        token, line = statements.peek()
        if token == "END":
            statements.word()
            found, line = statements.word()
            if found != "LIBRARY":
                raise statements.error(line, f"END {found} outside any block")
            if not statements.at_end():
                raise statements.error(statements.peek()[1], "text after END LIBRARY")
            break
        if token == "UNITS":
            statements.word()
            words, line = statements.statement()
            if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                raise statements.error(line, f"UNITS statement not understood: {' '.join(words)}")
            units = words[2]
            statements.end("UNITS")
            continue
        if token == "MACRO":
            statements.word()
            name, line = statements.word()
            if name != macro_name:
                raise statements.error(line, f"macro {name} where only {macro_name} is expected")
            if macro is not None:
                raise statements.error(line, f"macro {name} appears twice")
            macro = read_macro(statements, name)
            continue
        words, line = statements.statement()
        if not words or words[0] not in HEADER_ITEMS:
            raise statements.error(line, f"statement not understood: {' '.join(words)}")
    if macro is None:
        raise LefError(f"{path}: no macro {macro_name}")
    macro["units"] = units
    return macro


def close(first, second):
    """Equal word lists, numbers within the tolerance."""
    if len(first) != len(second):
        return False
    for left, right in zip(first, second):
        try:
            if abs(float(left) - float(right)) > TOLERANCE_UM:
                return False
        except ValueError:
            if left != right:
                return False
    return True


def same_shape(first, second):
    return first[:2] == second[:2] and close(first[2], second[2])


def unmatched(shapes, others):
    """Shapes of the first list that have no counterpart in the second, counting repeats."""
    left = list(others)
    missing = []
    for shape in shapes:
        for index, other in enumerate(left):
            if same_shape(shape, other):
                del left[index]
                break
        else:
            missing.append(shape)
    return missing


def um(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def shape_text(shape):
    return f"{shape[1]} {' '.join(um(value) for value in shape[2])}"


def compare_shapes(owner, reference, candidate, failures):
    """Report removed, added and moved shapes, a move being one removed and one added on the same layer."""
    removed = unmatched(reference, candidate)
    added = unmatched(candidate, reference)
    layers = sorted({shape[0] for shape in removed + added})
    for layer in layers:
        gone = [shape for shape in removed if shape[0] == layer]
        new = [shape for shape in added if shape[0] == layer]
        while gone and new:
            failures.append(f"{owner}: {layer} shape moved from {shape_text(gone.pop(0))} "
                            f"to {shape_text(new.pop(0))}")
        for shape in gone:
            failures.append(f"{owner}: {layer} shape removed: {shape_text(shape)}")
        for shape in new:
            failures.append(f"{owner}: {layer} shape added: {shape_text(shape)}")


def words_text(words):
    return " ".join(words) if words is not None else "nothing"


def compare(reference, candidate):
    failures = []

    # Units and macro statements
    if reference["units"] != candidate["units"]:
        failures.append(f"units: DATABASE MICRONS {reference['units']} became {candidate['units']}")
    for item in MACRO_ITEMS:
        before = reference["items"].get(item)
        after = candidate["items"].get(item)
        if before is None and after is None:
            continue
        if before is None or after is None or not close(before, after):
            failures.append(f"macro {item}: {words_text(before)} became {words_text(after)}")
    present = [item for item in MACRO_ITEMS if item in reference["items"] or item in candidate["items"]]
    progress(f"compared the units and the macro's {', '.join(present) or 'no'} statements")

    # Pins, supply pins included
    for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
        failures.append(f"pin {name}: removed")
    for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
        failures.append(f"pin {name}: added")
    common = sorted(set(reference["pins"]) & set(candidate["pins"]))
    shape_count = 0
    for name in common:
        before = reference["pins"][name]
        after = candidate["pins"][name]
        for item in PIN_ITEMS:
            if before["items"].get(item) != after["items"].get(item):
                failures.append(f"pin {name}: {item} {words_text(before['items'].get(item))} "
                                f"became {words_text(after['items'].get(item))}")
        if len(before["ports"]) != len(after["ports"]):
            failures.append(f"pin {name}: {len(before['ports'])} ports became {len(after['ports'])}")
        before_shapes = [shape for port in before["ports"] for shape in port]
        after_shapes = [shape for port in after["ports"] for shape in port]
        compare_shapes(f"pin {name}", before_shapes, after_shapes, failures)
        shape_count += len(before_shapes)
    supply = [name for name in common if reference["pins"][name]["items"].get("USE") in (["POWER"], ["GROUND"])]
    progress(f"compared {len(common)} pins ({len(supply)} supply: {', '.join(supply) or 'none'}) "
             f"with {shape_count} port shapes")

    # Obstructions, as a set of shapes per layer
    before = reference["obstructions"]
    after = candidate["obstructions"]
    if before is None or after is None:
        if before is not None or after is not None:
            failures.append(f"obstructions: {'an OBS block' if before else 'none'} became "
                            f"{'an OBS block' if after else 'none'}")
    else:
        compare_shapes("obstruction", before, after, failures)
        layers = {shape[0] for shape in before}
        progress(f"compared {len(before)} obstruction shapes on {len(layers)} layers")
    return failures


def manifest_check(lef_path, commit):
    """The MANIFEST beside the LEF must name the commit, with a clean tree, and give the LEF's own sum."""
    manifest = os.path.join(os.path.dirname(lef_path), "MANIFEST")
    if not os.path.isfile(manifest):
        raise LefError(f"{manifest}: no such file")
    with open(manifest) as stream:
        lines = stream.read().splitlines()
    named = [line.split()[1:] for line in lines if line.startswith("commit ")]
    if len(named) != 1 or len(named[0]) != 1 or not named[0][0].startswith(commit):
        found = " ".join(named[0]) if named else "no commit"
        raise LefError(f"{manifest} names {found}, not a clean build of {commit}")
    digest = hashlib.sha256(open(lef_path, "rb").read()).hexdigest()
    listed = [line.split() for line in lines if line.split()[:1] == [os.path.basename(lef_path)]]
    if len(listed) != 1 or listed[0][-1] != digest:
        raise LefError(f"{manifest} does not give the sum of {os.path.basename(lef_path)}")
    progress(f"{manifest} names commit {named[0][0]} and the abstract's sum")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF abstract of the earlier release")
    parser.add_argument("candidate", help="LEF abstract to compare with it")
    parser.add_argument("--macro", default="pincer_cpr", help="macro to compare")
    parser.add_argument("--reference-commit", help="commit that the reference set's MANIFEST must name")
    args = parser.parse_args()

    # Read both abstracts
    try:
        if args.reference_commit:
            manifest_check(args.reference, args.reference_commit)
        macros = []
        for path in (args.reference, args.candidate):
            macro = read_lef(path, args.macro)
            shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
            obstructions = len(macro["obstructions"] or [])
            progress(f"read {path}: {len(macro['pins'])} pins, {shapes} port shapes, "
                     f"{obstructions} obstruction shapes")
            macros.append(macro)
    except (LefError, OSError, UnicodeDecodeError) as error:
        progress(f"ERROR {error}")
        progress("FAIL, the comparison could not run")
        return 2

    # Compare them
    failures = compare(*macros)
    for failure in failures:
        progress(f"FAIL {failure}")
    if failures:
        progress(f"FAIL, {len(failures)} difference{'s' if len(failures) != 1 else ''}")
        return 1
    progress(f"PASS, {args.candidate} has the outline, pins and obstructions of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
