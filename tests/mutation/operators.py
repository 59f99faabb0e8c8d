"""Mutation operators"""
import re

# each operator: name, pattern, replacement; the first match on a line is changed
RTL_OPERATORS = [
    ("eq_to_ne", r"(?<![=!<>])==(?!=)", "!="),
    ("ne_to_eq", r"!=(?!=)", "=="),
    ("lt_to_ge", r"(?<![<=])<(?![<=])", ">="),
    ("gt_to_le", r"(?<![>=-])>(?![>=])", "<="),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("plus_to_minus", r"(?<![+])\+(?![+:])", "-"),
    ("zero_to_one", r"1'b0", "1'b1"),
    ("one_to_zero", r"1'b1", "1'b0"),
    ("drop_not", r"!(?!=)", ""),
    ("xor_to_or", r"\^(?!\{)", "|"),
    ("drop_assignment", r"^(\s*)[A-Za-z_][\w\[\]:.]*\s*<=\s*[^;]+;", r"\1;"),
]

LPF_OPERATORS = [
    ("site_shift", r'SITE "([A-Z]+)(\d+)"', lambda m: f'SITE "{m.group(1)}{int(m.group(2)) % 26 + 1}"'),
    ("iotype_swap", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("frequency_halve", r"FREQUENCY PORT (\"[^\"]+\") (\d+(?:\.\d+)?) MHZ", lambda m: f"FREQUENCY PORT {m.group(1)} {float(m.group(2)) / 2:g} MHZ"),
]


def applicable(operators, line):
    return [op for op in operators if re.search(op[1], line)]


def apply(operators, name, line):
    for op_name, pattern, replacement in operators:
        if op_name == name:
            return re.sub(pattern, replacement, line, count=1)
    raise KeyError(name)
