"""Items per rule of an antenna report (.lyrdb) and the worst of them."""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

# Ratio that each cumulative step compares
METAL_STEPS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
               "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIA_STEPS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def compared_ratio(category):
    rule, _, step = category.partition("_")
    if rule in ("Ant.b", "Ant.e") and step in METAL_STEPS:
        return "m1_ratio" if step == "Metal1" else "sum_m1_" + METAL_STEPS[step]
    if rule in ("Ant.d", "Ant.f") and step in VIA_STEPS:
        return "sum_v1" if step == "Via1" else "sum_v1_" + VIA_STEPS[step]
    return None


def counted(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


def value_box(value):
    for test, shape in (("is_polygon", "polygon"), ("is_box", "box"), ("is_path", "path"),
                        ("is_edge", "edge"), ("is_edge_pair", "edge_pair"), ("is_text", "text")):
        if getattr(value, test)():
            return getattr(value, shape)().bbox()
    return None


# Items can sit in a child cell in deep mode, and the report keeps one placement of each
# such cell, so a location is taken through the first reference up to the top.
def to_top(report, cell, box):
    while cell.name() != report.top_cell_name:
        references = list(cell.each_reference())
        if not references:
            return box, cell.qname()
        box = references[0].trans * box
        cell = report.cell_by_id(references[0].parent_cell_id)
    return box, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--seconds", type=int)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--summary")
    parser.add_argument("--gds", help="the layout of the report, for --blocks")
    parser.add_argument("--blocks", help="cells of hardened blocks, comma-separated: the places inside each "
                        "of their instances in the top cell are counted apart")
    parser.add_argument("--stand", type=float, default=220.0,
                        help="ratio up to which a place is counted apart as one that may stand")
    arguments = parser.parse_args()

    lines = []

    def emit(text):
        print(text)
        lines.append(text)

    def finish(status):
        if arguments.summary:
            with open(arguments.summary, "w") as out:
                out.write("\n".join(lines) + "\n")
        sys.exit(status)

    report = rdb.ReportDatabase("")
    try:
        report.load(arguments.report)
    except Exception as error:
        emit("%s: FAIL, report %s unreadable (%s)" % (arguments.title, arguments.report, error))
        finish(2)
    categories = list(report.each_category())
    if not categories:
        emit("%s: FAIL, report %s holds no rule" % (arguments.title, arguments.report))
        finish(2)
    if report.top_cell_name != arguments.top:
        emit("%s: FAIL, report is on cell %s, not %s" % (arguments.title, report.top_cell_name, arguments.top))
        finish(2)

    # Counts per rule
    names = {category.rdb_id(): category.name() for category in categories}
    position = {category.name(): index for index, category in enumerate(categories)}
    counts = {category.rdb_id(): 0 for category in categories}
    places = {}
    for item in report.each_item():
        counts[item.category_id()] = counts.get(item.category_id(), 0) + 1
        name = names.get(item.category_id(), "?")
        tags = {}
        box = None
        for value in item.each_value():
            if value.is_float() and value.tag_id:
                tags[report.tag_name(value.tag_id)] = value.float()
            elif box is None:
                box = value_box(value)
        cell = report.cell_by_id(item.cell_id())
        if box is None:
            box, inside = db.DBox(), cell.qname()
        else:
            box, inside = to_top(report, cell, box)
        key = (round(box.center().x, 3), round(box.center().y, 3), inside)
        place = places.setdefault(key, {"rules": [], "ratio": None})
        place["rules"].append(name)
        ratio = tags.get(compared_ratio(name))
        if ratio is not None and (place["ratio"] is None or ratio > place["ratio"]):
            place["ratio"] = ratio

    total = sum(counts.values())
    verdict = "PASS, no item" if total == 0 else "FAIL, %s at %s" % (counted(total, "item"), counted(len(places), "place"))
    timing = "" if arguments.seconds is None else ", klayout %d s" % arguments.seconds
    emit("%s: %s, %s%s" % (arguments.title, verdict, counted(len(categories), "rule"), timing))
    flagged = [category for category in categories if counts[category.rdb_id()]]
    width = max([len(category.name()) for category in flagged] + [0])
    for category in flagged:
        emit("  %-*s %6d" % (width, category.name(), counts[category.rdb_id()]))
    if flagged:
        emit("  no item in the other %s" % counted(len(categories) - len(flagged), "rule"))

    # Places over the ratio that may stand, which only figures here: the verdict above counts
    # every item
    if places:
        over = [place for place in places.values() if place["ratio"] is not None and place["ratio"] > arguments.stand]
        unrated = [place for place in places.values() if place["ratio"] is None]
        emit("places over a ratio of %g: %d of %d (%d without a ratio)"
             % (arguments.stand, len(over), len(places), len(unrated)))

    # Places inside hardened blocks
    # A block's gates behind a net from the level above lie inside the block's outline, so a
    # place there is a gate of the block, on a net that crosses its edge or on one of its own.
    if arguments.blocks:
        if not arguments.gds:
            emit("%s: FAIL, --blocks needs --gds" % arguments.title)
            finish(2)
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except Exception as error:
            emit("%s: FAIL, layout %s unreadable (%s)" % (arguments.title, arguments.gds, error))
            finish(2)
        top = layout.cell(arguments.top)
        if top is None:
            emit("%s: FAIL, layout %s has no cell %s" % (arguments.title, arguments.gds, arguments.top))
            finish(2)
        outlines = []
        for name in arguments.blocks.split(","):
            found = [instance for instance in top.each_inst() if instance.cell.name == name]
            if not found:
                emit("%s: FAIL, no instance of %s in %s" % (arguments.title, name, arguments.top))
                finish(2)
            for instance in found:
                outlines.append((name, instance.dbbox()))
        outlines.sort(key=lambda entry: (entry[0], entry[1].left, entry[1].bottom))
        emit("places inside hardened blocks (outline in um: places, worst ratio)")
        for name, outline in outlines:
            inside = [place for (x, y, cell), place in places.items()
                      if cell is None and outline.contains(db.DPoint(x, y))]
            ratios = [place["ratio"] for place in inside if place["ratio"] is not None]
            worst = "-" if not ratios else "%.1f" % max(ratios)
            emit("  %s (%.1f, %.1f)-(%.1f, %.1f): %d, worst %s"
                 % (name, outline.left, outline.bottom, outline.right, outline.top, len(inside), worst))

    # Worst places
    # A net over the limit at one metal step is over it at every step above, so the rules
    # of one place are named from its lowest step.
    if places:
        order = sorted(places.items(), key=lambda entry: -(entry[1]["ratio"] or 0.0))
        emit("worst places (highest ratio, centre in um, rules)")
        for (x, y, inside), place in order[:arguments.worst]:
            ratio = "-" if place["ratio"] is None else "%.1f" % place["ratio"]
            listed = sorted(place["rules"], key=lambda name: position.get(name, len(position)))
            rules = listed[0]
            if len(listed) > 1:
                rules += " and %d more up to %s" % (len(listed) - 1, listed[-1])
            where = "" if inside is None else " in cell %s" % inside
            emit("  %10s  (%.3f, %.3f)%s  %s" % (ratio, x, y, where, rules))
    finish(1 if total else 0)


if __name__ == "__main__":
    main()
