"""Readers of the scan chain views: the SCANDEF and the chain table."""

import pathlib
import re

TOKEN = re.compile(r'"[^"]*"|\S+')
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
TABLE_COLUMNS = ["chain", "scan_in", "scan_out", "length", "inverts", "position", "flop"]


def netlist_name(name):
    """A DEF name as the netlist spells it, without the escapes."""
    return re.sub(r"\\(.)", r"\1", name)


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            for match in TOKEN.finditer(line):
                if match.group(0).startswith("#"):
                    break
                self.items.append((match.group(0), number))
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            raise ValueError(f"{self.path}: ends early")
        token = self.items[self.index]
        self.index += 1
        return token[0]

    def expect(self, *words):
        for word in words:
            line = self.line()
            token = self.take()
            if token != word:
                raise ValueError(f"{self.path}:{line}: '{word}' expected, '{token}' found")

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0


def read_pin_pair(tokens, element):
    """The ( IN pin ) ( OUT pin ) ( BITS n ) groups after an element."""
    pins = {}
    while tokens.peek() == "(":
        line = tokens.line()
        tokens.take()
        kind = tokens.take()
        if kind not in ("IN", "OUT", "BITS") or kind in pins:
            raise ValueError(f"{tokens.path}:{line}: {element} has a '( {kind}' group that is unknown or repeated")
        pins[kind] = tokens.take()
        tokens.expect(")")
    return pins


def read_scandef(path):
    """Chains of a SCANDEF, keyed by the index of their scan_in port.

    Each chain holds its start and stop ports and its members as
    (DEF name, IN pin, OUT pin) in shift order.
    """
    tokens = Tokens(path)
    header = {}
    while tokens.peek() in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
        word = tokens.take()
        header[word] = tokens.take()
        tokens.expect(";")
    missing = [word for word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN") if word not in header]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} statement before SCANCHAINS")
    if header["DIVIDERCHAR"] != '"/"' or header["BUSBITCHARS"] != '"[]"':
        raise ValueError(f"{path}: DIVIDERCHAR {header['DIVIDERCHAR']} and BUSBITCHARS {header['BUSBITCHARS']}, "
                         'where "/" and "[]" are expected')

    tokens.expect("SCANCHAINS")
    count = int(tokens.take())
    tokens.expect(";")
    chains = {}
    names = set()
    while tokens.peek() == "-":
        tokens.take()
        name = tokens.take()
        if name in names:
            raise ValueError(f"{path}:{tokens.line()}: chain {name} defined twice")
        names.add(name)
        chain = {"name": name, "start": None, "stop": None, "members": []}
        common = {}
        while tokens.peek() == "+":
            line = tokens.line()
            tokens.take()
            section = tokens.take()
            if section == "PARTITION":
                chain["partition"] = tokens.take()
                if tokens.peek() == "MAXBITS":
                    tokens.take()
                    tokens.take()
            elif section == "COMMONSCANPINS":
                common = read_pin_pair(tokens, f"chain {name}")
            elif section in ("START", "STOP"):
                if chain[section.lower()] is not None:
                    raise ValueError(f"{path}:{line}: chain {name} has a second {section}")
                component = tokens.take()
                if component != "PIN":
                    raise ValueError(f"{path}:{line}: chain {name} has {section} {component}, "
                                     "where the chains of tru start and stop at ports")
                chain[section.lower()] = tokens.take()
            elif section == "ORDERED":
                while tokens.peek() not in ("+", ";", None):
                    element = tokens.take()
                    pins = {**common, **read_pin_pair(tokens, element)}
                    if "IN" not in pins or "OUT" not in pins:
                        raise ValueError(f"{path}:{tokens.line()}: {element} on chain {name} has no IN or OUT pin")
                    chain["members"].append((element, pins["IN"], pins["OUT"]))
            elif section == "FLOATING":
                raise ValueError(f"{path}:{line}: chain {name} has FLOATING elements, whose order the shift "
                                 "check cannot know")
            else:
                raise ValueError(f"{path}:{line}: chain {name} has an unknown section + {section}")
        tokens.expect(";")

        if chain["start"] is None or chain["stop"] is None:
            raise ValueError(f"{path}: chain {name} has no START or no STOP")
        match = SCAN_IN.match(chain["start"])
        if match is None:
            raise ValueError(f"{path}: chain {name} starts at {chain['start']}, not at a scan_in port")
        index = int(match.group(1))
        if index in chains:
            raise ValueError(f"{path}: chains {chains[index]['name']} and {name} both start at {chain['start']}")
        chains[index] = chain
    tokens.expect("END", "SCANCHAINS", "END", "DESIGN")
    if tokens.peek() is not None:
        raise ValueError(f"{path}:{tokens.line()}: '{tokens.peek()}' after END DESIGN")
    if count != len(chains):
        raise ValueError(f"{path}: SCANCHAINS {count} with {len(chains)} chains defined")
    return chains


def read_table(path):
    """Chains of the chain table, keyed by chain number, members as the netlist names them."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# Generated by "):
        raise ValueError(f"{path}: the first line does not say what generated the table")
    if len(lines) < 2 or lines[1].split("\t") != TABLE_COLUMNS:
        raise ValueError(f"{path}: the second line is not the column header {' '.join(TABLE_COLUMNS)}")
    chains = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(TABLE_COLUMNS):
            raise ValueError(f"{path}:{number}: {len(fields)} columns, {len(TABLE_COLUMNS)} expected")
        chain, scan_in, scan_out, length, inverts, position, flop = fields
        if not (chain.isdigit() and length.isdigit() and position.isdigit()) or inverts not in ("yes", "no"):
            raise ValueError(f"{path}:{number}: unreadable line '{line}'")
        entry = chains.setdefault(int(chain), {"in": scan_in, "out": scan_out, "length": int(length),
                                               "inverts": inverts == "yes", "members": []})
        if (scan_in, scan_out, int(length), inverts == "yes") != (entry["in"], entry["out"], entry["length"],
                                                                  entry["inverts"]):
            raise ValueError(f"{path}:{number}: chain {chain} has other ports, length or polarity than on its "
                             "first line")
        if int(position) != len(entry["members"]) + 1:
            raise ValueError(f"{path}:{number}: chain {chain} goes on at position {position} "
                             f"after {len(entry['members'])}")
        entry["members"].append(flop)
    return chains
