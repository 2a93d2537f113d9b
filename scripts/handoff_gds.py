# ===========================================================================
# handoff_gds.py : partition layout merged into the slice GDS
# ===========================================================================
# Run as: klayout -b -r scripts/handoff_gds.py -rd NAME=VALUE ...
# with gds_file, part_gds_file, top, block, instances and record, or with
# self_test=1, top, block, instances and record.

import os

import pya


# KLayout ends with exit code 0 after sys.exit, so a fault leaves by os._exit.
def stop(message):
    print(f"handoff_gds: {message}", flush=True)
    os._exit(1)


def shape_count(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


# ---------------------------------------------------------------------------
# Checks of one merged layout
# ---------------------------------------------------------------------------
def judge(layout, part_layout, top_name, block_name, wanted):
    """Lines of (status, item, detail), one a check."""
    lines = []
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(("ok" if tops == [top_name] else "FAIL", "top cell", " ".join(tops)))

    top = layout.cell(top_name)
    block = layout.cell(block_name)
    if top is None or block is None:
        lines.append(("FAIL", "partition cell", f"no cell {block_name} under {top_name}"))
        return lines

    placed = sum(1 for instance in top.each_inst() if instance.cell.name == block_name)
    lines.append(("ok" if placed == wanted else "FAIL", "partition instances",
                  f"{placed} of {block_name}, {wanted} wanted"))

    # A black box has neither shapes nor cells of its own
    shapes = shape_count(layout, block)
    children = block.child_cells()
    lines.append(("ok" if shapes and children else "FAIL", "partition content",
                  f"{shapes} shapes and {children} child cells in {block_name}"))

    if part_layout is not None:
        part = part_layout.cell(block_name)
        if part is None:
            lines.append(("FAIL", "partition GDS", f"no cell {block_name} in the partition's own GDS"))
        else:
            same = (shape_count(part_layout, part), part.child_cells()) == (shapes, children)
            lines.append(("ok" if same else "FAIL", "partition GDS",
                          f"{shape_count(part_layout, part)} shapes and {part.child_cells()} child cells "
                          "in the partition's own GDS"))
            width = round(part.bbox().width() * part_layout.dbu, 3)
            height = round(part.bbox().height() * part_layout.dbu, 3)
            merged = (round(block.bbox().width() * layout.dbu, 3), round(block.bbox().height() * layout.dbu, 3))
            lines.append(("ok" if merged == (width, height) else "FAIL", "partition outline",
                          f"{merged[0]} x {merged[1]} um merged, {width} x {height} um alone"))
    return lines


def write_record(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        for status, item, detail in lines:
            handle.write(f"{status}\t{item}\t{detail}\n")


# ---------------------------------------------------------------------------
# Self-test: a slice whose partitions are empty boxes must fail
# ---------------------------------------------------------------------------
def run_self_test():
    layout = pya.Layout()
    layout.dbu = 0.001
    block = layout.create_cell(block_name)
    top = layout.create_cell(top_name)
    layer = layout.layer(19, 0)
    top.shapes(layer).insert(pya.Box(0, 0, 1000, 1000))
    for index in range(wanted):
        top.insert(pya.CellInstArray(block.cell_index(), pya.Trans(pya.Point(2000 * index, 0))))
    lines = judge(layout, None, top_name, block_name, wanted)
    write_record(record, lines)
    failed = [line for line in lines if line[0] == "FAIL"]
    if not failed:
        stop("self-test: a slice with empty partition cells passes, and it should not")
    print(f"ok   gds: empty partition cells fail, as they should ({failed[0][1]}: {failed[0][2]})", flush=True)


top_name = top
block_name = block
wanted = int(instances)
try:
    testing = self_test == "1"
except NameError:
    testing = False
if testing:
    run_self_test()
else:
    if not os.path.isfile(gds_file) or os.path.getsize(gds_file) == 0:
        stop(f"{gds_file} is missing or empty")
    merged_layout = pya.Layout()
    merged_layout.read(gds_file)
    own_layout = pya.Layout()
    own_layout.read(part_gds_file)
    results = judge(merged_layout, own_layout, top_name, block_name, wanted)
    write_record(record, results)
    for status, item, detail in results:
        print(f"{status:<4} {item}: {detail}", flush=True)
    if any(status == "FAIL" for status, _, _ in results):
        stop("the merged GDS fails")
