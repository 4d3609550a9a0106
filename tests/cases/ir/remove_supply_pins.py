# ---------------------------------------------------------------------------
# remove_supply_pins.py   Copy of a database without its VDD pins
# ---------------------------------------------------------------------------
# Run with openroad -python: remove_supply_pins.py SOURCE TARGET

import os
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
removed = 0
for bterm in block.findNet("VDD").getBTerms():
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
        removed += 1
odb.write_db(db, target)
print(f"remove_supply_pins.py: {removed} VDD pins removed")
sys.stdout.flush()
os._exit(0 if removed else 1)
