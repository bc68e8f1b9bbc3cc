import os

import odb


def load(def_file):
    """Reads the kit's LEF views and a DEF, and returns the database and its block."""
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.environ["TECH_LEF"])
    for lef in os.environ["CELL_LEFS"].split() + os.environ.get("BLOCK_LEFS", "").split():
        odb.read_lef(database, lef)
    odb.read_def(database.getTech(), def_file)
    block = database.getChip().getBlock()
    if block is None:
        raise SystemExit(f"{def_file} holds no design")
    return database, block


def save(block, def_file):
    """Writes the stage's DEF, which the next stage reads, and a database beside it."""
    if not odb.write_def(block, def_file):
        raise SystemExit(f"could not write {def_file}")
    odb.write_db(block.getDataBase(), def_file.rsplit(".", 1)[0] + ".odb")
