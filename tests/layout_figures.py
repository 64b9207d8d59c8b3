"""Figures of a placed or routed database shared by the layout checks."""

import re

import odb

# Utilization may stand this many points either side of the level's target
UTILIZATION_TOLERANCE_PCT = 3.0

FILL = re.compile(r"(FILLER|DECAP)")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_config(path):
    """Exported settings of a flow configuration and the files it includes."""
    settings = {}
    pending = [path]
    while pending:
        with open(pending.pop()) as config:
            for line in config:
                include = re.match(r"include\s+(\S+)", line)
                if include:
                    pending.append(include.group(1))
                    continue
                setting = re.match(r"export\s+(\w+)\s*=\s*(.*)", line)
                if setting:
                    settings[setting.group(1)] = setting.group(2).strip()
    return settings


def load(database_path, config_path):
    """The database and the flow settings that a check is given."""
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    return db, read_config(config_path)


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def utilization(block):
    """Standard-cell area with taps, without fill and decap, over the core
    area less the macros, in percent."""
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cell_area = sum(
        area(inst)
        for inst in insts
        if not inst.getMaster().isBlock() and not FILL.match(inst.getMaster().getName())
    )
    core = block.getCoreArea()
    free_area = core.dx() * core.dy() - sum(area(inst) for inst in macros)
    return 100.0 * cell_area / free_area


def flavour_counts(block):
    """Standard cells of each Vt flavour, taps, fill and decap left out."""
    counts = {"R": 0, "L": 0, "SL": 0}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or PHYSICAL_ONLY.match(name):
            continue
        found = FLAVOUR.search(name)
        flavour = found.group(1) if found else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
    return counts
