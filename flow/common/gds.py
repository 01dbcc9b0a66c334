import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
def_file, gds_out = sys.argv[1], sys.argv[2]
blocks = sys.argv[3:]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# technology and cell views
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram7_256x32.lef", "fakeregfile_128x64.lef")]
lefs += [f"build/{block}/abstract/{block}.lef" for block in blocks]
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"{def_file} has no cell {level}")

sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
sources += [f"build/{block}/final/{block}.gds" for block in blocks]
libraries = []
for path in sources:
    library = db.Layout()
    library.read(path)
    libraries.append(library)


def copy_cell(target, source):
    """Fill target with the shapes and instances of source, reusing cells of the same name."""
    target.clear()
    source_layout, target_layout = source.layout(), target.layout()
    for index in source_layout.layer_indexes():
        info = source_layout.get_info(index)
        target.shapes(target_layout.layer(info)).insert(source.shapes(index))
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index)
        if target_layout.has_cell(child.name):
            copy = target_layout.cell(child.name)
        else:
            copy = target_layout.create_cell(child.name)
            copy_cell(copy, child)
        array = instance.cell_inst.dup()
        array.cell_index = copy.cell_index()
        target.insert(array)


# cell layouts
# Cells come from the kit's GDS, and a hardened block from its own final
# GDS. Cells left without a layout must match GDS_ALLOW_EMPTY.
macros = set()
for path in lefdef.lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
missing = []
for cell in [layout.cell(index) for index in top.called_cells()]:
    if cell.name not in macros:
        continue
    found = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if found is not None:
        copy_cell(cell, found)
    elif not allow_empty.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {', '.join(sorted(missing))}")

# Pin shapes are repeated on the drawn layer of their metal, because the
# rule deck reads only drawn metal.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
layout.write(gds_out, options)
print(f"gds: {gds_out}, {len(list(top.called_cells()))} cells below {level}")
