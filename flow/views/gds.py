import sys

import klayout.db


def main():
    path, top_name, *children = sys.argv[1:]
    failures = []
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"FAIL: {path} does not read: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(top_name)
    if top is None or tops != [top_name]:
        failures.append(f"{path} has top cells {tops}, expected only {top_name}")
    elif top.bbox().empty():
        failures.append(f"{path}: {top_name} is empty")

    # A child merged from another GDS must bring its own shapes, or the hand-off holds an empty frame.
    for name in children:
        child = layout.cell(name)
        if child is None or child.bbox().empty():
            failures.append(f"{path}: {name} has no shapes")

    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        box = top.dbbox()
        print(f"views-check gds {path}: {top_name} {box.width():.3f} x {box.height():.3f} um, "
              f"{layout.cells()} cells")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
