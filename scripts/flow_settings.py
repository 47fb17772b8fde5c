import fnmatch
import re
from pathlib import Path

INCLUDE = re.compile(r"^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$")
ASSIGN = re.compile(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$")


# A grade's settings include the level's own and override some of them, so an include
# is read in place and a later value wins, as in make.
def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in Path(path).read_text().splitlines():
        include = INCLUDE.match(line)
        if include:
            read_settings(Path(path).parent / include.group(1), settings)
            continue
        assign = ASSIGN.match(line)
        if assign:
            settings[assign.group(1)] = assign.group(2)
    return settings


def pin_edge_rules(text):
    """PIN_EDGES as (pattern, edge) pairs, in the order given."""
    rules = []
    for item in text.split():
        pattern, _, edge = item.rpartition(":")
        if not pattern or not edge:
            raise ValueError(f"PIN_EDGES item {item} is not pattern:edge")
        rules.append((pattern, edge))
    return rules


def planned_edge(rules, name):
    """The edge of the first pattern that matches, or None."""
    for pattern, edge in rules:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


def slot(settings):
    """TOP_SLOT as width and height in um, or None where the level has no slot."""
    if "TOP_SLOT" not in settings:
        return None
    values = settings["TOP_SLOT"].split()
    try:
        width, height = (float(value) for value in values)
    except ValueError:
        raise ValueError(f'TOP_SLOT is "{settings["TOP_SLOT"]}", not a width and a height in um')
    return width, height
