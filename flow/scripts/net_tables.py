# ============================================================================
# net_tables.py
# Readers for the per-net tables and RC tables
# ============================================================================

import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIGNAL_CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]


class InputError(Exception):
    pass


def fail(script, message):
    print(f"{script}: FAILED {message}")
    sys.exit(1)


# ---------------------------------------------------------------- net tables
def read_net_table(path, columns):
    """{net: {column: value}} from a table of the layout scripts.

    Every listed column must be in the header, every row must have as many
    fields as the header, and the closing '# end N nets' line must count the
    rows, or the table was cut off.
    """
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing table {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in ["net", *columns] if column not in header]
    if missing:
        raise InputError(f"{path} has no column {', '.join(missing)}")
    rows = {}
    closing = None
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            match = re.fullmatch(r"# end (\d+) nets", line)
            if not match or closing is not None:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            closing = int(match[1])
            continue
        if closing is not None:
            raise InputError(f"{path}:{number}: row after the closing line")
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(header, fields))
        values = {}
        for column in columns:
            if column == "use":
                values[column] = row[column]
                continue
            try:
                values[column] = float(row[column])
            except ValueError:
                raise InputError(f"{path}:{number}: {column} is not a number: {row[column]}") from None
        rows[row["net"]] = values
    if closing is None:
        raise InputError(f"{path} has no closing line, so it was cut off")
    if closing != len(rows):
        raise InputError(f"{path} closes on {closing} nets but holds {len(rows)}")
    if not rows:
        raise InputError(f"{path} holds no net")
    return rows


# ---------------------------------------------------------------- RC tables
def read_rc_table(path):
    """Layers, vias and wire values of a set_layer_rc / set_wire_rc file, in its units."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing RC table {path}")
    table = {"layer": {}, "via": {}, "wire": {}, "crowding": {}}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if match := re.fullmatch(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*", line):
            table["layer"][match[1]] = (float(match[2]), float(match[3]))
        elif match := re.fullmatch(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*", line):
            table["via"][match[1]] = float(match[2])
        elif match := re.fullmatch(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*", line):
            table["wire"][match[1]] = (float(match[2]), float(match[3]))
        elif match := re.fullmatch(r"\s*set\s+layer_crowding\s+\{([^}]*)\}\s*", line):
            words = match[1].split()
            if len(words) % 3:
                raise InputError(f"{path}:{number}: layer_crowding is not in threes")
            for layer, lone, crowded in zip(words[0::3], words[1::3], words[2::3]):
                table["crowding"][layer] = (float(lone), float(crowded))
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
    missing = [layer for layer in SIGNAL_LAYERS if layer not in table["layer"]]
    missing += [f"set_wire_rc -{kind}" for kind in ("signal", "clock") if kind not in table["wire"]]
    if missing:
        raise InputError(f"{path} gives no values for {', '.join(missing)}")
    return table
