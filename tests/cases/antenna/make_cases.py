"""Small layouts with one gate each for the strict antenna check."""

import argparse
import os
import re
import sys

import klayout.db as db

CASES = ("bad", "good", "upper")
DRAWN = ("activ_drw", "gatpoly_drw", "cont_drw", "psd_drw", "nwell_drw", "metal1_drw", "via1_drw", "metal2_drw")


def deck_layers(deck):
    found = {}
    for line in open(deck):
        match = re.match(r"\s*(\w+)\s*=\s*get_polygons\((\d+),\s*(\d+)\)", line)
        if match:
            found[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in DRAWN if name not in found]
    if missing:
        sys.exit("%s defines no %s" % (deck, ", ".join(missing)))
    return found


class Case:
    def __init__(self, name, numbers):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell(name)
        self.layers = {key: self.layout.layer(*numbers[key]) for key in DRAWN}

    def box(self, layer, left, bottom, right, top):
        self.cell.shapes(self.layers[layer]).insert(db.DBox(left, bottom, right, top))

    def contact(self, x, y):
        self.box("cont_drw", x - 0.08, y - 0.08, x + 0.08, y + 0.08)

    def via1(self, x, y):
        self.box("via1_drw", x - 0.095, y - 0.095, x + 0.095, y + 0.095)

    def write(self, path):
        self.layout.write(path)


# Gate under test
# Its area, 1.0 by 0.2 um, is what every ratio divides by.
def receiver(case):
    case.box("activ_drw", 0.0, 0.0, 1.2, 1.0)
    case.box("gatpoly_drw", 0.5, -0.3, 0.7, 1.6)
    case.box("gatpoly_drw", 0.4, 1.6, 0.8, 2.2)
    case.contact(0.6, 1.9)


# Driver beside it
# The driver in upper is a pMOS in NWell under pSD, so the kit's deck passing upper shows that
# it takes diffusion under pSD as a diode, as strict good does for the plain one.
def driver(case, pmos):
    case.box("activ_drw", 3.0, 0.0, 4.2, 1.0)
    case.box("gatpoly_drw", 3.5, -0.3, 3.7, 1.3)
    if pmos:
        case.box("psd_drw", 2.7, -0.3, 4.5, 1.3)
        case.box("nwell_drw", 2.4, -0.6, 4.8, 1.45)
    case.contact(3.95, 0.5)


# Metal1 plate on the gate
def plate(case):
    case.box("metal1_drw", -10.0, 1.6, 10.0, 21.6)


def make(name, numbers):
    case = Case(name, numbers)
    receiver(case)
    if name == "bad":
        plate(case)
    elif name == "good":
        driver(case, pmos=False)
        case.box("metal1_drw", 0.42, 1.72, 4.13, 2.08)
        case.box("metal1_drw", 3.77, 0.38, 4.13, 2.08)
    elif name == "upper":
        plate(case)
        driver(case, pmos=True)
        case.box("metal1_drw", 3.75, 0.3, 4.15, 0.7)
        case.via1(3.95, 0.5)
        case.via1(3.95, 2.5)
        case.box("metal2_drw", 3.75, 0.3, 4.15, 2.7)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                       "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    arguments = parser.parse_args()

    numbers = deck_layers(arguments.deck)
    os.makedirs(arguments.out, exist_ok=True)
    for name in CASES:
        path = os.path.join(arguments.out, name + ".gds")
        make(name, numbers).write(path)
        print("%s: %s" % (name, path))


if __name__ == "__main__":
    main()
